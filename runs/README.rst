Runs
====

Each row is a run of the flow that decided something. Timing is setup and
hold at SS (0.63 V, 100 C) and FF, in functional mode, with the macros'
typical-only view, so every figure is an estimate until sign-off times the
routed database. WNS and TNS are setup. Area is cells, taps and macros.

==========  ============  =========  ========  ========  ==========  ========  =========  ==========  ========================
Commit      Stage         Threads    WNS (ps)  TNS (ns)  Hold        Overflow  DRC        Area (um2)  Record
==========  ============  =========  ========  ========  ==========  ========  =========  ==========  ========================
2667654     placement     8          -427.3    -132.2    not run     0         not run    19,910      ``first_placement.rst``
0f9b199     placement     8          -64.5     -0.38     not run     0         not run    18,958      ``first_placement.rst``
4a54c93     placement     8          +18.4     0.00      not run     not run   not run    18,951      ``first_placement.rst``
27adc32     clock tree    8          +4.8      0.00      met         not run   not run    19,660      ``clock_tree.rst``
27adc32     global route  8          -9.6      -0.03     met         0         not run    19,707      ``routing.rst``
27adc32     detail route  8          not run   not run   not run     0         0          not run     ``routing.rst``
b6fe801     clock tree    8          +4.9      0.00      met         not run   not run    19,748      ``routing.rst``
b6fe801     global route  8          -6.9      -0.01     met         0         not run    19,796      ``routing.rst``
b6fe801     sign-off      8          +18.5     0.00      -111.5      0         0          19,796      ``signoff_first.rst``
3d9b65d     detail route  8          not run   not run   not run     0         0          not run     ``reproduction.rst``
E2          global route  4          -9.3      -0.02     met         0         not run    not run     ``clock_tree_closure.rst``
E5          global route  4          -9.3      -0.02     met         0         not run    not run     ``clock_tree_closure.rst``
7194358     global route  8          -9.1      -0.02     met         0         not run    not read    ``closing.rst``
7194358     detail route  8          not run   not run   not run     0         0          not read    ``closing.rst``
297215e     ECO           8          not run   not run   not run     0         28 open    not read    ``closing.rst``
8e5ee3a     sign-off      8          +17.4     0.00      -45.9       0         0          13,426      ``closing.rst``
922c653     global route  8          -10.9     -0.02     met         0         not run    not read    ``one_call.rst``
922c653     detail route  8          not run   not run   not run     0         0          not read    ``one_call.rst``
922c653     ECO           8          +17.9     0.00      +8.3        0         no change  not read    ``one_call.rst``
922c653     sign-off      8          +17.9     0.00      +5.8        0         1          13,437      ``one_call.rst``
242f325     ECO           8          +17.9     0.00      +7.6        0         0          not read    ``one_call.rst``
ec5e1c6     global route  8          -10.9     not read  met         0         not run    not read    ``release_1_1.rst``
ec5e1c6     detail route  8          not run   not run   not run     0         0          not read    ``release_1_1.rst``
ec5e1c6     ECO           8          +19.3     not read  +6.4        0         151 open   not read    ``release_1_1.rst``
ec5e1c6     sign-off      8          +19.3     0.00      +10.5       0         0          13,454      ``release_1_1.rst``
a390681     global route  8          -11.9     not read  met         0         not run    not read    ``slew_ec5e1c6.rst``
a390681     ECO route     7          +19.3     not read  +6.4        0         0          not read    ``slew_ec5e1c6.rst``
a390681     global route  8          -11.9     not read  met         0         not run    not read    ``release_a390681.rst``
a390681     detail route  8          not run   not run   not run     0         0          not read    ``release_a390681.rst``
a390681     ECO           8          +17.7     not read  +6.5        0         0          not read    ``release_a390681.rst``
a390681     sign-off      8          +17.7     0.00      +10.4       0         0          13,535      ``release_a390681.rst``
9df5412     sign-off      8          +17.7     0.00      +10.4       0         0          13,535      ``release_a390681.rst``
7226c2e     sign-off      8          +17.7     0.00      +10.4       0         0          13,535      ``release_a390681.rst``
43fc959     sign-off      8          +17.7     0.00      +10.4       0         0          13,535      ``clear_sets.rst``
43fc959     clear-sets    8          +17.4     not read  +11.4       0         0          not read    ``clear_sets.rst``
43fc959     sign-off ECO  8          +17.4     0.00      +11.4       0         0          13,546      ``clear_sets.rst``
81c1678     sign-off      8          +17.7     0.00      +10.4       0         0          13,535      ``clear_sets.rst``
81c1678     clear-sets    8          +17.4     not read  +11.4       0         0          not read    ``clear_sets.rst``
81c1678     sign-off ECO  8          +17.4     0.00      +11.4       0         0          13,546      ``clear_sets.rst``
20fcbdd     global route  8          -38.4     -0.26     met         0         not run    not read    ``gated_route_1``
20fcbdd     detail route  8          not run   not run   not run     0         0          not read    ``gated_route_1``
cf884be     global route  8          -38.3     -0.16     met         0         not run    not read    ``gated_route_2``
cf884be     detail route  8          not run   not run   not run     0         0          not read    ``gated_route_2``
6ee210a     global route  8          -38.4     not read  met         0         not run    not read    ``release_1_3``
6ee210a     ECO           8          +13.0     not read  +5.7 (FF)   0         0          not read    ``release_1_3``
6ee210a     sign-off      8          +13.0     0.00      +5.7 (FF)   0         0          not read    ``release_1_3``
d54945c     global route  8          -32.9     not read  met         0         not run    not read    ``release_1_3``
d54945c     detail route  8          -2.7      not read  +7.8 (FF)   0         0          not read    ``release_1_3``
d54945c     ECO           8          stopped   not run   not run     0         not run    not read    ``release_1_3``
d87557d     global route  4          -32.9     not read  met         0         not run    not read    ``sram_feed_trial``
d87557d     detail route  4          -4.3      not read  +7.3 (FF)   0         0          not read    ``sram_feed_trial``
d87557d     ECO           8          +12.5     not read  +7.3 (FF)   0         0          not read    ``sram_feed_trial``
d87557d     sign-off      8          +12.5     0.00      +7.3 (FF)   0         0          13,275      ``sram_feed_trial``
3d1e78e     global route  8          -32.9     not read  met         0         not run    not read    ``release_1_3``
3d1e78e     detail route  8          -4.3      not read  +7.3 (FF)   0         0          not read    ``release_1_3``
3d1e78e     ECO           8          +12.5     not read  +7.3 (FF)   0         0          not read    ``release_1_3``
3d1e78e     sign-off      8          +12.5     0.00      +7.3 (FF)   0         0          13,275      ``release_1_3``
9a43aa5     global route  8          -15.8     not read  met         0         not run    not read    ``release_1_3``
9a43aa5     detail route  8          +7.2      not read  -20.6 (FF)  0         0          not read    ``release_1_3``
9a43aa5     ECO           8          +7.2      not read  +5.7 (FF)   0         0          not read    ``release_1_3``
9a43aa5     sign-off      8          +7.2      0.00      +5.7 (FF)   0         0          13,315      ``release_1_3``
==========  ============  =========  ========  ========  ==========  ========  =========  ==========  ========================

Placement rows have ideal clocks. From the clock tree on, clocks are
propagated and the timing is repaired at SS and FF together. The sign-off
row is the command's own timing of the routed database at SS, TT and FF in
both modes; its hold figure is the shift mode's, and its DRC count is the
router's (the kit deck's markers are in the record). Rows E2 and E5 are
trial states of the clock scripts on the placement of b6fe801, between
b6fe801 and bfeebe7, kept in ``clock_tree_closure.rst``. The area of the
sign-off rows is the command's cell area, without taps and macros. The
922c653 rows come from one ``make signoff`` call; its global-route row is
the functional timing at SS in a session of that corner alone, and its ECO
row the ECO's timing of the routed database, which it left unchanged. The
242f325 ECO row is ``make eco`` at fb733d7 in that run's folder, after the
one-call run stopped in the ECO; its hold figure is the shift mode's at FF.
The ec5e1c6 rows come from one ``make signoff SIGNOFF_ARGS=--record``
call. Its ECO row is the ECO's functional timing of the routed database at
SS and FF before its routing, which did not converge (151 markers), so the
final stage took the routed database; its sign-off row's hold figure is
the shift mode's, and functional hold was +6.4 ps at FF.

The a390681 rows that name ``slew_ec5e1c6.rst`` are trials on the ec5e1c6
run's databases: global routing again from its tree, and the ECO's routing
session alone from its repaired database, which converged (15 markers, then
0). Its hold figure is the functional one at FF.

The a390681 rows that name ``release_a390681.rst`` come from one ``make
signoff SIGNOFF_ARGS=--record`` call from an empty folder, whose sign-off
failed only on the pending row of the miss that it closed. The 9df5412 row
is a second call on a copy of that run's stage results, with the row
removed; no stage ran again, and it passed. Both sign-off rows give
shift-mode hold.

The 7226c2e row is one ``make signoff SIGNOFF_ARGS=--record`` call from an
empty folder; it passed, with the same figures.

The 43fc959 rows come from one ``make signoff SIGNOFF_ARGS=--record`` call
from an empty folder that rebuilt release 1.1 and then built and signed off
the clear-sets ECO on it. The first sign-off row is release 1.1's rebuild,
with the same figures as 7226c2e. The ``clear-sets`` row is the ECO
stage's routed timing of the patched database (setup at SS, hold in shift
mode at FF, router violations after its route), and the ``sign-off ECO``
row is the command's timing of the ECO's final database; both hold
figures are shift mode's, and functional hold was +6.4 ps at FF. Both
sign-offs passed; the call ended with status 2 on the view check of the
ECO's views (``clear_sets.rst``).

The 81c1678 rows come from the same call at 81c1678, whose build inputs
equal 43fc959's and whose view check compares the pin-order document
without the paragraph that names the database. Every sign-off figure but
the RTL simulation's run time equals the 43fc959 call's, and so does
``runs/signoff.csv`` as it wrote it (``clear_sets.rst``, The second call).

The 6ee210a rows come from one ``make signoff SIGNOFF_ARGS=--record`` call
from an empty folder. Its sign-off failed on ``electrical`` alone (one scan
net at 409.3 ps at SS); the hold figures are the functional mode's at FF,
and shift mode's equals it (+5.7 ps).

The d54945c rows come from the second one call, which stopped in the ECO
stage's functional repair session on an OpenROAD segmentation fault; the
detail-route row is the ECO stage's timing of its input with both corners
loaded. The d87557d rows are the trial of the SRAM feeds, run from that
call's placed database at 4 threads up to detailed routing and at 8
after, with the ECO sessions of dfa6bd4; it is not a one call, and its
sign-off, run without ``--record``, failed only ``record``.

The 3d1e78e rows come from the third one call, ``make signoff
SIGNOFF_ARGS=--record`` from an empty folder, which ended ``SIGNOFF PASS
tlc`` (``release_1_3``, Third one call). Its detail-route row is the ECO stage's timing
of its input with both corners loaded; its hold figures are the
functional mode's at FF, and shift mode's equals them (+7.3 ps). Its
figures in these columns equal the d87557d trial's, which ran the same
clock and ECO scripts from the second call's placed database.

The 9a43aa5 rows come from the fourth one call, ``make signoff
SIGNOFF_ARGS=--record`` from an empty folder, which ended ``SIGNOFF PASS
tlc`` with every project script passing and is release 1.3
(``release_1_3``, Fourth one call). Its global-route row is the repair's
final line on the global routes. Its detail-route row is the ECO stage's
timing of its input with both corners loaded, and its hold figure there is
the shift mode's at FF (the functional mode's was -2.2 ps); after the
ECO both modes have +5.7 ps at FF.
