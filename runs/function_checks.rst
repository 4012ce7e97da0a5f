Function checks
===============

``make function`` (``signoff run --only lock,design,bench,mutants`` at each
level) passed at both levels on commit 642696f. The ten testbench runs take
about 29 s together, and the workload prints ``FIGURE snapshot_cycles 1647`` and
``FIGURE lanes 2``. The engine is tested where it stands, as ``dut.u_engine0`` to
``dut.u_engine3``.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants
     - Time
   * - ``abf_engine``
     - 13 of 13
     - both draws within their bars
     - 300 s
   * - ``abf``
     - 15 of 15
     - both draws within their bars
     - 479 s

Earlier runs failed and led to fixes. At commit 71d6984 the runs
``reset_ring`` and ``reset_sweep`` failed: a ring node kept the head of a frame
cut by a ring reset, and the tail of the next frame, whose first byte the port
had dropped, completed it and wrote ``THETA_START``. The core side now drops
bytes after a FIFO clear until a frame start. Before that, ``ring_out`` sent the
tail of a cut frame, which the output side now drops the same way. At commit
71d6984 the engine's draw caught 25 of 30 mutants over all modules, one short of
its bar.

These engine mutants still survive and want better tests:

* ``abf_engine_walk.sv``: a bit of the denominator walk's round stuck at 0
* ``abf_engine_beams.sv``: a constant bit in the count of beams in the next
  round
* ``abf_engine_sequencer.sv``: ``beams_finished`` stuck at 0
* ``abf_reset_sync.sv``: the second stage never reset
* ``abf_engine_update.sv``: the match of twelve loaded words, and a bit of the
  read column
* ``abf_engine_steer.sv``: the ring grant stuck at 1 in the port enable

Coverage and gate-level simulation were not run.
