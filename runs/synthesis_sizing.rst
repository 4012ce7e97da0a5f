First synthesis and sizing
==========================

Both levels were synthesized in OpenROAD-flow-scripts from the full RTL at
commit 76ec80d (``make engine-synth`` and ``make top-synth``; the LANES=3 count
came from the same flow with the parameter overridden on a scratch copy). The
counts leave out the buffers that ABC inserts and the tie cells.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Plan
   * - ``abf_engine``, LANES=2
     - 83,187
     - 8,645
     - 17,000
   * - ``abf_engine``, LANES=3
     - 106,189
     - 10,186
     - 17,000
   * - ``abf``, engines as black boxes
     - 30,251
     - 7,846
     - 11,000

LANES is set to 2, which is nearer 17,000. Both lane counts are far over the
plan. With two lanes the full engine netlist holds 169,739 cells, of which
85,549 are ABC's ``sg13g2_buf_1``. A separate Yosys run of the engine without
the flow's settings gave 56,245 cells, with each lane about 12,500, the pass-2
update unit 8,800 and the scaler 5,400. The multipliers of the 32-bit gain path
make the bulk, because the library has no full-adder cell. The top's merge unit
is about 22,600 cells, of which the four 16-word detection buffers take about
8,300.

The size check allows 1.5 times the specification's 34,000 cells for an
engine, so the engine fails it as the RTL stands. This is listed as open in
the README. Flat synthesis of the engine took 29 to 33 minutes in the generic
ABC pass ahead of mapping, and about 2 minutes with ``SYNTH_ARGS = -noabc``,
which the flow now uses.
