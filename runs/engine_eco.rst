Engine ECO on the routed layout
===============================

``eco.tcl`` repairs the routed engine on its own extraction and routes the
changes. It takes ``route.odb`` and ``route.spef``, which ``route_extract.tcl``
writes in a session of its own, runs ``repair_design``, setup repair and
hold repair, legalizes the new and resized cells with every unchanged cell
locked, adds antenna diodes, takes up the wires of every net whose pins
changed or moved, and runs the detailed router. It writes ``eco.odb`` before
it extracts again, and the final stage reads ``eco.odb``.

Two faults stopped the stage before. Its input had been through the
extractor, which rebuilds every wire without the router's minimum-area
patches. The router then read back slanted segments (DRT-1010), and in run
engine-eco-2 its first pass ended with 654,676 violations. The stage now
refuses a routed database without a single patch. Wires that turn at an
extended point are still taken up (1,060 in engine-eco-3), because the router
wrote ``clk_core`` back without the stub that joins it to its port, and the
extraction then found no pin on the net.

.. list-table::
   :header-rows: 1

   * - Run
     - Wires taken up
     - Violations after passes 1 to 5
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
   * - engine-eco-3, before repair
     -
     -
     - -1.68 / -36.08
     - -0.13
   * - engine-eco-3, after
     - 780 changed nets and 1,060 extended wires
     - 2,120, 410, 312, 7, 0
     - -0.74 / -12.58
     - +0.01

Setup repair only upsized cells (87). Buffering failed with RSZ-0075, and the
repair stopped at -0.775 ns with 12 endpoints on ``u_update.product_high[20]``.
Five antenna nets remain after the route. The global-route stage's diodes
already sit in 184 cells' padding in ``route.odb`` (``droute.tcl`` checks
placement without the padding), which the ECO's second legalization pass
moves out.
