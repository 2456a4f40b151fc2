One calls of release 1.3
========================

Three one calls of ``make signoff SIGNOFF_ARGS=--record`` have run for
release 1.3. The third, at 3d1e78e, ended ``SIGNOFF PASS tlc`` and is the
release (Third one call, first below). The first, at 6ee210a, ended
``SIGNOFF FAIL``, and the second, at d54945c, stopped in the ECO stage
before any sign-off; their records follow it. ``power.txt``,
``layout.png`` and ``clock.png`` are the first call's; the third call's
files carry its commit in their names.

Third one call: release 1.3
---------------------------

``make signoff SIGNOFF_ARGS=--record`` ran in one call from a clean clone
of commit 3d1e78e, with ``build/`` linked to an empty folder, at 8 threads
and with no step by hand. That commit holds the fixes named in the two
calls below (the chain-head cells beside the chain's first flip-flop,
191ec55; release 1.2's core, e27d957; the ECO sessions started on the
saved guides, dfa6bd4) and the SRAM feeds taken one tree level up for
each repeater (d87557d, ``runs/sram_feed_trial``). The sign-off's verdict
is **SIGNOFF PASS tlc**: 28 checks passed, and ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults`` and ``record`` were not applicable
(``record`` wrote 15 figures to ``runs/signoff.csv``, which is brought
into main from this call). The call ended with status 2 after 330 min
(peak 35.2 GB): after the sign-off, two project scripts failed,
``tests/views`` and ``make compare-abstract``, both on the positions of
five west pins (below). Release 1.3 is therefore not signed off and
``v1.3`` is not tagged. Every figure in this section comes from that call
unless a line says otherwise.

Stage times and memory, from the stage logs: global placement 6.2 min,
tree stage 12.2 min, global routing 22.8 min, detailed routing 69.8 min
(62.1 min in the router) at 30.6 GB peak with no violation left, then
the ECO stage, the final stage and the sign-off (50.2 min). The
floorplan kept release 1.2's core (FLW-0911: "Core sized from the cells
265.194 x 133.920 um; kept at 265.572 x 133.920 um"), and the die is
269.892 x 138.240 um.

The ECO stage (``eco/eco.rpt``): routed setup at SS was -4.3 ps before
it; its setup repair took the SLVT twin of 3 cells, and setup was
+12.5 ps after its route. Functional hold was +7.3 ps at FF and shift
hold +7.3 ps at FF, with no hold repair needed in either mode. The
router's check over the die kept no marker, and the ECO's route ended
with no violation. No signal net was over 290 ps at SS on the global
route estimate (worst 230.3 ps) or on the routed extraction.

Project scripts
~~~~~~~~~~~~~~~

===============================  =====================================================
Script                           Result in this call
===============================  =====================================================
``tests/scan_shift --full``      pass, 8 chains: five of 1,376, two of 1,401, one of 212
``tests/scan_capture``           pass, 19,724 bits of 9,894 flip-flops match the RTL,
                                 64 bits undefined by the RTL
``tests/clock_report``           pass at SS, TT and FF (below)
``tests/slvt_share``             pass, 0.80% of 93,709 cells
``tests/views``                  fail: ``doc/pin_order.rst`` differs (five pins)
``tests/fourstate``              pass, 143 signals in each of 3 runs
``tests/reset20``                pass, 20 of 20
``tests/sram_gates``             pass, workload and hops
``make check-final``             pass (floorplan check of the final database)
``make compare-abstract``        fail: 10 differences (five pins, two lines each)
===============================  =====================================================

The pins
~~~~~~~~

``make compare-abstract`` found the outline (269.892 x 138.24 um) and 127
pin order rows, with five pins that differ::

   pin order line 39: 'ref_a_i[7] input west M4 1509 0.084 72.444' for 'ref_a_i[7] input west M4 1510 0.084 72.492'
   pin order line 49: 'ref_a_q[5] input west M4 1788 0.084 85.836' for 'ref_a_q[5] input west M4 1789 0.084 85.884'
   pin order line 59: 'ref_b_i[2] input west M4 2067 0.084 99.228' for 'ref_b_i[2] input west M4 2068 0.084 99.276'
   pin order line 69: 'ref_b_q[0] input west M4 2346 0.084 112.620' for 'ref_b_q[0] input west M4 2347 0.084 112.668'
   pin order line 79: 'ref_b_q[10] input west M4 2625 0.084 126.012' for 'ref_b_q[10] input west M4 2626 0.084 126.060'

Each of the five is one M4 track (48 nm) lower than in release 1.2; the
other 122 signal pins and the pin order are the same. The floorplan
spreads each group of pins evenly along its stretch of the edge and
rounds each place to the nearest track. Since e27d957 it keeps release
1.2's core from ``TLC_CORE_SIZE`` (``265.572 133.92``), and it took the
height from that literal: 133.91999999999999 as a double, against
release 1.2's 133.92000000000002, computed as 62 x 8 x 0.27 um. The
five pins are those whose place in the spread is within that last bit of
half a track, so their rounding went the other way. Commit ab5eaa1
computes the kept core through the same expressions as the sized one.
``runs/release_1_3/floorplan_pins.sh``, which compares the centre of
every signal pin of a database with release 1.2's pin order, passes on
the floorplan stage of ab5eaa1 (``make floorplan`` at 8 threads in an
empty folder: 127 pins compared, 0 differ) and fails on this call's
floorplan database with the same five pins. A one call of ab5eaa1 or
later has not run, so the rest of the flow has not been through it.
The views of the second call were not checked, since it stopped in the
ECO stage.

Sign-off figures
~~~~~~~~~~~~~~~~

=================================  =======================  =======================  ========================
Figure                             Release 1.2 (43fc959)    First call (6ee210a)     This call (3d1e78e)
=================================  =======================  =======================  ========================
Verdict                            SIGNOFF PASS             SIGNOFF FAIL             SIGNOFF PASS
Bench runs                         15 of 15                 15 of 15                 15 of 15
Gate simulation                    24 of 24                 24 of 24                 24 of 24
Mutants caught                     90% and 85%              93.3% and 85%            93.3% and 85%
Coverage                           100%                     100%                     100% of lines, branches
Setup, func, SS / TT / FF          +17.4 ps worst (SS)      +13.0 / +300.7 / +449.4  +12.5 / +286.3 / +433.5 ps
Hold, func, SS / TT / FF           +6.4 ps worst (FF)       +34.2 / +19.1 / +5.7     +30.4 / +16.4 / +7.3 ps
Setup, shift, SS / TT / FF         --                       +3,984.5 / +4,276.6 /    +3,853.3 / +4,189.5 /
                                                            +4,434.9                 +4,371.4 ps
Hold, shift, SS / TT / FF          +11.4 ps worst (FF)      +38.8 / +22.1 / +5.7     +30.4 / +17.8 / +7.3 ps
Clock slew at TT                   45.0 ps                  33.5 ps                  37.0 ps
Signal slew, SS / TT / FF          307.3 ps (SS)            409.3 / 286.1 / 231.5    247.3 / 235.6 / 233.8 ps
Power on the workload              66.2 mW                  44.214 mW                44.161 mW (goal 46.0)
Cell area                          13,545.6 um2             13,299 um2               13,275 um2 (goal 13,546)
Static IR drop                     2.18%                    pass                     1.21%
DRC, LVS, routing                  clean                    clean                    clean
Cells after synthesis              --                       92,905                   92,905
Placed cells                       93,159                   --                       93,709
=================================  =======================  =======================  ========================

The figures are the sign-off's own (``report.json`` and
``timing/*/*/sta.tsv`` in ``build/signoff/tlc``). The worst signal slews
are on ``_131672_/A`` at SS and on lane 1's SRAM gate's ``SE`` pin at TT
and FF (the ``electrical`` items).

The ten worst routed signal slews at SS, and the worst at TT and FF, from
``flow/report_run.sh`` on this call's final database with the sign-off's
extraction (case analysis lifted)::

     routed SS: 0 nets over 290 ps
        247.3  _006835_                           SDFHx1_L       3 loads  held -
        240.8  net8901                            BUFx12f_L     11 loads  held func,shift
        233.6  _003708_                           SDFHx1_L       8 loads  held -
        233.0  net11055                           BUFx2_L       32 loads  held -
        230.6  _008456_                           SDFHx1_L       6 loads  held -
        230.5  net10952                           BUFx3_L       32 loads  held -
        230.1  net11004                           BUFx2_L       32 loads  held -
        230.1  _043310_                           INVx1_L        4 loads  held -
        228.4  _007665_                           SDFHx1_L       3 loads  held -
        228.4  _008157_                           SDFHx1_L       7 loads  held -
     routed TT: 0 nets over 290 ps
        235.6  net8901                            BUFx12f_L     11 loads  held func,shift
     routed FF: 0 nets over 290 ps
        233.8  net8901                            BUFx12f_L     11 loads  held func,shift

No signal net is over 290 ps at any corner. ``net8901``, held by case
analysis in both modes, is the worst at TT and FF on this listing; the
sign-off's ``electrical`` items name the lane 1 SRAM gate's ``SE`` pin
(235.6 ps at TT, 233.8 ps at FF), a load of that net.

Clock pin slew at TT on the routed extraction (``clock_leaves_TT.txt`` of
the same script, which estimates each net's R and C from the flow's layer
values): one clock net of 595 is over 50 ps, ``clknet_1_0__leaf_clk_div2``
at 53.2 ps with 5 sinks, and the ECO stage's list gives the same net at
53.2 ps with none over 60 ps. The sign-off's ``clocks`` check, on its own
timing, gives 37.0 ps worst at TT against 60 ps.

Power
~~~~~

``power_3d1e78e.txt`` is written by ``flow/report_power.py`` from this
call's sign-off folder and final netlist (generated; rerun with
``flow/report_power.py build/signoff/tlc build/tlc/6_final.v OUT``). In mW
at TT on the locked workload, group by group:

=======================================  ===========  ==========  =========
Group                                    Release 1.2  First call  This call
=======================================  ===========  ==========  =========
SRAM clock pins                          25.56        4.11        4.11
SRAM other pins and leakage              0.91         0.91        0.91
SRAM fixed macro power                   18.00        18.00       18.00
Clock-tree buffers and inverters         5.11         4.73        4.70
Clock gates, divider and multiplexers    0.06         0.11        0.11
Register clock pins                      5.16         5.16        5.16
Registers, other pins                    1.91         1.92        1.91
Combinational logic                      8.95         8.91        8.97
Hold cells                               0.41         0.21        0.15
Standard-cell leakage                    0.15         0.15        0.15
Total                                    66.23        44.21       44.16
=======================================  ===========  ==========  =========

The SRAM rows equal the first call's: the store RAMs' pins draw nothing
on the workload, the active RAMs' 1.006 mW each and the delay RAM's
0.042 mW each. They rest on the kit's typical-only SRAM models and on the
fixed figure, so they are estimates.

Hold cells
~~~~~~~~~~

``runs/release_1_3/hold_kinds.sh`` on this call's build counts 1,972 hold
cells, against 5,405 in release 1.2 and 2,532 in the first call. By
stage: tree stage 1,634 functional and 43 shift (28 chain-head cells and
15 by the repair), global routing 295 (1 of them by the shift repair),
ECO 0.
By the path each serves, timed in the functional mode at SS:

==================  ===========  ==========  =========
Path served         Release 1.2  First call  This call
==================  ===========  ==========  =========
SRAM input          2,058        1,361       862
Register logic      2,313        573         541
Scan hop (SI)       775          332         295
Input port          259          244         246
Clock-gate enable   0            3           0
No timed path       0            19          28
All                 5,405        2,532       1,972
==================  ===========  ==========  =========

In the functional mode 28 cells have no timed path through them, as many
as the chain-head cells; their names were not compared. In the shift mode
the 246 functional input-port cells have no timed path instead, and the
28 serve input ports. At FF the split of the tree stage's cells moves by
up to 16 between SRAM input and register logic; the total is the same.

The shift repair added 44 cells in all (28 at the chain heads and 15 by
the repair at the tree stage, 1 after global routing;
``base/shift_repair.rpt``), against the target of at most 300.

Clock report
~~~~~~~~~~~~

The call's own ``tests/clock_report`` passed at SS, TT and FF. At SS:

========================================  ===========  ==========  =========  ======  =====
Figure at SS                              Release 1.2  First call  This call  Target  Limit
========================================  ===========  ==========  =========  ======  =====
``clk_core`` insertion                    328.6 ps     327.8 ps    317.0 ps   332     350
``clk_div2`` insertion                    415.3 ps     393.8 ps    389.6 ps   399     420
``clk_div4`` insertion                    348.8 ps     339.8 ps    337.2 ps   399     420
skew ``clk_core``                         76.6 ps      69.6 ps     60.9 ps    76      80
skew ``clk_div2``                         --           58.7 ps     56.3 ps    76      80
skew ``clk_div4``                         --           6.1 ps      9.1 ps     76      80
crossing ``clk_core`` > ``clk_div2``      --           +58.2 ps    +74.0 ps   76      80
crossing ``clk_core`` > ``clk_div4``      --           +45.3 ps    +37.3 ps   76      80
crossing ``clk_div4`` > ``clk_core``      --           -59.4 ps    -56.3 ps   76      80
crossing ``clk_div4`` > ``clk_div2``      --           +41.3 ps    +46.9 ps   76      80
========================================  ===========  ==========  =========  ======  =====

At TT ``clk_core`` spans 197.8 to 246.4 ps, ``clk_div2`` 254.6 to 301.9 ps
and ``clk_div4`` 249.0 to 257.0 ps, with crossings of +55.2, +25.6, -40.8
and +38.5 ps; at FF 165.8 to 213.1, 211.3 to 254.3 and 205.0 to 212.4 ps,
with crossings of +44.7, +18.3, -30.6 and +34.7 ps. The sinks that set
the figures at SS:

======================  ================================================================
Figure end              Sink
======================  ================================================================
``clk_core`` earliest   ``g_lane[1].u_lane.update_q_products[88]`` (256.1 ps)
``clk_core`` latest     ``u_delay.write_address[3]`` (317.0 ps)
``clk_div2`` earliest   ``u_delay.u_ram.u_macro/wclk`` (333.3 ps)
``clk_div2`` latest     ``u_frontend.u_halfband.g_part[1].partial_sum[14]`` (389.6 ps)
``clk_div4``            ``u_output.word_i[11]`` to ``u_output.word_i[2]``
core to div2 pair       ``u_config.start_request`` to ``u_config.start``
core to div4 pair       ``u_sum.estimate_i[2]`` to ``u_output.held_i[2]``
div4 to core pair       ``u_output.error_q[4]`` to ``u_basis.error_core_q[4]``
div4 to div2 pair       ``u_config.nco_word[3]`` to ``u_frontend.u_nco.phase[15]``
======================  ================================================================

The latest ``clk_core`` sink is no longer an SRAM pin (lane 1's odd store
RAM in the first call, 327.8 ps): with the SRAM feeds taken higher up the
tree, every SRAM pin comes earlier, and ``clk_core`` insertion fell by
10.8 ps and its skew by 8.7 ps. The ``clk_core`` to ``clk_div2`` crossing
widened from +58.2 to +74.0 ps on the same pair of registers,
``u_config.start_request`` to ``u_config.start``. That figure is 2 ps
inside its 76 ps target and 6 ps inside the limit; why it widened was not
traced (the arrivals of the two registers were not compared between the
calls).

SRAM clock arrivals, routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's build folder was not at hand for this call, so
``runs/release_1_3/sram_arrivals.sh`` was run with this call's final
database and extraction on both sides, and its table is set beside the
release 1.2 columns of the first call's table below, which the same
script wrote from release 1.2's final database (43fc959) and its own
extraction. Late arrival in ps, functional mode:

===========================================  ===========  =========  ======  ===========  =========  ======
Pin                                          1.2, SS      This, SS   Change  1.2, FF      This, FF   Change
===========================================  ===========  =========  ======  ===========  =========  ======
``g_lane[0].u_lane.u_active`` rclk           288.6        260.3      -28.3   188.6        168.6      -20.0
``g_lane[0].u_lane.u_active`` wclk           288.5        260.7      -27.8   188.5        168.9      -19.6
``g_lane[0].u_lane.u_store_even`` clk        286.8        261.4      -25.4   188.7        170.4      -18.3
``g_lane[0].u_lane.u_store_odd`` clk         284.7        259.7      -25.0   187.2        169.3      -17.9
``g_lane[1].u_lane.u_active`` rclk           295.1        270.1      -25.0   192.7        178.4      -14.3
``g_lane[1].u_lane.u_active`` wclk           294.5        270.6      -23.9   192.2        178.8      -13.4
``g_lane[1].u_lane.u_store_even`` clk        301.6        262.4      -39.2   204.1        171.6      -32.5
``g_lane[1].u_lane.u_store_odd`` clk         303.7        264.2      -39.5   205.8        173.2      -32.6
``u_delay.u_ram`` rclk                       276.1        258.1      -18.0   182.2        168.0      -14.2
``u_delay.u_ram`` wclk (``clk_div2``)        355.2        333.3      -21.9   226.6        211.3      -15.3
===========================================  ===========  =========  ======  ===========  =========  ======

Every pin arrives earlier than in release 1.2 at SS and at FF: by at
least 18.0 ps at SS and 13.4 ps at FF, and the lane 1 store RAMs, which
arrived 24.1 ps late in the first call, by 39.2 ps or more at SS. The aim
that no gated SRAM pin arrive later than in release 1.2 is met. The
script's own verdict in this run compares the call with itself (0 of 10
pins later, by construction); the comparison with release 1.2 is the
subtraction above, from rounded figures.

Pictures
~~~~~~~~

The layout and the clock trees of this call's final database, from
``flow/report_run.sh`` (generated):

.. image:: layout_3d1e78e.png
   :width: 600

.. image:: clock_3d1e78e.png
   :width: 600

First one call
--------------

``make signoff SIGNOFF_ARGS=--record`` ran in one call from a clean clone
of commit 6ee210a, with ``build/`` linked to an empty folder, at 8 threads
and with no step by hand. The sign-off's verdict is **SIGNOFF FAIL**: 27
checks passed and one failed, ``electrical``, on the signal slew of one net
at SS. Release 1.3 is therefore not signed off and ``v1.3`` is not tagged.
The call took 3 h 56 min (peak 35.3 GB) and ended with status 2: besides
the sign-off, two project scripts failed, ``tests/views`` and ``make
compare-abstract``, both on the outline (below). Every figure below comes
from that call unless a line says otherwise.

Commits 9416363 to 6ee210a, which came before it, changed the flow at the
causes that earlier runs of the gated design showed
(``runs/gated_route_2``): repeaters on the SRAM gates' feeds, the crossing
balance per pair of domains with delay stages at the ``clk_div4`` root,
the routed ECO's setup repair with SLVT twins, a cut instead of a split
for a one-load clock net in the ECO, and a detailed placement before the
chain-head cells of the shift repair after global routing.

Stage times and memory, from the flow's own table: placement 6 min, tree
stage 11 min, global routing 27.7 min, detailed routing 45.2 min at
30.7 GB, then the ECO stage, the final stage and the sign-off (35 min).

The miss
~~~~~~~~

::

   fail slew/func/SS 2 pins over; worst u_frontend.u_mixer_a.product_q[12]$_SDFF_PP0_/SI 0.4093 ns
        (at most 0.32), scan_head_3_111374/Y 0.388 ns (at most 0.32)
   fail slew/shift/SS  the same two pins
   pass slew at TT (286.1 ps on the same pin) and at FF (231.5 ps)

Both pins are on one net. The shift repair at the tree stage put one
HB1xp67 delay cell at the head of chain 3 (hold -20.4 ps before, +50.4 ps
after), beside the port buffer of ``scan_in[3]`` at (116.2, 2.2) um, and
chain 3's first flip-flop stands at (72.4, 92.6) um, 134 um away. The
HB1xp67 drives that wire. The global-route estimate had the net at
469.0 ps at SS (``signal_slews.txt`` of the ECO stage); the repair after
global routing did not buffer it, and the ECO's slew repair
(``repair_design`` with the case analysis lifted, which its report counted
as two misses) repaired no net. Why those repairs left it was not traced.
Commit 191ec55 (after this call) puts the chain-head delay cells beside the
chain's first flip-flop, so that the port buffer takes the long wire. Run
in main through ``make grt`` at 6 threads on the same placed database, the
tree stage then put 23 chain-head cells (18 before) and the global-route
estimate at SS gave ``scan_in_3_buffered`` (BUFx2, 134 um on M2 and M3)
219.6 ps and every chain-head net 25.0 ps or less, with no signal net over
229.7 ps. That change has not been routed or through a one call.

The outline
~~~~~~~~~~~

The floorplan sized the core from the synthesized cells, and the gated
RTL's cells gave a core of 265.194 x 133.92 um against release 1.2's
265.572 x 133.92 um. The die was therefore 269.514 um wide instead of
269.892 um, and the 29 east pins stood at x = 269.430 instead of 269.808
um. ``make compare-abstract`` counted 102 differences from release 1.2's
abstract, and ``tests/views`` refused ``doc/pin_order.rst`` (the east
pins' x and the M5 track count, 5,615 against 5,623). The pin order, the
west, south and north pins and the height were unchanged. Commit e27d957
keeps release 1.2's core (``TLC_CORE_SIZE`` in ``flow/tlc/config.mk``);
it has not been through a one call.

Project scripts
~~~~~~~~~~~~~~~

===============================  =====================================================
Script                           Result in this call
===============================  =====================================================
``tests/scan_shift --full``      pass, 8 chains, longest 1,401
``tests/scan_capture``           pass, 19,788 bits of 9,894 flip-flops match the RTL
``tests/clock_report``           pass at SS, TT and FF (below)
``tests/slvt_share``             pass, 0.79% of 94,227 cells
``tests/views``                  fail: ``doc/pin_order.rst`` differs (the outline)
``tests/fourstate``              pass, 143 signals
``tests/reset20``                pass, 20 of 20
``tests/sram_gates``             pass, workload and hops
``make check-final``             pass (floorplan check of the final database)
``make compare-abstract``        fail: 102 differences (the outline)
===============================  =====================================================

Sign-off figures
~~~~~~~~~~~~~~~~

=================================  =======================  ========================
Figure                             Release 1.2 (43fc959)    This call (6ee210a)
=================================  =======================  ========================
Verdict                            SIGNOFF PASS             SIGNOFF FAIL (electrical)
Bench runs                         15 of 15                 15 of 15
Gate simulation                    24 of 24                 24 of 24
Mutants caught                     90% and 85%              93.3% and 85%
Coverage                           100%                     100% of lines, branches
Setup, func, SS / TT / FF          +17.4 ps worst (SS)      +13.0 / +300.7 / +449.4 ps
Hold, func, SS / TT / FF           +6.4 ps worst (FF)       +34.2 / +19.1 / +5.7 ps
Setup, shift, SS / TT / FF         --                       +3,984.5 / +4,276.6 / +4,434.9 ps
Hold, shift, SS / TT / FF          +11.4 ps worst (FF)      +38.8 / +22.1 / +5.7 ps
Clock slew at TT                   45.0 ps                  33.5 ps
Signal slew, SS / TT / FF          307.3 ps (SS)            409.3 / 286.1 / 231.5 ps
Power on the workload              66.2 mW                  44.214 mW (goal 46.0)
Cell area                          13,545.6 um2             13,299 um2 (goal 13,546)
Static IR drop                     2.18%                    pass
DRC, LVS, routing                  clean                    clean
Cells after synthesis              --                       92,905
=================================  =======================  ========================

The ten worst routed signal slews at SS, and the worst at TT and FF, from
``flow/report_run.sh`` on this call's final database with the sign-off's
extraction (case analysis lifted)::

     routed SS: 1 nets over 290 ps
        409.3  scan_head_3_111373                 HB1xp67_L      1 loads  held func
        256.8  net7916                            BUFx3_L       20 loads  held -
        243.6  _008519_                           SDFHx1_L       4 loads  held -
        240.5  _009097_                           SDFHx1_L       3 loads  held -
        238.7  _010120_                           NOR2x1_L       1 loads  held -
        236.2  net11898                           BUFx3_L       32 loads  held -
        236.1  _009098_                           SDFHx1_L       3 loads  held -
        234.9  net11807                           BUFx3_L       32 loads  held -
        231.4  _008434_                           SDFHx1_L       8 loads  held -
        230.8  net11808                           BUFx2_L       32 loads  held -
     routed TT: 0 nets over 290 ps
        286.1  scan_head_3_111373                 HB1xp67_L      1 loads  held func
     routed FF: 0 nets over 290 ps
        231.5  net8271                            BUFx10_L      32 loads  held -

Clock pin slew at TT on the routed extraction (``clock_leaves_TT.txt`` of
the same script): no clock net over 50 ps; the worst is 40.0 ps, on the
net of lane 1's active RAM feed repeater. The ECO stage split one clock
leaf (``clknet_1_0__leaf_clk_div2``, 55.1 ps before, 30.1 ps after).

The call's ``--record`` wrote its figures to ``runs/signoff.csv`` in its
own clone; that file is not brought into main, since the call did not sign
off, and main's ``runs/signoff.csv`` stays release 1.2's.

The setup, hold and slew figures are the sign-off's own (``timing/*/*/sta.tsv``
and ``electrical`` in ``build/signoff/tlc/report.json``). The routed ECO
stage took the SLVT twin of 3 logic cells on the basis unit's carry
ripple: routed setup at SS was -5.1 ps before it and +13.0 ps after.

Power
~~~~~

``power.txt`` is written by ``flow/report_power.py`` from this call's
sign-off folder and final netlist (generated; rerun with
``flow/report_power.py build/signoff/tlc build/tlc/6_final.v OUT``).
Against release 1.2 (``runs/power_1_2.rst``), group by group, in mW at TT
on the locked workload:

=======================================  ===========  =========
Group                                    Release 1.2  This call
=======================================  ===========  =========
SRAM clock pins                          25.56        4.11
SRAM other pins and leakage              0.91         0.91
SRAM fixed macro power                   18.00        18.00
Clock-tree buffers and inverters         5.11         4.73
Clock gates, divider and multiplexers    0.06         0.11
Register clock pins                      5.16         5.16
Registers, other pins                    1.91         1.92
Combinational logic                      8.95         8.91
Hold cells                               0.41         0.21
Standard-cell leakage                    0.15         0.15
Total                                    66.23        44.21
=======================================  ===========  =========

The store RAMs' clock pins draw nothing: their gates stay closed on the
workload, which tunes one channel. The active RAMs' pins draw 1.006 mW
each (374 MHz of edges against 1,000 ungated) and the delay RAM's two
0.042 mW each. Every SRAM figure rests on the kit's typical-only SRAM
models and on the fixed figure, so it is an estimate.

Hold cells
~~~~~~~~~~

``runs/release_1_3/hold_kinds.sh`` (``flow/report_hold_kinds.tcl`` on the
final database with the sign-off's SS extraction, one session a mode and
corner) counts 2,532 hold cells, against 5,405 in release 1.2
(``runs/hold_clock_1_2``). By stage: tree stage 2,129 functional and 31
shift (18 chain-head cells and 13 by the repair), global routing 359 (143
by the repair, 214 SRAM input delay cells, 2 shift), ECO 13. By the path
each serves, timed in the functional mode at SS:

==================  ===========  =========
Path served         Release 1.2  This call
==================  ===========  =========
SRAM input          2,058        1,361
Register logic      2,313        573
Scan hop (SI)       775          332
Input port          259          244
Clock-gate enable   0            3
No timed path       0            19
All                 5,405        2,532
==================  ===========  =========

In the functional mode 19 cells have no timed path through them, as many
as the chain-head cells (18 at the tree stage, 1 after global routing);
their names were not compared. In the shift mode at SS the 244 functional
input-port cells have no timed path instead, and 19 cells serve input
ports. The target
was at most 3,000, of which at most 300 from the shift repair (release
1.2: 2,660 at the tree stage alone).

Clock report
~~~~~~~~~~~~

The call's own ``tests/clock_report`` passed at SS, TT and FF; the SS
figures (the same as a run of ``--corner=SS`` from main on the call's
final database):

========================================  ===========  =========  ======  =====
Figure at SS                              Release 1.2  This call  Target  Limit
========================================  ===========  =========  ======  =====
``clk_core`` insertion                    328.6 ps     327.8 ps   332     350
``clk_div2`` insertion                    415.3 ps     393.8 ps   399     420
``clk_div4`` insertion                    348.8 ps     339.8 ps   399     420
skew ``clk_core``                         76.6 ps      69.6 ps    76      80
skew ``clk_div2``                         --           58.7 ps    76      80
skew ``clk_div4``                         --           6.1 ps     76      80
crossing ``clk_core`` > ``clk_div2``      --           +58.2 ps   76      80
crossing ``clk_core`` > ``clk_div4``      --           +45.3 ps   76      80
crossing ``clk_div4`` > ``clk_core``      --           -59.4 ps   76      80
crossing ``clk_div4`` > ``clk_div2``      --           +41.3 ps   76      80
========================================  ===========  =========  ======  =====

At TT ``clk_core`` spans 199.4 to 256.2 ps, ``clk_div2`` 255.7 to 301.5 ps
and ``clk_div4`` 253.9 to 259.2 ps, with crossings of +42.5, +29.4, -43.5
and +35.1 ps; at FF 167.5 to 217.7, 212.1 to 251.4 and 209.8 to 214.8 ps,
with crossings of +33.3, +19.3, -33.7 and +32.6 ps. Release 1.2's worst
crossing was 59.2 ps. The sinks that set the figures at SS:

======================  ================================================================
Figure end              Sink
======================  ================================================================
``clk_core`` earliest   ``g_lane[1].u_lane.update_i_high_sum[10]`` (258.2 ps)
``clk_core`` latest     ``g_lane[1].u_lane.u_store_odd.u_macro/clk`` (327.8 ps)
``clk_div2`` earliest   ``u_delay.u_ram.u_macro/wclk`` (335.1 ps)
``clk_div2`` latest     ``u_frontend.u_halfband.g_part[2].ring[34]`` (393.8 ps)
``clk_div4``            ``u_config.pending_delay[3]`` to ``u_output.held_i[13]``
core to div2 pair       ``u_config.start_request`` to ``u_config.start``
core to div4 pair       ``u_sum.estimate_i[2]`` to ``u_output.held_i[2]``
div4 to core pair       ``u_output.error_q[8]`` to ``u_basis.error_core_q[8]``
div4 to div2 pair       ``u_config.nco_word[2]`` to ``u_frontend.u_nco.phase[15]``
======================  ================================================================

The latest ``clk_core`` sink is now lane 1's odd store RAM pin, at the end
of its feed with two repeaters. On the second gated route, without the
repeaters, that pin stood at 311.2 ps, but its gate's clock pin saw
177.7 ps of slew at TT; the tree-stage trial had it at 293.9 ps on the
estimate (``runs/sram_gate_trial``), which left the long wire's delay out.
So the aim that every gated SRAM pin arrive no later than in
release 1.2 is not met on the lane 1 store RAMs.

SRAM clock arrivals, routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/release_1_3/sram_arrivals.sh`` times release 1.2's final database
(the ECO's, at 43fc959) and this call's, each with its own sign-off
extraction, in the functional mode at SS and at FF, one corner a session,
and sets the late arrival of the ten SRAM clock pins side by side. In ps:

===========================================  ===========  =========  ======  ===========  =========  ======
Pin                                          1.2, SS      This, SS   Change  1.2, FF      This, FF   Change
===========================================  ===========  =========  ======  ===========  =========  ======
``g_lane[0].u_lane.u_active`` rclk           288.6        258.6      -30.1   188.6        170.8      -17.8
``g_lane[0].u_lane.u_active`` wclk           288.5        260.2      -28.3   188.5        172.3      -16.2
``g_lane[0].u_lane.u_store_even`` clk        286.8        284.5      -2.3    188.7        187.0      -1.6
``g_lane[0].u_lane.u_store_odd`` clk         284.7        283.4      -1.3    187.2        186.6      -0.6
``g_lane[1].u_lane.u_active`` rclk           295.1        295.6      +0.5    192.7        196.7      +4.0
``g_lane[1].u_lane.u_active`` wclk           294.5        297.3      +2.8    192.2        198.3      +6.2
``g_lane[1].u_lane.u_store_even`` clk        301.6        324.3      +22.7   204.1        214.6      +10.5
``g_lane[1].u_lane.u_store_odd`` clk         303.7        327.8      +24.1   205.8        217.7      +11.9
``u_delay.u_ram`` rclk                       276.1        279.4      +3.3    182.2        182.1      -0.1
``u_delay.u_ram`` wclk (``clk_div2``)        355.2        335.1      -20.2   226.6        212.3      -14.3
===========================================  ===========  =========  ======  ===========  =========  ======

Five pins arrive later than in release 1.2 at SS and four at FF, so the
aim is missed on the lane 1 RAMs and on the delay RAM's read pin. Every
feed is taken from the root net of the register tree
(``clknet_0_clk_root_regs``), two levels above the nearest register leaf,
and the stage log (FLW-0964) gives the repeaters: two on each lane 1 store
RAM's feed of about 170 um, one on the lane 1 active RAM's, the lane 0
store RAMs' and the delay RAM's read feed, none on the others. The capture
clock path at SS to lane 1's odd store RAM (``report_checks`` on this
call's final database with the SS extraction) runs through the root
buffer, three delay buffers that the tree builder put ahead of the
register tree (20 ps each), the register tree's two top buffers, the feed
buffer, two repeaters (36.4 and 28.6 ps) and the gate (30.7 ps). Each
repeater adds a stage that the pin buffer of release 1.2 did not have.

Pictures
~~~~~~~~

The layout and the clock trees of the final database, from
``flow/report_run.sh`` (generated):

.. image:: layout.png
   :width: 600

.. image:: clock.png
   :width: 600

Second one call
---------------

The same call ran from a clean clone of d54945c, which holds both fixes
named above (the chain-head cells beside the first flip-flop, 191ec55, and
release 1.2's core, e27d957), with ``build/`` linked to an empty folder at
8 threads. It stopped after 118 min with status 2, in the ECO stage's
functional repair session, before the final stage and the sign-off, so it
gives no sign-off verdict and ``v1.3`` is not tagged on it.

What it showed up to the stop, from its logs:

* the floorplan kept release 1.2's core: "Core sized from the cells
  265.194 x 133.920 um; kept at 265.572 x 133.920 um" (FLW-0911), and the
  router's die is 269.892 x 138.24 um;
* stage times: tree stage 10.7 min, global routing 22.8 min, detailed
  routing 56.9 min at 30.1 GB, with no violation left;
* the chain-head net: with the chain-head cells beside the first
  flip-flop, the long wire of chain 3 is on ``scan_in_3_buffered`` (BUFx2,
  130 um on M2 and M3), 193.9 ps at SS on the routed extraction of the
  ECO stage's input, and no signal net is over 290 ps at SS, TT or FF
  (worst 252.6 ps at SS, ``signal_slews.txt`` of the ECO stage), against
  409.3 ps on the chain-head cell's net in the first call;
* routed timing before the ECO, both corners loaded: setup -2.7 ps at SS,
  hold +29.7 ps at SS and +7.8 ps at FF (functional mode).

The stop: the functional repair session's setup repair (``repair_timing
-setup``, which may take SLVT twins there) stopped OpenROAD with a
segmentation fault on its first move, a buffering move on the path to
``u_basis.scaled_error_q[19]``, in ``GlobalRouter::getPinGridPositions``
under ``Rebuffer::rebufferPin``. Run again on the call's own inputs
(``5_4_eco_clock.odb`` and its extraction) with buffering skipped, it
stopped in ``GlobalRouter::addDirtyNet`` under the SLVT swap's
``swapMaster``. On the first call the same repair took three SLVT twins
without a fault; there one net (the clock ECO's split leaf) had no guide,
and on the second every one of its 94,929 nets has one. Why the router
is reached half set up was not traced further. Commit dfa6bd4 starts the
global router on the saved guides (``global_route -start_incremental``) in
the functional and the shift repair sessions and ends it after the
repairs, as the route session already did. On the second call's inputs
the functional session then took the SLVT twin of 3 cells (setup -2.7 to
+13.4 ps at SS, no hold miss), and the shift session, on its extraction,
found no hold miss. The route session, the final stage and the sign-off
were not run on that database.
