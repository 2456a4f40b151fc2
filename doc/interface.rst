Transmit leakage canceller interface
====================================

This page gives what you see at the ports of ``tlc``: the signals, the
sample and configuration words, and the outcome wherever two requests can
meet on one address or resource. The timing of each step inside the block
is in the specification.

Ports
-----

========================  =====  =====  ============  ==============================
Port                      Width  Edge   Clock         Function
========================  =====  =====  ============  ==============================
``ref_a_i``, ``ref_a_q``  12     west   ``clk_div2``  Wi-Fi chain A sample, I and Q
``ref_a_valid``           1      west   ``clk_div2``  chain A sample valid
``ref_b_i``, ``ref_b_q``  12     west   ``clk_div2``  Wi-Fi chain B sample, I and Q
``ref_b_valid``           1      west   ``clk_div2``  chain B sample valid
``rx_i``, ``rx_q``        12     west   ``clk_div4``  RX sample or configuration word
``rx_type``               1      west   ``clk_div4``  0 sample, 1 configuration word
``rx_valid``              1      west   ``clk_div4``  RX word valid
``clean_i``, ``clean_q``  14     east   ``clk_div4``  cleaned sample, I and Q
``clean_valid``           1      east   ``clk_div4``  cleaned sample valid
``div_sync``              1      south  ``clk_core``  divider phase pulse from the top
``clk_core``              1      south                1.0 GHz clock
``rst_n``                 1      south                asynchronous reset, active low
``scan_clk``              1      south                scan shift clock, 100 MHz
``scan_en``               1      south  ``scan_clk``  scan shift enable
``test_mode``             1      south                selects ``scan_clk`` on every tree
``scan_in``               8      south  ``scan_clk``  scan chain inputs
``scan_out``              8      south  ``scan_clk``  scan chain outputs
========================  =====  =====  ============  ==============================

All samples are two's complement. A port on a divided clock is sampled at
the rising edge of that clock at the block's registers, and the top drives
it from its own divided clock of the same phase. ``div_sync`` sets that
phase (see below).

============  =============  ===========================================
Budget        Value          Counted from
============  =============  ===========================================
``ref_*``     input 0.9 ns   mean ``clk_div2`` arrival at the registers
``rx_*``      input 2.0 ns   mean ``clk_div4`` arrival at the registers
``div_sync``  input 0.4 ns   mean ``clk_core`` arrival at the registers
``clean_*``   output 1.6 ns  mean ``clk_div4`` arrival at the registers
``scan_in``   input 3.0 ns   mean ``scan_clk`` arrival, shift mode
``scan_out``  output 3.0 ns  mean ``scan_clk`` arrival, shift mode
============  =============  ===========================================

Divider sync
------------

Drive ``div_sync`` high for exactly one ``clk_core`` cycle, the cycle that
ends at a common rising edge of your ``clk_div2`` and ``clk_div4``, once
every 64 ``clk_core`` cycles. At least one pulse must end 4 or more cycles
before ``rst_n`` rises. From then on, ``clk_div4`` inside the block rises at
the edge that ends each pulse and every fourth ``clk_core`` edge after it.
Drive the ``ref_`` ports from that ``clk_div2`` and the ``rx_`` ports from
that ``clk_div4``, and sample ``clean_`` on it.

Reset
-----

Hold ``rst_n`` low for at least 80 ``clk_core`` cycles. The first RX word
that the block accepts is the one at the pins in the ``clk_div4`` cycle
that ends at the third ``clk_div4`` rising edge after ``rst_n`` rises. Words
before it are ignored. The reference ports are ignored before the
``clk_div2`` cycle that starts when the first type-0 sample stands at the
west pins (core cycle 0 of slot s0). ``clean_valid`` is low, with
``clean_i`` and ``clean_q`` zero, from the first ``clk_div4`` rising edge
after ``rst_n`` falls.

RX words
--------

A word is taken when ``rx_valid`` is high at a ``clk_div4`` rising edge.

===========  ============================================================
``rx_type``  Meaning
===========  ============================================================
0            RX sample (``rx_i``, ``rx_q``), at the start of a slot
1            configuration word, in any of the 15 cycles between samples.
             In the start cycle of a slot without a sample it joins the
             packet that takes effect in the next slot.
===========  ============================================================

The first type-0 sample after reset starts the slot grid, and every later
sample must arrive exactly 16 ``clk_div4`` cycles after a slot start. A
type-0 word at any other cycle is dropped. A missing sample leaves no
cleaned sample and no update.

Configuration words
~~~~~~~~~~~~~~~~~~~

A configuration word carries a 4-bit field code and 20 bits of data:

=================  ==========================
Bits               Meaning
=================  ==========================
``rx_i[11:8]``     field code
``rx_i[7:0]``      data bits 19:12
``rx_q[11:0]``     data bits 11:0
=================  ==========================
                   
=====  =================  ===========  =====  =======================================
Code   Field              Data bits    Reset  Meaning
=====  =================  ===========  =====  =======================================
0      hop channel        6:0          0      Bluetooth channel 0 to 79, group = channel / 2
1      NCO word W         19:0         0      phase step per reference sample, 2^-20 turn
2      step size mu       7:0          0      NLMS step, mu / 256
3      reference delay D  5:0          0      0 to 63 samples
4      enable             0            0      1 subtracts the estimate and adapts
5      clear stored sets  0            0      1 clears every stored set (release 1.2)
6-15   none                                   word ignored
=====  =================  ===========  =====  =======================================

Data bits above a field's width are ignored. A hop channel of 80 or more is
ignored, and so is a code-5 word with data bit 0 low, which therefore does
not cancel a clear earlier in the same packet. The words between two samples form a packet, and the packet takes
effect in the next slot, whether or not a sample arrives in it, all fields at
once. Within a packet
the last word of each field wins.

============================  ==============================================
Field written                 Effect in slot m (the slot after the packet)
============================  ==============================================
hop channel, other group      hop swap in the pass of slot m
hop channel, same group       none
NCO word                      front end restarts from reference sample 32m,
                              tap lines read zero from u(m + 1), delay
                              restarts
step size                     used from nstep(m + 1)
reference delay               tap lines read zero from u(m + 1), delay
                              restarts
enable                        applies from sample m
clear stored sets             the pass of slot m runs as the first pass after
                              reset: every group valid bit is cleared, the
                              active set is loaded as zero and nothing is
                              saved
============================  ==============================================

Writing a field with its present value has the same effect as a new value:
an NCO word or a delay restarts, and only the hop compares groups.

Cleaned samples
---------------

For every accepted sample n, ``clean_valid`` is high for one ``clk_div4``
cycle, the second cycle after the one in which sample n stood at the west
pins, with ``clean_i`` and ``clean_q`` holding clean(n). Between samples
``clean_valid`` is low and ``clean_i`` and ``clean_q`` hold their last
value.

Test mode
---------

While ``test_mode`` is high, ``scan_clk`` clocks every register in place of
``clk_core`` and both divided clocks, every clock gate is open, and the
reset synchronizers pass ``rst_n`` straight through. With ``scan_en`` high
the flip-flops shift their chains. With ``scan_en`` low every register takes
its functional next value at each rising edge of ``scan_clk``, and
``rst_n`` acts at that edge. An edge with ``rst_n`` low resets all three
domains, and the first edge after ``rst_n`` rises already runs them.

The east pins then follow the rules of functional mode with one
``clk_div4`` cycle per ``scan_clk`` cycle. The first RX word that the block
can accept after a reset is the one at the pins at the first edge after
``rst_n`` rises, a slot is 16 ``scan_clk`` cycles, and each accepted sample
gives its cleaned sample in the second ``scan_clk`` cycle after the one in
which it stood at the pins, equal to 4 times the RX sample while the block
is disabled. Cleaned values
that depend on the estimate are not defined in test mode, because the core
and the divided domains run at one rate there.

Where requests meet
-------------------

=============================================  ==============================================
Requests                                       Outcome
=============================================  ==============================================
active RAM read of coefficient k and           they never meet on one address: each address
write-back of an earlier coefficient           is read once and written once per pass, the
in the same cycle                              write after the read
store RAM (one port) during a hop pass         one read and one write every 4 cycles in
                                               separate cycles, the old group written and the
                                               new group read, never the same address
hop back to the group saved one slot earlier   the write of the saving pass ends before the
                                               read of the loading pass, so the saved set is
                                               loaded, unless the packet of the hop back
                                               also clears the stored sets
delay RAM write against read, D = 0 to 62      never the same address in one slot
delay RAM write against read, D = 63           same address in one slot, the read first; the
                                               read returns the older word, as D asks
hop to the current group                       nothing changes
hop to a never-saved group                     the new set is zero, the old set is saved
hop while disabled                             the swap happens, the old set is saved without
                                               an update
configuration word between samples             applies in the next slot, with the whole packet
two words of one field in one packet           the last one wins
clear stored sets, alone or with any other     the clear pass of slot m decides the sets, as
field in one packet                            listed in the specification (Clear stored
                                               sets). A hop in the same packet selects the
                                               group but saves nothing. Every other field
                                               acts as without the clear
clear in a slot with no sample                 the pass of slot m still clears, and no
                                               cleaned sample leaves in that slot
clear, then a hop back to a group saved        the group's valid bit is clear, so its set
before the clear                               loads as zero
change of delay or NCO word while running      tap lines read zero until words made wholly
                                               after the change leave the delay, then the
                                               filter adapts again from the coefficients it
                                               holds
change of enable while running                 takes effect from the next sample, for both
                                               the subtraction and the update
type-0 word off the slot grid                  dropped
RX word during reset or before the third       ignored
``clk_div4`` edge after ``rst_n`` rises
=============================================  ==============================================
