Clock tree closure
==================

The first full sign-off (``runs/signoff_first.rst``) missed four clock
targets at SS on the routed trees: ``clk_core`` insertion 500.6 ps against
350, ``clk_div2`` 499.3 ps and ``clk_div4`` 451.3 ps against 420, and the
``clk_core`` skew 104.4 ps against 80. The ``div_sync`` register sat on the
root net, 346 ps ahead of the ``clk_core`` mean. These runs rebuilt the
trees from the placed database of b6fe801 at 4 threads and decided the
scripts of the closing run.

Where the time went
-------------------

The routed trees of b6fe801 at SS, from the project's clock report, and
the path to the latest ``clk_core`` sink::

     1    1.0   12.1    1.6    1.6 ^ clk_core (in)
     2    3.4   26.5   29.0   30.7 ^ u_clocks.u_root_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
     1    2.9   10.0   22.5   53.2 ^ clock_root_tree/Y (BUFx16f_ASAP7_75t_L)
     1    0.4   10.8   23.6   76.8 ^ balance_clk_core_0_29000/Y (BUFx4_ASAP7_75t_L)
     1    0.5   10.9   22.8   99.6 ^ balance_clk_core_0_18999/Y (BUFx4_ASAP7_75t_L)
     2    8.8   35.6   34.3  133.9 ^ balance_clk_core_0_08998/Y (BUFx4_ASAP7_75t_L)
     1    2.7   12.8   29.9  163.8 ^ delaybuf_18_clk_core/Y (BUFx12_ASAP7_75t_L)
     ...
    18   69.4   87.9   41.2  321.6 ^ clkbuf_1_1_0_clk_root_regs/Y (BUFx12_ASAP7_75t_L)
     2   50.4   68.2  108.4  430.0 ^ sram_clock_g_lane_1_u_lane_u_active_u_macro_wclk/Y (BUFx12_ASAP7_75t_L)
                52.5    5.7  435.6 ^ g_lane[1].u_lane.u_active.u_macro/rclk (fakeregfile_32x46)

Three causes stand out. The balance buffers add about 80 ps to every
``clk_core`` sink. Every stage is an LVT BUFx12 of about 25 to 40 ps at SS,
and most ``clk_core`` registers sit behind a clock gate and four levels
below it. The SRAM buffers hang from a branch net that drives 18 loads
over a wide area and then drive a long wire of their own.

Runs
----

Arrivals in ps at SS from the ``clk_core`` port, each register and SRAM
clock pin, with the divider's count and phase flip-flops left out. CTS
rows use placement parasitics with the clock wires on M6 and M7, GRT rows
the global routes.

=====  =================================================  =====  ============  ============  ============  =======
Run    Change                                             Stage  clk_core      clk_div2      clk_div4      Hold
=====  =================================================  =====  ============  ============  ============  =======
E1     no balance buffers, ``div_sync`` register on its   CTS    317 to 403    437 to 490    424 to 431    3,656
       leaf, clocks estimated and routed on M6 and M7,
       leaves of 20 within 45 um
E2     E1 and the clock cells swapped to SLVT             CTS    266 to 343    366 to 409    361 to 367    2,898
E2                                                        GRT    275 to 370    376 to 431    368 to 375    +705
E3     E2, SRAM buffers fed two levels above the leaf     CTS    261 to 344    336 to 409    361 to 367    4,956
E4     E2, SRAM buffers beside the leaf buffer            CTS    266 to 370    366 to 409    361 to 367    failed
E5     E2, SRAMs driven by two buffers, one beside the    CTS    266 to 342    362 to 409    361 to 367    4,796
       tree and one at the pins; crossing registers
       delayed
E5                                                        GRT    275 to 357    373 to 432    368 to 375    +303
=====  =================================================  =====  ============  ============  ============  =======

The hold column gives the buffers that the repair after the tree added,
and at GRT those of the repair after global routing.

E1 showed that without the balance buffers the divided trees end about
100 ps after ``clk_core``, and that all three trees were still far over
their targets. E2 swapped the 721 cells on the clock paths (buffers on
clock nets, the clock gates, and the divider's flip-flops and
multiplexers) to SLVT, which took 50 to 80 ps off every sink. Its latest
``clk_core`` sinks were the lane 1 SRAMs. E3 took their buffers' input two
levels above the leaf, and the long wire on that net made a whole branch
late (``u_hop`` registers at 344 ps). E4 put the SRAM buffer beside the
leaf buffer instead, and the long wire behind it gave the SRAM pins 193 ps
of slew and 370 ps of arrival, and hold repair stopped at -65 ps on the
delay RAM's write address (RSZ-0064). E5 drives each SRAM from a BUFx16f
at its pins, fed by a BUFx12 beside the buffer one level above the
nearest leaf, so the long wire sits between two buffers and loads neither
the tree nor the pins. In E5 the SRAMs lie inside the register range, and
the latest sinks are basis unit registers behind a leaf of 20 sinks with
72 ps of slew at SS.

Crossing registers
------------------

From E5 on, the balance script delays the ``clk_core`` registers on
cross-domain paths, net by net, instead of padding the whole tree. At the
tree the 97 such registers came at 290 to 313 ps against 361 to 377 ps
for their divided partners. One round of 12 BUFx4 buffers moved them to
300 to 339 ps, 36 ps before the partners on the mean, and the 330 ps
ceiling stopped a second round.

GRT against the routed trees
----------------------------

The GRT estimate is pessimistic for the clock. On the routed database of
b6fe801 the same probe read, with global routes and then with the
extracted parasitics of the clock report:

==========  ==================  ==================
Tree        GRT (mean, max)     extracted (mean, max)
==========  ==================  ==================
clk_core    474.6, 565.4        439.4, 500.6
clk_div2    498.8, 529.4        462.0, 499.3
clk_div4    468.7, 480.0        443.4, 451.3
==========  ==================  ==================

Not checked here
----------------

No trial run was routed in detail. The detailed route of E5 was stopped
after its second pass (1,966 violations left), to give its memory to a
test of the ECO stage. The routed trees are measured only in the closing
run. E7, the state of bfeebe7, adds the upsizing of buffers whose sinks
see more than 45 ps of slew at SS (21 buffers) to E5, and was taken
through the clock tree only (4,842 hold buffers).
