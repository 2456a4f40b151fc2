Release run of a390681: every pin within the slew limit
=====================================================

Two calls
---------

``make signoff SIGNOFF_ARGS=--record`` ran in one call from a clean
checkout of a390681, with ``build/`` linked to an empty folder, at 8
threads. No step was done by hand.

- It started at 03:12 and reached the sign-off's verdict at about 05:55.
- It ended at 06:24 after the project's own scripts (3 h 12 min, 35.0 GB
  peak).

The verdict was ``SIGNOFF FAIL`` with 27 checks passed, failed only by
``electrical``. Its one failed item was the ``signoff/pending`` row
itself: "nothing fails under the pending row tlc:electrical:slew/*:
remove the row". Every slew, capacitance and fanout item of that check
passed. The row had to stay listed while its check failed, and it failed
that run by being there.

9df5412 empties ``signoff/pending`` and changes nothing else that the flow
or the sign-off reads. The other files changed between a390681 and 9df5412
are records, the README and ``flow/report_run.sh``, which no stage reads.

``make signoff SIGNOFF_ARGS=--record`` then ran once more, at 9df5412, in a
clean checkout. Its ``build/`` was not empty: it held a copy of the first
call's stage results (``tlc/``, without its sign-off, views or test
folders). The stage stamps hash the content of each stage's inputs, and no
stage ran again: the log goes straight to ``signoff run``. Its sign-off,
views and own scripts therefore judged the same databases as the first
call.

This second call is not a run from an empty ``build/``. Its verdict is
``SIGNOFF PASS tlc: 28 passed`` (N/A: frozen, antenna, rebuilt, levels,
faults, record), and the ``electrical`` check passed its 13 items.
Its views and every own script passed again (``own checks passed``), and
the call ended with status 0 after 59 min.
A third call, ``make signoff SIGNOFF_ARGS=--record`` in one call from a
clean checkout of 7226c2e with ``build/`` linked to an empty folder, at 8
threads and with no step by hand, then ran the whole flow:

- It started at 06:37 and ended at 09:28 (2 h 51 min, 35.0 GB peak).
- Its verdict is ``SIGNOFF PASS tlc: 28 passed``.
- Every own script passed after it.
- Its sign-off figures (``report.json``) equal those of the second call,
  one for one, and its ECO report equals the first call's.

Release 1.1 is tagged on that commit.

The figures below come from the first call unless they say otherwise.

Slew, before detailed routing and after
---------------------------------------

The repair after global routing now aims at 230 ps and splits nets of more
than 32 loads (``slew_ec5e1c6.rst``). Global routing reproduced the trial
of that change on the same tree:

- functional setup -11.9 ps at SS in the flow's view;
- 0 slew misses;
- no unheld net over 32 loads;
- worst estimates of 231.9, 217.8 and 221.5 ps at SS, TT and FF.

The detailed router ended with 0 violations (46 min).

Ten worst signal slews, case analysis lifted. The routed figures are the
ECO's extraction before its change (``eco/signal_slews.txt``), and equal
those from the sign-off's SPEF (``flow/report_run.sh``):

======  ==============================================================
Corner  Worst routed pins, ps (net, driver, loads)
======  ==============================================================
SS      267.9 ``_008983_`` SDFHx1 3; 255.2 ``_008122_`` SDFHx1 3;
        241.1 ``net8068`` BUFx6f 29; 237.9 ``net8511`` BUFx3 4;
        237.1 ``_006713_`` SDFHx1 3; 236.8 ``net7015`` BUFx2 17;
        232.4 ``net14713`` BUFx2 32; 232.0 ``_006787_`` SDFHx1 3;
        231.5 ``net14721`` BUFx3 32; 231.4 ``net8516`` BUFx3 2
TT      233.2 ``net8068``; 216.3 ``net8511``; 213.7 ``net7482``;
        211.9 ``net8099``; 211.1 ``net8516``; 203.4 ``net8513``;
        202.3 ``net8053``; 202.3 ``net8149``; 201.4 ``net8166``;
        199.4 ``net7625``
FF      238.0 ``net8068``; 218.5 ``net7482``; 217.2 ``net8099``;
        206.1 ``net8166``; 206.0 ``net8511``; 205.5 ``net8149``;
        204.7 ``net7625``; 202.8 ``net8053``; 201.0 ``net8516``;
        196.7 ``net7003``
======  ==============================================================

On the global routes the worst were:

- 231.9 ps at SS (a scan head, held in functional mode);
- 217.8 ps at TT and 221.5 ps at FF (``net8068``).

Every signal pin came within 290 ps at every corner on the routed
extraction before the ECO. The sign-off's own ``max_slew.rpt`` agrees in
both modes: 267.9 ps at SS (``_131849_/B``), 233.2 ps at TT and 238.0 ps
at FF (``_152323_/B``). That is 52 ps under the 320 ps limit at its
tightest.

For the 1,253 nets estimated at 150 ps or more, the ratio of the worst
routed slew to the worst estimate was:

- 0.966 at the median;
- 1.153 at the 99th percentile;
- 1.382 at most.

The 962 nets that case analysis holds routed at 221.9 ps at most.

The ECO
-------

From ``eco/eco.rpt``:

- Clock: no leaf needed splitting.
- Functional mode: no slew miss, with case analysis lifted, and no cell
  added.
- Shift mode: hold at SS was +3.1 ps before its repair. One delay cell
  took it to +21.0 ps.
- The router check, on two grids over the whole die: 0 markers kept,
  1,949 cut shapes at one grid's tile edge left out, 0 at the edges of
  both.
- Routing: 53 nets had the tree's rule off for the router, and the router
  reported 0 violations from its first pass (13 min). The ECO's route
  converged.
- The final stage took the ECO's database.

Timing
------

The sign-off's slack, in ps:

========  =====  =====  =====
Figure    SS     TT     FF
========  =====  =====  =====
setup     +17.7  +281.8 +426.9
hold      +27.1  +13.2  +6.5
shift     +21.6  +19.8  +10.4
========  =====  =====  =====

The hold rows are functional mode; the shift row is hold in shift mode.

Worst setup path of each clock group, from ``flow/report_groups.tcl`` on
the sign-off's SPEF of each corner, in ps:

=====================  ======  ======  ======
Group                  SS      TT      FF
=====================  ======  ======  ======
clk_core > clk_core    17.7    281.8   426.9
clk_core > clk_div2    441.1   579.0   657.4
clk_core > clk_div4    447.3   568.1   632.4
clk_div2 > clk_div2    487.0   908.2   938.7
clk_div4 > clk_core    415.5   599.4   699.0
clk_div4 > clk_div2    761.6   1132.7  1337.5
clk_div4 > clk_div4    1739.4  1781.9  1803.9
inputs > registers     863.9   902.7   924.2
registers > outputs    1710.0  1789.7  1835.5
=====================  ======  ======  ======

``clk_div2 > clk_core`` and ``clk_div2 > clk_div4`` have no timed path.

Clocks
------

Clock pin slew at TT:

- sign-off: 44.978 ps, against 60 ps;
- ten slowest clock nets on the sign-off's TT SPEF: 45.0, 36.2, 35.3 and
  34.3 ps first (``clknet_leaf_64_u_basis.u_work_gate.gated_clk`` the
  slowest), and none over 50 ps.

The tree is the one of ec5e1c6: ``3_place.odb`` and ``4_cts.odb`` are
byte for byte the same as that run's. ``tests/clock_report`` passed at
SS, TT and FF. Its margins at SS, against ec5e1c6:

=================================  =========  =========  ======
Figure                             ec5e1c6    a390681    Limit
=================================  =========  =========  ======
insertion, ``clk_core``            326.4 ps   327.8 ps   350
insertion, ``clk_div2``            415.3 ps   415.0 ps   420
insertion, ``clk_div4``            not read   348.5 ps   420
skew within ``clk_core``           74.4 ps    75.8 ps    80
skew within ``clk_div2``           not read   60.1 ps    80
worst crossing skew                60.8 ps    60.4 ps    80
=================================  =========  =========  ======

The skew within ``clk_core`` came 1.4 ps closer to its limit. The earliest
sink is unchanged (252.0 ps), and the latest, ``u_basis.regressor_new[36]``
on ``clock_leaf_twin_6_net``, arrives 1.4 ps later. The tree is the same,
so the change lies in the routed clock wires around the new repair
buffers. This was found after the run, not before it, and the routes were
not traced further.

Hold buffers
------------

From ``flow/report_hold_buffers.tcl``, 5,401 in all:

- by kind of pin served: 3,478 logic, 535 data, 575 SRAM and 813 scan;
- by source: 30 at chain heads and 200 for the SRAM margin.

Design size
-----------

- 93,037 cells from synthesis and 97,176 placed.
- Cell area 13,535 um2.
- Utilization 55.5%.
- Wire length 474,329 um with 944,093 vias.
- Power on the workload 66.2 mW, with a static IR drop of 2.18%.

The project's scripts
---------------------

Every own script passed in the first call (``own checks passed``):

- ``tests/scan_shift --full``: 8 chains shift with their traced length
  and polarity.
- ``tests/scan_capture``: 19,782 captured bits of 9,891 flip-flops match
  the RTL.
- ``tests/clock_report`` (above), ``tests/slvt_share``, ``tests/views``,
  ``tests/fourstate`` and ``tests/reset20``.
- The floorplan check of the routed database (``make check-final``).

Pictures
--------

The layout (placement density and routing) and the clock trees of the
final database:

.. image:: release_a390681.png
   :width: 600

.. image:: release_a390681_clock.png
   :width: 600
