Reference model precision
=========================

The fixed-point engine of the reference model was compared with a
double-precision Capon beamformer over pings of 10,000 snapshots on engine 0
(``make precision``, about two minutes on one core, run on commit b89004b). The
first 500 snapshots are skipped. The double-precision recursion is forced to
stay Hermitian in every snapshot, because without that it diverged after about
3,500 snapshots, which is design review finding R6 seen in floating point.

.. list-table::
   :header-rows: 1

   * - Input, rms per channel
     - white 2^6
     - white 2^13
     - mixed 2^10
     - mixed 2^13
   * - Beam power bias, worst beam (dB)
     - 0.001
     - -0.079
     - -0.161
     - -0.052
   * - Output error relative to output (dB)
     - -44.1
     - -21.6
     - -35.8
     - -30.3
   * - Phase error rms, outputs of 256 and more (degrees)
     - none reach 256
     - 12.6
     - 0.13
     - 1.23
   * - Worst relative error of P
     - 2.6e-5
     - 0.10
     - 1.3e-4
     - 2.4e-3

"Mixed" is white noise with three interferers 10 to 20 dB above it. At 2^13 rms
of white noise P keeps about 8 significant bits, which sets the output error.

Quiet water
-----------

With lambda at 0.99 and 2,000 quiet snapshots before an echo, the hold rule was
set in 1,639 of 2,060 snapshots, the largest diagonal word was 4,236,625, and
the smallest eigenvalue of the stored P was 6.6e4 while quiet and 157 during the
echo. Gamma and every denominator stayed at or above their floors. With the hold
rule switched off (``--no-hold``, used only by this check) the check fails at
snapshot 1,278 with a smallest eigenvalue of -3.95e4, which shows that the check
can fail.

Stale denominators
------------------

For a plane wave with a three-snapshot envelope (peak 8,192, noise 64) the beam
output is 38.3 dB below Capon with fresh denominators at the peak, and 9.4 dB
below over the whole echo, because a beam's denominator can be eight snapshots
old. This is finding M1 of the design review and stays open.
