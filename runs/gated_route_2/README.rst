Second route of the gated design
================================

This run rebuilt the gated design from the tree stage with the divider's
cells four sites apart (commit cf884be), on the placed database of the
first route (``runs/gated_route_1``), through ``make grt`` and ``make
route`` at 8 threads. The route stage ended with fillers placed and no
violation. The ECO stage, the final stage and the sign-off did not run;
the routed database (``build/tlc/5_route.odb``) is where the next build
goes on.

.. image:: layout.png
   :width: 600

.. image:: clock.png
   :width: 600

==========================================  =================  =================
Figure                                      First route        Second route
==========================================  =================  =================
tree stage: functional hold buffers         2,007              2,030
tree stage: shift cells (heads, repair)     17 and 13          17 and 19
tree stage: branches brought forward        17                 17
global route: runtime, rule taken off       12.5 min, 4 nets   10.7 min, 4 nets
global route: overflow                      0                  0
global route: setup at SS (estimate)        -38.4 ps           -38.3 ps
global route: hold buffers, SRAM cells      239 and 152        118 and 193
detailed route: violations by iteration     20,140 to 0        20,192 to 0
detailed route: time, peak memory           44.9 min, 30.7 GB  42.1 min, 30.6 GB
filler step                                 DPL-0033 overlap   passed
==========================================  =================  =================

The divider cells stand at 132.2 to 138.9 um in the first row. The repair
after global routing again upsized ``phase[0]`` to a DFFHQNx2 (LVT), which
now fits in its gap, and ``check_placement`` passes on the global-route
database. The worst setup path on the global-route estimate is the same
carry ripple of the basis unit as in the first route.

Not run: the ECO stage (with its setup repair of commit 37478be), the
final stage, the sign-off, the views and the project scripts.

ECO stage and routed clock report on this database
--------------------------------------------------

``make signoff`` at commit 0fb9dea on this database (7 threads) stopped in
the ECO stage's first step, the clock-slew split (``flow/eco/repair_clock.tcl``),
with ``can't use empty string as operand of "-"``. The step lists the
clock nets whose sinks see more than 55 ps at TT on the routed extraction
and splits each net's loads in two; seven nets were listed, and five of
them have one load, which that split cannot halve. From the step's own
report (``build/tlc/reports/asap7/tlc/eco/clock_leaves_routed.txt``):

=========  =====  ===========  ======  =====  =========================  =========================================
slew (ps)  sinks  driver       R (ohm) C (fF) wire (um)                  net
=========  =====  ===========  ======  =====  =========================  =========================================
177.7      1      BUFx16f_SL   2183    28.7   M6 88.6, M7 87.2           feed of lane 1's odd store RAM gate
156.4      1      BUFx16f_SL   2142    28.1   M6 85.6, M7 87.3           feed of lane 1's even store RAM gate
100.4      1      BUFx16f_SL   1382    17.0   M6 22.6, M7 87.7           feed of lane 0's odd store RAM gate
83.9       2      BUFx16f_SL   1377    19.0   M6 81.2, M7 30.8           feed of lane 1's active RAM gates
83.3       1      BUFx16f_SL   1353    16.4   M6 19.8, M7 86.4           feed of lane 0's even store RAM gate
52.0       5      BUFx12_SL    1732    22.7   M6 86.0, M7 44.6           ``clknet_1_0__leaf_clk_div2``
50.7       1      BUFx12_SL    1216    14.9   M6 19.5, M7 77.9           feed of the delay RAM's read gate
=========  =====  ===========  ======  =====  =========================  =========================================

The feeds are routed on M6 and M7 as intended; they are simply too long
for one net. The feed buffers stand beside the tree's root buffer at about
(157, 49) um and the store RAMs' gates at the die's top edge (y 135.5 um).
Timed on the routed extraction at TT, the lane-1 odd store feed's buffer
output has 11.5 ps of slew and arrives at 167.5 ps, and its gate's clock
pin sees 177.7 ps of slew at 226.5 ps: 59 ps on the wire alone. The
clock slew limit is 60 ps at TT. Commit ad33529 cuts each feed into pieces
of at most 60 um with repeaters, and makes the ECO step cut a one-load
net with a repeater instead of splitting it.

``tests/clock_report/run.sh --corner=SS`` on this routed database gave
(commit 0fb9dea):

=====================================  ==========  =====  ======
Figure at SS                           measured    limit  target
=====================================  ==========  =====  ======
``clk_core`` insertion                 311.2 ps    350    332
``clk_div2`` insertion                 388.9 ps    420    399
``clk_div4`` insertion                 292.1 ps    420    399
skew ``clk_core``                      52.3 ps     80     76
skew ``clk_div2``                      54.7 ps     80     76
skew ``clk_div4``                      6.3 ps      80     76
crossing ``clk_core`` > ``clk_div2``   +81.5 ps    80     76
crossing ``clk_core`` > ``clk_div4``   +8.3 ps     80     76
crossing ``clk_div4`` > ``clk_core``   +13.5 ps    80     76
crossing ``clk_div4`` > ``clk_div2``   +88.4 ps    80     76
=====================================  ==========  =====  ======

The ``clk_core`` figure's latest sink is lane 1's odd store RAM pin, at the
end of the long feed. The two crossing misses come from the balance step:
it compared the ``clk_core`` crossing registers (285.4 to 305.2 ps at the
tree stage) with the mean of all divided partners (289.7 ps), which the
``clk_div4`` registers set, while the ``clk_div2`` partners stood at up to
388 ps, and it added no delay. The ``clk_div4`` tree (means 264.3 ps
against 356.8 ps for ``clk_div2`` at the tree stage) had nothing to move
it. Commit ad33529 balances each pair of domains on its own and delays the
``clk_div4`` tree at its root. TT and FF were not run on this database.
