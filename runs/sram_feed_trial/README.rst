SRAM feeds taken higher for their repeaters
===========================================

Routed at 6ee210a, five of the ten SRAM clock pins arrived later than
release 1.2's at SS, by up to 24.1 ps on the lane 1 store RAMs, whose
feeds carry two repeaters each (``runs/release_1_3``, SRAM clock arrivals).
Each repeater is a stage that release 1.2's pin buffer did not have. The
step tried here takes each feed buffer's input one more level up the tree
for each repeater that its feed needs, through buffers only, and leaves
the buffer where it stood (``flow/tlc/clock_post.tcl``, FLW-0958).

How it was run
--------------

The placed database is that of the release call at d54945c
(``build/tlc/3_place.odb`` of its clone). A second clone of d54945c with
the step added ran ``make cts`` and then ``make grt`` from that placement at
4 threads, beside the release call at 8. The trial's copy of the step
differs from the committed one only in its message number (979, which the
route hooks also use) and its comment. Both tree-stage databases were timed
by ``runs/sram_gate_trial/arrivals.sh`` (placement parasitics, clock wires
on M6 and M7, the functional mode, one corner a session).

The levels taken
----------------

From the trial's tree-stage log (FLW-0979 in the trial, FLW-0958 as
committed). Every feed was taken from ``clknet_0_clk_root_regs``, the
register tree's root net, before (``clknet_0_clk_div2_regs`` for the delay
RAM's write pin):

==========================================  =========  =========  ================================
SRAM                                        Feed (um)  Repeaters  Net that drives the feed buffer
==========================================  =========  =========  ================================
``g_lane[0].u_lane.u_active``               49.0       0          ``clknet_0_clk_root_regs``
``g_lane[0].u_lane.u_store_even``           103.4      1          ``clk_root_regs``
``g_lane[0].u_lane.u_store_odd``            110.4      1          ``clk_root_regs``
``g_lane[1].u_lane.u_active``               115.3      1          ``clk_root_regs``
``g_lane[1].u_lane.u_store_even``           169.8      2          ``delaynet_18_clk_core``
``g_lane[1].u_lane.u_store_odd``            176.8      2          ``delaynet_18_clk_core``
``u_delay.u_ram`` write (``clk_div2``)      19.4       0          ``clknet_0_clk_div2_regs``
``u_delay.u_ram`` read                      99.9       1          ``clk_root_regs``
==========================================  =========  =========  ================================

``clk_root_regs`` is the input of the register tree's root buffer, and
``delaynet_18_clk_core`` the input of the buffer ahead of it, behind three
delay buffers that the tree builder put ahead of the register tree.

Arrivals at the tree stage
--------------------------

Late arrival in ps in the functional mode. "Release 1.2" is the routed
figure of release 1.2's final database with its sign-off extraction
(``runs/release_1_3``); the two tree-stage columns are placement
estimates, so only their difference is like for like:

===========================================  ===========  ==========  =====  ===========  ==========  =====
Pin                                          1.2, SS      Before, SS  Trial  1.2, FF      Before, FF  Trial
===========================================  ===========  ==========  =====  ===========  ==========  =====
``g_lane[0].u_lane.u_active`` rclk           288.6        261.3       269.1  188.6        170.5       173.0
``g_lane[0].u_lane.u_active`` wclk           288.5        261.3       269.0  188.5        170.5       173.0
``g_lane[0].u_lane.u_store_even`` clk        286.8        287.6       266.4  188.7        187.3       172.3
``g_lane[0].u_lane.u_store_odd`` clk         284.7        288.9       267.7  187.2        188.5       173.5
``g_lane[1].u_lane.u_active`` rclk           295.1        296.5       275.3  192.7        195.1       180.1
``g_lane[1].u_lane.u_active`` wclk           294.5        296.5       275.2  192.2        195.1       180.1
``g_lane[1].u_lane.u_store_even`` clk        301.6        322.4       266.0  204.1        211.1       173.0
``g_lane[1].u_lane.u_store_odd`` clk         303.7        323.9       267.4  205.8        212.3       174.1
``u_delay.u_ram`` rclk                       276.1        284.8       264.9  182.2        184.4       170.8
``u_delay.u_ram`` wclk (``clk_div2``)        355.2        345.0       345.0  226.6        218.4       218.4
===========================================  ===========  ==========  =====  ===========  ==========  =====

The lane 1 store RAMs' pins come 56.5 ps earlier at SS. Lane 0's active
RAM, whose feed was not moved, came 7.7 ps later, after the trees'
balance changed around it. On the same tables the ``clk_core`` sinks
(registers and SRAM pins) spanned 259.7 to 330.1 ps before (70.4 ps of
skew) and 264.9 to 329.2 ps in the trial (64.3 ps); at FF, 44.0 and 37.8 ps.
The latest ``clk_core`` sink is now a register, not an SRAM pin.

Before the call's routed figures are set beside them, these are
estimates: on the 6ee210a call the tree-stage estimate of lane 1's odd
store RAM pin was 323.9 ps (this table's "before" column is of the d54945c
call) and its routed arrival 327.8 ps.

Hold cells and timing to global routing
---------------------------------------

From the stage logs of the release call (before) and of the trial:

========================================  ======  =====
Figure                                    Before  Trial
========================================  ======  =====
Hold cells of the tree stage's repair     2,165   1,634
Shift repair at the tree stage            43      43
SRAM input delay cells at global routing  383     208
Hold cells of global routing's repair     103     86
Setup, func, SS, global route             -32.9   -32.9
Hold, func, SS, global route              +37.7   +37.7
Hold, func, FF, global route              +15.0   +15.0
========================================  ======  =====

The setup miss at global routing is the same path in both, off the SRAMs;
the routed ECO stage repairs such a miss (+13.0 ps at SS on the 6ee210a
call from -38.4 ps at global routing).

Routed and signed off
---------------------

The trial went on from its global-route database: ``make route`` at 4
threads once the release call's detailed routes were over, then ``make
final`` at 8 threads with the ECO sessions of dfa6bd4, then ``signoff run
signoff/tlc.toml -j 4`` without ``--record``, in the same clone. Detailed
routing took 98 min at 4 threads (28.9 GB) and left no violation.

The ECO stage's functional repair took the SLVT twin of 3 cells (setup
-4.3 to +11.8 ps at SS before routing them), found no hold miss in either
mode, and its route left no router violation; routed, functional setup
was +12.5 ps at SS and hold +7.3 ps at FF.

The sign-off ended ``SIGNOFF FAIL`` with 28 checks passed and one failed,
``record``: without ``--record`` that check compares the run with
``runs/signoff.csv``, which holds release 1.2's figures, and two of them
differ beyond its tolerance (power 44.161 mW against 66.216 recorded, and
10,582 excepted endpoints against 10,576). Every other check passed,
``electrical``, ``slack``, ``clocks``, ``drc``, ``lvs``, ``bench`` (15 of
15), ``gatesim`` (24 of 24), ``coverage`` and ``mutants`` (93.3% and 85%)
among them. A one call passes ``--record``, which writes the file anew,
so this does not count as a sign-off.

=================================  ===========================
Figure, sign-off of the trial      Value
=================================  ===========================
Setup, func, SS / TT / FF          +12.5 / +286.3 / +433.5 ps
Hold, func, SS / TT / FF           +30.4 / +16.4 / +7.3 ps
Setup, shift, SS / TT / FF         +3,853.3 / +4,189.5 / +4,371.4 ps
Hold, shift, SS / TT / FF          +30.4 / +17.8 / +7.3 ps
Clock slew at TT                   36.96 ps
Power on the workload              44.161 mW
Cell area                          13,275 um2
Die                                37,310 um2 (269.892 x 138.24 um)
Static IR drop                     1.21%
Placed cells                       93,709
=================================  ===========================

Routed SRAM clock arrivals (``runs/release_1_3/sram_arrivals.sh`` against
release 1.2's final database, each with its own sign-off extraction), in
ps: every pin now arrives earlier than in release 1.2, at SS and at FF.

===========================================  =======  =====  ======  =======  =====  ======
Pin                                          1.2, SS  Trial  Change  1.2, FF  Trial  Change
===========================================  =======  =====  ======  =======  =====  ======
``g_lane[0].u_lane.u_active`` rclk           288.6    260.3  -28.3   188.6    168.6  -20.0
``g_lane[0].u_lane.u_active`` wclk           288.5    260.7  -27.8   188.5    168.9  -19.6
``g_lane[0].u_lane.u_store_even`` clk        286.8    261.4  -25.4   188.7    170.4  -18.3
``g_lane[0].u_lane.u_store_odd`` clk         284.7    259.7  -25.0   187.2    169.3  -17.9
``g_lane[1].u_lane.u_active`` rclk           295.1    270.1  -25.1   192.7    178.4  -14.4
``g_lane[1].u_lane.u_active`` wclk           294.5    270.6  -23.9   192.2    178.8  -13.4
``g_lane[1].u_lane.u_store_even`` clk        301.6    262.4  -39.2   204.1    171.6  -32.5
``g_lane[1].u_lane.u_store_odd`` clk         303.7    264.2  -39.4   205.8    173.2  -32.6
``u_delay.u_ram`` rclk                       276.1    258.1  -18.0   182.2    168.0  -14.2
``u_delay.u_ram`` wclk (``clk_div2``)        355.2    333.3  -21.9   226.6    211.3  -15.3
===========================================  =======  =====  ======  =======  =====  ======

Hold cells by kind (``runs/release_1_3/hold_kinds.sh`` on the trial's
final database, functional mode at SS): 1,972 in all, against 2,532 on the
first one call (6ee210a): SRAM inputs 862 (1,361), register logic 541
(573), scan hops 295 (332), input ports 246 (244), untimed 28 (19), clock
gate enables 0 (3). The ECO added none.

Signal slews on the trial's final database with the sign-off's extraction
(``flow/report_run.sh``, case analysis lifted): no net over 290 ps at SS,
TT or FF; the worst at SS is 247.3 ps (``_006835_``, a flip-flop's output
with 3 loads). At TT one clock net is over 50 ps (``clock_leaves_TT.txt``
of the same script); the sign-off's clock slew at TT is 36.96 ps.

The layout (placement density) and the clock trees of the trial's final
database, from ``flow/report_run.sh`` (generated):

.. image:: layout.png
   :width: 600

.. image:: clock.png
   :width: 600

What was not run
----------------

The trial is not a one call from a clean checkout: its stages up to
placement are the release call's, its tree and route stages ran at 4
threads, and its sign-off ran without ``--record``. The project scripts
(``make own-checks``) and the views were not run on it, except
``tests/clock_report``, which passed at SS, TT and FF. Its SS figures:
``clk_core`` 256.1 to 317.0 ps (skew 60.9 ps, latest sink
``u_delay.write_address[3]``, a register), ``clk_div2`` 333.3 to 389.6 ps
(skew 56.3 ps), ``clk_div4`` 328.1 to 337.2 ps, and crossings of +74.0 ps
(``clk_core`` to ``clk_div2``, ``u_config.start_request`` to
``u_config.start``, 2 ps inside its 5% target of 76 ps), +37.3, -56.3
and +46.9 ps. The first call's ``clk_core`` to ``clk_div2`` crossing was
+58.2 ps: with the ``clk_core`` sinks earlier, that crossing widened, and
it is the figure with the least room.
