One-call run with the repairs in the flow
=========================================

``make signoff`` ran in one call from a clean checkout of 922c653, with
``build/`` linked to an empty folder, at 8 threads, and needed no step by
hand. It started at 15:17 and reached the sign-off's verdict at 17:26. The
verdict is ``SIGNOFF FAIL``, with 23 checks passed. Hold in both modes and
every slew limit now pass, and the three rows that held them open went
from ``signoff/pending``. Three new misses came up: the clock slew limit
on one leaf, one M3 corner on the routing and in the kit's deck, and the
record of figures, which the run moved on purpose. Of the project's
scripts, only the floorplan check failed, because it did not follow the
new delay cells at the chain heads.

What changed
------------

The closing run left three classes open, each repaired only by an ECO
stage that never reached the final database. 922c653 repairs each where it
arises, so that detailed routing carries the repairs:

* The chains are stitched again after the clock tree, leaf by leaf
  (``flow/lib/scan_restitch.tcl``). The hops that change leaf fell from
  3,966 to 651 over the 8 chains, and the functional hold buffers after the
  tree from 4,952 to 2,562. Each chain keeps its flip-flops, so the chain
  lengths by domain stay as the specification gives them.
* A session with the shift constraints and both corners repairs shift
  hold after the tree and again after global routing
  (``flow/eco/flow_shift.tcl``), after the functional repair. The first hop
  of each chain gets its delay cells beside its ``scan_in`` buffer: 29
  cells on six chains, the hop at chain 3 going from -71.1 to +22.7 ps.
* Every repair session reads the kit's clock-gate Liberty without the
  condition on its falling arc. With the condition the timer leaves every
  gated register without a clock while ``SE`` is held at 1, so the shift
  repair of the closing run's ECO never saw them. With them timed, the
  shift repair after the tree met 403 endpoints short at FF (-84.1 ps) and
  added 2,516 cells.
* The test enables get their buffer trees with the case analysis lifted,
  after the tree and again on the global routes with a slew margin of 22%.
  ``flow/eco/case_nets.tcl`` lists the worst slew on every net that case
  analysis holds.
* SRAM inputs get delay cells until they have 25 ps of hold at FF on the
  global routes (``flow/tlc/route_post.tcl``), see below.
* The ECO's router now marks each changed net by connecting a pin again,
  and guides by hand the nets whose pins share one routing cell, which the
  incremental router leaves without a guide (below).

Functional hold at FF
---------------------

The flow's repair sessions load both corners: ``CORNERS = slow fast`` in
``flow/tlc/config.mk``, which ORFS reads with ``define_corners`` and one
``read_liberty -corner`` a file. The closing run's miss came from the
routing, not from a missing corner. ``flow/report_macro_hold.tcl`` gives
the hold slack of all 602 SRAM input pins on the global routes and on the
sign-off's extraction:

===========================  ===========  ===========  ===========
Run                          Worst drop   Median drop  Routed worst
===========================  ===========  ===========  ===========
closing run (7194358), FF    22.7 ps      7.05 ps      -5.8 ps
closing run (7194358), SS    41.8 ps      13.0 ps      +60.3 ps
922c653, FF                  23.6 ps      7.15 ps      +8.6 ps
922c653, SS                  50.1 ps      13.2 ps      +76.0 ps
===========================  ===========  ===========  ===========

The worst drop was on the write data and addresses of the lane 1 store
RAMs both times. A margin of 25 ps at FF on the SRAM inputs, taken from the
closing run's 22.7 ps, cost 105 delay cells, and the least routed hold at
FF on those pins was +8.6 ps.

Stages
------

==============  =========  =================================================
Stage           Time       Result
==============  =========  =================================================
synthesis       4 min      93,037 cells
floorplan       1 min      as before
placement       6 min      as before
clock tree      6 min      chains stitched again, 26 buffers in 10 nets with
                           the case analysis lifted, 2,562 functional and
                           2,545 shift hold cells, setup met
global route    11 min     no overflow, setup -9.0 ps at 3 endpoints
                           (-10.9 ps at SS alone), 44 hold buffers, 14
                           buffers in 8 nets with the case analysis lifted,
                           105 SRAM delay cells, shift hold +15.0 ps at FF
                           with nothing to add
detailed route  45 min     468,979 um, no violation in the router's own
                           check (30.7 GB peak)
ECO             12 min     nothing to repair, so nothing was routed
final           5 min      from the ECO's database
sign-off        38 min     ``SIGNOFF FAIL``, see below
==============  =========  =================================================

The ECO stage's report::

    func   fast   input, both corners                   +408.6      +8.3      0      0
    shift  slow   before shift repair, both corners    +4187.3      +8.4      0      0
    route  no changed cells, so nothing was routed

Slew on the nets that case analysis holds, at SS on the global routes
(``shift_repair.rpt``):

============  ============  ======
Input         Worst slew    Pins
============  ============  ======
test_mode     243.3 ps      15,179
scan_en       177.5 ps      10,134
rst_n         243.3 ps      12,647
scan_in       237.2 ps      45
div_sync      54.6 ps       5
============  ============  ======

The cone of ``test_mode`` runs through the clock multiplexers into the
trees, and the reset's through its bypass in test mode. The sign-off's
worst slew was 311.1 ps at FF (limit 320) on a logic pin.

Sign-off
--------

===========================  ==================  ==================
Figure                       Closing run         922c653
===========================  ==================  ==================
Setup, worst (SS)            +17.4 ps            +17.9 ps
Hold, functional, FF         -5.8 ps             +8.3 ps
Hold, shift, SS / TT / FF    -45.9 / -42.9 /     +5.8 / +9.6 /
                             -39.5 ps            +8.6 ps
Slew, worst                  460.5 ps (SS)       311.1 ps (FF)
Clock slew at TT             54.5 ps             99.7 ps
Hold buffers and cells       5,227               5,256
Router violations, sign-off  0                   1
===========================  ==================  ==================

The three misses::

    fail slew/func/TT: 99.745 ps (at most 60), u_frontend.u_halfband.g_part[1].partial_sum[4]$_DFF_P_/CLK; 9 of 9902 pins over
    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: g_lane[0].u_lane.ci_ui_sum[8] and net8947 at 173.835 23.427 um
    fail hold_slack_ns: 0.005784, recorded as -0.045907 (within 0.02)

The slow leaf is ``clknet_1_0__leaf_u_frontend.u_halfband.g_part[1].partial_clk``,
one BUFx12 driving 11 flip-flops over 29 x 10 um. Its cells stand where the
tree put them, but the router took it along M2 to M4 (15.5 fF and 3.9 kOhm
in the TT extraction, against 9.0 fF and 1.9 kOhm in the closing run, where
part of it ran on M5 and M6). A larger buffer gives 97.1 ps, so the wire
sets the slew. 242f325 adds an ECO step that times the clock pins at TT on
the routed parasitics and moves the far half of a leaf over 55 ps to a
twin of its buffer. On this database it splits this leaf and one at
55.8 ps. No complete run has shown the result yet.

The M3 corner lies in one of the windows that the sign-off drew for its
deck and its router check. The router's own check after detailed routing
reported no violation, so nothing in the flow sees it yet.

The record check compares the figures with ``runs/signoff.csv``, which
holds the closing run's. The run moved hold and wire length on purpose.

Hold buffers
------------

``flow/report_hold_buffers.tcl`` on the final database:

====================  ============  =======
Pins served           Closing run   922c653
====================  ============  =======
scan inputs           3,109         761
logic gate inputs     1,563         3,501
SRAM inputs           350           478
register data inputs  205           516
total                 5,227         5,256
====================  ============  =======

Of the 5,256, 29 are chain-head delay cells and 105 SRAM delay cells. The
leaf order took 2,348 cells off the scan hops. The shift repair put about
as many on functional paths in front of registers and SRAMs, which shift
times with every domain on ``scan_clk`` and the divided trees earlier than
in the functional mode, since the divider's own delay is not on their way.

Worst setup path of each clock group
------------------------------------

From ``flow/report_groups.tcl`` on the final database with the sign-off's
extraction, a session a corner, slack in ps:

======================  ======  ======  ======  ====================================
Group                   SS      TT      FF      Largest stage at SS
======================  ======  ======  ======  ====================================
core to core            +17.9   +277.1  +408.6  40 ps, basis scaled error
core to ``clk_div2``    +433.7  +572.5  +651.6  60 ps, SRAM delay cell to the delay
                                                RAM address
core to ``clk_div4``    +452.9  +570.4  +633.8  40 ps, estimate to the output stage
``clk_div2`` internal   +478.2  +905.5  +940.9  75 ps, front-end start
``clk_div4`` to core    +407.4  +594.7  +696.8  36 ps, error word to the basis unit
``clk_div4`` to div2    +755.2  +1130   +1336   45 ps, NCO word
``clk_div4`` internal   +1740   +1783   +1805   38 ps, from ``rx_q``
inputs to registers     +862.6  +901.7  +923.3  51 ps, from ``rst_n``
registers to outputs    +1706   +1786   +1832   52 ps, to ``scan_out[4]``
======================  ======  ======  ======  ====================================

No timed path runs from ``clk_div2`` to ``clk_core`` or to ``clk_div4``.

The ECO's routing
-----------------

In the closing run the ECO left 28 nets without wires. Each joined two hold
buffers set side by side. The routing session had set each changed cell
down where it stood to mark its nets for the incremental router, but the
database ignores a move to the same place, so only the cells that the
legalizer moved were marked, and 90 nets were routed. Connecting a pin
again marks the net, yet the same 90 were routed: the 28 have all their
pins in one routing cell, and the incremental router gives such a net no
guide. The session now guides each of them on M1 to M3 over its cells and
one routing cell around them. On the closing run's shift database every
changed net then had guides (28 by hand). A detailed route of that test
was stopped in its second pass, to keep memory for this run, so the fix
has not yet routed. This run changed no cell in its ECO.

Second call with the clock leaves split
---------------------------------------

``make signoff`` ran again in one call from a clean checkout of 242f325,
which adds the ECO step that splits slow clock leaves and empties the
pending list. The stages up to the routed database came out as those of
922c653. The ECO split the slow leaf (5 of its 11 loads to a twin buffer)
and one other at 55.8 ps, and then the functional repair stopped::

    [ERROR EST-0104] inconsistent parasitics state

The functional session had read the routed SPEF of the database before the
split. Three changes followed, each run again in the same folder with
``make eco``: an extraction of the split database for the functional
session (5b536be), the slew repair only where a limit is missed (e9d8587),
and the parasitics read again after the fillers are removed (fb733d7).
With the first two the same error came at the hold repair. With the third,
the functional session on the split database ran through, with no hold
miss left at a margin of 5 ps (setup +9.2 ps at SS, hold +8.3 ps at FF,
both corners loaded).

The ECO with all three fixes was then run again in the same folder
(``make eco`` at fb733d7). Its functional and shift sessions found nothing
to repair after the split, and its router took up the two twin buffers and
the two split drivers in 27 minutes with no violation and every net routed
(none needed a guide by hand). Then, on its own extraction::

    func   fast   routed, alone                         +408.6      +8.0      0      0
    shift  fast   routed, alone                        +4497.1      +7.6      0      0
    clock  typ    worst slew at clock sinks 75.0 ps (clknet_1_0__leaf_u_frontend.u_halfband.g_part\[1\].partial_clk), 1 nets over 60 ps

So the split took the leaf from 99.7 to 75.0 ps, but not under 60 ps: the
six loads that stayed on the old buffer are again routed long. The cause of
the long route is not found, and the sign-off was not run on this
database. On the same database ``make eco-refuses`` refused all three
planted faults (an unrouted net, a router violation and a missing report).
After routing, the case-held cones reached 261.4 ps at SS (``test_mode`` and
``rst_n``, 32 pins over 250 ps, none over the 320 ps limit).

Project scripts
---------------

=============================  ======  ==========================================
Script                         Result  Figure
=============================  ======  ==========================================
``tests/scan_shift --full``    PASS    8 chains with their traced length and
                                       polarity
``tests/scan_capture``         PASS    19,782 bits of 9,891 flip-flops match the
                                       RTL
``tests/clock_report``         PASS    at SS, TT and FF, ``clk_core`` 323.5 ps,
                                       ``clk_div2`` 403.2 ps, skew 65.9 ps,
                                       worst crossing +57.3 ps, all at SS
``tests/slvt_share``           PASS    0.76% of 96,288 standard cells
``tests/views``                PASS    ``build/tlc/views``
``tests/fourstate``            PASS    143 signals known after reset
``tests/reset20``              PASS    20 resets
``make check-final``           FAIL    chains 0, 2, 3, 5, 6 and 7 end after
                                       their ``scan_in`` buffer
=============================  ======  ==========================================

The floorplan check followed a chain past buffers only, so it stopped at
the first delay cell at a chain head. It now passes delay cells too, and
run by hand on the run's final database it passes: utilization 55.2%, core
265.6 x 133.9 um, 8 chains holding all 9,891 scan flip-flops. The latest
``clk_div2`` sink at every corner is a flip-flop of the slow leaf above.
The run took 2 h 44 min in all, with a peak of 30.7 GB in detailed
routing.

.. image:: one_call.png
   :width: 600

The final database of 922c653.

.. image:: one_call_clock.png
   :width: 600

Clock buffers (green), the divider and the root buffers (yellow), the
crossing delay buffers and the SRAM clock buffers.
