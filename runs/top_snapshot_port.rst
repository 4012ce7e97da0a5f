Snapshot port at the west edge
==============================

The top's global route overflowed in the west middle channel (485 congested
cells, 3,826 overflows in run top-groute-2), and its detailed route left 550
shorts there. The plan puts the snapshot port's registers in the die-edge
channel at the mouth of the west middle channel, so that only the four-word
stream crosses to the store. The placer had spread them instead. In
top-place-4 the 128 beat registers lay from x = 5.8 to 411 um and the 32 word
registers from x = 455 to 2,538 um, at the store's end, so all 128 beat bits
crossed the channel.

Fix
---

``flow/abf/floorplan.tcl`` now fixes the port's 197 registers one to a row
in the die-edge channel, from y = 1,368.4 to 2,113.0 um. Each word bit sits
between the four beat bits that feed it, and each copy of the word select
sits among its eight bits. Each snapshot pin is placed beside its beat
register, and soft blockages keep the global placer out of both middle
channels, while repeaters may still go there.

A fence (an exclusive region) was tried first. The global placer counted the
bus lane's soft blockage (556,923 um2) as fixed area inside the 30,000 um2
fence, reported a utilization of -3.5% and diverged (GPL-0305). Fixing the
registers before ``cut_rows`` also failed, since ``cut_rows`` leaves any row
that holds a placed cell whole, under the engines too. The level's floorplan
now cuts the rows first.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - West middle channel
     - West edge channel
   * - top-groute-2
     - none, ten congestion passes
     - 3,826
     - 485
     - (not split)
   * - top-groute-3
     - registers fixed, pins left to the pin placer
     - 2,458
     - 24
     - 465
   * - top-groute-4
     - each pin beside its register
     - 179
     - 0
     - 92
   * - top-groute-5
     - 50 congestion passes and antenna repair
     - 340
     - 0
     - 62
   * - top-groute-6
     - ten passes again, one antenna round
     - 207
     - 0
     - 105

Runs top-groute-3 and top-groute-4 were scratch builds from the working copy
before commit ff21181, with the synthesized netlist of commit 744b718. In
top-groute-3 the pin placer had gathered the snapshot pins around
y = 1,740 um, because the select logic was still unplaced, and the bits ran
along the edge channel over the engine's edge. In top-groute-4 the
multiplexers that load the beat registers still lie up to 170 um from their
pins, which is most of what is left in the edge channel.

The top's antenna repair did not end in either run with it (top-groute-5 and
top-groute-6): after the jumpers (667 nets, then 348) the diode step ran on
one thread for over 15 minutes each time and was stopped. The top's global
route now has no antenna repair, and sign-off counts its antenna nets.
