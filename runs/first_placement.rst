First placement
===============

These are the first runs of the flow through detailed placement on the full
design (``LANES`` = 2), with ``make place`` at 8 threads. Timing is setup at
SS (0.63 V, 100 C) in functional mode, with ideal clocks and wire parasitics
estimated from the placement, so the figures are estimates. The macros have
only a typical view.

Runs
----

========================  =========  ========  ========  =======  ========  =======  ==========
RTL                       Stage      WNS (ps)  TNS (ns)  Hold     Overflow  DRC      Area (um2)
========================  =========  ========  ========  =======  ========  =======  ==========
2667654 with local edits  placement  -427.3    -132.2    not run  0         not run  19,910
0f9b199                   placement  -64.5     -0.38     not run  0         not run  18,958
4a54c93                   placement  +18.4     0.00      not run  not run   not run  18,951
========================  =========  ========  ========  =======  ========  =======  ==========

Area is cells, taps and macros after detailed placement. Overflow is from a
global route of the placed design.

Long multiplier stages
----------------------

The first placement missed 1 ns on ``clk_core`` at 806 endpoints. The worst
paths ran 35 to 37 cells from the basis unit's registered terms and the
lanes' coefficients into the lanes' products::

    -427.3 ps  u_basis.regressor_new[*]/QN -> g_lane[*].u_lane.cq_ui_low[*]/D
    -414.5 ps  g_lane[*].u_lane.use_coefficient[*]/QN -> g_lane[*].u_lane.cq_ui_high[*]/D

The products were then registered in carry-save form and the long adds split
across registers. At the second placement 13 endpoints fail, all in the basis
unit, 27 to 28 cells from ``scale_i_vectors`` and ``scale_q_vectors`` into
``third`` and ``fifth``. Both divided clocks pass with over 500 ps to spare.
The scan flip-flop costs 32 ps of setup time against 16 ps for the plain one.

Carry-select scaler add
-----------------------

The 13 failing endpoints all end a 31-bit carry-propagate add behind the
scaler's carry-save product, which the synthesized netlist maps as a ripple
chain of 20 MAJ cells::

    -64.47 ps  u_basis.scale_i_vectors[1][7]/QN -> u_basis.third[0][47]/D
               (1002.7 ps arrival against 938.3 ps required)

The add is now split at bit 15, and the carry out of the low half selects
between the two sums of the upper half. At the third placement (commit
4a54c93) every clock meets timing at SS, with ``clk_core`` at +18.4 ps
(``u_basis.error_vectors`` into ``u_basis.scaled_error_i``), ``clk_div2`` at
+422.9 ps and ``clk_div4`` at +687.0 ps. The picture of this run is
``place-2.png``. The floorplan check passes on it (utilization 53.3%, core
265.5 x 133.9 um). Its global route was not run.

Size and density
----------------

Synthesis gives 92,992 cells (86,826 logic cells, 6,159 buffers and ties, 7
macros) and 12,055 um2 of standard cells, 1.75 times the estimate in the
plan, with 9,902 flip-flops. The floorplan sizes the core from that netlist
to 265.5 x 133.9 um, and the placed design fills 53.3% of it. The east half,
which holds every store RAM, reads 59.7% with its macros and 40.1% of its
free rows, against 46.9% in the west half. The global route has no overflow
on any layer, and M2 is the busiest at 38%, so the east half needs no more
room.

Scan
----

The chains hold 1,401 flip-flops each on ``clk_div2`` (two chains) and 1,376
or 1,377 on ``clk_core`` (five chains). ``clk_div4`` has only 210 flip-flops,
so its one chain stays short, because no chain crosses a clock domain.

Not yet checked
---------------

Hold, the clock tree, routing, DRC and the shift mode were not run.
``signoff run --early`` passes the lock, placement, constrained and
exceptions checks, and on the second placement it failed the sdc check only
on the shift-mode budgets of ``scan_in`` and ``scan_out``. With those
budgets stated in the sign-off configuration (3.0 ns against ``scan_clk``),
the early run on the third placement passes lock, placement, sdc,
constrained and exceptions, with 40,903 timed endpoints.
