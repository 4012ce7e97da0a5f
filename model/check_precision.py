#!/usr/bin/env python3
# vela-ABF engine precision checks

import argparse
import math
import os
import sys
import time

# Keep numpy on one thread, since the matrices are 12 by 12 and threads only add overhead.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abf_model as model
import gen_cases

SECTOR = 0
WARM_UP = 500
PHASE_MIN_OUTPUT = 16
PHASE_STRONG_OUTPUT = 256


# Shared setup

def make_engine(hold_rule=True, lam=64881, mu=66198, init_shift=16):
    engine = model.Engine(SECTOR, hold_rule=hold_rule)
    engine.steering[:384] = gen_cases.steering_words(SECTOR)
    engine.norm_pass()
    engine.registers.write(0x04, lam)
    engine.registers.write(0x08, mu)
    engine.registers.write(0x10, init_shift)
    return engine


def steering_matrix(engine):
    return np.array([[complex(*engine.coefficient(b, i)) / 32768 for i in range(model.CHANNELS)]
                     for b in range(model.BEAMS)])


def sample_words(x_a, x_b):
    words = []
    for i in range(model.CHANNELS):
        words.append(model.pack_complex(int(x_a[i].real), int(x_a[i].imag)))
        words.append(model.pack_complex(int(x_b[i].real), int(x_b[i].imag)))
    return words


def stored_p(trace):
    p = np.zeros((model.CHANNELS, model.CHANNELS), complex)
    for address, (i, j) in enumerate(model.P_PAIRS):
        p[i, j] = complex(trace["p_re"][address], trace["p_im"][address])
        p[j, i] = p[i, j].conjugate()
    return p


def quantise(values):
    return np.clip(np.floor(values.real + 0.5), -32768, 32767) + 1j * np.clip(
        np.floor(values.imag + 0.5), -32768, 32767)


# Floating-point mirror

class FloatCapon:
    """Same recursion and denominator schedule as the engine, in double
    precision, without integer rounding, saturation or the hold rule."""

    def __init__(self, steering, lam, mu, delta, init_shift):
        self.steering = steering
        self.lam = lam / 65536
        self.inverse_lam = mu / 65536
        self.delta = delta * 2.0 ** -40
        self.p = np.eye(model.CHANNELS) * 2.0 ** (init_shift - 40)
        self.d = np.real(np.einsum("bi,ij,bj->b", steering.conj(), self.p, steering))

    def snapshot(self, s, x_a, x_b):
        k_a = self.p @ x_a
        k_b = self.p @ x_b
        fresh = np.real(np.einsum("bi,ij,bj->b", self.steering.conj(), self.p, self.steering))
        gamma = max(self.lam + np.real(np.vdot(x_a, k_a)), self.lam)
        h_a = self.steering.conj() @ k_a
        h_b = self.steering.conj() @ k_b
        staggered = (h_a / self.d, h_b / self.d)
        ideal = (h_a / fresh, h_b / fresh)
        self.p = (self.p - np.outer(k_a, k_a.conj()) / gamma) * self.inverse_lam
        self.p += np.eye(model.CHANNELS) * self.delta

        # Keep P Hermitian, as the engine does by storing one triangle. Without this the
        # rounding's anti-Hermitian part grows by 1/lambda a snapshot and P diverges.
        self.p = 0.5 * (self.p + self.p.conj().T)
        group = s % 8
        rows = self.steering[8 * group:8 * group + 8]
        self.d[8 * group:8 * group + 8] = np.real(np.einsum("bi,ij,bj->b", rows.conj(), self.p, rows))
        return staggered, ideal


# Precision against double precision

def noise_field(rng, level, snapshots, interferers):
    """White noise, with or without three interferers 10 to 20 dB above it
    that differ a little in phase between the half apertures. level is the
    total rms amplitude of a channel."""
    responses = np.array([gen_cases.channel_response(b) for b in (9, 30, 51)])
    powers = np.array([10.0, 31.6, 100.0]) if interferers else np.zeros(3)
    total = 1 + np.mean(powers @ np.abs(responses) ** 2)
    noise_level = level / math.sqrt(total)
    for n in range(snapshots):
        sources = (rng.standard_normal(3) + 1j * rng.standard_normal(3)) * np.sqrt(powers / 2)
        signal = sources @ responses
        halves = []
        for sign in (1, -1):
            noise = (rng.standard_normal(model.CHANNELS)
                     + 1j * rng.standard_normal(model.CHANNELS)) / math.sqrt(2)
            halves.append(quantise(noise_level * (signal * np.exp(0.2j * sign) + noise)))
        yield halves


def rms(values):
    return float(np.sqrt(np.mean(values ** 2))) if len(values) else math.nan


def tail(values):
    return float(np.percentile(values, 99.9)) if len(values) else math.nan


def decibels(numerator, denominator):
    return 10 * math.log10(numerator / denominator)


def precision_run(level, interferers, snapshots, seed):
    engine = make_engine()
    steering = steering_matrix(engine)
    registers = engine.registers
    mirror = FloatCapon(steering, registers.lam, registers.mu, registers.delta, registers.init_shift)
    rng = np.random.default_rng(seed)

    fixed_power = np.zeros(model.BEAMS)
    float_power = np.zeros(model.BEAMS)
    ideal_power = np.zeros(model.BEAMS)
    error_power = 0.0
    schedule_error_power = 0.0
    reference_power = 0.0
    phase_errors = []
    strong_phase_errors = []
    hold_snapshots = 0
    p_error_worst = 0.0
    started = time.time()

    clipped = 0
    for n, (x_a, x_b) in enumerate(noise_field(rng, level, snapshots, interferers)):
        trace = {}
        engine.snapshot(sample_words(x_a, x_b), n == 0, False, trace)
        (float_a, float_b), (ideal_a, ideal_b) = mirror.snapshot(n, x_a, x_b)
        hold_snapshots += trace["hold"]
        for x in (x_a, x_b):
            clipped += int(np.sum(np.abs(x.real) >= 32767) + np.sum(np.abs(x.imag) >= 32767))

        if n >= WARM_UP:
            beams = trace["beams"]
            fixed_a = np.array([complex(*beam["y_a"]) for beam in beams])
            fixed_b = np.array([complex(*beam["y_b"]) for beam in beams])
            fixed_phi = np.array([beam["phi"] for beam in beams]) * math.pi / 32768
            fixed_power += np.abs(fixed_a) ** 2
            float_power += np.abs(float_a) ** 2
            ideal_power += np.abs(ideal_a) ** 2
            error_power += np.sum(np.abs(fixed_a - float_a) ** 2 + np.abs(fixed_b - float_b) ** 2)
            schedule_error_power += np.sum(np.abs(float_a - ideal_a) ** 2 + np.abs(float_b - ideal_b) ** 2)
            reference_power += np.sum(np.abs(float_a) ** 2 + np.abs(float_b) ** 2)
            smaller = np.minimum(np.abs(float_a), np.abs(float_b))
            float_phi = np.angle(float_a * float_b.conj())
            difference = np.angle(np.exp(1j * (fixed_phi - float_phi)))
            phase_errors.extend(difference[smaller >= PHASE_MIN_OUTPUT])
            strong_phase_errors.extend(difference[smaller >= PHASE_STRONG_OUTPUT])

        if n % 100 == 99:
            p_fixed = stored_p(trace) * 2.0 ** -40
            p_error = np.linalg.norm(p_fixed - mirror.p) / np.linalg.norm(mirror.p)
            p_error_worst = max(p_error_worst, p_error) if n >= WARM_UP else p_error_worst
        if n % 1000 == 999:
            print("  %s 2^%g: %d snapshots, %.0f s" % ("mixed" if interferers else "white",
                                                     math.log2(level), n + 1, time.time() - started),
                  flush=True)

    phase_errors = np.degrees(np.abs(np.array(phase_errors)))
    strong_phase_errors = np.degrees(np.abs(np.array(strong_phase_errors)))
    power_bias = [decibels(f, r) for f, r in zip(fixed_power, float_power)]
    schedule_bias = [decibels(f, r) for f, r in zip(float_power, ideal_power)]
    diagonal = [trace["p_re"][model.p_address(i, i)] for i in range(model.CHANNELS)]
    return {
        "name": "%s 2^%g" % ("mixed" if interferers else "white", math.log2(level)),
        "power_bias_worst": max(power_bias, key=abs),
        "power_bias_mean": float(np.mean(power_bias)),
        "output_error": decibels(error_power, reference_power),
        "phase_rms": rms(phase_errors),
        "phase_p999": tail(phase_errors),
        "strong_phase_rms": rms(strong_phase_errors),
        "strong_phase_p999": tail(strong_phase_errors),
        "phase_used": len(phase_errors),
        "strong_phase_used": len(strong_phase_errors),
        "clipped": clipped,
        "phase_total": (snapshots - WARM_UP) * model.BEAMS,
        "p_error_end": float(p_error),
        "p_error_worst": float(p_error_worst),
        "diagonal": (min(diagonal), max(diagonal)),
        "hold": hold_snapshots,
        "schedule_bias_worst": max(schedule_bias, key=abs),
        "schedule_error": decibels(schedule_error_power, reference_power),
        "seconds": time.time() - started,
    }


def check_precision(white, mixed, snapshots):
    print("precision: engine %d against double precision, %d snapshots a run, first %d "
          "skipped" % (SECTOR, snapshots, WARM_UP), flush=True)
    runs = [(level, False) for level in white] + [(level, True) for level in mixed]
    results = [precision_run(2.0 ** level, interferers, snapshots, seed=1000 + index)
               for index, (level, interferers) in enumerate(runs)]
    print()
    print("%-34s" % "input, rms per channel" + "".join("%14s" % result["name"] for result in results))
    rows = [
        ("beam power bias, worst beam (dB)", "power_bias_worst", "%14.3f"),
        ("beam power bias, mean (dB)", "power_bias_mean", "%14.3f"),
        ("output error to output (dB)", "output_error", "%14.1f"),
        ("phase error rms (degrees)", "phase_rms", "%14.3f"),
        ("phase error 99.9% (degrees)", "phase_p999", "%14.3f"),
        ("phase error rms, |y| >= 256", "strong_phase_rms", "%14.3f"),
        ("phase error 99.9%, |y| >= 256", "strong_phase_p999", "%14.3f"),
        ("P relative error, end", "p_error_end", "%14.2e"),
        ("P relative error, worst", "p_error_worst", "%14.2e"),
        ("hold snapshots", "hold", "%14d"),
        ("clipped input samples", "clipped", "%14d"),
        ("stale D power bias, worst (dB)", "schedule_bias_worst", "%14.3f"),
        ("stale D error to output (dB)", "schedule_error", "%14.1f"),
        ("run time (s)", "seconds", "%14.0f"),
    ]
    for label, key, form in rows:
        print("%-34s" % label + "".join(form % result[key] for result in results))
    for result in results:
        print("%s: P diagonal at the end %d to %d, phase compared on %d and %d of %d "
              "beam outputs" % (result["name"], result["diagonal"][0],
                                result["diagonal"][1], result["phase_used"],
                                result["strong_phase_used"], result["phase_total"]))
    print()
    return results


# Echo onset

def check_echo_onset(beam=20, settle=300, width=3.0, peak=8192.0, noise=64.0):
    print("echo onset: plane wave on beam %d, Gaussian envelope of %g snapshots, peak %g, "
          "noise %g rms" % (beam, width, peak, noise), flush=True)
    engine = make_engine()
    steering = steering_matrix(engine)
    registers = engine.registers
    mirror = FloatCapon(steering, registers.lam, registers.mu, registers.delta, registers.init_shift)
    rng = np.random.default_rng(11)
    response = np.array(gen_cases.channel_response(beam))
    centre = settle + 4 * width
    rows = []
    for n in range(int(centre + 4 * width) + 1):
        amplitude = peak * math.exp(-0.5 * ((n - centre) / width) ** 2)
        phase = np.exp(2j * math.pi * rng.random())
        halves = []
        for sign in (1, -1):
            noise_part = (rng.standard_normal(model.CHANNELS)
                          + 1j * rng.standard_normal(model.CHANNELS)) * noise / math.sqrt(2)
            halves.append(quantise(amplitude * phase * response * np.exp(0.3j * sign) + noise_part))
        trace = {}
        engine.snapshot(sample_words(*halves), n == 0, False, trace)
        (float_a, _), (ideal_a, _) = mirror.snapshot(n, *halves)
        if n >= settle:
            rows.append((n - settle, amplitude, abs(complex(*trace["beams"][beam]["y_a"])),
                         abs(float_a[beam]), abs(ideal_a[beam])))

    print("  %8s %10s %10s %10s %10s" % ("snapshot", "input", "engine", "float", "fresh D"))
    for row in rows[::2]:
        print("  %8d %10.0f %10.0f %10.0f %10.0f" % row)
    engine_energy = sum(row[2] ** 2 for row in rows)
    ideal_energy = sum(row[4] ** 2 for row in rows)
    peak_row = max(rows, key=lambda row: row[1])
    print("  at the envelope peak the engine output is %.1f dB from fresh-denominator Capon, "
          "and over the echo %.1f dB" % (20 * math.log10(peak_row[2] / peak_row[4]),
                                         10 * math.log10(engine_energy / ideal_energy)))
    print()


# Quiet water

def check_quiet_water(hold_rule, quiet_snapshots=2000, echo_snapshots=60):
    print("quiet water: lambda 0.99, %d snapshots near zero, then an echo, hold rule %s"
          % (quiet_snapshots, "on" if hold_rule else "off"), flush=True)
    engine = make_engine(hold_rule=hold_rule)
    steering = steering_matrix(engine)
    rng = np.random.default_rng(7)
    response = np.array(gen_cases.channel_response(22))
    gamma_floor = engine.registers.lam << 14

    worst = {"eigenvalue": math.inf, "gamma_margin": math.inf, "d_raw": math.inf}
    worst_echo = {"eigenvalue": math.inf, "gamma_margin": math.inf, "d_raw": math.inf}
    first_failure = None
    hold_snapshots = 0
    diagonal_max = 0
    echo_peak_output = 0.0
    started = time.time()

    for n in range(quiet_snapshots + echo_snapshots):
        if n < quiet_snapshots:
            amplitude = 0.0
        else:
            amplitude = 8000.0 * math.exp(-0.5 * ((n - quiet_snapshots - 20) / 6.0) ** 2)
        phase = np.exp(2j * math.pi * rng.random())
        halves = []
        for sign in (1, -1):
            noise = (rng.standard_normal(model.CHANNELS)
                     + 1j * rng.standard_normal(model.CHANNELS)) * 0.5
            halves.append(quantise(amplitude * phase * response * np.exp(0.3j * sign) + noise))

        trace = {}
        engine.snapshot(sample_words(*halves), n == 0, False, trace)
        hold_snapshots += trace["hold"]
        p = stored_p(trace)
        eigenvalue = float(np.linalg.eigvalsh(p)[0])
        gamma_margin = trace["gamma_raw"] - gamma_floor
        d_raw = min(d for _, d, _ in trace["denominators"])
        diagonal_max = max(diagonal_max, max(trace["p_re"][model.p_address(i, i)]
                                             for i in range(model.CHANNELS)))
        bucket = worst if n < quiet_snapshots else worst_echo
        bucket["eigenvalue"] = min(bucket["eigenvalue"], eigenvalue)
        bucket["gamma_margin"] = min(bucket["gamma_margin"], gamma_margin)
        bucket["d_raw"] = min(bucket["d_raw"], d_raw)
        if n >= quiet_snapshots:
            echo_peak_output = max(echo_peak_output, abs(complex(*trace["beams"][22]["y_a"])))

        failed = []
        if eigenvalue <= 0:
            failed.append("smallest eigenvalue of P %.4g" % eigenvalue)
        if gamma_margin < 0:
            failed.append("gamma %d below its floor %d" % (trace["gamma_raw"], gamma_floor))
        if d_raw < model.D_FLOOR:
            failed.append("D %d below its floor %d" % (d_raw, model.D_FLOOR))
        if failed and first_failure is None:
            first_failure = (n, failed)
        if n % 500 == 499:
            print("  %d snapshots, smallest eigenvalue %.4g, largest diagonal %d, %.0f s"
                  % (n + 1, eigenvalue, diagonal_max, time.time() - started), flush=True)

    print("  hold flag set in %d of %d snapshots, largest diagonal %d (hold level %d)"
          % (hold_snapshots, quiet_snapshots + echo_snapshots, diagonal_max, model.HOLD_LEVEL))
    for name, bucket in (("quiet", worst), ("echo", worst_echo)):
        print("  %-5s smallest eigenvalue of P %.4g, gamma above its floor by %d at least, "
              "smallest D %d (floor %d)" % (name, bucket["eigenvalue"], bucket["gamma_margin"],
                                            bucket["d_raw"], model.D_FLOOR))
    expected = 8000 * abs(np.vdot(steering[22], response) / np.vdot(steering[22], steering[22]))
    print("  echo: peak output of beam 22 %.0f, distortionless Capon would give %.0f"
          % (echo_peak_output, expected))
    if first_failure is not None:
        n, failed = first_failure
        print("FAIL: quiet water, first at snapshot %d: %s" % (n, "; ".join(failed)))
        return False
    print("PASS: quiet water, P stays positive definite and gamma and D stay above their floors")
    return True


def main():
    parser = argparse.ArgumentParser(description="vela-ABF engine precision checks")
    parser.add_argument("--snapshots", type=int, default=10000,
                        help="length of the noise ping of the precision check")
    parser.add_argument("--white", type=float, nargs="*", default=[6, 13],
                        help="levels of white noise, log2 of the rms per channel")
    parser.add_argument("--mixed", type=float, nargs="*", default=[10, 13],
                        help="levels of noise with interferers, log2 of the total rms per channel")
    parser.add_argument("--skip-precision", action="store_true")
    parser.add_argument("--skip-onset", action="store_true")
    parser.add_argument("--skip-quiet", action="store_true")
    parser.add_argument("--no-hold", action="store_true",
                        help="switch the hold rule off in the quiet-water check, which must then fail")
    arguments = parser.parse_args()

    started = time.time()
    passed = True
    if not arguments.skip_precision:
        check_precision(arguments.white, arguments.mixed, arguments.snapshots)
    if not arguments.skip_onset:
        check_echo_onset()
    if not arguments.skip_quiet:
        passed = check_quiet_water(not arguments.no_hold)
    print("total %.0f s" % (time.time() - started))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
