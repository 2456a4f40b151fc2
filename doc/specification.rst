Transmit leakage canceller specification
========================================

The canceller ``tlc`` removes the leakage of both Wi-Fi transmit chains from
the Bluetooth receive samples of the combo chip. It sits on the Bluetooth
receive path behind the shared 2.4 GHz antenna, and the chip has exactly one.

For each Wi-Fi chain, a reference front end mixes the 500 MS/s transmit
samples to the current hop channel with an NCO, decimates them by 32 to the
15.625 MS/s Bluetooth rate (a CIC filter, then a halfband filter) and writes
them into a delay RAM that lines them up with the leakage path. A basis unit
forms the linear, third-order and fifth-order terms of each delayed sample
and the regressor energy. The MAC lanes run a normalized LMS filter over
those terms with a fused update, and the output stage subtracts the estimate
from each received sample. When the radio hops, a hop controller saves the
active coefficients to a per-channel store and loads the next channel's set
as a warm start.

The block is one flat level in ASAP7. There is no hardened partition, so the
flat timing of the block is its own timing. Ports, configuration words and
the outcome of every request that can meet another are given in the
interface description (``doc/interface.rst``).

Sizes
-----

The parameter ``LANES`` sets the size. Each lane holds 4 taps of each of the
3 terms of each of the 2 chains, so it owns 24 coefficients, and the filter
has ``T = 4 * LANES`` taps per term and chain. ``LANES`` may be 2 or 3 and
is 2 by default.

========================  =========================================
Quantity                  Value at ``LANES`` = 2
========================  =========================================
Taps per term and chain   8
Coefficients              48, 24 per lane
Hop groups                40 (channel 0 to 79, group = channel / 2)
Sample period             64 ``clk_core`` cycles (15.625 MS/s)
Reference delay D         0 to 63 samples
Macros                    7
========================  =========================================

Clocks
------

=============  ========  ===============================================
Clock          Period    Source
=============  ========  ===============================================
``clk_core``   1.0 ns    port ``clk_core``, the master
``clk_div2``   2.0 ns    on-block divider, rising edges on ``clk_core``
``clk_div4``   4.0 ns    on-block divider, rising edges on ``clk_core``
``scan_clk``   10.0 ns   port ``scan_clk``, scan shift only
=============  ========  ===============================================

``clk_core`` passes a test multiplexer that selects ``scan_clk`` while
``test_mode`` is high. Its output is the clock root. A two-bit up counter
``count`` on the root makes the divided clocks. ``clk_div2`` is the inverted
bit 0 and ``clk_div4`` is bit 1, and each passes its own test multiplexer
that selects the root in test mode. With this choice every rising edge of
``clk_div4`` is the root edge at which ``count`` steps from 1 to 2, which is
also a rising edge of ``clk_div2``. The SDC defines the generated clocks on
the multiplexer outputs with the same alignment, so a path between any two
of the functional clocks is timed against the edge that the silicon uses.

The three functional clocks are one synchronous family. Every path between
them is timed in both directions at every corner.

Divider phase and ``div_sync``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top asserts ``div_sync`` for exactly one ``clk_core`` cycle, in the
cycle that ends at a common rising edge of its own divided clocks. It does
so every 64 ``clk_core`` cycles, and at least once while ``rst_n`` is low.
Call that edge E0. The block aligns its divided clocks so that
``clk_div4`` rises at E0 + 4k for every whole k, from the first edge after
the divider has acted.

``div_sync`` is captured at E0 by a flip-flop of the divider, which is
clocked from the root ahead of the ``clk_core`` tree, and the divider acts
at E0 + 1. A phase counter ``phase`` is loaded
with 3 at E0 + 1 on every captured pulse and counts up at every other root
edge. While the ``clk_core`` reset is asserted, a captured pulse also loads
``count`` with 3 outright, so ``count`` leaves the unknown state in a
four-state simulation. Outside reset, ``count`` steps only when its next
value equals the next value of ``phase``, and holds otherwise. A pulse with
the phase already in step changes nothing. A pulse with another phase holds
``count`` for 1 to 3 cycles, which only lengthens a divided cycle, so a late
or repeated pulse can never produce a short clock pulse. Such a pulse
outside reset also stretches a slot beyond 64 core cycles, so the cleaned
values are defined again only after the next reset. The top must keep
``div_sync`` in one phase while the block runs.

The divider is not reset by ``rst_n``. The divided clocks keep running
while the domains' reset synchronizers clear, and the divider phase is the
same after every reset.

Resets
------

``rst_n`` is asserted asynchronously and released through one reset
synchronizer per domain (``clk_core``, ``clk_div2``, ``clk_div4``), each two
flip-flops long. Behind the synchronizers every register has a synchronous
reset, because ASAP7 has no scan flip-flop with an asynchronous reset. In
test mode the synchronizers pass ``rst_n`` straight through, and they stay
out of the scan chains.

There is one reset input, so no domain can be reset alone. The three domain
resets are asserted together and released in a fixed order, each at the
third rising edge of its own clock after ``rst_n`` rises. Release ``rst_n``
at least 100 ps away from a ``clk_core`` rising edge, so that the release
edge is decided.

========================  ==================================================
Item                      Rule
========================  ==================================================
Minimum ``rst_n`` low     80 ``clk_core`` cycles
``div_sync`` in reset     at least one pulse, ending 4 or more cycles before
                          ``rst_n`` rises
First accepted RX word    the one captured at the third ``clk_div4`` rising
                          edge after ``rst_n`` rises
Reference ports           ignored before the ``clk_div2`` cycle that starts
                          when the first type-0 sample stands at the west
                          pins (core cycle 0 of slot s0)
========================  ==================================================

The minimum length covers one ``div_sync`` interval (64 cycles) with a
margin for its capture, the three ``clk_div4`` edges that the slowest
synchronizer needs, and the longest pipeline flush. Every control register
is cleared by one edge of its clock while reset is asserted. Datapath
pipeline registers are not reset, and no result reads one before the pass
that writes it.

What a reset leaves:

* Every configuration field returns to its reset value (see the interface
  description), and the block is disabled.
* ``clean_valid`` is low and ``clean_i`` and ``clean_q`` are zero.
* Every group valid bit is clear and no group owns the active set, so the
  first pass after reset loads zeros and saves nothing.
* The tap lines and the estimate are zero, and the front end is stopped and
  cleared until the first type-0 sample.
* The RAMs keep whatever they held. No result of the block depends on RAM
  content that was not written since the reset.

A reset in mid-traffic is a full restart. The slot grid, the decimation
phase and every stored set start anew from the first type-0 sample after
the reset.

Sample slots
------------

The first type-0 sample accepted after reset starts the slot grid. Slot s
begins at core cycle 0, when sample s is at the west pins. A slot is 64
core cycles, 16 ``clk_div4`` cycles and 32 ``clk_div2`` cycles long, and it
is numbered from s0, the slot of that first sample.

A type-0 sample must arrive at the start of a slot. A slot without a sample
produces no cleaned sample and its error is zero. A type-0 word at any
other ``clk_div4`` cycle is dropped. Type-1 configuration words may use the
15 ``clk_div4`` cycles between slot starts. The words between sample n-1
and sample n form one packet, which takes effect in slot n. Words before the
first sample take effect in slot s0.

Reference sample j of a chain is the value at its pins during the
``clk_div2`` cycle that starts at core cycle 2j, counted from core cycle 0
of slot s0, so the slot s holds the reference samples 32s to 32s + 31 (with
s counted from s0). A cycle in which the chain's ``ref_*_valid`` is low
enters as the sample (0, 0).

Schedule
~~~~~~~~

Core cycles count from the start of slot n-1, in which sample n-1 arrives.
The schedule is fixed, and the RTL states the cycle of each stage.

==========  =================================================================
Core cycle  Step
==========  =================================================================
0           sample n-1 at the west pins
1           delay RAM read for x(n), the word w(n-3-D)
4           sample n-1 captured by the ``clk_div4`` input register
8           cleaned sample n-1 and error e(n-1) registered in the output stage
9           e(n-1) captured in ``clk_core``
10 to 11    g(n-1) = step times e(n-1) formed; u(n) in the tap lines
12          front-end start strobe (only in a slot that starts the front end)
12 to 35    24 coefficient reads per lane, one per cycle
36 to 46    pipeline drain, last write-back and accumulation
40 to 43    word w(n-2) leaves the front end and is written to the delay RAM
45 to 49    lane sum, rounding, estimate y(n) held in ``clk_core``
7 to 55     regressor energy E(n) and the normalized step for g(n)
52          y(n) captured in ``clk_div4``
64          sample n at the west pins
68          sample n captured, it uses y(n)
72          cleaned sample n at the east pins' register
==========  =================================================================

The loop closes with 16 core cycles to spare. The cleaned sample leaves the
output register in the second ``clk_div4`` cycle after the one in which the
sample stood at the west pins, so the port-to-port latency is 2
``clk_div4`` cycles against the 4 that the demodulator allows. The
throughput is one cleaned sample per 64 core cycles, with a full update on
every sample except the one of a slot in which the stored sets are cleared
(see Clear stored sets).

Number formats
--------------

All values are two's complement unless named unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. ``sat_N(v)``
limits v to the range of an N-bit signed number. Complex values are pairs of
equal-width parts (I, Q).

================  ============  =============================================
Signal            Format        Note
================  ============  =============================================
reference input   12-bit        ``ref_*_i``, ``ref_*_q``
RX input          12-bit        ``rx_i``, ``rx_q``
mixer output      14-bit        per part
CIC registers     34-bit        wrap modulo 2^34
CIC output        16-bit
delayed word x    16-bit        per part, halfband output
basis terms u     16-bit        per part
power p           16-bit        unsigned
regressor energy  24-bit        unsigned
normalized step   16-bit        unsigned
error e           14-bit        per part, equals the cleaned sample
scaled error g    20-bit        per part
coefficient c     23-bit        per part, 46-bit RAM word {Q, I}
estimate y        16-bit        per part, in units of 4 RX LSB
cleaned output    14-bit        per part
================  ============  =============================================

Reference front end
-------------------

Both chains share one NCO. The front end starts at slot s0, and starts again
at every slot m in which an NCO word takes effect. A start sets the NCO
phase to zero and clears every filter register, so every word after it is
made only from reference samples from 32m on with the new NCO word. The
front end runs at a fixed rate on ``clk_div2`` and never stalls.

NCO and mixer
~~~~~~~~~~~~~

The phase of reference sample j after a start at slot m is
``phase(j) = ((j - 32m) * W) mod 2^20``, where W is the 20-bit NCO word.
The table index is ``p = phase[19:12]``, with quadrant ``q = p[7:6]`` and
address ``a = p[5:0]``. The quarter-wave table holds
``TABLE[a] = round(2047 * sin(2 * pi * (a + 0.5) / 256))``:

::

   25 75 126 176 226 275 325 375 424 473 522 570 618 666 713 760
   807 852 898 943 987 1031 1074 1116 1158 1199 1239 1279 1318 1356 1393 1430
   1465 1500 1533 1566 1598 1629 1659 1688 1716 1743 1769 1793 1817 1840 1861 1881
   1901 1919 1936 1951 1966 1979 1992 2003 2012 2021 2028 2035 2039 2043 2046 2047

====  ===============  ===============
q     sin              cos
====  ===============  ===============
0     TABLE[a]         TABLE[63 - a]
1     TABLE[63 - a]    -TABLE[a]
2     -TABLE[a]        -TABLE[63 - a]
3     -TABLE[63 - a]   TABLE[a]
====  ===============  ===============

The mixer multiplies the sample r = (ri, rq) by exp(-j phase):

::

   mi = (ri * cos + rq * sin) >>> 11
   mq = (rq * cos - ri * sin) >>> 11

The phase restarts at zero at each start. The radio's receive mixer must
also restart its phase at the start of the same slot when it retunes, so
the phase between the two mixers, which the coefficients learn, is the same
at every visit to a channel. Integration notes repeat this rule for the top
level.

CIC decimator
~~~~~~~~~~~~~

The CIC has order 5, decimation 16 and differential delay 1, with 34-bit
registers that wrap. With m(j) the mixer output and all values before the
start zero, for each part:

::

   I0(j) = m(j)
   Ik(j) = Ik(j - 1) + Ik-1(j)                       k = 1 .. 5
   v(d)  = I5(32m + 16d + 15)                        d = 0, 1, 2, ...
   C0(d) = v(d)
   Ck(d) = Ck-1(d) - Ck-1(d - 1)                     k = 1 .. 5
   q(d)  = C5(d) >>> 18                              16-bit

The CIC gain is 2^20, so q is the mixer output times 4 at DC and cannot
overflow.

Halfband decimator
~~~~~~~~~~~~~~~~~~

The halfband filter has 11 taps ``H = [3, 0, -25, 0, 150, 256, 150, 0, -25,
0, 3]`` (sum 512) and keeps every second output, with q(d) zero for d < 0:

::

   h(t) = sat_16((sum over i = 0 .. 10 of H[i] * q(2t + 1 - i)) >>> 9)

Word w(m + t) holds h(t) of both chains, packed as
``{b_q, b_i, a_q, a_i}`` with 16 bits each, chain a in the low half. Word
w(s) is made from reference samples up to 32s + 31 and is written to the
delay RAM in slot s + 1 (core cycles 40 to 43).

Delay buffer
------------

The delay RAM holds 64 words and writes word w(s) at address s mod 64. For
sample n it reads address (n - 3 - D) mod 64 in slot n - 1, at core cycle
1, so

::

   x(n) = w(n - 3 - D)     if n - 3 - D >= v, else 0

where v is the first valid word. v is set to m at slot s0, at every start of
the front end, and at every slot m in which a reference delay D takes
effect. The pass of slot m still updates with u(m), and the tap lines read
zero from u(m + 1) on. After any of these events the tap lines therefore
read zero until the first word made wholly after the event has travelled
through the whole delay.

The write of w(s) happens in slot s + 1 and the read of the same address
happens in slot s + 3 + D, so for D = 0 to 62 the two never fall in one slot.
At D = 63 the read and the write of one address fall in the same slot. The
read comes first (core cycle 1 against 40 to 43) and returns the older word,
which is the word that a delay of 63 asks for. The write and the read of one
word are always at least 20 core cycles apart, which covers the crossing
from ``clk_div2`` to ``clk_core`` inside the macro.

Basis unit
----------

For each chain the basis unit forms three terms of the delayed word
x = (xi, xq):

::

   p   = (xi * xi + xq * xq) >> 16                   unsigned, 0 .. 32768
   t1  = x
   t3  = (sat_16((xi * p) >>> 15), sat_16((xq * p) >>> 15))
   t5  = (sat_16((t3i * p) >>> 15), sat_16((t3q * p) >>> 15))

The tap lines hold the terms of x(n) to x(n - T), one more tap than the
filter uses, so that both u(n) and u(n - 1) are at hand for the fused
update. The regressor of tap k of term t of chain c at sample n is
``u(n) = t(x_c(n - k))``, with k = 0 to T - 1.

The regressor energy adds every regressor of every lane:

::

   E(n) = sum of ((ui * ui + uq * uq) >> 15) over all 6T regressors of u(n)

The normalized step for sample n is

::

   nstep(n) = min(65535, floor(mu * 2^24 / (E(n) + 64)))

where mu is the 8-bit step size in force in slot n - 1. An iterative divider
computes it during slot n - 1, once E(n) is known.

The cap of 65535 binds whenever E(n) is below 256 mu. A reference at -5
dBFS gives an energy of about 7,000, so the cap takes over above mu = 27,
and at -12 dBFS the effective step is near mu = 4, which adapts slowly.
Choose mu for the reference level that you expect. A wider step would need
wider products in every lane.

MAC lanes and estimate
----------------------

The pass in slot n forms the estimate y(n + 1) and applies the update with
the error e(n). The scaled error is formed once per slot:

::

   g(n) = ((ei * nstep(n)) >>> 10, (eq * nstep(n)) >>> 10)

Each lane then runs 24 passes, one per coefficient. Pass k reads c_k from
the active RAM, updates it with the regressor of the previous sample,
multiplies the result by the new regressor and writes it back:

::

   di  = (gi * ui(n) + gq * uq(n)) >>> 15            g times conj(u(n))
   dq  = (gq * ui(n) - gi * uq(n)) >>> 15
   c'  = (sat_23(ci + di), sat_23(cq + dq))
   Pi  = c'i * ui(n + 1) - c'q * uq(n + 1)           exact
   Pq  = c'i * uq(n + 1) + c'q * ui(n + 1)

The products of all lanes are summed exactly, and the estimate is

::

   y(n + 1) = (sat_16((S_i + 2^21) >>> 22), sat_16((S_q + 2^21) >>> 22))

The coefficient scale is 2^-20 per LSB, so c = 2^20 maps a full-scale
delayed word to a quarter of the RX full scale in the 14-bit output units.
With this scale and the shifts above the update equals the NLMS update
mu / 256 * e * conj(u) / E in real units.

The first slot after reset has no estimate, so y(s0) is zero. The pass in
slot s0 loads zeros into the active set (see Hop swap) and its update adds
nothing, because u(s0) is zero.

Output stage
------------

For each sample n that arrives:

::

   clean(n) = sat_14(4 * rx(n) - y(n))   while enabled
   clean(n) = 4 * rx(n)                  while disabled
   e(n)     = clean(n) while enabled, else 0

A slot without a sample has e(n) = 0. The cleaned sample is on
``clean_i``, ``clean_q`` with ``clean_valid`` high for one ``clk_div4``
cycle, 2 ``clk_div4`` cycles after the sample stood at the west pins.

Configuration
-------------

Configuration words arrive in-band on the RX stream with ``rx_type`` high.
Their format, fields and reset values are in the interface description. A
packet takes effect in the slot that follows it. The hop channel selects
the coefficient group, the NCO word starts the front end again, the step
size applies from nstep(n + 1) for a packet before sample n, the reference
delay sets a new v, and the enable switches the subtraction and the
update. A clear of the stored sets (code 5) makes the pass of that slot
start from zero and drops every stored set.

Hop swap
--------

A hop is a packet that writes the hop channel. The group is the channel
divided by 2. The first sample after the packet, n, is estimated with the
old coefficients, because y(n) was formed in slot n - 1. The pass in slot n
forms y(n + 1) and swaps the sets:

* Each coefficient of the new group is read from the store and sent
  straight to the estimate multiplier and to the active-RAM write, with no
  update. A group whose valid bit is clear reads as zero.
* In the same pass the idle read port of the active RAM reads the old set,
  the update multiplier adds g(n) times conj(u(n)) to it, and the updated
  old set is written to the old group's store address. The old group's
  valid bit is set.

Every sample therefore still gets its full update, each word of the old set
is read before the new set overwrites it, and the new channel's
coefficients are in use by the second sample after the packet. A clear in
the same packet changes this pass, as described in Clear stored sets: the
old set is then neither updated nor saved, and the new set loads as zero.

==========================================  =================================
Case                                        Outcome
==========================================  =================================
hop to another group                        swap as above
hop to the current group                    nothing changes, normal pass
channel in the same group                   nothing changes, normal pass
hop to a group never saved                  new set is zero, old set saved
hop while disabled                          swap as above, with e(n) = 0 the
                                            old set is saved unchanged
first pass after reset                      loads the current group (zero,
                                            no valid bit is set), saves
                                            nothing
hop in consecutive packets                  each pass swaps, the second pass
                                            saves the set loaded by the first
packet ending just before a sample          same as any other packet
channel 80 or more                          word ignored
==========================================  =================================

A coefficient set is therefore stored and restored through the store
without loss, and the saved set equals the set that an unbroken filter
would hold after the update with e(n).

Clear stored sets
-----------------

A packet with a code-5 word whose data bit 0 is high (release 1.2) clears
the store's content for the filter. The pass in slot m, the slot after the
packet, runs as the first pass after reset does: the swap is forced, every
group valid bit is cleared, the active set is loaded from the group in
force, which reads as zero, and nothing is saved. The update with e(m) is
therefore discarded with the old set. The store RAMs keep their words, but
no word is read again before its group is saved anew. Sample m is still
cleaned with y(m), which slot m - 1 formed from the old set, y(m + 1) is
zero, and the filter adapts from zero from sample m + 1 on. Step size, NCO
word, reference delay and enable are not changed.

==========================================  =================================
Case                                        Outcome in slot m
==========================================  =================================
clear alone                                 active set zero, nothing saved,
                                            every valid bit clear
clear and a hop to another group            the new group is in force, its
                                            set loads as zero, the old set
                                            is not saved and its valid bit
                                            is clear
clear and a hop to the current group, or    same as clear alone
to a channel in the same group
clear while disabled                        same as clear alone, and the
                                            block stays disabled; once
                                            enabled it adapts from zero
clear in the first packet after reset       same as the first pass after
                                            reset without it
clear in two packets in a row               each of the two passes loads
                                            zero and saves nothing
clear in a slot with no sample              the pass still clears
clear, then a hop back to a group saved     that group's set loads as zero,
before the clear                            and the hop saves the set in use
code-5 word with data bit 0 low             ignored, and an earlier clear in
                                            the same packet still acts
reset with a clear packet pending           the reset discards the packet,
                                            and its first pass loads zero
==========================================  =================================

The flag is decoded on the ``clk_div4`` side with the other fields and held
in force for one slot. The ``clk_core`` register captures it at core cycle 9
with the group, and the hop controller acts on it at cycle 10, so it crosses
on the same timed path as the restart flag.

Memories
--------

=====================================  ===================  =======  ===========================
Instance                               Macro                Count    Clocks
=====================================  ===================  =======  ===========================
``g_lane[k].u_lane.u_active.u_macro``  fakeregfile_32x46    1/lane   ``clk_core``
``g_lane[k].u_lane.u_store_even``      fakeram_256x128      1/lane   ``clk_core``
``g_lane[k].u_lane.u_store_odd``       fakeram_256x128      1/lane   ``clk_core``
``u_delay.u_ram.u_macro``              fakeregfile_64x64    1        write ``clk_div2``,
                                                                     read ``clk_core``
=====================================  ===================  =======  ===========================

The active RAM holds coefficient k of the lane at address k, as
``{cq, ci}``. A pass reads address k at core cycle t and writes it back
later in the same pass. The read of the next coefficient and the write-back
of an earlier one fall in the same cycle on different addresses, and a read
never meets a write of its own address within a slot.

Each store RAM holds 6 words per group, at addresses ``6 * group`` to
``6 * group + 5`` (0 to 239). A 128-bit word holds a pair of coefficients,
2j in bits 45:0 and 2j + 1 in bits 109:64, and the other bits are written
as zero. Pair j of a lane lies in ``u_store_even`` for even j and in
``u_store_odd`` for odd j, at address ``6 * group + j / 2``. A hop pass
therefore makes one read and one write of each store RAM every 4 cycles,
and a read and a write never fall in the same cycle.

The macro models OR new data into old or lack the LEF's pins, so the
project has its own behavioural models (``rtl/models``) with the LEF's pin
names. A read gives the word on the outputs after the rising edge of the
read clock, and a write takes effect at the rising edge of the write clock.
Reset leaves the content as it was.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each of the ten SRAM clock pins has a clock gate of its own (the
``clock_gate`` wrapper). The enable of a gate is the register that drives
the enable pin of the same port, so the gate is open exactly in the cycles
in which the port reads or writes, and no other logic decides it. While
``test_enable`` is high (test mode, or scan shift) every gate is open, as
at the other clock gates. Reset closes every gate, because it clears every
enable register, and the SRAMs have no reset. A port reads and writes only
on a rising edge at which its enable pin is high, and the models hold the
read data until the next read, so a gate changes no read data, write or
timing of the pipeline.

=================  ====  ========================  ==========  ========================  ==============
Port               Pin   Gate enable (port pin)    Clock       Access edges              Open on the
                                                                                         workload
=================  ====  ========================  ==========  ========================  ==============
active RAM read    rclk  ``read_enable`` (ren)     clk_core    12 to 35                  24 of 64 edges
active RAM write   wclk  ``write_enable`` (wen)    clk_core    19 to 42                  24 of 64 edges
store RAM, even    clk   ``even_enable`` (ce)      clk_core    hop pass: reads at        none
                                                               13 + 4i, writes at
                                                               19 + 4i, i = 0 to 5
store RAM, odd     clk   ``odd_enable`` (ce)       clk_core    hop pass: reads at        none
                                                               15 + 4i, writes at
                                                               21 + 4i, i = 0 to 5
delay RAM read     rclk  ``read_enable`` (ren)     clk_core    1                         1 of 64 edges
delay RAM write    wclk  ``word_valid`` (wen)      clk_div2    core edge 42              1 of 32 edges
=================  ====  ========================  ==========  ========================  ==============

The edges are core cycles of the slot, as in the schedule. The active RAM
rows hold for each lane and every pass, the store rows for each lane in a
pass that loads a valid group and saves the old one. A hop to a group never
saved has only the writes. A pass with loads and no save cannot occur,
because only the first pass after reset or a clear has no group to save,
and no group is valid then. The enable
register of each gate rises one edge before its first access edge, and the
gate latches it while the clock is low, so the gated pin sees exactly the
access edges. The store enables and the active RAM enables are clocked by
the lane's gated pass clock, which runs from edge 11 to 43, so each of them
is low again before that clock stops.

Floorplan
---------

The core is sized so that standard cells, taps and macros fill 54% of it
after scan insertion and before the clock tree, with the long side
east-west at about 2:1. The estimate of 6,900 um2 of cells and 6,056 um2
of macros (4 x 16.72 x 84.0 + 2 x 6.08 x 16.8 + 8.36 x 28.0) gives
12,956 um2, and 12,956 / 0.54 = 23,990 um2, a core of about 220 x 110 um.
The flow resizes the core from the cell area of the first synthesis. The
full-size synthesis gave about 93,000 cells and 18,100 um2 at ``LANES`` =
2, so the core is 265.5 x 133.9 um (35,550 um2) and the placed design fills
53.3% of it (run ``place-2`` in ``runs/``). ``LANES`` = 3 synthesized to
about 117,000 cells, so 2 lanes stay nearest to the planned size. From
release 1.3 the core is held at release 1.2's 265.572 x 133.92 um
(``TLC_CORE_SIZE``), so that the outline and pins stay those that the
block's users integrate; sized from the gated RTL's cells it would be
265.194 um wide.

The data flows west to east. The front ends take the west third beside the
``ref_`` pins, so the 48-bit 500 MHz bus stays short. The delay RAM sits at
the east edge of the front ends with its pins facing west, and the basis
unit just east of it. The four store RAMs stand against the north core edge
in the east half as two mirrored pairs, the east pair flush with the east
core edge and the pairs separated. Each pair faces a 10 um channel that
holds its lane's store interface, and each lane has about 1,900 um2 of free
rows beside its channel and below its pair. The active RAMs sit below the
channel mouths. The output stage takes the south-east corner beside the
``clean_`` pins, which stand on the east edge below the macros. The ``rx_``
pins are on the south part of the west edge, so the receive path runs
along the south corridor. ``clk_core`` and ``div_sync`` enter on the south
edge near the middle of the sinks. Every macro keeps R0 or MY, so that its
M4 pins stay on horizontal tracks, and sits flush with the core edge,
because rows under 14 um get no taps.

Clock tree
----------

At every corner the insertion delay must be at most 350 ps to ``clk_core``
sinks and 420 ps to divided sinks, and the skew at most 80 ps within each
domain and between launch and capture on every cross-domain path. The
sinks are the register and SRAM clock pins. The four count and phase
flip-flops of the divider form the clock generator and are not counted as
``clk_core`` sinks. The ``div_sync`` register is an ordinary ``clk_core``
sink. The project's clock report (``tests/clock_report``) measures these
figures on the routed database at SS, TT and FF.

The tree builder runs with BUFx12 buffers and leaf clusters of up to 20
sinks within 45 um. The global router keeps the clock nets on M6 and M7,
which have about 40% less resistance than M4 and M5, and the builder and
the repair after it estimate the clock wires on those layers. Two scripts
around the builder shape the trees (``flow/tlc/clock_pre.tcl`` and
``flow/tlc/clock_post.tcl``):

- The divider's count and phase flip-flops and the three clock
  multiplexers are placed FIRM in the first row beside the ``clk_core``
  pin, before the builder runs.
- The clock pins of those flip-flops move from their leaf to the root net,
  so that the divided trees start about one tree earlier than the
  ``clk_core`` registers. The root multiplexer then drives two BUFx16f
  buffers beside it, one for the divider and one for the ``clk_core`` tree.
- On the way from each ``count`` flip-flop to its multiplexer, every net
  keeps only the next stage, and its other loads move behind a buffer
  beside that stage. The inverter on the ``clk_div4`` way stands beside its
  multiplexer and takes its SLVT twin. Each divided-clock multiplexer
  drives one BUFx16f, which takes the long wire to its tree.
- In test mode each divided multiplexer takes the root clock on its test
  input and skips the divider's flip-flop. A delay cell (HB3xp67, SLVT) in
  front of each test input stands in for that flip-flop, so that under
  ``scan_clk`` the divided trees keep about their functional place against
  the ``clk_core`` tree and the shift paths between them need no hold
  cells.
- Clock buffers that drive nothing are removed. The builder's latency
  balance leaves such a chain behind sinks that the script moves.
- Each SRAM clock pin's gate has its clock pin taken off its net before
  the builder runs, because the builder would put the gates and the macros
  on a tree of their own. Afterwards the gate stands at the macro edge
  beside its pin, and a BUFx12 beside the tree, driven from the net two
  levels above the nearest register leaf, takes the long wire to the
  macro's gates. That wire is cut into equal pieces of at most 60 um
  (``SRAM_FEED_SPAN``) along a path with one bend, each driven by a BUFx12
  repeater placed off the macros, the last beside the gates. Uncut, the
  feed to a lane-1 store RAM's gate at the die's top edge ran 176 um on M6
  and M7, took 59 ps and gave its gate's clock pin 177.7 ps of slew at TT,
  against the limit of 60 ps (``runs/gated_route_2``). For each repeater
  that its feed needs, the feed buffer's input is taken one more level up
  the tree (through buffers only, as far as the tree goes), and the buffer
  stays where it stood. Each repeater adds a stage that the pin buffer of
  release 1.2 did not have: without that step, routed at 6ee210a, the lane
  1 store RAMs' pins, with two repeaters each, arrived 22.7 and 24.1 ps
  after release 1.2's at SS (``runs/release_1_3``). On the tree-stage
  trial of that step (placement estimates) the lane 1 store RAMs' pins
  came 56.5 ps earlier at SS, and the tree stage's repair added 1,634 hold
  cells instead of 2,165 (``runs/sram_feed_trial``).
- Every buffer that drives a clock net, the clock gates and the divider's
  cells are swapped to their SLVT twins. That cuts the insertion delay by
  about a sixth. Synthesis and the repairs up to detailed routing never
  pick SLVT cells themselves. The setup repair of the routed ECO stage
  alone may take a logic cell's SLVT twin, where the routed database misses
  setup at SS (``flow/eco/repair_func.tcl``).
- The latest branches are brought forward. The builder pads the branches
  behind clock gates to its own estimate of the rest of the tree and
  overshoots, and a gate hung on a leaf adds its own subtree after a full
  tree. While a clock's latest sink sits behind a delay buffer of the
  builder or a clock gate, the smallest such branch loses one stage (the
  delay buffer is bypassed, or the gate's clock pin moves to the net above
  its buffer), as long as its sinks still arrive at SS no earlier than the
  clock's earliest sink. The insertion delay falls, and the skew within the
  clock does not grow.
- The trees are not padded to each other, so ``clk_core`` keeps its own
  depth. The divided trees end about 70 ps later, because of the divider.
  The crossings are balanced instead, each pair of domains on its own
  (``flow/lib/balance_trees.tcl``). First the whole ``clk_div4`` tree,
  which ends about 90 ps before ``clk_div2`` once its inverter stands
  beside its multiplexer, takes delay stages (BUFx4) at its root, while
  its registers on crossings to ``clk_div2`` lie more than 40 ps before
  their partners and its registers on crossings to ``clk_core`` stay within
  40 ps after theirs. Then the ``clk_core`` registers on cross-domain paths
  are clocked later: a delay buffer goes in front of them, net by net,
  until their mean clock arrival at SS lies within 40 ps of the registers
  of that divided domain that they exchange data with, and never past
  330 ps. Measured against the mean of both divided domains' partners, as
  up to the second route of the gated design, the ``clk_core`` registers
  on ``clk_div2`` crossings looked balanced against a mean that the
  ``clk_div4`` registers set, and that route's clock report gave
  +81.5 ps on ``clk_core`` to ``clk_div2`` and +88.4 ps on ``clk_div4`` to
  ``clk_div2`` at SS, over the limit of 80 ps. The arrivals are measured
  in a session with the SS Liberty alone (``flow/lib/measure_trees.tcl``),
  because with several corners loaded the timer gives a divided clock the
  slow latency up to its divider at every corner.

The timing is then repaired with the constraints read again with
``clock_tree_built`` set, so that the port budgets count from the mean
clock arrival at the registers.

The shift-mode repair after the tree runs in a session of its own, which
estimates the clock wires on M6 and M7 as the builder does. At the
platform's mean clock wire the gated registers read up to 150 ps late at
FF, and in release 1.2 that estimate alone made most of the 2,660 hold
cells of that repair (``runs/hold_clock_1_2``).

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that form the
block's supply pins. Straps cross every macro on M5 to reach its M4 supply
pins. Signals route on M2 to M7. The static IR drop must stay at or below 3%
of each rail at TT, counting 3 mW for each 256x128 macro and 2 mW for each
other macro, with the activity of the sustained workload. In a hierarchy
this share would be split between the levels, and the block is flat.

The sign-off's power check times the routed block at TT with the activity
of the sustained workload and adds the same fixed macro power. Release 1.2
drew 66.2 mW, broken down as below by ``flow/report_power.py`` from that
check's own tables (``runs/power_1_2.rst``, the one call at 43fc959), and
release 1.3 drew 44.3 mW (``runs/release_1_3``, the one call at 9a43aa5). Every
SRAM figure rests on the kit's typical-only SRAM models and on the fixed
figure, so it is an estimate.

=======================================  ================  ================
Group                                    Release 1.2 (mW)  Release 1.3 (mW)
=======================================  ================  ================
SRAM clock pins (10 pins)                25.56 (ungated)   4.11 (gated)
SRAM other pins and leakage              0.91              0.91
SRAM fixed macro power                   18.00             18.00
Clock-tree buffers and inverters         5.11              4.81
Clock gates, divider and multiplexers    0.06              0.10
Register clock pins                      5.16              5.16
Registers, other pins                    1.91              1.93
Combinational logic                      8.95              9.03
Hold cells                               0.41              0.15
Standard-cell leakage                    0.15              0.15
Total                                    66.23             44.34
=======================================  ================  ================

Each SRAM clock pin costs 1.345 pJ per rise and per fall, whatever its
enables do, so an ungated pin draws 2.69 mW at 1 GHz (1.35 mW for the delay
RAM's write pin on ``clk_div2``). On the workload the active RAMs' ports
are enabled in 24 of 64 cycles, the delay RAM's in one cycle of each
sample, and the store RAMs never, since the workload tunes one channel.
With each pin gated to its access edges (SRAM clock gates), the SRAM clock
pins come to about 4.1 mW and the block to about 44.8 mW, against the
project's target of at most 46.0 mW.

Scan
----

All flip-flops but the reset synchronizers and the five divider flip-flops
are scan flip-flops, stitched by location into 8 chains. Each chain lies
in one clock domain: five of about 1,376 flip-flops on ``clk_core``, two of
about 1,401 on ``clk_div2`` and one of 212 on ``clk_div4``. Four of the divider flip-flops run on the root net ahead of the
trees, so a chain through them would need a tree's delay of hold buffers,
and test mode bypasses the divider anyway. No chain crosses a clock
domain, so no lockup latch is needed. The three registers that release 1.2
adds (``pending_clear_written`` and ``clear_in_force`` on ``clk_div4``,
``clear_sets`` on ``clk_core``) are scan flip-flops too, each stitched into
the chain just ahead of the released register whose clock leaf it shares.
In shift mode ``test_mode`` and ``scan_en`` are 1 and every flip-flop runs
on ``scan_clk``. The chains
invert through ``SDFHx1``, whose only output is QN.

Verification
------------

The reference model (``model/``) follows this specification bit for bit.
Its generator writes the test inputs and the expected outputs into
``tests/cases/``. The self-checking testbench drives the pins from those
files and compares every cleaned sample. Its sustained run ``+test=workload``
prints ``FIGURE cycles_per_sample`` and ``FIGURE latency_div4_cycles``, and
its activity gives the power.

RTL freeze
----------

The RTL is frozen at commit 45f98b0, whose gate simulation of the
synthesized netlist passes every bench run. After it, an RTL change needs a
reason from a report, a review or a failing test, and the reason goes in
its commit message.
