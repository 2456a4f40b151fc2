Integration notes
=================

This page is for you if you place ``tlc`` in the combo chip. It covers the
clocks that the block makes, what the top must drive, the receive-mixer rule
that keeps restored coefficients valid, and the views that the block hands
over.

Clock root and dividers
-----------------------

Bring ``clk_core`` (1.0 GHz) from the baseband PLL to the south edge of the
block. Inside, it passes a test multiplexer that selects ``scan_clk`` while
``test_mode`` is high, and that multiplexer output is the root of all three
trees. A two-bit up counter on the root makes ``clk_div2`` (inverted bit 0)
and ``clk_div4`` (bit 1), each through its own test multiplexer that
selects the root in test mode. Every ``clk_div4`` rising edge is a
``clk_div2`` and ``clk_core`` rising edge.

The divider is not reset by ``rst_n``. It takes its phase from
``div_sync``:

* Drive ``div_sync`` high for one ``clk_core`` cycle, the cycle that ends at
  a common rising edge of your own ``clk_div2`` and ``clk_div4``, every 64
  ``clk_core`` cycles.
* At least one pulse must end 4 or more ``clk_core`` cycles before
  ``rst_n`` rises. Hold ``rst_n`` low for at least 80 ``clk_core`` cycles,
  which always contains such a pulse.
* ``div_sync`` is captured by a flip-flop on the balanced ``clk_core``
  tree, and the divider acts one cycle later. During reset a pulse loads
  the count. After reset a pulse whose phase differs holds the count for 1
  to 3 cycles, which lengthens a divided cycle and never shortens one.

The block's ``clk_div4`` then rises at the edge that ends each pulse. Drive
the ``ref_`` ports from your ``clk_div2`` and the ``rx_`` ports from your
``clk_div4`` of that phase, and capture ``clean_`` on ``clk_div4``.

Receive mixer phase
-------------------

The block's NCO restarts at phase zero with the first reference sample of
the slot in which a new NCO word takes effect. When the radio retunes, its
receive mixer must restart its own phase at the start of the same slot.
Then the phase between the two mixers is the same at every visit to a
channel, and a coefficient set restored from the store cancels at once. If
the two restart at different times, a restored set is rotated and can add
to the leakage instead of removing it.

Reset
-----

``rst_n`` is asynchronous and active low. The block releases it through
one synchronizer per clock domain. The first RX word that it accepts is the
one in the ``clk_div4`` cycle that ends at the third ``clk_div4`` rising
edge after ``rst_n`` rises, and no port takes a word before that.

Test mode
---------

In shift mode hold ``test_mode`` and ``scan_en`` at 1 and clock
``scan_clk`` at up to 100 MHz. The 8 chains run from ``scan_in[i]`` to
``scan_out[i]``. Each chain lies within one functional clock domain, and
the chain data is inverted once for every flip-flop, because the scan
flip-flop has only an inverted output.
