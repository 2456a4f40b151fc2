Integration notes
=================

``tlc`` takes one clock from the top, ``clk_core`` at 1.0 GHz, and divides
it on the block into ``clk_div2`` and ``clk_div4``. The Wi-Fi reference
ports run on ``clk_div2`` and the RX and cleaned-sample ports on
``clk_div4``, so you drive and sample them from divided clocks of your own
that have the same phase. The pulse ``div_sync`` sets that phase. The
ports and their functions are listed in the interface description
(Transmit leakage canceller interface, section Ports).

The figures in the text come from the release 1.3 one call of commit
9a43aa5 (``runs/release_1_3/README.rst``, Fourth one call) and from the RTL
of that commit. ``doc/integration_figures.sh`` reads the cells, the SRAM
clock gates, the ``div_sync`` path and timing and the scan chains from
that call's final database, and ``tests/clock_report`` gives the clock
arrivals. The generated timing tables name the views and the commit that
they are read from.

Release 1.2
-----------

Release 1.2 adds one configuration field, code 5, which clears every stored
coefficient set without a reset (interface description, section
Configuration words). A code-5 word with data bit 0 high is no longer
ignored, so the top must not send code 5 as padding. A code-5 word with bit
0 low is still ignored, as are codes 6 to 15.

Nothing else changes for the top. Release 1.2 was an ECO on the database
of release 1.1 (``eco/clear_sets`` at ``v1.2``), and its abstract has the
same pins, pin shapes and pin order as release 1.1's, with the same port
budgets, clocks, latency and throughput.

Release 1.3 is a new implementation of the same block from sources that
hold the clear-stored-sets change, with each SRAM clock pin behind a clock
gate of its own. Its pins, pin order and outline equal release 1.2's
(``make compare-abstract``), and its hand-off views come from its own
final database (``build/tlc/views``).

Release 1.3 also keeps the update of a slot in which a reference delay or
an NCO word takes effect. Releases 1.1 and 1.2 updated that slot with zero
regressors, so its error was lost, and a hop with an NCO word saved the
old group's set without it. From such a slot on, the cleaned samples of
release 1.3 therefore differ from those of the earlier releases, as the
specification gives them (section Delay buffer). No port, latency or
throughput figure changes.

Clock root and dividers
-----------------------

``clk_core`` enters on the south edge and goes straight into the root
multiplexer. The kit has no clock multiplexer cell, so each of the three
multiplexers is one ``AO22x2_ASAP7_75t_SL`` with ``test_mode`` as its static
select.

=============================  ============  =====================  =================
Multiplexer (in ``u_clocks``)  Output        ``test_mode`` = 0      ``test_mode`` = 1
=============================  ============  =====================  =================
``u_root_mux.u_cell``          ``clk_root``  ``clk_core``           ``scan_clk``
``u_div2_mux.u_cell``          ``clk_div2``  inverted ``count[0]``  ``clk_root``
``u_div4_mux.u_cell``          ``clk_div4``  ``count[1]``           ``clk_root``
=============================  ============  =====================  =================

The divider has five flip-flops (``DFFHQNx1_ASAP7_75t_SL``) in
``u_clocks``: ``sync_captured``, which samples ``div_sync``, the phase
counter ``phase[1:0]`` and the count ``count[1:0]``. They are never reset
and lie on no scan chain. The phase counter and the count run on the root
net ahead of the trees. ``sync_captured`` is an ordinary sink on a leaf of
the ``clk_core`` register tree (Design review, finding R3).

The clocks pass these cells before their trees:

===============================  ========================  ==============================================================
Instance                         Cell                      Drives
===============================  ========================  ==============================================================
``input400``                     ``BUFx2_ASAP7_75t_L``     the ``scan_clk`` input of the root multiplexer
``u_root_mux.u_cell``            ``AO22x2_ASAP7_75t_SL``   ``clock_root_divider`` and ``clock_root_tree``
``clock_root_divider``           ``BUFx16f_ASAP7_75t_SL``  the ``phase`` and ``count`` flip-flops, and the ``clk_root``
                                                           input of both divided-clock multiplexers, each through one
                                                           test delay cell (``clock_test_delay_div*_mux_0``,
                                                           ``HB3xp67_ASAP7_75t_SL``)
``clock_root_tree``              ``BUFx16f_ASAP7_75t_SL``  the ``clk_core`` tree
``clock_div2_mux_tree``          ``BUFx16f_ASAP7_75t_SL``  the ``clk_div2`` tree, from ``u_div2_mux.u_cell``
``clock_div4_root_delay_08964``  ``BUFx4_ASAP7_75t_L``     ``clock_div4_root_delay_18965``, from ``u_div4_mux.u_cell``
``clock_div4_root_delay_18965``  ``BUFx4_ASAP7_75t_L``     ``clock_div4_mux_tree``
``clock_div4_mux_tree``          ``BUFx24_ASAP7_75t_SL``   the ``clk_div4`` tree
===============================  ========================  ==============================================================

The three multiplexers and the four flip-flops on the root net are placed
FIRM in row 1 beside the ``clk_core`` pin, and the buffers in the rows
from 0 to 6 around them. The tree buffers, the clock gates
(``ICGx1_ASAP7_75t_SL`` on the registers, ``ICGx8DC_ASAP7_75t_SL`` at the
SRAM pins), the test delay cells, the divider's cells and the
``INVx1_ASAP7_75t_SL`` that turns the inverting output of ``count[1]``
into the ``clk_div4`` input of its multiplexer are SLVT cells. Two kinds
of LVT cell remain on the clock paths: the ``scan_clk`` input buffer and
the two ``clk_div4`` root delay buffers.

Each SRAM clock pin is a sink of the register tree of its clock, through
a clock gate of its own (``u_*gate.u_cell``, ``ICGx8DC_ASAP7_75t_SL``)
beside the pin, which opens only in the cycles in which the port is
accessed. A ``BUFx12_ASAP7_75t_SL`` (``sram_clock_*_feed``) takes the
macro's gates from a net above the nearest register leaf in the tree, with
one or two repeaters (``*_feed_repeater_*``) on a long feed, to make up
for the delay of the gate. The two ports of an active RAM share one feed,
and the delay RAM has one feed on each of its two clocks:

=========================================  ============  ==========
SRAM clock pin                             Clock         Feed cells
=========================================  ============  ==========
``g_lane[0].u_lane.u_active`` wclk, rclk   ``clk_core``  1
``g_lane[0].u_lane.u_store_even`` clk      ``clk_core``  2
``g_lane[0].u_lane.u_store_odd`` clk       ``clk_core``  2
``g_lane[1].u_lane.u_active`` wclk, rclk   ``clk_core``  2
``g_lane[1].u_lane.u_store_even`` clk      ``clk_core``  3
``g_lane[1].u_lane.u_store_odd`` clk       ``clk_core``  3
``u_delay.u_ram`` rclk                     ``clk_core``  2
``u_delay.u_ram`` wclk                     ``clk_div2``  1
=========================================  ============  ==========

The three trees are not padded to each other. The divided trees start
behind the divider and end later than the ``clk_core`` tree. The flow can
clock the ``clk_core`` registers on cross-domain paths later through
crossing delay buffers, up to a ceiling of 330 ps on the tree stage's
estimate. In this layout a buffer would have put those registers over that
ceiling, so the flow added none, and every ``clk_core`` register hangs on
the ``clk_core`` tree alone.

Change ``test_mode`` only while ``clk_core`` and ``scan_clk`` are both
stopped. The select is not synchronized, so a change while the clocks run
can cut a clock pulse short on every tree.

Divider sync
------------

Generate ``div_sync`` from your own divider, high in the ``clk_core`` cycle
that ends at a common rising edge of your ``clk_div2`` and ``clk_div4``
(E0), as the interface description states in section Divider sync. The
block's ``clk_div4`` then rises at E0 + 4k and its ``clk_div2`` at E0 + 2k
for every whole k, each on a rising edge of ``clk_core``. Both divided
clocks have a 50% duty cycle. Keep pulsing every 64 cycles while the block
runs, and make sure that one pulse ends 4 or more cycles before ``rst_n``
rises. ``rst_n`` must be low for at least 80 ``clk_core`` cycles, which
always holds such a pulse.

``div_sync`` has an input budget of 0.4 ns after the mean ``clk_core``
arrival at the block's registers, with a minimum of 0. It passes three hold
buffers, the input buffer ``input322`` and one more hold buffer, in that
order and all ``BUFx2_ASAP7_75t_L``, to ``u_clocks.sync_captured``. That
flip-flop is clocked from a leaf of the ``clk_core`` register tree, so its
clock arrives with the other ``clk_core`` registers. In ps from the
``clk_core`` pin:

======  =================  =================  ==========  ===========  ==========
Corner  ``sync_captured``  ``clk_core`` mean  Difference  Setup slack  Hold slack
======  =================  =================  ==========  ===========  ==========
SS      273.6              260.3              +13.2       389.1        54.2
TT      212.2              202.0              +10.2       440.8        29.7
FF      178.9              170.5              +8.4        471.6        19.5
======  =================  =================  ==========  ===========  ==========

The arrivals lie midway between the early and the late latency, as the
port budgets and the sign-off's port register check take them, and the
mean is that of the 6,887 ``clk_core`` registers. Sign-off allows a port
register 50 ps from it, and the flip-flop passes at every corner. The
slacks are those of the path from ``div_sync`` to the flip-flop with the
budget of the constraints and the 5% derate, with the sign-off's
extraction of each corner.

The divider loads its phase counter at E0 + 1 from every captured pulse.
What it does with a pulse that is late, long or missing follows from
``rtl/clock_divider.sv``:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Pulse
     - Divider
     - Shown by
   * - in step, every 64 cycles or any multiple of 4
     - nothing changes
     - every bench run, ``tests/reset20``
   * - another phase, while ``rst_n`` is low
     - ``count`` is loaded with 3 at E0 + 1, and ``clk_div4`` rises at
       E0 + 4. One divided cycle can be short, while every domain is held
       in reset.
     - ``tests/reset20`` (20 resets from a random ``count`` and phase, each
       with a new pulse phase), bench runs ``divsync`` and ``resets``
   * - another phase after release (late or early)
     - ``count`` holds for 1 to 3 cycles, so one divided cycle is longer and
       none is shorter. The slot grid is broken, and the cleaned values are
       defined again only after the next reset.
     - bench run ``divsync`` (phase moved by 1, 2 and 3 after release, and
       by 2 in traffic)
   * - high for two or more cycles
     - Each extra cycle acts as a pulse one cycle late and lengthens the
       divided cycle by one core cycle. Held high, ``div_sync`` stops both
       divided clocks, with ``clk_div4`` high and ``clk_div2`` low, until it
       falls.
     - none
   * - missing after release
     - nothing changes, because the phase counter runs free
     - none
   * - none while ``rst_n`` is low
     - ``count`` is never loaded. In silicon it falls into step with the
       free-running phase counter within 3 cycles, at a phase that bears no
       relation to yours. In a four-state simulation it stays unknown.
     - none (the four-state simulation and every bench run pulse in reset)
   * - the last one in reset ends fewer than 4 cycles before release
     - The load can fall after the ``clk_core`` reset ends, and the pulse
       then acts as one after release.
     - none

Divided clock phase
~~~~~~~~~~~~~~~~~~~

The divided clocks start at the ``count`` flip-flops on the root net and
reach their registers through their own trees, which end later than the
``clk_core`` tree. The project's clock report (``tests/clock_report``) on
the final database of 9a43aa5 gives these late rise arrivals from the
``clk_core`` pin, with the 5% late derate, in ps:

==============  =====  =====================  =====================  =====================
Domain          Sinks  SS min / mean / max    TT min / mean / max    FF min / mean / max
==============  =====  =====================  =====================  =====================
``clk_core``    6892   258.2 / 281.3 / 315.8  199.1 / 217.6 / 249.1  167.0 / 183.4 / 213.6
``clk_div2``    2805   325.1 / 364.8 / 385.6  248.1 / 280.0 / 301.8  206.0 / 234.1 / 257.0
``clk_div4``    214    323.3 / 327.3 / 334.4  244.0 / 247.9 / 253.9  200.2 / 204.1 / 209.7
divider         4      56.8 / 57.0 / 57.1     42.6 / 42.8 / 42.9     35.2 / 35.4 / 35.5
==============  =====  =====================  =====================  =====================

The sinks include the SRAM clock pins, and the ``clk_core`` row includes
``sync_captured``. The divider row holds the four ``phase`` and ``count``
flip-flops on the root net. At SS the ``clk_div2`` and ``clk_div4`` means
lie 83.5 and 46.0 ps after the ``clk_core`` mean. Each port budget counts
from the mean arrival of its clock at the block's registers as the
sign-off measures it, which is not exactly the mean of this report.

Receive mixer
-------------

The block's NCO restarts at phase zero with reference sample 32m, at the
start of the slot m in which an NCO word takes effect. That is the slot
after the packet that carries the word, and writing the same word again
restarts it too. When the radio retunes, its receive mixer must restart its
own phase at the start of the same slot. The phase between the two mixers
is then the same at every visit to a channel, and a coefficient set
restored from the store cancels without new learning once the tap lines
hold words made after the retune. For a hop that takes effect in slot m,
the estimate is zero for samples m + 1 to m + 2 + D, and it uses the whole
set from sample m + 2 + D + T, where T is the number of taps per term. If
the two mixers restart at different times, a restored set is rotated and
can add to the leakage instead of removing it. The rule comes from the specification (section NCO
and mixer).

The testbench writes the hop channel and the NCO word in one packet. For a
Bluetooth channel at f_BT and a Wi-Fi centre at f_WiFi it uses
W = round((f_BT - f_WiFi) / 500 MHz * 2^20) mod 2^20, which suits the
mixer's multiplication by exp(-j phase).

Clock insertion delay
---------------------

The timing tables below give the clock tree paths of the Liberty views for
``clk_core`` in functional mode and for ``scan_clk`` in shift mode. They
leave out the 5% derate. The earliest ``clk_core`` figure is the four
``phase`` and ``count`` flip-flops on the root net, and the latest is the
latest register or SRAM clock pin. The views hold no clock tree path for
the divided clocks, because they are defined inside the block, so take the
divided trees from the clock report above. Balance your trees so that the
registers that exchange data with the block see each clock at the block's
mean register arrival of that clock, and not at the earliest ``clk_core``
figure.

The views are written from the kit's sequential Liberty with one change.
The condition on the falling arc of the clock gates (``ICGx1``) is
removed, because the timer reads it as a disabled clock arc while ``SE``
is held at 1 and then leaves every gated register without a clock in shift
mode. Make the same change if you time the block's netlist flat in shift
mode.

Test and scan ports
-------------------

The constraints have two modes, ``func`` and ``shift``. Each holds some
ports constant by case analysis:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``func``
     - ``shift``
   * - ``test_mode``
     - 0 (case analysis)
     - 1 (case analysis), every tree on ``scan_clk``
   * - ``scan_en``
     - 0 (case analysis)
     - 1 (case analysis)
   * - ``scan_in``
     - 0 (case analysis), held low by the tester
     - input 3.0 ns after the mean ``scan_clk`` arrival
   * - ``scan_out``
     - wire bound of 2 ns, no hold check
     - output 3.0 ns before the mean ``scan_clk`` arrival
   * - ``scan_clk``
     - no clock
     - 100 MHz
   * - ``ref_*``, ``rx_*``, ``div_sync``
     - budgets below
     - 0 (case analysis)
   * - ``clean_*``
     - budget below
     - wire bound of 5 ns, no hold check
   * - ``rst_n``
     - bound of 1 ns to the synchronizers, no hold check
     - passed straight to every domain, bound of 5 ns, no hold check

In shift mode every scan flip-flop runs on ``scan_clk``. The 8 chains run
from ``scan_in[k]`` to ``scan_out[k]``, and each lies within one functional
domain. The reset synchronizers and the five divider flip-flops are on no
chain. The scan flip-flop ``SDFHx1`` has only an inverting output, so a
chain with an odd number of flip-flops inverts. Within a chain, the flow
walks one clock leaf's flip-flops before it moves to the next leaf, with
the leaves in placement order, so the order of the flip-flops follows the
clock tree and not the RTL. The chain trace of
``tests/scan_shift/scan_chains.py`` on the final netlist of 9a43aa5 gives
the table below.

=====  ============  ===========  ==========
Chain  Domain        Flip-flops   Inverting
=====  ============  ===========  ==========
0      ``clk_div2``  1,401        yes
1      ``clk_div4``  212          no
2      ``clk_core``  1,376        no
3      ``clk_div2``  1,401        yes
4      ``clk_core``  1,376        no
5      ``clk_core``  1,376        no
6      ``clk_core``  1,376        no
7      ``clk_core``  1,376        no
=====  ============  ===========  ==========

The flow repairs hold in shift mode after the clock tree and after global
routing. The first hop of each chain has its delay cells beside the
chain's first flip-flop, so ``scan_in`` needs no delay outside the block.
The sign-off of 9a43aa5 gives a worst shift hold slack of +24.8 ps at SS,
+13.9 ps at TT and +5.7 ps at FF over every endpoint, ``scan_in``
included. The ``D`` endpoints are timed
in shift too, although a flip-flop does not capture ``D`` while ``scan_en``
is high, and they pass as well.

Port timing
-----------

The budgets are those of the constraints, and they count from the mean
arrival of the port's clock at the block's registers. The measured figures
are those of the Liberty views, and they count from the rising edge of the
related pin at the block's pin. Where a port of a divided clock has
``clk_core`` as its related pin, the figure counts from the ``clk_core``
edge at which that divided clock rises. The views give each output only
its late clock-to-output time at each corner, so the FF figure is the late
one at FF. The earliest output change is earlier, so leave margin when you
check hold at your registers against it. The full table with every pin's
position is the pin order (``doc/pin_order.rst``).

.. include:: integration_timing.rst

Reset
-----

``rst_n`` is asynchronous and active low. Hold it low for at least 80
``clk_core`` cycles, with a ``div_sync`` pulse as described above, and
release it at least 100 ps away from a ``clk_core`` rising edge. The
synchronizers sit on leaves of their trees, so that edge is the one at the
synchronizers, about a mean tree delay after the edge at the pin. It is
asserted at once in every domain and released through one two-flip-flop
synchronizer per domain (``u_reset_core``, ``u_reset_div2``,
``u_reset_div4``), each at the third rising edge of its own clock after
``rst_n`` rises. The divider is never reset and keeps running. There is
one reset input, so no domain can be reset alone. What a reset clears is
given in the specification (section Resets).

===============  ============  ===================================================
Ports            Domain        While the domain is in reset
===============  ============  ===================================================
``ref_*``        ``clk_div2``  ignored, and after release before the
                               ``clk_div2`` cycle that starts when the first
                               type-0 sample stands at the west pins (core
                               cycle 0 of slot s0)
``rx_*``         ``clk_div4``  ignored, up to the first word that the interface
                               description (section Reset) names
``clean_*``      ``clk_div4``  ``clean_valid`` low and ``clean_i``, ``clean_q``
                               zero from the first ``clk_div4`` rising edge after
                               ``rst_n`` falls
``div_sync``     divider       sampled as always, and a pulse loads ``count``
===============  ============  ===================================================

In test mode the synchronizers pass ``rst_n`` straight to every domain.
The reset acts through the functional inputs of the scan flip-flops, so it
does not disturb a shift, and the shift constraints expect ``rst_n`` to be
held constant.

The 20-reset simulation (``tests/reset20/run.sh``) checks these rules from
random divider states: the east pins read zero from 12 core cycles after
``rst_n`` falls, the divided clocks rise at E0 + 4k and E0 + 2k after every
reset, and the port-to-port latency stays at 2 ``clk_div4`` cycles.
