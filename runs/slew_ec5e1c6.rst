Signal slew and the ECO's route, on the ec5e1c6 databases
=========================================================

The one-call run of ec5e1c6 (``release_1_1.rst``) failed the sign-off's
``electrical`` check on one net. This record gives what was read and run on
that run's databases to find the cause, the two trials that followed, and
what they decided. Figures name the run or trial that made them.

What was read
-------------

- The sign-off's own ``timing/func/{SS,TT,FF}/max_slew.rpt``.
- ``flow/report_net_probe.tcl`` at SS, TT and FF: the sign-off's Liberty
  list, layout database and SPEF of each corner, with
  ``constraints/tlc_func.sdc``.
- ``flow/spef_net_resistance.py`` on the sign-off's ``SS.spef``.
- ``flow/report_signal_slews.tcl`` on ``5_1_grt.odb`` with its global
  routes, and on ``6_final.odb`` with the sign-off's SPEF of each corner.
- ``flow/compare_slews.py`` over those six tables.
- The Liberty tables of the FF views.

The missed net
--------------

The sign-off's lines, ``max_slew.rpt``, worst pin ``_167968_/A2`` (limit
320 ps):

====  =========  ==============================================
SS    318.9 ps   met (1.1 ps of room)
TT    321.1 ps   7 pins over
FF    341.5 ps   17 pins over, all loads of ``net6898``
====  =========  ==============================================

``net6898`` is driven by ``place6899``, a BUFx10 at (83, 64) um. It has
58 loads, all OAI22x1 ``A2`` pins, spread over x 68 to 79 and y 55 to
65 um.

It carries the synchronised reset of ``rst_n``, which is timed in
functional mode. The path runs from ``u_reset_core.u_sync.q`` through the
test-mode bypass gate ``_099788_`` (OAI21x1), ``_167832_`` (NAND2x2),
``place6920`` (BUFx3), ``place6906`` (BUFx6f) and ``wire14213`` (BUFx24,
32 loads, 60 um routed). Its setup slack is +462.5 ps at FF and +220.3 ps
at SS. Case analysis holds it in neither mode, so the flow's main repair
saw it.

Figures from ``report_net_probe.tcl``, at SS, TT and FF:

=============================  ========  ========  ========
Figure                         SS        TT        FF
=============================  ========  ========  ========
driver input slew (fall)       59.4 ps   56.3 ps   57.6 ps
driver output slew (fall)      74.6 ps   38.2 ps   16.9 ps
slew at the worst load         318.9 ps  321.1 ps  341.5 ps
load pin capacitance, max      67.5 fF   72.7 fF   80.9 fF
wire capacitance               10.25 fF  10.25 fF  10.25 fF
Liberty limit of the loads     320 ps    320 ps    320 ps
=============================  ========  ========  ========

The wire resistance comes from ``spef_net_resistance.py``: 5.62 kOhm in
all, in 184 segments over 185 nodes (a tree). The resistance from the
driver to each load rises load by load, from 337 ohm to 2,856 ohm at
``_167968_/A2``. The route is one chain through the loads, and its far end
is the pin that misses.

The routed shapes and the guides, read from the database:

- Routed: M2 29.4 um, M3 32.2 um, M4 9.2 um, with 207 vias (59 VIA12,
  121 VIA23, 27 VIA34).
- Guides: M2 38.2 um and M3 25.1 um.

The picture ``slew_net6898_ec5e1c6.png`` shows the route, with the driver
on the right.

The cause
---------

Almost all of the slew at the far loads is the wire's. The driver gives
17 ps at FF, and the wire adds over 300 ps at every corner. That slew grows
with the chain's resistance and with the load pin capacitance. The FF views
give the same pins about 20% more capacitance than SS (80.9 against
67.5 fF), so the slew rises as the corner gets faster, which is the reverse
of a driver-limited net.

On the global routes the net was estimated at 180.0 ps at SS and 165.7 ps
at FF, so the repair, aiming at 256 ps, had nothing to do. Routed, it came
out 1.90 times its estimate.

Its twin ``net6897`` (BUFx10, 55 loads) reached 1.25 times its estimate,
and it also routed as a chain (1.95 kOhm to its last load).

Table ranges at FF: the driver reads its tables inside their range (input
57.6 ps and load 91.0 fF, against ranges of 5 to 320 ps and 5.76 to
368.64 fF). The loads' own delay tables end at an input slew of 320 ps, so
at FF the 17 pins over the limit are read beyond the last index of the
OAI22x1 tables. At TT the excess is 1.1 ps.

The class of nets
-----------------

``compare_slews.py`` compared the worst slew of each net over SS, TT and
FF, routed against the estimate, for the 1,231 nets estimated at 150 ps or
more:

==================  ======
Share of the nets   Ratio
==================  ======
median              0.972
90th percentile     1.061
95th percentile     1.098
99th percentile     1.193
largest             1.897
==================  ======

After ``net6898``, the largest ratios were:

- 1.38, 1.38, 1.34 and 1.28, on flip-flop or gate outputs with long runs
  on M4 to M6 (for example ``_006716_``, SDFHx1, 57 um on M6);
- 1.25 on ``net6897``.

By load count, the worst routed slews at FF were:

- 241 ps for nets of 25 to 32 loads;
- 240 ps for nets of 33 to 48 loads;
- 341.5 ps for nets of 49 loads or more.

Case analysis holds 962 nets in either mode. These are the cones of
``test_mode``, ``scan_en``, ``scan_in`` and the clock gates' test enable;
``rst_n`` is not held. Of these nets:

- the worst routed slew was 231.7 ps (``scan_in_4_buffered``, which was
  estimated at 301.3 ps);
- none was over 250 ps;
- for the 189 nets estimated at 100 ps or more, the ratio was 0.98 at the
  median, 1.23 at the 95th percentile and 1.42 at most.

The ten worst signal slews of that run, with case analysis lifted, were:

- on the global routes: 246.2 ps at FF and 263.3 ps at TT, both on
  ``scan_in_4_buffered``, then 239.2 and 234.8 ps on ``net6325``;
- routed: 341.5 ps at FF and 321.1 ps at TT on ``net6898``, then 251.2 and
  245.6 ps.

The full lists are in the output of ``compare_slews.py``, which the ECO
stage now writes as ``reports/asap7/tlc/eco/signal_slews.txt``.

The fix, judged at global routing (a390681)
-------------------------------------------

Two changes in ``flow/tlc/route_pre.tcl``:

- The repair after global routing aims at 230 ps (a margin of 28%). The
  99th percentile ratio of 1.19 then gives 274 ps, and the largest
  non-chained ratio, 1.38, gives 317 ps.
- The same repair splits every net of more than 32 loads (a fanout ceiling
  set in the flow's session; the mode constraints set none).

``route_post.tcl`` lifts the ceiling for its repair of the case-held nets.
A first trial kept the ceiling there, and the repair then split the scan
enable's nets into BUFx2 buffers of 32 loads at up to 362 ps at SS (520
pins over 320 ps in that trial's functional session). Unsplit, those nets
routed at 231.7 ps at most.

Global routing was run again on the ec5e1c6 placement and tree (folder
``g2``). Against the ec5e1c6 run at the same stage:

==================================  ============  ==============
Figure                              ec5e1c6       a390681 trial
==================================  ============  ==============
functional setup, SS alone          -10.9 ps      -11.9 ps
functional hold, FF alone           +15.0 ps      +15.0 ps
shift hold, SS / FF                 +35.2/+15.0   +19.5/+15.0
slew misses, SS                     0             0
unheld nets over 32 loads           359           0
worst estimate SS / TT / FF         301.3/263.3/  231.9/217.8/
                                    246.2 ps      221.5 ps
unheld nets over 230 ps at SS       35            1 (230.1 ps)
==================================  ============  ==============

The repair inserted 611 buffers in 427 nets. Its splits first took the
flow's setup figure to -266 ps over 465 endpoints, and the timing repair
that follows in the same stage brought it back to -8.97 ps (-8.99 ps in
ec5e1c6). Global routing had no overflow.

These are estimates. The routed figures come from the release run.

The ECO's detailed route
------------------------

The ECO's router log at ec5e1c6 showed how its first pass went:

- "Completing 10% with 0 violations", then 80 markers at 30% and 166 at
  the end.
- The 166 markers were 151 Metal Spacing on M1 and M2 and 15 others.
- Every Metal Spacing marker named one of the 53 nets that carry the
  tree's non-default rule (``CTS_NDR_0``, double spacing), such as
  ``clknet_0_*``, ``delaynet_*`` or ``clk_div4``, against VDD, VSS or a
  neighbour.

The router's own check of the database it started from
(``5_4_eco_shift.odb``, the full die in four strips) had found no Metal
Spacing marker that named a rail. The markers therefore first appear
inside the ECO's ``detailed_route``, once it has read those nets' wires
back with their rule. They are not made by an earlier step of the ECO.
The 922c653 trial had shown the same count (157) in its first pass.

Five of the markers were sampled: the 1st, 9th, 17th, 25th and 33rd that
name a rail. On the routed database before the ECO (``5_route.odb``), each
lies on a shape of its rule net:

- a VIA12, VIA23 or VIA34 of that net, at 0 to 0.004 um;
- two of them on M1. The router lays no wire on M1 (its log gives 0 um
  there), so on M1 the net's shape is a cell pin or a via's enclosure.
  This was inferred from the log and was not looked up shape by shape.

The geometry that the ECO's router marks is therefore the flow's router's
own, from before the ECO. That router accepted it, and the ECO's router
judged it again with the rule. If the M1 shapes are pins beside their
cell's own rail, no routing can move them, which would fit the 55 M1
markers that stayed through 64 passes.

A box check of those nets after each step of the ECO was not run. The
sample above and the log's first pass stand in for it.

Fix (``flow/eco/route.tcl``): the ECO takes the rule off every net that it
does not route again, routes, and puts the rule back. Their wires keep the
spacing that the flow's router gave them.

Trial: the ECO's routing session alone, on ec5e1c6's
``5_4_eco_shift.odb`` with that run's list of missed markers (folder
``ecor``, 7 threads):

- 53 nets had their rule taken off.
- The first pass ended at 15 markers, the same 15 that were not Metal
  Spacing in ec5e1c6. The second pass ended at 0.
- ``detailed_route`` took 24 min, against 54 min without converging in
  ec5e1c6.
- The ECO's buffer on ``net6898`` stayed, with functional timing at
  +19.3 ps at SS and +6.4 ps hold at FF, and no slew miss at either corner.
- All 53 rules were back on in the saved database.

The router check at tile edges
------------------------------

``flow/lib/route_check.tcl`` now checks each box twice:

- on the database's routing grid;
- on the grid moved by four cells in x and y, whose tile edges lie three
  cells from the first grid's.

A marker is kept when one of the two reports it away from its tile edges.
A marker at an edge on both grids is checked again on grids moved in x
alone and in y alone. A marker that only one grid reports, at its edge, is
a cut shape and is left out. A marker that stays at an edge on all four
grids stops the check (FLW-0940).

``make eco-refuses`` gained a planted fault, ``edge_short``:

- An M2 wire of a new net is laid on a routed M2 wire, starting at a tile
  edge, at (139.650, 81.423) um.
- On the ``ecor`` database the check kept the short, whose marker touches
  a tile edge of the database's grid, and refused the database.
- The same box without the plant passed.

The earlier check left such markers out.

The whole-die check on ec5e1c6's ``5_4_eco_shift.odb``, with 4 threads,
took 12 min on both grids, against about 5 min on one grid. Its results:

- It kept 1 marker, the same one as before.
- It left out 1,815 markers, each of which only one grid reported, at that
  grid's tile edge. The 1,018 markers that the earlier check left out were
  therefore all shapes cut by a tile edge.
- No marker was at an edge on both grids.

Still open: the ec5e1c6 check kept one M1 marker on
``clknet_leaf_2_u_basis.tap_clk`` that the sign-off did not find. It was
away from tile edges, so this change does not touch it, and its cause is
not known.

The new scripts were seen to refuse bad input:

- ``compare_slews.py`` stopped on a table with an unparsed line, and on a
  missing table.
- ``spef_net_resistance.py`` stopped on a net that the SPEF does not hold.
