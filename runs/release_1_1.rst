Release run: short clock leaves and the router's missed marker
==============================================================

``make signoff SIGNOFF_ARGS=--record`` ran in one call from a clean checkout
of ec5e1c6, with ``build/`` linked to an empty folder, at 8 threads, and
needed no step by hand. It started at 22:13, reached the sign-off's
verdict at 01:20 and ended at 01:48 after the project's own scripts
(3 h 35 min, 34.9 GB peak).
The verdict is ``SIGNOFF FAIL``, with 27 checks passed and one failed:
``electrical``, where one net of the reset and test-mode cone has 17 pins
over the 320 ps slew limit at FF (341.5 ps) and 7 at TT (321.1 ps). The
clock slew limit now passes (43.6 ps worst at TT), and so do the routing
and the kit's deck. The block is not signed off and release 1.1 is not
tagged.

The run of 922c653 (``one_call.rst``) left three misses: the clock slew
limit at TT on one leaf (99.7 ps against 60), one corner-spacing marker on
M3 that the router's own check had not reported, and the record of
figures. This record gives the cause of the first two, the fix in the flow
for each, and the run.

The slow clock leaf
-------------------

Found on the databases of the run at 922c653 (``flow/report_clock_leaves.tcl``
at TT, and ``flow/leaf_image.tcl``).

The leaf is ``clknet_1_0__leaf_u_frontend.u_halfband.g_part[1].partial_clk``,
one of the two leaves under the clock gate of halfband part 1. Its buffer,
a BUFx12, stood at (101.2, 130.1) um, where the tree builder put the
branch point of that small tree. Nine of its ten flip-flops lie at x 78.9
to 86.7 um, y 122.0 to 125.0 um, and the tenth at (108.0, 120.2) um. The
delay RAM ``u_delay.u_ram`` stands between them, at x 90.7 to 99.0 um from
y 108.0 um to the die's top edge, and blocks M1 to M4. The builder groups
sinks by distance alone (29 um here, under its 45 um diameter) and does
not see the macro.

The global router gives the clock layers M6 and M7 to trunk nets only. A
net that drives register clock pins is a leaf and takes the signal layers.
This leaf's guides and its routed wires agree:

==================  ======  ======  ======  =======  ======  ========
Source              M2 um   M3 um   M4 um   R ohm    C fF    TT slew
==================  ======  ======  ======  =======  ======  ========
Global-route guide  19.9    60.4    17.7    3,476    16.3    114.8 ps
Routed wire         19.3    60.9    18.8    3,487    16.5    99.7 ps
==================  ======  ======  ======  =======  ======  ========

R and C are the wire's, from the platform's per-layer values; the
sign-off's extraction gave 3.9 kOhm and 15.5 fF. The route leaves the
buffer down the east side of the RAM, runs west under its south end at
about y = 98.6 um and climbs back to the nine flip-flops: 100 um of wire
for sinks 29 um apart. Crossing the RAM on M6 would take a stack of five
cuts on each side; the router took the detour on M2 to M4 instead. The
picture shows the wire (green), the buffer and the sinks:

.. image:: leaf_922c653.png
   :width: 500

Of the 575 leaves of that run, two exceeded 50 ps routed: this one and a
leaf of the ``u_basis`` work gate whose 20 flip-flops spread over 92 um
(55.8 ps). Both were already over 50 ps on the global routes (114.8 and
60.8 ps), so the estimate there finds them. Power straps and pin density
around the sinks were not studied; the macro and the leaf's placement
explain the route.

Leaves are therefore kept short after the tree (``flow/tlc/clock_post.tcl``),
and the distance is left to the trunk nets on M6 and M7, which cross the
macros:

* a leaf whose sinks lie on both sides of a macro that spans their box is
  split, one buffer for each side;
* a leaf whose sinks spread over more than 60 um along one axis is split at
  the median;
* each leaf buffer moves to the centre of its sinks, with the builder's
  dummy loads beside it.

In this run the step split 31 of 554 leaves and moved 40 buffers. The
layers stay as they were: trunks on M6 and M7, leaves on M2 to M7 (in
practice M2 to M4). The leaves get no non-default rule, because the kit's
technology LEF notes that double-width M2 breaks the V1 rules and wider
leaves would take tracks where the placement is densest. The builder keeps
its M6 and M7 wire value, which fits the trunks; the leaves are timed after
the tree by the placement estimate, which gives leaf nets the platform's
signal value of 32 ohm/um. The leaves of the run at 922c653 routed on M2
to M4 alone came to 41 ohm/um, so that estimate is about a fifth low; the
upsizing after the tree (45 ps at SS) keeps a margin, and the global-route
estimate follows the routed layers.

Clock pin slew at TT, ten slowest clock nets, on the global routes of this
run (``base/5_1_clock_leaves.txt``; all 605 nets under 50 ps):

::

    slew_ps  sinks  driver                   R_ohm    C_fF  layers                                   net
    43.7     13     BUFx12_SL                 2384    12.2  M2:11.4 M3:39.3 M4:21.1                  clknet_leaf_68_clk_div2_regs
    42.9     20     BUFx12_SL                 3500    16.0  M2:40.5 M3:35.9 M4:16.0                  clknet_leaf_64_u_basis.u_work_gate.gated_clk
    41.3     11     BUFx4_L                   1816    10.2  M2:13.7 M3:18.2 M4:25.6                  net9008
    38.0     10     BUFx12_SL                 2307    13.4  M2:21.1 M3:16.0 M4:37.0                  clock_leaf_twin_6_net
    36.0     11     BUFx4_L                   1562     7.6  M2:14.3 M3:18.8 M4:10.8                  net9007
    35.6     20     BUFx12_SL                 3833    17.8  M2:39.9 M3:43.9 M4:19.4                  clknet_leaf_65_u_basis.u_work_gate.gated_clk
    35.5     20     BUFx12_SL                 2659    13.2  M2:23.4 M3:31.4 M4:21.7                  clknet_leaf_63_clk_div2_regs
    35.0     20     BUFx12_SL                 2587    13.7  M2:13.7 M3:38.2 M4:27.9                  clknet_leaf_48_u_basis.u_work_gate.gated_clk
    34.0     18     BUFx4_L                   1073     4.4  M2:14.2 M3:11.4                          net9011
    33.9     20     BUFx12_SL                 2076    12.9  M2:12.5 M3:18.2 M4:41.0                  clknet_leaf_61_clk_div2_regs

On the routed extraction, before the ECO (``eco/clock_leaves_routed.txt``):

::

    slew_ps  sinks  driver                   R_ohm    C_fF  layers                                   net
    43.6     20     BUFx12_SL                 3598    16.6  M2:39.8 M3:38.3 M4:17.8 M5:0.1           clknet_leaf_64_u_basis.u_work_gate.gated_clk
    36.5     11     BUFx4_L                   1819    10.3  M2:13.5 M3:18.2 M4:26.3                  net9008
    36.1     10     BUFx12_SL                 2406    13.8  M2:21.7 M3:18.0 M4:36.9                  clock_leaf_twin_6_net
    34.2     11     BUFx4_L                   1649     7.9  M2:15.1 M3:20.1 M4:10.8                  net9007
    33.4     18     BUFx4_L                   1152     4.7  M2:13.8 M3:14.1                          net9011
    31.4     20     BUFx12_SL                 3872    17.9  M2:40.4 M3:44.6 M4:18.9                  clknet_leaf_65_u_basis.u_work_gate.gated_clk
    31.3     20     BUFx12_SL                 2645    14.0  M2:13.0 M3:40.6 M4:28.1                  clknet_leaf_48_u_basis.u_work_gate.gated_clk
    30.7     17     BUFx4_L                    917     3.9  M2:10.9 M3:10.8 M4:1.0                   net9003
    30.1     20     BUFx12_SL                 2943    13.9  M2:26.2 M3:38.1 M4:17.1                  clknet_leaf_62_u_basis.u_work_gate.gated_clk
    29.2     20     BUFx12_SL                 2128    13.2  M2:12.4 M3:19.5 M4:41.6                  clknet_leaf_61_clk_div2_regs

Every clock net is under 50 ps at TT on the routed extraction (43.6 ps
worst), and the ECO's leaf split did not fire in this run ("clock cells
added 0" in ``eco/eco.rpt``). The sign-off's clock check gives 43.564 ps.

The missed M3 corner
--------------------

The marker of the run at 922c653 lies between ``net8947`` and
``g_lane[0].u_lane.ci_ui_sum[8]`` at (173.826, 23.423) um, about 3 um
north-west of the register file ``g_lane[0].u_lane.u_active``. The router's checker
(``drt::check_drc``) on a box around it finds it in every saved database
of that run: ``5_2_route.odb`` (written straight after ``detailed_route``),
``5_3_fillcell.odb``, ``5_route.odb``, ``5_eco.odb`` and ``6_final.odb``.
So the router made the shape, and its last iteration reported no
violation; no extraction, filler step, ECO or final stage made or dropped
it. Whether the placement density there took part was not established, so
no halo, padding or density setting was changed.

The ECO now runs the router's checker over the whole die before it routes
(``flow/eco/check.tcl``, ``flow/lib/route_check.tcl``): four strips at 4
threads. The checker also reports false markers on shapes cut by the edges
of its tiles (seven routing cells, 3.99 um here); markers that touch a tile
edge within 0.1 um are counted and left to the sign-off. The nets of the
other markers lose their wires and are routed again with the ECO's own
changes, and the tiles around each marker are checked again.

On the routed database of 922c653 (a trial in a copy of that run's folder,
``make eco`` at ec5e1c6's scripts): 949 markers, of which 948 touched a
tile edge and one did not, the M3 corner above. Its two nets were routed
again with the ECO's clock split (27 min in the router, no violation), and
the check around it then found nothing, and neither did a check of the
same box on the saved database. The check took 5 min at a peak of 35 GB,
so it runs in a session of its own and never beside a detailed route.

A marker that touches a tile edge is not judged by this check. That is a
known gap, left to the sign-off's own routing check.

In this run the router again ended with no violation, and the ECO's check
found 1,019 markers, of which one lay away from a tile edge: Metal Spacing
on M1 at (78.984, 64.154) um on ``clknet_leaf_2_u_basis.tap_clk``, with no
second net named. The sign-off's routing check and the kit's deck found no
marker on the final database, which is the routed database without the
ECO (below), so that marker was a false one that the tile-edge rule did
not remove. The check can therefore send a net back to the router without
cause; that is a known weakness.

The run
-------

Stages: floorplan 22:18, placement 22:25, clock tree 22:31, global route
22:44, detailed route 23:26 (0 violations, 468,472 um), ECO 00:38, final
00:43, sign-off verdict 01:20.

The ECO
~~~~~~~

The ECO found no clock leaf to split and no hold to repair in shift mode.
In functional mode, on its extraction of the routed database, setup was
+19.3 ps at SS and hold +6.4 ps at FF, with 17 slew misses at FF; its slew
repair put one buffer on the slow net and left no miss on its estimate.
It then routed that buffer and the net of the checker's marker. The
detailed router did not converge: 166 violations after its first pass,
151 after 64 passes, all Metal Spacing on M1 (55) and M2 (95) and one on
M3, between nets of the tree that carry the builder's non-default rule
(``clknet_0_*``, ``delaynet_*``) and the VDD and VSS rails. The routing
check refused the result, and, as the flow provides, the final stage took
the routed database without the ECO (``eco/eco.rpt``). In the trial on the
922c653 database the same router pass had 157, then 124, then 0
violations. Why the non-default-rule nets did not settle here is not
found; the ECO's routing session took 54 min of the run (23:41 to 00:34).

The slew miss
~~~~~~~~~~~~~

``electrical`` fails ``slew/func/TT``, ``slew/func/FF``, ``slew/shift/TT``
and ``slew/shift/FF``: 17 pins over 320 ps at FF (worst ``_167968_/A2``,
341.5 ps) and 7 at TT (321.1 ps). All are loads of ``net6898``, which a
BUFx10 placement buffer (``place6899`` at (82.7, 63.5) um) drives to 58
pins over 15 x 10 um, in the cone of ``rst_n`` and ``test_mode`` that case
analysis holds. The flow's repair on the global routes, with the case
analysis lifted and 22% of margin, left that cone at 239.8 ps at SS; routed
it came to 318.9 ps at SS (``eco/eco.rpt``), against 261.4 ps in the run at
922c653. The ECO's buffer would have repaired it; see above. The row stays
in ``signoff/pending``.

Timing and figures
~~~~~~~~~~~~~~~~~~

From the sign-off (``build/signoff/tlc/report.json``):

=========================  ==========  ==========  ==========
Figure                     SS          TT          FF
=========================  ==========  ==========  ==========
Setup, functional          +19.3 ps    +296.2 ps   +429.5 ps
Hold, functional           +27.2 ps    +13.3 ps    +6.4 ps
Hold, shift                +14.1 ps    +19.2 ps    +10.5 ps
=========================  ==========  ==========  ==========

Clock slew 43.6 ps at TT (limit 60), port skew 69.0 ps, IR drop 2.18%,
power 66.1 mW, utilization 55.3%, 96,467 placed cells, wire 468,472 um,
no router or deck violation.

Worst setup path of each clock group, from ``flow/report_groups.tcl`` on
the final database with the sign-off's parasitics, one corner a session
(slack in ps):

=========================  ==========  ==========  ==========
Group                      SS          TT          FF
=========================  ==========  ==========  ==========
clk_core to clk_core       +19.3       +296.2      +429.5
clk_core to clk_div2       +427.7      +571.0      +651.2
clk_core to clk_div4       +452.1      +569.8      +633.4
clk_div2 to clk_div2       +494.8      +909.1      +939.3
clk_div4 to clk_core       +411.4      +596.8      +697.1
clk_div4 to clk_div2       +759.1      +1131.3     +1336.7
clk_div4 to clk_div4       +1739.9     +1782.9     +1804.7
inputs to registers        +865.8      +904.3      +925.6
registers to outputs       +1706.5     +1787.3     +1833.6
=========================  ==========  ==========  ==========

No timed path runs from ``clk_div2`` to ``clk_core`` or to ``clk_div4``.

Hold buffers on the final database (``flow/report_hold_buffers.tcl``):
5,399 in all, 5,170 from the repairs, 30 chain-head delay cells and 199
SRAM-margin cells; by the pin served, logic inputs 3,477, data inputs 535,
SRAM inputs 574 and scan inputs 813 (922c653: 5,256 in all; logic 3,501,
data 516, SRAM 478, scan 761).

The record of figures
~~~~~~~~~~~~~~~~~~~~~

This run wrote ``runs/signoff.csv`` (``--record``; the record check is then
not compared, N/A). Against the closing run's file it replaced:

========================  ===========  ===========  =====================================
Figure                    Was          Now          Reason
========================  ===========  ===========  =====================================
hold_slack_ns             -0.045907    +0.006427    hold repaired in the flow in both
                                                    modes since 922c653
wire_length_um            450,232      468,472      the shift and SRAM hold cells and the
                                                    chains stitched again after the tree
setup_slack_ns            +0.01742     +0.019342    within the 20 ps slack band; new
                                                    placement of the repair cells
cell_area_um2             13,426       13,454.4     the hold cells (+0.2%)
power_mw                  65.8471      66.1154      the hold cells (+0.4%)
========================  ===========  ===========  =====================================

Project scripts
~~~~~~~~~~~~~~~

All passed (``own checks passed``):

=============================  ======  ==========================================
Script                         Result  Figure
=============================  ======  ==========================================
``tests/scan_shift --full``    PASS    8 chains with their traced length and
                                       polarity
``tests/scan_capture``         PASS    19,782 bits of 9,891 flip-flops match the
                                       RTL
``tests/clock_report``         PASS    at SS, TT and FF; at SS ``clk_core``
                                       326.4 ps, ``clk_div2`` 415.3 ps (limits
                                       350 and 420), skew 74.4 ps, worst
                                       crossing +60.8 ps (limit 80)
``tests/slvt_share``           PASS    0.79% of 96,467 standard cells
``tests/views``                PASS    ``build/tlc/views``
``tests/fourstate``            PASS    143 signals known after reset
``tests/reset20``              PASS    20 resets
``make check-final``           PASS    utilization 55.3%, 8 chains holding all
                                       9,891 scan flip-flops
=============================  ======  ==========================================

Against 922c653 the shaped leaves moved the clock figures: ``clk_core``
from 323.5 to 326.4 ps, ``clk_div2`` from 403.2 to 415.3 ps, skew within
``clk_core`` from 65.9 to 74.4 ps and the worst crossing from 57.3 to 60.8
ps, all still inside their limits, with less room than before.

.. image:: release_1_1.png
   :width: 600

The final database of ec5e1c6.

.. image:: release_1_1_clock.png
   :width: 600

Clock buffers (green), the divider and the root buffers (yellow), the
crossing delay buffers and the SRAM clock buffers.

