Runs
====

Every run that decided something, failed ones too. Each row names the commit
whose files it ran, and a record below the table gives the cause and the fix.
Figures at the top level rest on engine views written after a trial clock tree
and on the SRAMs' own Liberty, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 76ec80d
     - both
     - synthesis
     -
     -
     -
     -
     -
     - engine 83,187 cells, top 30,251 cells
   * - engine-place-1
     - 4a5abc3
     - ``abf_engine``
     - global placement
     - -7.98
     - -2538.5
     - not timed
     -
     -
     - 1988.6 x 1656.9 um, 51.2%
   * - engine-groute-1
     - 4a5abc3
     - ``abf_engine``
     - global route
     - -8.11
     -
     - not timed
     - 0
     -
     - as engine-place-1
   * - top-place-1
     - 4a5abc3
     - ``abf``
     - global route
     - -16.9
     - -3487
     - not timed
     - 27
     -
     - 6906.7 x 3433.5 um

   * - engine-place-2
     - 642696f
     - ``abf_engine``
     - global placement
     - -2.55
     - -196.1
     - not timed
     -
     -
     - 1988.6 x 1682.1 um, 85,193 cells
   * - top-place-2
     - 642696f
     - ``abf``
     - global placement
     - -1.28
     - -13.6
     - not timed
     - not run
     -
     - 36,942 cells with buffers

Records:

* :doc:`synthesis_sizing`
* :doc:`placement_first`
* :doc:`timing_rtl`
* :doc:`function_checks`
* :doc:`model_precision`
