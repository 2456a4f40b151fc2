Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. Each row below gives a
failing case that the review showed, its severity, the fix that the
specification now carries, and the test or run that covers it. The status
column says whether that test or run has been made and passed, and names
the run in ``runs/`` where it has.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a plain up count, ``clk_div4`` rises where ``clk_div2`` falls.
       A ``clk_div4`` to ``clk_div2`` path such as the NCO word then has
       1 ns in silicon but 2 ns in STA, and the reference input budget
       shrinks from 1.04 ns to 0.04 ns.
     - high
     - ``clk_div2`` is the inverted bit 0 and ``clk_div4`` is bit 1, so
       every ``clk_div4`` rising edge is a ``clk_div2`` and ``clk_core``
       rising edge, as the generated clocks in the SDC assume.
     - ``tests/reset20/run.sh`` checks after each of 20 resets that both
       divided clocks rise on the same core edge (passes at 23721f0). The
       SDC defines the generated clocks with these edges.
   * - R2
     - The divider count is never reset, and holding or adding to an
       unknown value stays unknown, so in a four-state simulation both
       divided clocks and everything behind them stay unknown.
     - high
     - A ``div_sync`` pulse loads the count outright while the
       ``clk_core`` reset is asserted. After release a pulse only compares
       and holds.
     - ``tests/fourstate/run.sh``, Icarus, no unknown on 143 control
       signals after reset (passes at 23721f0).
   * - R3
     - ``div_sync`` captured by the divider flip-flops beside the clock pin
       arrives about 250 ps before the mean clock arrival, outside the
       window that sign-off allows for port registers.
     - high
     - ``div_sync`` is first captured by a flip-flop on the balanced
       ``clk_core`` tree, and the divider acts one cycle later.
     - ``signoff run`` clocks, both modes, every corner, on the final
       database of 8e5ee3a (``runs/closing.rst``): passes. The register
       sits on a leaf of the ``clk_core`` tree, 7.1 ps from the mean at SS
       against 50 ps. Bench run ``divsync``, ``tests/reset20`` and gate
       simulation of every run pass in the same run. In b6fe801 the clock
       script had moved it to the root net, 346 ps ahead of the mean.
   * - R4
     - Reset leaves the active RAM and the delay RAM in use. A gate
       simulation from random memories reads random coefficients and
       unwritten delay words, and a reset in mid-traffic saves a stale set
       as group 0.
     - high
     - Reset clears the group valid bits and marks no group active, so the
       first pass loads zeros and saves nothing. The tap lines read zero
       until the delay holds words written since the reset.
     - Bench run ``test=reset``: reset in mid-traffic, an access in the
       first cycle after release, then a hop to group 0 (passes). Gate
       simulation of every bench run from three random starts and from all
       ones, on the synthesized and the routed netlist, passes in
       ``signoff run`` (``runs/signoff_first.rst``, and on the final
       database of 8e5ee3a in ``runs/closing.rst``).
   * - R5
     - The decimation phase follows the release of the ``clk_div2`` reset
       synchronizer, which has no fixed relation to the receive slot, so
       the delay moves by 2 ns steps from reset to reset and the cleaned
       values change.
     - high
     - The first type-0 sample after reset starts the front end at a fixed
       core cycle of its slot, so every delay-RAM write lands at a fixed
       cycle. The specification gives the delay range (0 to 63) exactly and
       the outcome where write and read meet.
     - Bench run ``test=delay`` at D = 0 and D = 63 against the model
       (passes), and ``tests/reset20/run.sh``, which compares the cleaned
       samples with the model after every reset (passes).
   * - R6
     - The east half is too dense. Each lane's region as drawn is about
       1,870 um2 for about 1,520 um2 of cells, and the east half holds 58%
       against 27% in the west before the tree and repair.
     - medium
     - The store pairs are separated, the east pair flush with the east
       edge, each lane has about 1,900 um2 of free rows, and the active
       RAMs sit below the channel mouths.
     - ``runs/first_placement.rst``: the east half reads 40.1% in its
       free rows against 46.9% in the west, and the global route of the
       second placement has no overflow.
   * - R7
     - In the pass after a hop the plan applied no update, so the error of
       that sample reached neither coefficient set.
     - medium
     - The hop pass sends the new set straight to the estimate multiplier
       and the active RAM, and routes the old set from the idle read port
       through the update multiplier to the store.
     - Bench run ``test=hops``: the cleaned samples after a hop and after
       a return to the saved group match the model, whose saved set is the
       updated one (passes).

Cases from a second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a reference delay of 40, a hop packet changes the channel and the
       NCO word. The delay RAM, the filter state and the tap lines still
       hold words mixed to the old channel, so for over 40 samples the new
       set multiplies unrelated words and is adapted with them.
     - high
     - An NCO word starts the front end again, with its filters cleared,
       and restarts the delay validity, so the tap lines read zero until
       words made wholly with the new NCO word leave the delay. The update
       adds nothing while the regressors are zero, so the restored set is
       kept.
     - Bench run ``test=nco``: NCO change at D = 40 against the model
       (passes).
   * - S2
     - The NCO phase at a hop was not defined. If the receiver's mixer and
       the reference NCO differ in where they restart their phase, a
       restored coefficient set is rotated, and subtracting its estimate
       can double the leakage.
     - high
     - The NCO phase restarts at zero with reference sample 32m of the slot
       in which the NCO word takes effect, and the radio's receive mixer
       must restart its phase at the start of the same slot. The rule is in
       the specification and the integration notes.
     - Bench run ``test=hops``: a return to a saved channel, with leakage
       made by a receiver model that follows the rule, cancels once the tap
       lines refill (passes). The rule binds the radio, so the top level must keep it.

Clear stored sets (release 1.2)
-------------------------------

Field code 5, which clears the stored coefficient sets, was reviewed before
its RTL was written, against the requirements, the specification with the
new section and the plan of the ECO (``eco/clear_sets/README.rst``). The
review worked each case of the outcome table through the hop swap, the
resets and the crossing into ``clk_core``, and ran the bench's ``config``
case and a short bench of its own on the patched RTL. It found no fault in
the patched control logic. The rows below are the faults that it showed
around it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The released ``config`` case sends a code-5 word with random data
       whose bit 0 is 1, as an ignored code. On the patched RTL that word
       clears the sets, and the run fails with 8 errors from the sample
       after it. A top that wrote code 5 as padding would now lose every
       stored set.
     - high
     - The ``config`` case sends code 5 with bit 0 low among the ignored
       codes, and the interface description and integration notes say that
       code 5 is no longer ignored from release 1.2.
     - Bench runs ``test=config`` and ``test=clearsets`` on the patched RTL
       and the ECO's netlists. ``test=clearsets`` fails on the release 1.1
       RTL.
   * - C2
     - An added ``clk_core`` register clocked from an arbitrary leaf can
       sit up to 96 ps from the ``clk_div4`` register that launches into
       it, beyond the 80 ps crossing skew, because the crossing balance ran
       when the tree was built.
     - medium
     - Each added register is clocked from the leaf of the released
       register that does the same job for the restart flag, and placed
       beside it.
     - ``tests/clock_report`` at SS, TT and FF and the sign-off's clock
       checks on the ECO's database.
   * - C3
     - The added registers would be plain flip-flops on no scan chain,
       where every register but the synchronizers and the divider is a
       scan flip-flop.
     - medium
     - Each added register takes its twin's scan flip-flop and enters the
       chain just ahead of the twin, in the same clock domain.
     - ``tests/scan_shift --full`` and ``tests/scan_capture`` on the ECO's
       netlist.
   * - C4
     - The plan named no sign-off configuration of its own.
     - medium
     - ``signoff/tlc-clear_sets.toml`` with the locked limits, a
       ``[frozen]`` table and its own goals.
     - The sign-off of the ECO's database.
   * - C5
     - The schedule and the hop swap promised a full update on every
       sample, but a clear pass drops the update with e(m).
     - low
     - Both sections now name the exception.
     - ``test=clearsets``, whose first changed sample is m + 1.
   * - C6
     - The rows for a hop back to a saved group and for the old group's
       valid bit did not hold when the same packet clears the sets.
     - low
     - The rows are qualified, and the interface description says that a
       hop in a clearing packet saves nothing.
     - ``test=clearsets``: a clear with a hop away from a saved group, and
       a hop back to a group saved before the clear.
   * - C7
     - The documents named the capture of the flag one cycle early (8 for
       9) and the decision one cycle early (9 for 10).
     - low
     - Corrected in the specification and the plan.
     - Documents only.
   * - C8
     - The plan pointed at the wrong section, the reset value of code 5
       was empty and the list of field effects left out the clear.
     - low
     - Corrected.
     - Documents only.

Power recovery (release 1.3)
----------------------------

The plan for release 1.3 (a clock gate on each SRAM clock pin, the
shift-only hold cells removed at their cause, the clock margins restored
and a power target) was reviewed before its RTL, against the requirements,
the specification with its new table of SRAM gates and the plan. The
reviewer added the ten gates to a copy of the RTL, ran the 12 bench runs of
that time with monitors on every gated pin (no access edge missed, no gate
open without an access, no enable register high when the lane's pass clock
stopped), ran the four-state simulation at all three ``div_sync`` phases,
and probed the timing of each candidate gate on release 1.2's routed
database with placement parasitics. Those probes are estimates, and no
layout was built in the review.

The rows P1 to P4 are the findings of the review of the plan itself, the
rows G1 to G7 those of the reviewer of this plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The power target was loose. The sign-off's power adds the fixed
       18.0 mW of macro power that the IR analysis counts, so the 44.5 mW
       of the SRAMs is 25.6 mW of clock pins, 0.9 mW of leakage and 18.0
       mW that no gate changes. A target of 50 mW passed with the delay RAM
       left ungated (48.7 mW) or the active RAMs gated over the whole pass
       (46.3 mW).
     - high
     - Target at most 46.0 mW, with every SRAM port gated to its access
       edges. The breakdown gives the fixed macro power its own row and
       each SRAM's clock-pin power against its duty.
     - The sign-off's power goal in ``signoff/tlc.toml``, and the
       per-SRAM rows of ``runs/power_1_2.rst`` and the release record.
   * - P2
     - A gate in front of the SRAM clock buffers adds a stage, while the
       ``clk_core`` insertion has 3.4 ps left under its 5% margin. The
       flow's SRAM clock step stops when the SRAM pin's net has no register
       leaf, which a gate's output net has not.
     - high
     - The gate takes the place of a stage and stays off the tree builder,
       as the SRAM pins did. The step takes the gate's clock pin off its net
       and hangs it on the register tree after the builder. Each gated pin
       arrives no later than in release 1.2 at SS and FF.
     - The clock-tree trial record, and ``tests/clock_report`` at SS, TT
       and FF.
   * - P3
     - A hold target of 2,700 cells was out of reach, and a later SRAM
       clock would add about one hold cell to each of the 600 live SRAM
       input pins, which have a 50 ps hold check.
     - medium
     - Target at most 3,000 hold cells, at most 300 of them from the shift
       repair, with the SRAM clocks no later at FF.
     - Hold cells by kind from the hold-buffer reports, before and after.
   * - P4
     - Assertions cannot kill gate-enable mutants, because mutants are made
       from the RTL without assertions, and an assertion that a gate is
       open only in an access cycle fails in test mode and in reset.
     - medium
     - Each gate's enable is the register that drives its port's enable
       pin, so no separate enable logic exists. An enable mutant that only
       opens a gate further is judged by the mutant check. Any assertion is
       qualified with test mode and reset.
     - The sign-off's mutants, and the bench's test-mode run.
   * - G1
     - A gate in place of the feed buffer beside the tree is slower than
       that buffer on the long wire to the macro. Probed on release 1.2, an
       ICGx4 there makes the pins later by 6 to 24 ps at SS and 1 to 10 ps
       at FF (lane 1's store pins from 305 to 330 ps at SS), and the slew
       at the pin buffer rises from 66 to 102 ps. The upsizing step knows
       only buffers, so it never repairs a gate. An ICGx8DC there is still
       17 ps late.
     - high
     - One gate per pin at the macro edge, in place of the pin buffer,
       with the feed buffer kept, so that the trunk's load and the stage
       count stay as they were. The gate's clock comes from as high in the
       tree as keeps each pin no later than in release 1.2, and the
       upsizing step knows the gate sizes.
     - The clock-tree trial record, with each pin's arrival and slew at SS
       and FF before and after, ``tests/clock_report`` and the macro hold
       report at FF.
   * - G2
     - The simulation cell models hold only ICGx1. A routed netlist with a
       larger gate does not compile for ``tests/scan_shift --full`` and
       ``tests/scan_capture``, while the short shift simulation in CI drops
       the SRAM gates and passes.
     - medium
     - ``tb/kit_cells.sv`` models every gate size and threshold voltage that
       the flow places.
     - ``tests/scan_shift --full`` and ``tests/scan_capture`` on the routed
       netlist.
   * - G3
     - The hold budget did not add up. Without the 2,545 shift cells about
       2,856 functional cells remain, so 300 shift cells would give 3,156,
       and later SRAM clocks would add about 56 more at the SRAM inputs.
     - medium
     - The target stays at 3,000, so the functional hold cells must fall
       too, and the SRAM clocks must be no later than before (G1).
     - Hold cells by kind at the tree and global-route stages and in the
       final database.
   * - G4
     - Choosing the chain order cannot remove the shift-only hold cells.
       They sit on functional data paths and SRAM inputs, which the shift
       mode times with every domain on ``scan_clk``, and the chains are
       already single-domain and stitched leaf by leaf.
     - medium
     - Each divided clock multiplexer's test input takes a delay that
       matches the divider's own on the way to its functional input (for
       ``clk_div2`` the flip-flop and an inverter, for ``clk_div4`` the
       flip-flop), made of SLVT cells on the root side and outside the
       functional path, and checked at SS and FF.
     - The shift repair's count at the tree and global-route stages, the
       divided trees' arrival in shift against the functional mode at SS
       and FF, and ``tests/scan_shift --full``.
   * - G5
     - The plan named no change for the clock margins: ``clk_div2``
       insertion is 415.3 ps against the 399 ps target and the
       ``clk_core`` skew 76.6 ps against 76 ps, and the latest
       ``clk_div2`` sinks sit behind the halfband's gated leaves.
     - medium
     - The tree change is named in the clock-tree trial record, from the
       sinks that set each figure.
     - ``tests/clock_report`` at SS against 332, 399, 76 and 76 ps.
   * - G6
     - Nothing checks that a gate closes. A gate tied open passes the
       bench, the gate simulation and equivalence, because the port
       enables still qualify every access, and only the power figure at
       the end of a full sign-off would show it.
     - low
     - A project simulation counts each gated pin's edges per slot on the
       workload (24, 24, 0, 0, 1 and 1) and fails on an edge without an
       access or an access without an edge. It refuses a planted gate tied
       open.
     - ``tests/sram_gates`` in CI.
   * - G7
     - The step placed every gate that shares a tree buffer on one spot
       (6 of 10 beside one buffer), the specification's clock-tree section
       still described the feed buffer alone, and the table of gates named
       a pass that only loads, which cannot occur.
     - low
     - The gates stand at the macro edge (G1). The specification is
       corrected, and says that the only partial hop pass is one that
       saves without a valid load.
     - Documents, and the bench's ``hops`` run with a never-saved group.
