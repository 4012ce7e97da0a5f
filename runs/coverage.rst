Coverage and mutant survivors
=============================

The testbench's ten runs were measured for line and branch coverage at both
levels, and the engine mutants that had survived the function checks were
answered with new checks in the testbench. The figures up to the section on
commit 5d8036c come from ``signoff`` 1.6d on the working tree of commit 5be5235
with the RTL unchanged.

What was run
------------

Coverage before any change, and the mutant draws of both levels as a baseline:

::

   signoff run signoff/abf_engine.toml --only coverage
   signoff run signoff/abf.toml --only coverage
   signoff run signoff/abf_engine.toml --only mutants
   signoff run signoff/abf.toml --only mutants

After the changes, at each level:

::

   signoff run signoff/abf_engine.toml --only lock,design,bench,mutants,coverage
   signoff run signoff/abf.toml --only lock,design,bench,mutants,coverage

Every run was pinned to three CPU threads. You can add coverage to the function
checks by setting ``FUNCTION_CHECKS`` to ``lock,design,bench,mutants,coverage``.
The coverage check took 115 s for the engine and 144 s for the top in these runs.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Lines after
     - Branches before
     - Branches after
   * - ``abf_engine``
     - 97.76% (1,702 of 1,741)
     - 98.21% (1,697 of 1,728)
     - 96.08% (809 of 842)
     - 96.76% (806 of 833)
   * - ``abf``
     - 98.48% (2,460 of 2,498)
     - 98.79% (2,446 of 2,476)
     - 96.35% (1,108 of 1,150)
     - 97.60% (1,096 of 1,123)

Both levels were above the bar of 90% before any change, so no stimulus was
added for coverage alone. The figures after differ from those before only by
the exclusions below, which remove code that no functional input reaches.

.. list-table:: Exclusions (both levels, and the top's own line)
   :header-rows: 1

   * - Module
     - Code
     - Reason
   * - ``abf_engine``, ``abf``
     - the reset bypass ``test_mode ? rst_core_n : ...``
     - ``test_mode`` is held low in function, and the bypass serves only scan
       shift
   * - ``abf_engine_beams``
     - ``if (first_beam + 7'(LANES) > 7'd64)``
     - with two lanes every beam round is full, so the condition never holds
   * - ``abf_engine_walk``
     - ``if (load_grant)`` in the coefficient loads
     - with two lanes every lane has a beam in every round, so a load step
       always has its grant
   * - ``abf_engine_beams``, ``abf_engine_denominators``,
       ``abf_engine_sequencer``
     - ``default`` of the state case
     - no input leads to an unused state code

An exclusion removes both arms of its line, so the covered arm of the bypass,
of the lane condition and of the grant leaves the count too. The default of
the pass-2 state case stays counted, because its text matches two other case
defaults in ``abf_engine_update`` that the runs do reach.

The points still missed can all be reached, but only with signals at full
scale or with pings far longer than a run: the saturation arms of the lanes'
gain and beam sums, of t, q and the written P in pass 2, and of the tracker's
S0 and S1, the hold of the snapshot number at 16,383, the floor of gamma for a
negative g, and the merge's shift for S0 of 2^24 and more. At the engine level
the reset arm of ``abf_sync`` is also reported as missed, although no engine
instantiates that module and the top level reaches it.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``abf_engine``
     - 30 over all modules
     - 26 caught
     - 27 caught
   * - ``abf_engine``
     - 20 in control logic
     - 17 caught
     - 17 caught
   * - ``abf``
     - 30 over all modules
     - 26 caught
     - 28 caught
   * - ``abf``
     - 20 in control logic
     - 19 caught
     - 20 caught

The bars are 26 of 30 and 14 of 20. Three checks were added to the testbench:

* The workload, ``pings`` and ``long_ping`` runs hold every interval between
  snapshots offered back to back to the schedule of the specification (1,568
  cycles, and 1,644 cycles near a ping's first snapshot, with two lanes). The
  port runs four snapshots ahead of the engine, so the longer limit applies to
  the four intervals after a ping's first snapshot. Seven cycles are allowed
  on top, because beam rounds start on one slot of the free-running steering
  count. The runs measure 1,568 and 1,647 cycles.
* The ``registers`` run sends a ping of eight zero snapshots with
  ``INIT_SHIFT`` at 21 and reads back every denominator word that it wrote. With
  zero samples P stays diagonal, each snapshot scales the diagonal by mu and
  adds delta until it reaches 2^22, and then holds it, so the bench can form
  every word and expects ``STATUS.HOLD`` set. The check was seen to fail on the
  engine mutant that holds bit 0 of the next read row in pass 2 at 1.
* The ``pings`` run starts a norm pass of engine 0 alone just before the
  ping with back-pressure, so that the broadcast must wait for one engine
  while the other three are ready.

.. list-table:: Engine survivors of the function checks
   :header-rows: 1

   * - Mutant
     - Result
     - Why
   * - ``abf_engine_beams``: constant bit of the beams in the next round
     - caught by the workload run
     - every later round waits for three credits instead of two, and the
       snapshot interval rises to 1,816 cycles
   * - ``abf_engine_walk``: bit 2 of the denominator round stuck at 0
     - survives
     - with two lanes the round counts 0 to 3 in the walk, and the value 4
       at its end is cleared in the next idle cycle, where it reaches only
       lane flags that are not valid
   * - ``abf_engine_sequencer``: ``beams_finished`` kept for one cycle only
     - survives
     - with two lanes the beams take at least 768 cycles (32 rounds of 24)
       and pass 2 about 635, so pass 2 has always finished when the beams do
       and the flag is needed only in the cycle it is set
   * - ``abf_engine_update``: match of twelve pushed words inverted for
       ``words_loaded``
     - survives
     - the q pipeline always delivers its last word after the drain state is
       entered, so the count is cleared in the drain either way
   * - ``abf_engine_update``: bit 0 of the read column inverted
     - survives
     - with its output bit inverted, the register flips bit 0 in every cycle
       without a read. There are eleven such cycles before the first read and
       seven between reads, both odd, so every read sees the right column
   * - ``abf_engine_steer``: ring grant stuck at 1 in the port enable
     - survives
     - the extra reads carry tag 0, which no unit takes
   * - ``abf_reset_sync``: second stage without its reset
     - survives
     - the engine stops one edge after ``rst_core_n`` falls instead of at
       once. Only a steering write in that one cycle lasts, and the ports
       give no cycle reference for it

Apart from the reset synchronizer, the survivors are equivalent in this build,
with two lanes and a fixed pipeline, but their proofs do not finish on a design
of this size. At the top level the new checks caught the draw's ``u_link0.sample_ready`` stuck at 1
(norm pass of engine 0), bit 40 of the reciprocal operand stuck at 0 and bit 3
of the pass-2 row count stuck at 0 (zero-ping denominators). Two survive there:

* ``abf_engine_sequencer``: bit 1 of the gain count inverted at its adder. The
  count then runs 3, 2, 1, 4, 7, 6, 5, 8, 11, 10, 9, 12 and still reaches 12 at
  the twelfth gain word, so pass 2 starts in the same cycle.
* ``abf_engine_detect``: the cross product's busy flag left out of the empty
  flag that starts the tracker's clear. The clear then waits only for the
  CORDIC and a waiting beam, and no run gives the cross product unit a beam
  while both are idle at the start of a ping. No input was found that does.

Survivors at 5d8036c
--------------------

The mutant draws were run again on commit 5d8036c, whose RTL and testbench
are those of a5e89ac. The engine run before the change (mutants-engine-2) ran
in the working tree of a5e89ac:

::

   signoff run signoff/abf_engine.toml --only lock,design,bench,mutants

The runs after it (mutants-engine-3, mutants-top-2) ran on an export of
5d8036c with the new engine bench and no uncommitted change. The export has no
lock folder beside it, so the lock check was left out there:

::

   signoff run signoff/abf_engine.toml --only design,bench,mutants
   signoff run signoff/abf.toml --only design,bench,mutants

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - Survivors after
   * - ``abf_engine``
     - 30 over all modules
     - 27 caught (mutants-engine-2)
     - 28 caught (mutants-engine-3)
     - walk round bit 2, sequencer ``beams_finished``
   * - ``abf_engine``
     - 20 in control logic
     - 17 caught (mutants-engine-2)
     - 17 caught (mutants-engine-3)
     - update ``words_loaded`` match, update read column bit 0,
       steering ring grant
   * - ``abf``
     - 30 over all modules
     - 28 caught (mutants-top-2)
     - 28 caught (mutants-top-2)
     - sequencer gain count bit 1, detection empty flag
   * - ``abf``
     - 20 in control logic
     - 20 caught (mutants-top-2)
     - 20 caught (mutants-top-2)
     - none

The top-level bench did not change, so one top run stands for both columns.
At the engine level the extra bench caught the reset synchronizer mutant
(number 26 of the draw). Without the extra bench, as a release counts, the
engine catches 27 of 30 and 17 of 20. Every run was pinned to two CPU threads.
The engine's mutant check took 1,279 s before and 2,022 s after, and the top's
2,412 s. The last two ran at the same time on the same two threads.

The engine reset synchronizer mutant is now caught by a bench of its own,
``abf_engine_reset_tb``, which the engine configuration runs as an extra
bench. It drives the engine's ports alone, and resets the engine sixteen
times at a random point between clock edges, with ``sample_ready`` high in
half of the resets and ring bytes passing through the node in the other
half. The specification asserts every reset asynchronously, and every engine
port is registered inside the engine, so ``sample_ready``, ``det_valid`` and
``cfg_out_valid`` must be low 0.5 ns after ``rst_core_n`` falls and at every
edge of the reset. After each release the bench waits for ``sample_ready``.
The top-level bench cannot see this fault, because every region of the top is
reset at once and the lag of one edge leaves only the engine.

The check was first seen to fail on a copy of the engine whose synchronizer
output has no reset:

::

   BENCH FAIL at 988.316 ns: episode 0: engine ports still active 0.5 ns into the reset (sample_ready 1, det_valid 0, cfg_out_valid 0)
   BENCH FAIL at 1943.139 ns: episode 1: engine ports still active 0.5 ns into the reset (sample_ready 1, det_valid 0, cfg_out_valid 1)

The reasons given above for the other survivors still hold. For three of
them a monitor in a copy of the RTL printed every cycle in which the mutant's
condition could differ from the design's, through all ten runs of the bench,
and none printed a line:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Condition watched
   * - ``abf_engine_sequencer``: ``beams_finished`` kept for one cycle only
     - ``beams_done`` before the update has finished
   * - ``abf_engine_update``: match of twelve pushed words inverted for
       ``words_loaded``
     - the drain state entered with all twelve q words pushed
   * - ``abf_engine_detect`` (top draw): the cross product's busy flag left
       out of the tracker's empty flag
     - a clear pending while the cross product is busy and the CORDIC units,
       the tracker and the beam input are idle

The detection mutant cannot be reached with two lanes. The beams reach the
detection unit in pairs, and the second of a pair waits at the input, which
holds the empty flag low, while the first is in the cross product. While the
second is in the cross product, the first is still in a CORDIC unit, which
takes 16 cycles against the cross product's 8 and 3 pipeline stages.

These seven mutants change no port in a two-lane build, so they stay on the
list, and the proofs that would replace them do not finish on a design of
this size.

The same checks were then run in the working tree of commit 01365af, with an
uncommitted change in ``abf_merge_buffer`` (mutants-engine-4,
mutants-top-3). That commit seeds each q product's real sum with its rounding
term, and the changed text of the update moved the engine's control draw:

::

   signoff run signoff/abf_engine.toml --only lock,design,bench,mutants
   signoff run signoff/abf.toml --only lock,design,bench,mutants

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught
     - Survivors
   * - ``abf_engine``
     - 30 over all modules
     - 28 (27 without the extra bench)
     - walk round bit 2, sequencer ``beams_finished``
   * - ``abf_engine``
     - 20 in control logic
     - 15
     - update ``words_loaded`` match, update ``q_round`` load, update read
       column bit 0, update ``sum_real`` write enable, steering ring grant
   * - ``abf``
     - 30 over all modules
     - 28
     - sequencer gain count bit 1, detection empty flag
   * - ``abf``
     - 20 in control logic
     - 20
     - none

Both levels pass their bars. The engine's check took 1,226 s and the top's
1,345 s. The reset synchronizer mutant (number 26) was caught here too, by
``abf_engine_reset_tb``.

Two of the engine's control survivors are new in the update's changed code:

* ``q_round`` loaded in every cycle but the one in which the reciprocal is
  done. It then follows ``recip_exponent``, which holds from that cycle until
  the next reciprocal. A monitor through all ten runs saw the exponent hold in
  every cycle of the quotient and update steps, where ``q_round`` is used.
* ``sum_real`` written in every cycle instead of only with ``write_real1``.
  Every read of the sum (gamma in the fourth drain cycle, each q product, and
  the real part of t after its fourth step) comes in the cycle right after
  its last enabled write, so the extra writes land after the reads. With the
  multiplier's partial-product stage the gain's last term arrives exactly one
  cycle before gamma is taken. This was traced on the RTL only.

Scaled gain rounding and survivors at 3c7a4e7
---------------------------------------------

With the rounding term of q removed, so that each q word is truncated, the
project bench still passed. q reaches the ports only through t in pass 2, as
``rnd(q k, 20)``, and from there through P, the denominators and the beams. The
cases do exercise the dropped bit: a copy of the reference model with q
truncated gives a different q in 1,213 of 1,488 q values of the ``workload``
case, a different P in 112 of its 124 engine snapshots, 323 different
denominator words and different detection records in all three pings. The
soundings are the same in every case, though. The changes are in the last bits
of the amplitude sums S0 and S1 and of the crossing phases, and the merge turns
each record into a radius by an integer quotient (S1 over S0, or the
interpolated crossing), which none of these changes moved. The top-level bench
compares soundings alone and cannot see the engine's records.

``tb/abf_engine_records_tb.sv`` drives one engine at its own ports and compares
every detection record word and ``det_last`` with ``records_e0.hex`` to
``records_e3.hex`` of the case, which ``make model`` writes. It sends the case's
ring frames for the engine's node, one byte every six cycles, waits for the
norm pass, and broadcasts each snapshot as words 0 to 95 once its registered
copy of ``sample_ready`` is high. It fails on a case whose snapshots it cannot
frame (``framing``), and on a record file that does not hold 192 words for each
ping of ``meta.hex``. The engine configuration runs it as a second extra bench
with four runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Record words
     - Wrong with q truncated (model)
     - Wrong with q truncated (RTL copy)
     - Real RTL
   * - ``+case=workload +engine=0``
     - 576
     - 36
     - 36
     - pass, 0.23 s
   * - ``+case=short_pings +engine=1``
     - 1,152
     - 29
     - 29
     - pass, 0.13 s
   * - ``+case=zero_beams +engine=3``
     - 768
     - 11
     - 11
     - pass, 0.15 s
   * - ``+case=long_ping +engine=3``
     - 192
     - 7
     - 7
     - pass, 0.48 s

The copy with q truncated lives outside the repository. Its only change is
that ``base_real`` no longer adds ``q_round``. The first lines of its
``workload`` run:

::

   BENCH FAIL at 371097.410 ns: ping 0 beam 8 word 2: expected 80000000084ae96a last 0, seen 80000000084ae96c last 0
   BENCH FAIL at 371305.730 ns: ping 0 beam 10 word 2: expected 800000000b24eb42 last 0, seen 800000000b24eb40 last 0
   abf_engine_records_tb 664.7 us: 576 of 576 record words seen, 36 wrong

The two control survivors that came with the new rounding are equivalent in
every build of the current sequencer, not only with two lanes:

* ``q_round`` loaded in every cycle but the one with ``recip_done``. The
  reciprocal unit's exponent changes only when it encodes a new operand. The
  denominator and norm reciprocals run only in the sequencer's denominator
  and norm states, which wait for the update's last write, so the exponent
  holds from the encoding of gamma to the last q product. The mutant's
  ``q_round`` follows the exponent in every other cycle, so it already holds
  the design's value when the design loads it.
* ``sum_real`` written in every cycle. Every read of the sum comes in the cycle
  right after an enabled write: gamma in the fourth drain cycle, each q
  product with ``valid2``, and the real part of t at step 3. The extra writes
  land on the same edge as the read or later.

A copy of the update outside the repository carried a shadow of each mutant
(``q_round`` loaded with the inverted condition, and a sum written every cycle
that keeps its own value) and compared it with the design's at every use.
Through the ten runs of the project bench and the four record runs, on all
four engines, no use differed:

.. list-table::
   :header-rows: 1

   * - Run (engine 0)
     - ``q_round`` uses
     - Reads of ``sum_real``
     - Extra writes of the mutant
     - Differences
   * - ``workload``
     - 744
     - 3,193
     - 143,021
     - 0
   * - ``pings``
     - 888
     - 3,811
     - 199,113
     - 0
   * - ``long_ping``
     - 2,880
     - 12,360
     - 250,393
     - 0
   * - ``registers``
     - 240
     - 1,030
     - 153,230
     - 0
   * - ``reset_random`` (both seeds)
     - 600
     - 2,344
     - 99,290
     - 0

The counts of the ``workload`` run match 31 snapshots of 24 q halves, and of
one gamma, 24 q products and 78 values of t. Both mutants therefore stay on
the list as misses.

The engine's draws were run again (mutants-engine-5) in the working tree of
commit 3c7a4e7, with the record bench and its entry in the engine
configuration uncommitted, pinned to two CPU threads:

::

   signoff run signoff/abf_engine.toml --only lock,design,bench,mutants

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Survivors
   * - 30 over all modules
     - 28 (27 without the extra benches)
     - walk round bit 2, sequencer ``beams_finished``
   * - 20 in control logic
     - 15
     - update ``words_loaded`` match, update ``q_round`` load, update read
       column bit 0, update ``sum_real`` write enable, steering ring grant

The draw is the one of mutants-engine-4, and every mutant that the benches
caught was caught first by a run of the project bench, apart from the reset
synchronizer (number 26, ``abf_engine_reset_tb``). The record bench passed its
four runs in the baseline of the check, and adds about 1 s to the bench time.
The bench check took 157 s and the mutant check 1,319 s.

The record bench has not run on a netlist or in the coverage check. It leaves
out the ``framing`` case, because only the top's store frames its cut
snapshots and extra beats.

Top draw of signoff-top-6
-------------------------

The whole sign-off run of the top on the new layouts (signoff-top-6, commit
374fb36) drew its mutants afresh and caught 27 of 30 over all modules and 20
of 20 in control logic, both over their bars. Two survivors are those of
mutants-top-3: the sequencer's gain count bit 1 in engine 0 and the detection
unit's ``cross_busy`` in ``upstream_empty`` in engine 3. The third is new to
the list: ``!load_lane_valid`` stuck at 0 in the walk's ``load_pair`` in
engine 2. With two lanes every lane has a beam in every denominator and norm
round, so a load step always has its grant, which is the reason the coverage
check leaves the other arm of that condition out. No port can show the
mutant in the two-lane build, so it stays on the list as a miss. No test was
written for it in this pass.

Reset assertion and unit proofs at 9bd6a64
------------------------------------------

The release draws (signoff-engine-18, signoff-top-23) left the survivors listed
above. This pass is based on commit 9bd6a64, whose RTL is that of the release,
and the RTL was not changed.

Reset assertion
~~~~~~~~~~~~~~~

Every port register is reset asynchronously, so a port that a reset clears
must read its reset value as soon as the reset falls, not at the next edge of
its clock. The testbench now checks this in every run. Once the power-on
resets have been released, it reads the ports 0.5 ns after each fall of a
reset:

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports that must be low
   * - ``rst_core_n``
     - ``snap_ready``, ``snd_valid``, ``snd_last``
   * - ``rst_ring_n``
     - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data``
   * - ``rst_wc_n``
     - ``wc_out_valid``, ``wc_out_data``

The new run ``+test=reset_edge`` asserts each reset between 10% and 60% of a
period after an edge of its clock at which the port is high: the core reset
with ``snap_ready`` high while idle, and again with the last sounding of a zero
ping held at the port by ``snd_ready`` low, the ring reset with a first byte on
``ring_out``, and the bus reset with a valid word on ``wc_out``. It then runs a
whole zero ping, and fails unless all four resets were checked. The run takes
70.6 us of simulated time and 0.3 s. Both design files list it, so the bench
has eleven runs.

The check was seen to fail on copies of the RTL, outside the repository, in
which one reset synchronizer has no reset on its second stage:

.. list-table::
   :header-rows: 1

   * - Synchronizer without reset on stage 2
     - ``reset_edge`` on the copy
   * - ``u_reset_port``
     - fails: snap_ready 1 at 0.5 ns
   * - ``u_reset_sounding``
     - fails: snd_valid 1, snd_last 1 at 0.5 ns
   * - ``u_reset_ring``
     - fails: ring_out_valid 1, ring_out_first 1 at 0.5 ns
   * - ``u_reset_wc``
     - fails: wc_out_valid 1 and data at 0.5 ns
   * - ``u_reset_store``, ``u_reset_crossing``, ``u_reset_node``,
       ``u_reset_merge``, ``g_link_reset``, the engine's ``u_reset_sync``
     - passes

::

   BENCH FAIL at 5282.695 ns: top ports still active 0.5 ns into the core reset (snap_ready 1, snd_valid 0, snd_last 0)
   BENCH FAIL at 23977.245 ns: top ports still active 0.5 ns into the core reset (snap_ready 0, snd_valid 1, snd_last 1)
   BENCH FAIL at 25070.610 ns: ring_out still active 0.5 ns into the ring reset (valid 1, first 1, data 40)

No port is driven from the regions that pass, so the run cannot see them.
Whether their lag of one edge reaches a port later was not traced. A first version of the run also read
the engines' ports at ``dut.u_engine0`` to ``dut.u_engine3``, and it caught the
engine's synchronizer mutant and the link's. The sign-off design check rejects
a bench that reaches inside the design, though:

::

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 20 places where the bench reaches inside the design: tb/abf_tb.sv:998 dut.u_engine3, ...

Those reads were taken out. The engine's mutant (number 26 of its draw) is
therefore still caught only by ``abf_engine_reset_tb``, which a release does
not count.

Mutant draws
~~~~~~~~~~~~

Both runs were made on an export of 9bd6a64 with the changed testbench and
design files, with no lock folder beside it, pinned to two CPU threads, one
after the other (mutants-engine-6, mutants-top-4):

::

   signoff run signoff/abf_engine.toml -j 2 --only design,bench,mutants
   signoff run signoff/abf.toml -j 2 --only design,bench,mutants

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Release run
     - After
     - Survivors after
   * - ``abf_engine``
     - 30 over all modules
     - 27 (signoff-engine-18)
     - 28, and 27 with the design's bench alone (mutants-engine-6)
     - walk round bit 2, sequencer ``beams_finished``
   * - ``abf_engine``
     - 20 in control logic
     - 15 (signoff-engine-18)
     - 15 (mutants-engine-6)
     - update ``words_loaded`` match, update ``q_round`` load, update read
       column bit 0, update ``sum_real`` write enable, steering ring grant
   * - ``abf``
     - 30 over all modules
     - 27 (signoff-top-23)
     - 28 (mutants-top-4)
     - sequencer gain count bit 1, detection cross product busy flag
   * - ``abf``
     - 20 in control logic
     - 20 (signoff-top-23)
     - 20 (mutants-top-4)
     - none

The engine's draw is that of the release, and its counts did not change. The
top's draw differs from the release's in one place: mutant 11, the walk's
``!load_lane_valid`` in engine 2, was replaced by a mutant of a CORDIC unit's
free flag. That mutant stops the soundings, so ``reset_random`` fails on it
too and the ``workload`` run hangs, although ``reset_edge`` was the run that
caught it first. The top's extra catch comes from the draw, not from the new
run, and why the draw moved was not traced. Neither
draw holds a reset synchronizer mutant of the top. The mutant checks took
2,056 s and 2,725 s, and the bench checks 139 s and 242 s, with the proofs
below running on the same two threads. Run alone, the bench's RTL simulation
took 33.4 s through the engine configuration and 37.7 s through the top's,
against 40 s.

Unit proofs
~~~~~~~~~~~

For six survivors the change stays inside one module, and ``proofs/`` now
proves at that module, with free inputs, that it never reaches an output
(run proofs-1). Three are miters of the module against a
mutated copy. The update's multipliers kept its miters from finishing (no
verdict within 20 minutes for ``sum_real``, 10 minutes for the word count and
15 minutes for the read column), so its three proofs check the design alone against the
mutated register's reads instead:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Result
   * - walk round bit 2 stuck at 0
     - ``abf_walk_round``, miter
     - pass, 41 s
   * - walk ``!load_lane_valid`` (top's release draw)
     - ``abf_walk_load_pair``, miter
     - pass, 80 s
   * - sequencer gain count bit 1
     - ``abf_sequencer_gain_count``, miter
     - pass, 2 s
   * - update read column bit 0
     - ``abf_update_read_column``, check
     - pass, 1 s
   * - update ``words_loaded`` match
     - ``abf_update_words_loaded``, check
     - pass, 14 s
   * - update ``sum_real`` write enable
     - ``abf_update_sum_real``, check
     - pass, 8 s

The whole script ended in ``proofs: PASS`` after 152 s, pinned to two CPU
threads:

::

   proofs/run.sh build/proofs

Each kind of proof was seen to fail on a bad input: the
sequencer miter on bit 0 of the gain count inverted, the column check with the
mutant's column held instead of flipped, and the sum check with each of its
four read conditions asserted the other way (which also shows that each read
is reached). Two bad inputs for the word count (the mutant's clear left out,
and an assertion that the count never reaches 78) gave no verdict within 15
minutes each, so that check was not seen to fail in proofs-1.

``proofs/run.sh OUT --bad`` (``make proofs-bad``, run by CI) now gives every
proof a bad input that it must reject, and fails if one passes, times out or
can't run. Run proofs-2 (commit beb92b6) rejected all six in 48 s, and the
six proofs passed again in 80 s. The word count's bad input makes the
mutant's count step on the inverted match of a load's last step, which the
update's second cycle reads (a counterexample at step 62 in 7 s). It changes
the step of the count and not its clear, because a changed clear shows only
in the second update, more than 750 cycles after reset. The bad inputs of
the three checks edit the checker's model of the mutant, so they show that
each assertion is reached and can fail, and not that the model follows the
RTL's mutant. The bad inputs are listed in ``proofs/README.rst``.

These proofs do not change the draws' counts, because ``signoff`` replaces a
mutant only on a proof of its own. The survivors stay listed, now with their
proofs. The other survivors cannot be proved equal at their module:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why it stays
   * - sequencer ``beams_finished`` kept one cycle
     - the sequencer miter fails in 2 s on a trace in which ``update_done``
       comes after ``beams_done``. With two lanes the beams always take longer
       than pass 2, so the engine never gives that order
   * - update ``q_round`` load inverted
     - it relies on the reciprocal unit holding its exponent until the last
       q product, which an input of the update does not promise
   * - detection cross product busy flag
     - it relies on the order in which the beams of a pair reach the
       detection unit
   * - steering ring grant stuck at 1
     - the extra reads change ``read_data`` at the steering port's outputs
       while ``read_tag`` is 0, which no unit takes
   * - engine reset synchronizer, stage 2 without reset
     - seen only at the engine's ports, which the design's bench cannot read

Not run
~~~~~~~

Coverage and gate-level simulation were not run with the new run. The
``reset_edge`` run has not run on a netlist. The three update checks rest on
the reading that the mutated register reaches the outputs only through the
reads that they check, which was traced in the RTL and not proved.

Covariance loop check
---------------------

The specification requires every covariance word read in pass 2 to be written
back within seven cycles of its read, counting the registered read data.
``tb/abf_loop_check.sv`` holds a checker that is bound into every copy of the
covariance port. It notes the cycle of each read request of words 0 to 77 from
pass 2, and fails a write-back that comes more than seven cycles later, a
write-back with no read before it, a second read before the write-back, and a
word still not written back eight cycles after the limit. Read and write pass
through the same register stage on the way to the macro, so the count at the
port equals the count at the macro pins.

A bench that reaches inside the design fails the sign-off design check, so the
checker is kept out of the sign-off bench. ``tb/loop_check.py`` builds the
top-level bench with it in Verilator and runs the ``workload`` and
``long_ping`` tests. The script fails unless every run ends in ``BENCH PASS``
and all four engines report at least one word written back:

::

   python3 tb/loop_check.py --work build/loop_check

On commit 01365af, which holds the update with its multiplier in four
quarters, with an uncommitted change in ``abf_merge_buffer``, the script
passed in 88 s on two threads. The longest loop is exactly the limit:

::

   loop_check: running +test=workload
   loop_check:   abf_tb.dut.u_engine0.u_covariance.u_loop_check: 2418 words written back, longest loop 7 cycles
   loop_check: running +test=long_ping
   loop_check:   abf_tb.dut.u_engine0.u_covariance.u_loop_check: 9360 words written back, longest loop 7 cycles
   loop_check: PASS: every covariance word was written back within 7 cycles of its read (limit 7)

Each of the other three engines printed the same counts.

To see the check fail, a copy of the RTL outside the repository was given one
more register on the update's write-back path, which moves every write-back
from the seventh to the eighth cycle after its read. The script stopped at
the first write-back of the workload run:

::

   loop_check: running +test=workload
   loop_check: FAIL: +test=workload: BENCH FAIL at 887340.410 ns: abf_tb.dut.u_engine0.u_covariance.u_loop_check: covariance word 0 written back 8 cycles after its read

Bench time
----------

All runs together take 29.0 s through the engine configuration and
29.5 s through the top's, against 40 s. The engine reset bench adds 24 us of
simulated time and well under a second. The ``registers`` run grew by about
0.3 ms of simulated time for the zero ping and its reads.

Not checked
-----------

Gate-level simulation was not run with the new checks. The schedule check
holds exact figures for two lanes only, and those for three lanes are the
specification's, not measured here.

The engine reset bench has not run on a netlist, and coverage was not measured
again with it. The covariance loop check runs on the RTL alone, because a
netlist has no covariance port of its own, and it is not part of sign-off. It
covers the ``workload`` and ``long_ping`` runs.
