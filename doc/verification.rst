Verification
============

The canceller is checked at its pins against a bit-exact reference model
that was written from the specification and the interface description, by
a different author than the RTL. The model (``model/tlc_model.py``) takes
the pin values of every ``clk_div4`` cycle and gives the cleaned sample, or
the idle value, that the east pins must show in every cycle. The generator
(``model/generate.py``) builds each test case, runs the model on it and
writes both into ``tests/cases/NAME/``, so the testbench
(``tb/tlc_tb.sv``) needs no model at run time and compares every cycle.

Running the checks
------------------

You need Python 3 with numpy for the model and the generator, and
Verilator 5 for the testbench.

.. code-block:: sh

   python3 model/test_model.py        # checks of the model itself
   python3 model/generate.py          # rewrites tests/cases
   python3 model/generate.py --check  # fails if tests/cases is stale

The generator is deterministic. Never edit the case files by hand. Change
the generator, rerun it and commit both.

Sign-off builds the testbench with ``verilator --binary --timing`` and
runs it once per entry of the bench's ``plusargs`` in ``design.json``, from
the repository root, with ``+period_ns=1`` added last. The sign-off takes
twelve such runs at most, so the restarts run stands in
``signoff/tlc.shared.toml`` as an extra bench run instead. Sign-off runs it
only inside its coverage and mutants checks, and ``tests/restarts/run.sh``
(``make restarts``) gives it a verdict of its own. Its ``--self-test``
builds the testbench on a copy of the RTL that clears the tap lines at
edge 11 of a restart slot and requires the run to fail there. To run a case
yourself, build the testbench from the root with the RTL, the macro models
and the kit cell models, then run it:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -O1 \
       --top-module tlc_tb -Mdir build/bench -o bench -Irtl \
       rtl/models/*.sv rtl/*.sv tb/kit_cells.sv tb/tlc_tb.sv
   build/bench/bench +test=hops +period_ns=1

Every run prints the phase of its case as it starts, each change of
``rst_n`` and of the ``div_sync`` phase, and a count of compared samples
every 4096 cycles. A passing run ends with the count of compared samples
and ``BENCH PASS``. A failing run prints an ``ERROR`` line with the cycle,
the expected and the received pins, and stops with ``BENCH FAIL`` after 8
errors or at the end of the case. A watchdog stops a run that takes more
than 8 core cycles per ``clk_div4`` cycle of its case.

How the testbench works
-----------------------

The testbench makes ``clk_core`` with the period of ``+period_ns``, holds
``rst_n`` low from time zero and pulses ``div_sync`` for one core cycle
every 64 cycles. The first pulse comes at a core cycle that each case
chooses, so the divider starts from a different phase in every run. The
testbench follows the block's divider count and phase as the specification
describes them, so it knows where the block's ``clk_div2`` and ``clk_div4``
rise, also while a pulse with another phase lengthens a divided cycle.

Each line of ``stimulus.hex`` is one ``clk_div4`` cycle. The testbench
drives the RX word at the ``clk_div4`` edge, the first reference sample at
the same edge and the second at the next ``clk_div2`` edge, each a quarter
of a core cycle after the edge. It drives ``rst_n`` from the line's level,
half a core cycle after the core edge that the line names, so ``rst_n``
never changes near a clock edge. ``scan_clk``, ``scan_en``, ``test_mode``
and ``scan_in`` stay at 0 in every run but testmode.

=========  ============  =====================================================
Bits       Field         Use
=========  ============  =====================================================
139:137    unused        zero
136:135    phase move    move the ``div_sync`` phase by 1 to 3 core cycles
                         from the start of this cycle
134:133    offset        core cycle of this line in which ``rst_n`` changes
132        reset         ``rst_n`` low
131:104    RX            ``rx_valid``, ``rx_type``, ``rx_i``, ``rx_q``
103:52     reference 1   both valids and both chains, first ``clk_div2`` cycle
51:0       reference 2   the same for the second ``clk_div2`` cycle
=========  ============  =====================================================

Each line of ``expected.hex`` gives the check of the east pins in the same
cycle. The testbench samples ``clean_valid``, ``clean_i`` and ``clean_q``
in the middle of every core cycle. The last sample of a ``clk_div4`` cycle
is checked against the line, and a change in any other core cycle than the
first of a ``clk_div4`` cycle is an error, which places the block's divider
phase at the pins.

======  ===============================================================
Mode    Check
======  ===============================================================
0       none (the cycle in which ``rst_n`` falls, and the first cycle)
1       ``clean_valid`` low, ``clean_i`` and ``clean_q`` hold their value
2       ``clean_valid`` high with the model's cleaned sample
3       ``clean_valid`` low and both samples zero (in and after reset)
4       ``clean_valid`` high, value not compared (see below)
======  ===============================================================

The third file, ``phases.hex``, holds the names of the case's phases and
the cycle at which each starts, for the progress lines.

Stimulus
--------

The reference chains carry Wi-Fi-like complex noise, shaped to a 20 MHz
channel, with gaps in which ``ref_*_valid`` is low and the pins carry
random values. Each chain is distorted with third- and fifth-order terms
and passed through a short channel. The sum reaches the RX path through
one or two paths at a delay that matches the reference delay of the case,
and is mixed down by a receive mixer that restarts its phase with the
front end, as the specification requires of the radio. It is filtered to
the Bluetooth band and sampled at the slot starts, and a weaker GFSK-like
signal and noise are added before quantization to 12 bits. Words that the
block must ignore (during reset, without ``rx_valid``, or off the slot
grid) carry samples and configuration words that would change the outcome
if they were taken.

The cases drive the reference at about 5 dB below full scale and use step
sizes of 20 to 28. At lower levels the regressor energy E stays below
256 times mu, the normalized step stays at its ceiling of 65535, and the
filter adapts too slowly for a short run. The workload reaches about 19 dB
of cancellation in its last 300 samples.

At 5 dB below full scale the fifth-order term t5 is 0 or -1 in almost every
sample, and with step sizes of 20 and more the normalized step sits at its
ceiling in the first slots after the tap lines are cleared. Neither the
fifth-order path nor the divider below its ceiling would then show at the
pins, so the step case drives a reference at full scale and a step size of
4.

Runs
----

=====================  ==============================================  ======================================
Run                    What it covers                                  Finding or interface case
=====================  ==============================================  ======================================
``+test=workload``     1100 samples on one channel at delay 12 with    throughput and latency goals, power
                       enable on, three Wi-Fi gaps (one on chain B     activity, reference valid low enters
                       only) and a step size change. Prints            as zero
                       ``FIGURE cycles_per_sample`` and
                       ``FIGURE latency_div4_cycles``
``+test=hops``         hop to a never-saved group, back-to-back hops,  R7, S2, hop cases in the interface
                       return to a saved group, hop to the current     description, warm start of a second
                       group and to a channel of the same group,       group, valid bits cleared by a reset
                       hop while disabled, a packet ending in the      in traffic
                       cycle before a sample, hops without an NCO
                       word. Then the case again from a reset in
                       traffic, with groups 15 and 2 exchanged
``+test=config``       every field, codes 5 to 15, channel 95,         configuration words, two words of
                       high data bits, two words of one field in one   one field, type-0 word off the slot
                       packet, a rewritten delay, enable words,        grid, missing samples, reference
                       off-grid samples, words without ``rx_valid``,   valid low
                       missing samples, reference valids low in
                       every second and third cycle
``+test=reset``        reset during a hop pass in mid-traffic, a       R4, RX word during reset or before
                       configuration word in the first accepted        the third ``clk_div4`` edge
                       cycle, then a hop to group 0 that must load
                       zeros; minimum-length resets during a hop pass
                       and in mid-packet, with a sample in the first
                       accepted cycle
``+test=resets``       16 resets of 80 core cycles, asserted in each   R2, R5, minimum reset length, reset
                       of the 16 ``clk_div4`` cycles of a slot at      in each cycle of a transfer
                       every core offset, with the divider phase
                       moved by 0 to 3 inside, each followed by
                       traffic on a new channel
``+test=divsync``      divider phase moved inside the first reset,     R2, divider sync
                       then by 1, 2 and 3 core cycles after release,
                       traffic on the new phase, a move by 2 in
                       traffic (timing only), and a reset with a move
``+test=delay``        reference delay 0, then 63, with leakage on     R5, delay RAM write against read
                       two paths at the two delays
``+test=nco``          reference delay 40, a hop with a new NCO word,  S1, change of delay or NCO word while
                       and the same NCO word written again             running
``+test=fullscale``    full-scale references and RX, coefficients      saturation of c, y and the cleaned
                       saturating high and low, a frozen set that      sample, disabled output = rx
                       saturates the estimate and the output, and
                       full-scale RX while disabled
``+test=step``         a tone on the channel at full scale, clipped    fifth-order terms t5 of both chains,
                       at the corners, with a Bluetooth signal five    normalized step below its ceiling,
                       times the leakage at step 255, then Wi-Fi       regressor energy after a restart of
                       noise at step 24 and at step 4, the reference   the delay, step size word in the last
                       delay rewritten at step 4, and a step size      cycle of a packet
                       word alone in the cycle before a sample
``+test=testmode``     test mode with ``scan_en`` low on ``scan_clk``  test mode in the interface
                       alone: 4 edges in reset, release with a sample  description, reset synchronizer
                       at the first edge, 10 slots with configuration  bypass at the east pins
                       words and the block disabled, a missing and an
                       off-grid sample, and a reset of one edge just
                       as a cleaned sample is due. It has no case
                       files, because its cleaned samples equal the
                       RX samples
``+test=restarts``     a full-scale RX sample, and so a large error,   update of a slot in which a delay or an
                       in the slot where a rewritten delay, a new      NCO word takes effect, set saved at a
                       delay, a hop away, a hop back and a rewritten   hop with its own slot's update
                       NCO word take effect, then a return to the
                       group left at the hop back
=====================  ==============================================  ======================================

The hops run plays its case twice. The second pass begins with a reset
in traffic, and the testbench sends every channel word of group 15
(channels 30 and 31) as the same channel of group 2 (4 and 5), and the
other way round. The specification treats every group alike, so the second
pass is checked against the same ``expected.hex``. The model, run once on
the exchanged words, gives exactly that file. The second pass saves group
2, hops away and restores it three times, which the case alone does only
with group 15. Its hops to groups 5 and 22 also find the sets of the first
pass in the store RAMs, which the valid bits cleared by the reset must
hide.

The generator asserts that each case does what it claims. The hops case
must cancel at least 6 dB more in the first 20 samples after a return to a
saved group than after a hop to a never-saved one, and the fullscale case
must saturate the coefficients, the estimate and the cleaned sample in
both directions. For the step case, the generator runs the model once more
for each chain with that chain's fifth-order term held at zero, and at
least one checked cycle must differ. The normalized step at step 4 must
also stay below its ceiling in at least 50 of the 71 slots after the step
change. For the restarts case, the generator runs the model once for each
of its five restart slots with that slot's u(n) held at zero, at 2 and at
3 lanes, and at least one cleaned sample must differ each time. At 2 lanes
31 to 137 samples differ for each slot, by up to 291 to 488 LSB. On commit
9a43aa5 the restarts run passes (276 samples compared in 4,447
``clk_div4`` cycles). The RTL before it, which cleared the tap lines at
edge 11, fails this run and the delay, hops, nco and step runs.

The fifth-order term reaches the pins only through coefficient changes of
a few thousand LSB, so whether a case shows it depends on its random
draws. With the seed of the step case, 272 cycles differ for chain A and
304 for chain B, and the first differs in the 20th slot. If you change
the case, keep the check passing with a new seed rather than lowering it.

Rules where the specification leaves room
-----------------------------------------

After a ``div_sync`` pulse with another phase during traffic, a slot is
longer than 64 core cycles, which the specification does not cover. The
testbench then checks that every sample still gives one cleaned sample 2
``clk_div4`` cycles later, but not its value, until the next reset.

Model checks
------------

``model/test_model.py`` checks the NCO table against its formula and the
quadrant rule against the sine, the CIC and halfband against the same
filters written as plain sums, the DC gain of 4, the first adapted
coefficient at delays 0, 5 and 63, that an NCO change keeps the set while
the tap lines are zero, the outcome of every hop case, the update against
the NLMS update in real units, and a run with ``LANES`` of 3. It shows that
holding the fifth-order term of a chain at zero changes no cycle of a case
at 5 dB below full scale but changes the step case for both chains. It runs
every committed case through the model and compares the result with
``expected.hex``, and it corrupts one expected sample to show that the
comparison reports exactly that cycle.

Results
-------

The runs below were made by ``signoff run signoff/tlc.toml --only
lock,design,bench,coverage,mutants`` with Verilator 5.046 on commit
``477d332`` with the replay added to the hops run, built from the files
that ``design.json`` lists, the three macro models and the sign-off's
models of the two kit cells. Every run passed. A build of the same files
with the sign-off's Verilator command also passed every run from random
initial values (``+verilator+rand+reset+1`` and ``+verilator+rand+reset+2``).
The bench check took 29 s, most of it for the build, and the runs together
took 1.9 s.

=============  ========  ========  ===========  ==========
Run            Compared  Timed     clk_div4     Wall time
                         only      cycles
=============  ========  ========  ===========  ==========
workload       1100      0         17634        0.51 s
hops           1434      0         23006        0.48 s
config         270       0         4399         0.08 s
reset          366       0         5931         0.08 s
resets         421       0         7105         0.17 s
divsync        101       20        2017         0.07 s
delay          296       0         4767         0.12 s
nco            302       0         4863         0.12 s
fullscale      701       0         11247        0.18 s
step           384       0         6175         0.10 s
testmode       14        0         240          < 0.01 s
=============  ========  ========  ===========  ==========

The hops run counts both passes. The testmode run counts ``scan_clk``
edges, each of which is one ``clk_div4`` cycle in test mode.

The workload measures 64 core cycles per cleaned sample and a latency of
2 ``clk_div4`` cycles, against goals of at most 64 and 4. In the divsync
run, 19 of the 20 samples after the phase move in traffic differ in value
from the model, which counts slots in ``clk_div4`` cycles. Their timing is
right.

Coverage passes in the run above. Gate simulation of every run passed in
the sign-off of the closing run (``runs/closing.rst``), before the replay
was added to the hops run, and has not run on the present testbench.

Mutants
~~~~~~~

``signoff run signoff/tlc.toml --only lock,design,bench,coverage,mutants``
on commit ``477d332`` with the replay added to the hops run catches 27 of
the 30 mutants drawn over all modules (90%, at least 85 needed) and 17 of
the 20 in control logic (85%, at least 70 needed). Lines and branches are
covered in full (766 of 766 and 380 of 380). The mutants check took 198 s.
Without the replay the same draw gave 26 and 17, with 7 survivors.

The step run was added for three survivors of an earlier draw:

* the squarer of chain A loaded with t5 in every cycle but the three load
  cycles, which leaves t5 of chain A at zero,
* the step size taken at every ``clk_div4`` edge but the one that closes a
  packet, which loses a step size word in the last cycle of a packet,
* the validity of the tap lines updated in every core cycle, which adds
  the energy of the word before v to E for T slots after a restart of the
  delay.

The step run failed on all three in that draw. In the present draw the
sign-off names it as the failing run of three mutants, among them the
squarer load and the step size taken at every edge.

The testmode run was added for the two survivors in test mode. It checks
the test-mode rules of the interface description at the east pins. A copy
of the RTL with ``test_mode`` tied low in the bypass of the ``clk_div4``
synchronizer fails it, because the first sample after the release is lost.
Copies with the same change in the ``clk_div2`` or the ``clk_core``
synchronizer, or in ``test_mode | scan_en``, pass it, and so both survivors
of this draw remain. The scan capture simulation of the netlist catches
both (see below).

The replay in the hops run was added for the valid bit of group 2 cleared
in every core cycle but cycle 9, which loads zeros at a return to group 2.
No run saved group 2 and came back to it. A copy of the RTL with that
change, built with the sign-off's Verilator command, fails the hops run at
line 8529 of the replay, 8 slots after the first return to group 2. The
model, with group 2 loading zeros, first differs at the same line. The
sign-off now names the hops run as the failing run of this mutant.

Six mutants survive. None of them changes a pin behaviour that the
specification defines. The ``clk_div4`` domain takes nothing from the other
two domains but the estimate, so every rule at the east pins but the value
of an enabled cleaned sample is made in that domain from the RX pins and
``rst_n``. All six act outside it.

======================================  ===========================================================
Survivor                                Why no run shows it
======================================  ===========================================================
bit 15 of p stuck at 0 in the scaler    The mixer output is at most 2895 per part, the CIC output
of chain A                              at most 4 times that and the halfband output at most 612/512
                                        times the CIC output, so a delayed word part is at most
                                        13,842 and p at most 5,847. Reads before v give zero, so x
                                        is never an older RAM word. Bits 13 to 15 of p are never 1.
second stage of the ``clk_div2`` reset  It only delays the assertion of the ``clk_div2`` reset by one
synchronizer not cleared by ``rst_n``   ``clk_div2`` edge. The release is unchanged, and the 80-cycle
                                        minimum reset clears the front end long before it ends. The
                                        extra edge can write one delay RAM word, which is rewritten
                                        before any read uses it. Only an ``rst_n`` pulse shorter
                                        than one ``clk_div2`` cycle, which the specification
                                        forbids, would show it. In test mode the synchronizer is
                                        bypassed.
``test_mode`` stuck at 0 in             It differs only in test mode with ``scan_en`` low, where the
``test_mode | scan_en``                 gated registers of the front end, the basis unit and the
                                        lanes then hold while their enable is low. They reach the
                                        east pins only through the estimate, and the interface
                                        description leaves cleaned values that depend on the
                                        estimate undefined in test mode. A test would need a rule
                                        for them that it does not give. The scan shift simulation
                                        keeps ``scan_en`` high.
``test_mode`` stuck at 0 in the         The ``clk_div2`` domain then leaves reset two ``scan_clk``
bypass of the ``clk_div2``              edges after ``rst_n`` rises in test mode instead of at the
reset synchronizer                      first. That domain holds the front end and its start
                                        register, which reach the east pins only through the
                                        estimate, undefined in test mode as above. The front end
                                        also waits for a start from the core, which comes later.
                                        In shift every flip-flop takes its scan input and the RTL
                                        ties ``scan_out`` low.
halfband step counter not cleared by    The first start after a reset finds the counter idle. Every
the front-end start                     later start comes at core cycle 12 of a slot, when 4 of the
                                        24 steps are left. Those steps multiply the ring and the
                                        older even sample, which the start has cleared, so they add
                                        zeros to partial sums that are zero, and the next odd shift
                                        restarts the count as before. Only a ``div_sync`` phase move
                                        in traffic or test mode can move a start against the steps,
                                        and cleaned values that depend on the estimate are
                                        undefined in both. The halfband word matched at every
                                        ``clk_div2`` edge of the hops, reset, resets, nco and step
                                        runs.
clock gate of lane 1 always enabled     The gate is open from core cycle 10 to 42 of every slot and
                                        in reset, a window that the core cycle counter sets, so no
                                        input moves it. By its last edge the lane's read,
                                        write-back, accumulate and store controls are back at their
                                        idle values, which hold until the next pass start. Every
                                        other register on that clock then feeds only idle RAM pins
                                        or partial sums that hold, and is loaded again before the
                                        next pass reads it. In test mode the gate is open in both
                                        forms. The partial sums and the RAM pins of lane 1 matched
                                        in every core cycle of the hops, reset, resets, nco and
                                        step runs.
======================================  ===========================================================

Copies of the RTL with each of these six changes made by hand, built with
the sign-off's Verilator command, pass all eleven runs. The matches in the
last two rows compare prints of the named signals from such a copy with
those of the unchanged RTL. They differ only at the first core edge, before
reset has acted, where the two builds start from different random values.
The same prints showed the lane controls idle at core cycle 43 of every
slot. The copies and the prints are not kept.

Scan capture
~~~~~~~~~~~~

The scan capture simulation (``tests/scan_capture``) loads every chain of
a routed netlist, applies one ``scan_clk`` edge in test mode with
``scan_en`` low and compares every captured bit with the RTL read by Yosys
from the same state and inputs. On the routed netlist of commit ``b6fe801``
(``build/tlc_b6fe801/6_final.v``, 9,891 scan flip-flops in 8 chains) both
patterns passed with seed 1. All 19,782 captured bits matched, none was
left undefined by the RTL, and 3 of the 19 clock gates had their enable low
at the capture with ``rst_n`` high. The run took 8.7 minutes. Its
self-test failed the netlist with the clock gates' test enable tied to
``scan_en`` (1,768 captured bits differ) and with every synchronizer
bypass removed (1,405 bits and both cleaned-sample outputs differ), which
are the netlist forms of the two survivors above.

In the one-call run of 922c653 (``runs/one_call.rst``), whose chains follow
the clock leaves, both patterns passed on its final netlist with seed 1.
All 19,782 captured bits of the 9,891 scan flip-flops matched, none was left
undefined by the RTL, and 10 of the 19 clock gates had their enable low at
the capture with ``rst_n`` high. The scan shift simulation passed on the
same netlist, with all 8 chains at their traced length and polarity. The
self-test was not run again on that netlist.

Release 1.2: clear stored sets
------------------------------

Release 1.2 was an ECO on release 1.1, so its model, case generator,
testbench and cases were patches on the released files, applied to a copy
(``eco/clear_sets/bench.patch`` at ``v1.2``). From release 1.3 the patches
are part of the sources: the model, generator, testbench and the case
folders under ``tests/cases`` hold them, and the testbench and cases equal
the locked ones. The bench's runs read those cases, with no ``+cases=``.

The model applies a clear in the pass of the slot after its packet, as the
first pass after reset. ``model/test_model.py`` gains three tests: which
code-5 words are a clear, every row of the outcome table at the level of
slots (with sample m still cleaned with the old estimate and y(m + 1)
zero), and a clear in a slot without a sample.

The ``config`` case sent code 5 with bit 0 high among the ignored codes,
which is a clear from release 1.2 (design review C1). Its code-5 word now
has bit 0 low, and its phase is named for codes 5 (bit 0 low) to 15.

``+test=clearsets`` runs a case of 4,768 ``clk_div4`` cycles with 294
compared samples, step size 100, delay 2 and a strong reference and
leakage:

=================================================  ==========================================
Packet                                             Outcome row
=================================================  ==========================================
clear with tune, step, delay and enable before     clear in the first packet after reset
the first sample
clear                                              clear alone
hops that save groups 15 and 22                    setup for the rows below
channel 30 and clear (group 15 saved)              clear and a hop to another group
hop to 44, then to 10, then to 30                  hop back to a group saved before the
                                                   clear loads zero, the old set was not
                                                   saved, the next hop saves the set in use
channel 30 and clear, with group 15 in force       clear and a hop to the current group
clear and channel 31, the last words before a      clear and a channel in the same group
sample
a clear, then a clear with data ``0xFFFFF``        clear in two packets in a row
code 5 with data ``0xFFFFE``                       code-5 word with bit 0 low
code 5 with data 1, then with data 0               bit 0 low after a clear in one packet
disable, clear, enable                             clear while disabled
clear, then a slot without a sample                clear in a slot with no sample
channel 60 and clear, then ``rst_n`` low for 80    reset with a clear packet pending
core cycles, five cycles into the slot
=================================================  ==========================================

The generator runs the model again with bit 0 of each of the 13 code-5
words inverted, and requires the cleaned samples to change by at least a
floor (LSB rms over 8 samples) from sample m + 1 on, until the next clear,
for every word that should act, and not at all for the three that should
not (the first packet, bit 0 low after a clear, and the word pending at a
reset). The changes are 435 to 928 against a floor of 300 where a warm set
meets a zero set, 171 for the first of two clears in a row and 75 for the
second, which only removes one update from zero.

On the patched RTL all 12 runs of that time passed
(``signoff run signoff/tlc-clear_sets.toml --only lock,design,bench`` at
``v1.2``).
On the release 1.1 RTL with the same bench, only ``clearsets`` fails, at
sample m + 1 of the first clear alone. Eight one-line edits of the new RTL
were run against ``clearsets`` and ``config``. Six are caught: a swap not
forced by the clear, a clear that stays on, a load from a stale valid bit,
valid bits not cleared, a clear lost when sent as the last word before a
sample, and bit 0 ignored. Two are not:

* A pending clear that survives a reset cannot be told apart at the pins,
  because the first pass after reset already clears every valid bit and
  loads zero.
* A clear pass that still writes the old set to the store is not seen,
  because the clear drops that group's valid bit and the words are never
  read back. The specification allows the store to keep its words.

``signoff run signoff/tlc-clear_sets.toml --only coverage,mutants`` on the
patched sources at ``v1.2`` covered 775 of 775 lines and 383 of 383 branches. Its draw
of mutants is that of release 1.1, since the draw follows each
expression's text: 27 of 30 over all modules and 17 of 20 in control logic
are caught, with the same six survivors, none of them in the changed
code. The draw holds no mutant of the new logic, so the eight edits above
stand in for one.

Release 1.3: SRAM clock gates
-----------------------------

Each SRAM clock pin has its own clock gate, enabled by the register that
drives the port's enable pin (specification, SRAM clock gates). The macro
models hold the read data until the next read, so the gates change no
output of the bench. On the gated RTL (commit eeda8e7)
``signoff run signoff/tlc.toml --only lock,design,bench,coverage,mutants``
passes all 15 runs and covers 775 of 775 lines and 383 of 383 branches.
Its draw catches 28 of the 30 mutants over all modules (93.3%, at least 85
needed) and 17 of the 20 in control logic (85%, at least 70 needed). The
draw follows each expression's text, so the new ports moved it: five
mutants survive, four of them rows of the table above (bit 15 of p, the
``clk_div2`` synchronizer's second stage, the halfband step counter and
the lane 1 gate). The fifth is ``test_mode`` stuck at 0 in the bypass of
the ``clk_core`` reset synchronizer, the ``clk_core`` form of the
``clk_div2`` row above. It differs only in test mode, where the
``clk_core`` domain then leaves reset two ``scan_clk`` edges late. The
scan capture simulation's self-test removes every synchronizer bypass and
fails (see Scan capture). The draw holds no mutant of the gates' enables,
because each enable is an existing register's output and no new
expression was written.

A gate that opens too often changes no output, so the bench and the
mutant check cannot see it. ``tests/sram_gates`` binds a monitor into the
three RAM wrappers, runs the locked bench's ``workload`` and ``hops`` runs
with it, and counts each gated pin's rising edges against its port's
accesses, outside reset and test mode. It fails on an edge without an
access, an access without an edge, and on the workload on any slot whose
count differs from the specification's table. On the RTL every pin has as
many edges as accesses, with 24, 24, 0, 0, 1 and 1 edges per slot on the
workload in 1,098 slots, and 180 edges on each store RAM in the hops run.
Its self-test plants four faults in copies of the RTL and each is refused:
a store RAM gate tied open (70,435 edges without an access), the delay RAM
write gate tied open (34,117), the active RAM read gate held open one edge
longer (1,100), and the delay RAM read gate tied closed (26 accesses
without an edge). The bench passes the first three of them.


On the routed gates of the first release 1.3 one call (commit 6ee210a,
``runs/release_1_3``) the sign-off's bench passed 15 of 15 runs, its gate
simulation 24 of 24, coverage 100% of lines and branches, and its mutant
draw caught 28 of 30 (93.3%) and 17 of 20 in control logic (85%), with the
same five survivors. The scan shift simulation (``--full``) passed on all
8 chains, and the scan capture simulation matched 19,788 captured bits of
9,894 flip-flops against the RTL. The call's sign-off failed on one signal
slew (``electrical``), so these are not signed-off results.

On the routed gates of the third release 1.3 one call (commit 3d1e78e,
``runs/release_1_3``) the sign-off, which passed, ran the bench 15 of 15,
the gate simulation 24 of 24, coverage at 100% of lines and branches and
the mutant draw at 28 of 30 (93.3%) and 17 of 20 in control logic (85%),
with the same five survivors. The scan shift simulation (``--full``)
passed on all 8 chains, and the scan capture simulation matched 19,724
captured bits of 9,894 flip-flops against the RTL, with 64 bits that the
RTL leaves undefined and so were not compared (the first call compared
19,788); which flip-flops hold those 64 bits was not listed. Two view
checks failed there on five pin positions.

On the routed gates of the fourth one call (commit 9a43aa5,
``runs/release_1_3``), which holds the restart slot's update and signs
release 1.3 off, the sign-off ran the bench 15 of 15, the gate simulation
24 of 24, coverage at 100% of lines and branches with the restarts run
among the extra runs, and the mutant draw at 28 of 30 (93.3%) and 17 of
20 in control logic (85%), with the same five survivors. The scan shift
simulation (``--full``) passed on all 8 chains, the scan capture
simulation matched 19,724 captured bits with the same 64 undefined by the
RTL, and ``tests/restarts`` passed after the sign-off. The sign-off's gate
simulation ran the twelve runs of ``design.json`` (24 items) and not the
restarts run. After the call, the restarts run was started by hand with
the gate simulation's own testbench build of the final netlist, with
``+verilator+rand+reset+2`` at seeds 1 and 2 and with
``+verilator+rand+reset+1``, and passed each time (276 cleaned samples
compared). It was not run on the synthesized netlist.
