Top clock roots
===============

In run signoff-top-3 the 198 snapshot port registers at the west edge saw the
core clock at 1.07 ns at the slow corner, against a mean of 3.2 ns over the
port registers. The port skew check failed by 2.1 ns, and the chain end at
``scan_out[19]`` missed output hold by 1.15 ns. The tree builder had cloned
the top's root buffer (``clone_1_clock_top_root``) for these far sinks and
hung it on the port buffer's net. ``cts.tcl`` put only the original root
behind the delay cells that meet the engines' register arrival, so the clone
stayed 2 ns early.

Putting the clone behind the same chain (run top-cts-2) failed: the first
delay cell then drove a wire of about 2 mm to the clone, and setup fell to
-6.57 ns. ``cts.tcl`` now finds the registers below each root (through
buffers, delay cells and clock gates) and puts delay cells beside each root
until its registers' mean arrival reaches the engines'.

::

   cts: engine registers at 5.53 ns, top registers at 4.60 ns over 7659 pins
   cts: clone_1_clock_top_root drives 197 registers at 3.43 ns
   cts: 11 delay cells ahead of clone_1_clock_top_root, its registers at 5.55 ns
   cts: clock_top_root drives 7459 registers at 4.63 ns
   cts: 5 delay cells ahead of clock_top_root, its registers at 5.54 ns

These arrivals rest on placement parasitics and on engine views written from
the engine's tree, so they are estimates. The routed top (top-route-2) meets
its own extraction's setup within 0.31 ns.
