Closing run
===========

This is the run that the README's figures come from. It started as
``make signoff`` in one call from a clean checkout of 7194358, with
``build/`` linked to an empty folder, at 8 threads.

How it ran
----------

The first call rebuilt every stage from synthesis and stopped after the
detailed route, at the filler step, 59 minutes in::

    [ERROR DPL-0050] No fillers found for SLVTN.

The platform lists fillers of its first Vt only, and the SLVT clock cells
need fillers of their own kind. A fault in the ECO stage of 7194358 had
also come to light meanwhile: its repair sessions saved their databases
after the extraction, which rewrites the wires, and its router then met
921,982 violations in a test. Both were fixed (43fb18b, 297215e). To keep
the 38-minute detailed route, the filler step was run by hand with both
kinds of filler, which is what 297215e passes to the flow, and the same
folder was taken to 297215e. A second ``make signoff`` then found every
stage up to the route current by its stamps and went on from the ECO.
The ECO stage of 297215e then routed its 77 new cells with no router
violation in 25 minutes, but left 28 nets unrouted, each between a hold
buffer of its shift repair and a hold buffer of the flow::

    [WARNING ODB-0232] Net net14299 is not routed.
    [ERROR FLW-0983] Some nets are not routed after the ECO.

The final stage was taken back to the routed database (8e5ee3a), and a
third ``make signoff`` in the same folder ran the final stage, the
sign-off, the views and the project scripts. The two scan simulations
stopped there at their build, because ``tb/kit_cells.sv`` had no model of
the SLVT clock gate. With that model (0395d8f) they ran again in the same
folder, beside a second sign-off with ``--record``. So the run is not one
call from a clean checkout, the ECO is not in the final database, and both
stay open.

Stages
------

At 8 threads, from the logs of the first call:

==============  =========  =================================================
Stage           Time       Result
==============  =========  =================================================
synthesis       4 min      same netlist as before, 93,037 cells
placement       6 min      243 buffers on 11 nets, the clock gates' test
                           enable among them
clock tree      7 min      731 cells to SLVT, 21 upsized, 14 crossing delay
                           buffers, 4,952 hold buffers, setup met
global route    6 min      no overflow, setup -9.1 ps at 3 endpoints, 275
                           more hold buffers
detailed route  38 min     450,231 um, no violation (30.6 GB peak)
ECO             50 min     stopped, see above
final           7 min      from the routed database
==============  =========  =================================================

The ECO's own timing before and after its repairs, with both corners
loaded and the routes not yet made::

    func   slow   input, both corners                    +17.4      +9.7      0     19
    func   fast   input, both corners                   +430.8      -5.8      5      0
    func   fast   repaired, unrouted, both corners      +430.8      +5.2      0      0
    shift  slow   before shift repair, both corners    +4215.8     -35.2      9      0
    shift  slow   repaired, unrouted, both corners     +4215.8     +13.0      0      0

Sign-off
--------

``signoff run signoff/tlc.toml --record`` on the final database of 8e5ee3a
(the first run, without ``--record``, differed only in the record check
and in two stale pending rows of the clocks check)::

    SIGNOFF OPEN tlc (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clocks check now passes. The ``div_sync`` register lies 7.1 ps from
the ``clk_core`` mean at SS (7.6 at TT, 7.9 at FF) against 50 ps, and the
worst clock slew at TT is 54.5 ps against 60. Setup is +17.4 ps at SS.
What stays open::

    fail hold/func/FF: -0.005841 ns, g_lane[1].u_lane.updated_coefficient[34]$_DFF_P_/QN to g_lane[1].u_lane.u_store_odd.u_macro/wd_in[98]; 5 of 20399 endpoints miss
    fail hold/shift/SS: -0.045907 ns, scan_in[0] to u_frontend.u_nco.phase[5]$_DFF_P_/SI; 35 of 20330 endpoints miss
    fail hold/shift/FF: -0.0395 ns, scan_in[3] to u_sum.i_top_sum[12]$_DFFE_PP_/SI; 56 of 20330 endpoints miss
    fail slew/func/SS: 19 pins over; worst u_frontend.u_halfband.g_part[0].u_ring_gate.u_cell/SE 0.4605 ns (at most 0.32)

All of these are what the ECO repairs in its sessions. The test enable was
buffered in placement, but the clock gates of the halfband still see
461 ps at SS once routed, and case analysis hides that net from every
later repair.

Clock report
------------

``tests/clock_report`` passes every target at SS, TT and FF. At SS, in ps:

=====================  =====  ==========  =========
Target                 Limit  b6fe801     8e5ee3a
=====================  =====  ==========  =========
``clk_core`` latest    350    500.6       321.4
``clk_div2`` latest    420    499.3       402.8
``clk_div4`` latest    420    451.3       354.0
``clk_core`` skew      80     104.4       65.9
``clk_div2`` skew      80     56.7        53.3
``clk_div4`` skew      80     13.0        6.1
core to ``clk_div2``   80     +8.4        +57.1
core to ``clk_div4``   80     -18.4       +44.7
``clk_div4`` to core   80     +42.1       -51.7
``clk_div4`` to div2   80     +18.7       +37.6 (FF)
=====================  =====  ==========  =========

.. image:: closing_clock.png
   :width: 600

Clock buffers (green), the divider and the root buffers (yellow), the
crossing delay buffers and the SRAM clock buffers of the final database.

Worst setup path of each clock group
------------------------------------

From ``flow/report_groups.tcl`` on the final database with the clock
report's parasitics, in a session of one corner each, slack in ps:

======================  ======  ======  ======  ====================================
Group                   SS      TT      FF      Largest stage at SS
======================  ======  ======  ======  ====================================
core to core            +17.4   +301.2  +430.8  39 ps, basis scaled error
core to ``clk_div2``    +454.9  +588.2  +662.2  33 ps, hold buffer to the delay RAM
core to ``clk_div4``    +456.1  +572.1  +634.6  40 ps, estimate to the output stage
``clk_div2`` internal   +501.0  +911.8  +941.8  104 ps, front-end mixer product
``clk_div4`` to core    +540.6  +677.8  +752.8  54 ps, word type to configuration
``clk_div4`` to div2    +753.8  +1129   +1336   44 ps, NCO word
``clk_div4`` internal   +1741   +1783   +1805   38 ps, from ``rx_q``
inputs to registers     +866.7  +904.8  +926.1  51 ps, from ``rst_n``
registers to outputs    +1720   +1799   +1845   51 ps, to ``scan_out[7]``
======================  ======  ======  ======  ====================================

No timed path runs from ``clk_div2`` to ``clk_core`` or to ``clk_div4``.

Hold buffers
------------

``flow/report_hold_buffers.tcl`` counts 5,227 hold buffers in the final
database (8,288 in b6fe801): 3,109 serve scan inputs, 1,563 logic gates,
350 SRAM inputs and 205 register data inputs. The scan hops drive the
count. A hop whose two flip-flops sit on different leaves of a gated tree
sees the skew between the leaves, and the chains run through every leaf of
their domain. The offsets between the domains no longer drive it, because
the trees are no longer padded, and the divider's flip-flops on the root
net are on no chain.

Project scripts
---------------

=============================  ======  ==========================================
Script                         Result  Figure
=============================  ======  ==========================================
``tests/scan_shift --full``    PASS    8 chains with their traced length and
                                       polarity (after 0395d8f)
``tests/scan_capture``         PASS    19,782 bits of 9,891 flip-flops match the
                                       RTL (after 0395d8f)
``tests/clock_report``         PASS    at SS, TT and FF
``tests/slvt_share``           PASS    0.76% of 96,189 standard cells
``tests/views``                PASS    ``build/tlc/views``
``tests/fourstate``            PASS    143 signals known after reset
``tests/reset20``              PASS    20 resets
``make check-final``           PASS    utilization 55.2%, core 265.6 x 133.9 um
=============================  ======  ==========================================

.. image:: closing.png
   :width: 600

The final database.
