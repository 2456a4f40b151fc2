Clear-sets ECO on release 1.1
=============================

Release 1.2 adds configuration field code 5, which clears every stored
coefficient set (``eco/clear_sets/README.rst``). It is made as an ECO on
release 1.1's final database. This record gives the run that built it and
signed it off, what each earlier attempt showed, and the figures before
and after.

``make signoff SIGNOFF_ARGS=--record`` ran in one call from a clean
checkout of 43fc959, with ``build/`` linked to an empty folder, at 8
threads and with no step by hand. It started at 16:55 and rebuilt release
1.1's database, signed it off and ran the project's scripts on it; it then
built the ECO on that database, signed the ECO off, built its views and
ran the project's scripts on the ECO's database. Both verdicts:

::

   SIGNOFF PASS tlc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tlc-clear_sets: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.1's sign-off figures in this run equal those of the 7226c2e run
(``release_a390681.rst``) one for one in the timing table below. The
``record`` check is not applicable because ``--record`` wrote
``runs/signoff.csv`` from both sign-offs in this run.

The released layout holds no spare cells, so this is an all-layer change:
new cells are placed where fillers stood, and the wires of the changed
nets are laid on every layer the router needs. Every released cell keeps
its place and its master.

The second call
---------------

The call above ended with status 2: every sign-off passed, but the view
check failed on the ECO's views, because ``doc/pin_order.rst`` names
release 1.1's database. The check now compares the document paragraph by
paragraph, leaving out the paragraph that names the database.
The same one call then ran again from a clean checkout of 81c1678, with
``build/`` linked to an empty folder, at 8 threads. Against 43fc959 that
commit changes no RTL, constraint, flow script, ECO file or sign-off
configuration: only ``tests/views/``, ``flow/report_run.sh`` (which make
does not call) and documents. Its results:

- ``SIGNOFF PASS tlc`` (28 passed) and ``SIGNOFF PASS tlc-clear_sets`` (29
  passed), with the same lists of checks not applicable as above.
- Every figure in both ``report.json`` files equals the 43fc959 call's,
  except ``rtl_simulation_s``, the RTL bench's run time (93 and 98 figures
  compared). ``runs/signoff.csv`` as this call wrote it equals the
  committed file.
- The ECO stage's timing table and its detailed route (556, 44, 28 and 0
  violations after each pass) equal the 43fc959 call's.
- The call ended with status 0 after 354 min. Every project script passed
  on both databases: ``scan_shift --full``, ``scan_capture`` (19,782 and
  19,788 bits), ``reset20``, ``fourstate``, ``slvt_share`` (0.78%),
  ``clock_report`` at SS, TT and FF (the same margins as below), the
  floorplan check and ``tests/views`` on both views folders. On the ECO
  the abstract comparison and the rule-spacing check passed too.

The figures in this record therefore stand for both calls.

The patch
---------

``cones.py`` compared the patched netlist with release 1.1's:

::

   cones: 9905 registers, 3 added, 43 named as changed, 7656 others with cones of another structure
   cones: 308 gates in their fan-in cones

ABC maps the whole netlist anew, so 7,656 registers whose RTL did not
change have cones of another structure. Only the registers that the patched
always blocks assign are copied: ``swap``, ``save``, ``load_valid`` and the
40 ``group_valid`` bits of ``u_hop``. The sign-off's equivalence check then
proves every register of the ECO's layout against the patched netlist.

The three added registers take the scan flip-flop, the clock leaf and the
scan position of a released twin:

==================================  ==================================  ====================
Added register                      Twin                                Clock leaf
==================================  ==================================  ====================
``u_config.pending_clear_written``  ``u_config.pending_delay_written``  ``clk_div4`` leaf 3
``u_config.clear_in_force``         ``u_config.restart_in_force``       ``clk_div4`` leaf 3
``u_config.clear_sets``             ``u_config.restart``                ``net9001``, behind
                                                                        the crossing delay
                                                                        buffer of ``restart``
==================================  ==================================  ====================

Each enters its twin's chain just ahead of the twin, so every chain stays
in one clock domain and no register is left off a chain.

Attempts
--------

Three attempts failed before the ECO that is signed off. Each is kept here
with its cause.

#. The first sweep removed every cell whose outputs drove nothing, 339 in
   all. 147 of them were idle in release 1.1 already, among them the clock
   tree's load cells (``clkload*``). The sweep now starts from the
   rewired pins' old nets and walks back, and removes 192 cells, all of them
   logic of the replaced cones. This was found in the patch log before
   routing.
#. The patch session unrouted the changed nets, and the routing session's
   incremental global route then rerouted only 3 nets, so 312 nets got
   guides laid by hand over their boxes on M1 to M3. The detailed router
   had 2,210 violations after its first pass and reached 49 GB in its
   third guide-tile pass, where the kernel stopped it
   (``Out of memory: Killed process ... (openroad.bin)``). The make went on
   with the unrouted database, as release 1.1's ECO stage does when its
   route fails, and the result was discarded. The patch now runs inside
   ``global_route -start_incremental`` and ``-end_incremental``, which
   guided 421 nets, and no net was left without a guide.
#. The sign-off of that database (commit 034431a) passed 28 checks and
   failed ``electrical`` on one item: ``port_buffers: 1 ports meet logic
   with no buffer or pad between: rst_n``. The reset logic in front of the
   hop controller's registers reads ``rst_n`` and ``test_mode``, and the
   copied cone took both straight from the ports, ahead of their input
   buffers. The patch now takes a port behind its input buffer, as the
   released logic does. The same run also failed ``record``, because
   ``runs/signoff.csv`` had no row for ``tlc-clear_sets`` yet.
#. The second build with that fix was stopped by a restart of the machine
   during its detailed route, after the first pass (556 violations). Its
   patch step had given the same counts as the one signed off: 311 cells
   added and 192 swept.

What the ECO changed
--------------------

From the ``frozen`` check of the ECO's sign-off, against release 1.1's
final database of the same run:

==================  =======  =======  ==============================================
Figure              Value    Ceiling  Ceiling derived from
==================  =======  =======  ==============================================
``cells_added``     315      342      the patch's 311 cells, plus 10% for repair
``cells_removed``   192      259      the 259 gates of the 43 changed registers'
                                      cones in release 1.1's netlist
``cells_resized``   0        none     no figure is set for it; the repair resizes
                                      no released cell
``cells_moved``     0        0        every released cell keeps its place
``nets_rerouted``   644      802      twice the 401 signal nets that the new cells
                                      touched in the first build's patch
==================  =======  =======  ==============================================

The ceilings were set before the first build and are not changed by this
run. ``cells_removed`` is the count of gates in the D-pin fan-in cones of
the 43 changed registers in release 1.1's synthesized netlist (259; the
same count in the patched netlist is 276, and 308 with the cones of the
three added registers). In this run's patch database the 311 new cells
touch 397 signal nets, four fewer than in the first build; that difference
was counted, not traced.

The 315 added cells are the patch's 311 (308 gates and the 3 registers) and
4 delay cells that the ECO stage's hold repair added: 1 in functional
mode and 3 in shift mode. The 192 removed cells are the gates that the
sweep found dead behind the rewired registers; ``[frozen] except`` names
each of them (generated by ``frozen_except.py`` from this run's patch log,
and equal to the committed list). No cell was resized, and every start
cell is in place. The three added registers are all on scan chains, each
just ahead of its twin.

The released layout holds no spare cells, so the change is made on every
layer that the router needs. The fillers were taken out for the patch and
the route: 125,566 of release 1.1's fillers went back where they stood,
293 were dropped under the 315 new cells, and 507 new fillers
(``CLEAR_SETS_FILL_*``) fill the gaps that were left.

The patch placed the 311 new cells with every released cell LOCKED: 196.6
um of displacement in all, at most 9.8 um for one cell. The incremental
global route guided 421 nets, and no changed net was left without a guide.

The ECO stage's repair and route
--------------------------------

Release 1.1's ECO stage (``flow/eco``) ran unchanged on the patched
database, from ``eco/eco.rpt``:

::

   func   slow   input, both corners                    +17.8      +4.6      0      0
   func   fast   input, both corners                   +427.0      +6.4      0      0
   func   no slew miss with the case analysis lifted, so no slew repair
   func   cells added 1, resized 0, wires removed from 0 nets
   shift  slow   before shift repair, both corners    +4083.6      -1.6      1      0
   shift  fast   before shift repair, both corners    +4480.1     -19.3      1      0
   shift  cells added 3, resized 0, wires removed from 0 nets
   drc    router check of 4 boxes on two grids: 17 markers kept, 1939 at a tile edge of one grid only left out, ...
   route  nets to route again for markers that the router missed: 17
   route  nets guided by hand after the incremental router: 2
   route  nets whose non-default rule is off for the router: 53
   drc    router check of 3 boxes on two grids: 0 markers kept, 14 at a tile edge of one grid only left out, ...
   route  router violations after the ECO: 0
   func   slow   routed, alone                          +17.4     +27.2      0      0
   func   fast   routed, alone                         +425.9      +6.4      0      0
   shift  slow   routed, alone                        +4069.1     +20.6      0      0
   shift  fast   routed, alone                        +4472.5     +11.4      0      0

The router check before the route kept 17 markers, all in two places
where the new cells stand: 14 shorts on M1 and M2 near (50, 47) um and 3
on M2 near (69, 83) um, between the patched nets (``clear_sets_net_*``)
and their released neighbours. They are the patch's own wires, whose
global guides cross the released wires before detailed routing. The stage
routed those 17 nets again.

What the ECO's router did (``5_4_eco_route.log``): it had the tree's rule
off for the 53 nets that it did not route again, as release 1.1's stage
does, and it converged in four passes, 556, 44, 28 and 0 violations, in
20 min at 8 threads with a peak of 31.0 GB. After the route the check
found no marker. ``flow/report_rule_spacing.tcl`` then measured the rule
nets' shapes on the ECO's routed database (``make clear-sets-rule``; its
result is under The project's scripts below).

Timing
------

The sign-off's slack in ps, release 1.1 / ECO, both from this run:

==============  ===================  ===================  ===================
Figure          SS                   TT                   FF
==============  ===================  ===================  ===================
setup, func     +17.7 / +17.4        +281.8 / +282.0      +426.9 / +425.9
hold, func      +27.1 / +27.2        +13.2 / +13.2        +6.5 / +6.4
setup, shift    +4079.5 / +4069.1    +4336.0 / +4329.2    +4477.7 / +4472.5
hold, shift     +21.6 / +20.6        +19.8 / +19.1        +10.4 / +11.4
==============  ===================  ===================  ===================

Every figure stays non-negative. The ECO lost 0.3 ps of setup at SS and
0.1 ps of functional hold at FF.

Signal slews
------------

Ten worst routed signal slews on the ECO's final database, from
``REPORT_NAME=tlc-clear_sets REPORT_WORK=clear_sets flow/report_run.sh``
on the sign-off's SPEF of each corner, case analysis lifted, in ps (net,
driver, loads):

======  ==============================================================
Corner  Worst routed pins
======  ==============================================================
SS      307.3 ``clear_sets_net_335`` SDFHx1 5; 267.9 ``_008983_`` SDFHx1
        3; 255.2 ``_008122_`` SDFHx1 3; 246.6 ``clear_sets_net_215``
        INVx1 3; 241.1 ``net8068`` BUFx6f 29; 237.9 ``net8511`` BUFx3 4;
        237.1 ``_006713_`` SDFHx1 3; 236.9 ``net7015`` BUFx2 17; 232.4
        ``net14713`` BUFx2 32; 232.0 ``_006787_`` SDFHx1 3
TT      233.2 ``net8068``; 216.3 ``net8511``; 214.9
        ``clear_sets_net_335``; 213.8 ``net7482``; 211.9 ``net8099``;
        211.1 ``net8516``; 203.4 ``net8513``; 202.3 ``net8053``; 202.3
        ``net8149``; 201.4 ``net8166``
FF      238.0 ``net8068``; 218.5 ``net7482``; 217.2 ``net8099``; 206.1
        ``net8166``; 206.0 ``net8511``; 205.5 ``net8149``; 204.7
        ``net7625``; 202.8 ``net8053``; 201.0 ``net8516``; 196.7
        ``net7003``
======  ==============================================================

The sign-off's ``electrical`` check agrees: 307.3 ps at SS on
``clear_sets_cell_301/B``, 233.2 ps at TT and 238.0 ps at FF, against
320 ps. Release 1.1's worst was 267.9 ps at SS.

``clear_sets_net_335`` is the output of the added register
``u_config.clear_sets``. It has its twin's master (SDFHx1, the weakest
scan flip-flop), stands on its twin's clock leaf in the configuration
logic, and drives four gates of the hop controller's new cone and the
scan input of its twin over 126 um of wire, 83 um of it on M4. The ECO
stage's slew repair runs only where a limit is missed, and this net is
12.7 ps inside it, so it was left as routed. The margin is listed in the
README; no repair of it has been tried.

Clocks
------

``tests/clock_report`` passed at SS, TT and FF on both databases of this
run. Its margins at SS:

=================================  ===========  ========  ======
Figure                             Release 1.1  ECO       Limit
=================================  ===========  ========  ======
insertion, ``clk_core``            327.8 ps     328.6 ps  350
insertion, ``clk_div2``            415.0 ps     415.3 ps  420
insertion, ``clk_div4``            348.5 ps     348.8 ps  420
skew within ``clk_core``           75.8 ps      76.6 ps   80
skew within ``clk_div2``           60.1 ps      60.1 ps   80
skew within ``clk_div4``           7.6 ps       7.6 ps    80
worst crossing skew                60.4 ps      59.2 ps   80
=================================  ===========  ========  ======

The ``frozen`` check found no change to the clock tree beyond the three
added registers that ``except`` names. The latest ``clk_core`` sink,
``u_basis.regressor_new[36]``, came 0.8 ps later, and the earliest stayed
at 252.0 ps, so the skew rose from 75.8 ps to 76.6 ps. The trace below was
run after the one call, on that call's two final databases and on the SS
extraction that ``tests/clock_report`` wrote for each; its scripts are in
``runs/clear_sets_skew/``.

- The sink's clock path, from its leaf net to the port, is the same nine
  nets, the same cells and the same pin counts in both databases
  (``clock_path.tcl``). None of the three added registers is on it:
  ``u_config.clear_sets`` hangs on a delay buffer of a ``clk_core`` leaf
  of the configuration logic, and the other two on a ``clk_div4`` leaf.
- The nine nets' wires are equal in both databases: the same length,
  entry count and checksum for each (``wires.py``).
- Their extracted capacitance differs on two nets of the tree behind
  ``u_basis.u_work_gate`` (``net_caps.py``).
  ``clknet_0_u_basis.u_work_gate.gated_clk`` rose from 4.74 fF to
  5.36 fF, all of it to ground, with the same coupled nets listed.
  ``clknet_1_0_0_u_basis.u_work_gate.gated_clk`` rose from 7.63 fF to
  7.91 fF. It gained 0.260 fF of coupling to ``net6985`` and 0.054 fF to
  the new ``clear_sets_net_208``. ``net6985`` keeps its 14 pins, but the
  ECO's detailed route laid it again (53.0 um before, 51.8 um after).
- Eight of the patch's logic cells and 16 of the ECO's fill cells stand
  within 2 um of the bounding box of
  ``clknet_0_u_basis.u_work_gate.gated_clk``'s pins (``cells_near.py``).

The 0.8 ps therefore comes from the ECO's wires beside an unchanged clock
trunk, and not from the added registers' loads. Which shapes give the
0.63 fF to ground was not found: the extractor lists no new coupled net
for it.

Clock pin slew at TT is 45.0 ps on both databases, and no clock net of the
ECO is over 50 ps (``clock_leaves_TT.txt``).

The project's scripts
---------------------

On the ECO's database, inside the one call (``make clear-sets-checks``):

- ``scan_shift --full`` of the ECO's netlist: PASS, 9,894 scan flip-flops,
  each on exactly one of 8 chains (release 1.1: 9,891). Chain 1
  (``clk_div4``) grew from 210 to 212 flip-flops and chain 2
  (``clk_core``) from 1,375 to 1,376, so all three added registers are on
  a chain of their own clock.
- ``scan_capture``: PASS, 19,788 bits of 9,894 flip-flops compared with
  the patched RTL, 0 mismatched.
- ``clock_report``: PASS at SS, TT and FF (above).
- ``slvt_share``: PASS, 0.78% of 97,299 standard cells.
- ``fourstate`` and ``reset20`` of the patched RTL: PASS (143, 143, 143
  and 3 items; 20 resets).
- The floorplan check of the final database: passed.
- ``compare_abstract.py``: ``abstract PASS: the ECO's pins and pin order
  equal the release's`` (129 pins in each, 0 differ, 127 pin order rows
  compared).
- ``flow/report_rule_spacing.tcl`` on the ECO's routed database: ``RULE
  SPACING PASS``, with the same counts as release 1.1's (shapes under the
  rule's spacing: 88 and 555 on M1, 195 on M2, all at their own pins, none
  under the default spacing).
- ``tests/views/run.sh`` on the ECO's views: **FAIL**, ``doc/pin_order.rst
  differs from the pin order of build/clear_sets/views``. Every other item
  of the view check passed. The document written from the ECO's views
  differs from the committed one only in the sentence that names the
  database, ``build/clear_sets/6_final.odb`` in place of
  ``build/tlc/6_final.odb``; the pin order is the same. The one call
  therefore ended with status 2 after 357 min, with both verdicts
  ``SIGNOFF PASS``.

After the run, ``tests/views/run.sh`` was changed to compare the document
paragraph for paragraph and leave out the one paragraph that names the
database (``tests/views/compare_pin_doc.py``), and its self-test gained a
document with ``rx_q[0]`` on another track, which fails. The changed
script, run by hand on the same views folders of this run, passes on the
ECO's views (``pin_doc: equal in 7 paragraphs, apart from the database
named``) and on release 1.1's (``the database named the same``), and its
self-test passes. These
are separate calls after the one call, not part of it.

The layout
----------

.. image:: clear_sets.png
   :width: 600

The ECO's final database with its 315 new cells highlighted
(``make clear-sets-image``). Most of them stand in one cluster at about
(213, 101) um, between the SRAMs in the north-east; the rest stand in
small groups in the west half, among them the two sites of the router
check's markers at about (50, 47) and (69, 83) um.
