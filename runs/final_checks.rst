Project checks on the final layouts
===================================

The project's own checks ran on the final databases of commit a6ed556 (engine
after engine-eco-4, top after top-route-2): ``make -k sta-checks`` and
``make -k sim-checks``. This run is flat-timing-1.

Flat timing
-----------

Both levels' netlists and SPEF were read in one session for each mode and
corner, four at once, each in 208 to 228 s.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - -0.653
     - -13.492
     - +0.024
     - 0.000
   * - func
     - fast
     - +2.918
     - 0.000
     - -0.037
     - -0.228
   * - shift
     - slow
     - +6.209
     - 0.000
     - +0.024
     - 0.000
   * - shift
     - fast
     - +7.677
     - 0.000
     - -0.037
     - -0.228

The flop of ``det_data[53]`` in each engine is partly annotated, because the
engine's ``scan_out[3]`` shares its net, so every session fails on four
drivers. Flat hold on the engines' scan inputs is met, where ``signoff``
reads -0.44 ns through the engine's timing view (signoff-top-4).

Clock insertion, skew and slew
------------------------------

The core clock reaches 45,580 register clock pins and 15 SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - slow
     - 2.807
     - 4.506
     - 1.699
   * - fast
     - 1.451
     - 2.393
     - 0.942

Insertion meets the 5.1 ns limit at the slow corner, and skew misses 0.8 ns
in both modes. The earliest pin is the snapshot store's first SRAM, and the
latest a tracker register in engine 0. Clock slew passes on 73,084 pins
(worst 0.334 ns against 0.595 ns at the slow corner, at the soundings SRAM).
The check counted 3,231 outputs of the tree builder's dummy loads, which
drive nothing, apart. Before that change they had stopped all four sessions.

Scan, four-state, outline and rules
-----------------------------------

The scan flush passed on the engine (4 chains, 9,478 flops, the longest
2,370) and on the top with the four engines (22 chains, 46,256 flops). The
four-state run found no unknown control output in 3,131 samples after reset.
The outline passed at the top (2.00:1, channels of 39.84 and 39.90 um) and
failed the engine's utilization (56.9% against 45 to 55%).

The rules report passed padding and reserved tracks at both levels. It
failed the trunk layers: the engine's trunk has three wires off Metal4 and
Metal5 (6.3 um of Metal2 and 1.6 um of Metal3), and the top's 19 trunk nets
have 23 (97.5 um of Metal3 and 20.8 um of Metal2). The engine's density deck failed on
Metal1 to TopMetal1, since there is no metal fill.
