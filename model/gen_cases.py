#!/usr/bin/env python3
# vela-ABF test case generator

import math
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abf_model as model

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

THETA_START = 0xD555
THETA_STEP = 0x0055


# Geometry

def beam_angle(beam_position):
    units = model.signed(THETA_START, 16) + beam_position * model.signed(THETA_STEP, 16)
    return units * math.pi / 32768


def electrical_angle(local_position):
    return -0.8 + 1.6 * local_position / 63


def taper(channel):
    return 0.78 + 0.22 * math.cos(math.pi * (channel - 5.5) / 12)


def channel_response(local_position):
    u = electrical_angle(local_position)
    return [taper(i) * complex(math.cos(math.pi * i * u), math.sin(math.pi * i * u))
            for i in range(model.CHANNELS)]


def gaussian(rng):
    # Draw from random() alone, whose sequence Python keeps stable across versions.
    radius = math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    angle = 2.0 * math.pi * rng.random()
    return complex(radius * math.cos(angle), radius * math.sin(angle)) / math.sqrt(2.0)


def quantise(value, bits=16):
    return model.sat(math.floor(value + 0.5), bits)


# Steering vectors

def steering_words(sector, zero_beams=()):
    words = []
    engine_gain = 0.86 + 0.04 * sector
    for b in range(model.BEAMS):
        beam_gain = engine_gain * (0.55 + 0.45 * math.cos(math.pi * (b - 31.5) / 80) ** 2)
        response = channel_response(b)
        coefficients = []
        for i in range(model.CHANNELS):
            value = 0.0 if 64 * sector + b in zero_beams else 0.46 * beam_gain * response[i] * 32768
            coefficients.append((quantise(value.real), quantise(value.imag)))
        for c in range(6):
            low = model.pack_complex(*coefficients[2 * c])
            high = model.pack_complex(*coefficients[2 * c + 1])
            words.append((high << 32) | low)
    return words


# Echo synthesis

class Seabed:
    def __init__(self, depth, pulse_width, ramp, peak, patches=24):
        self.depth = depth
        self.patches = patches
        self.pulse_width = pulse_width
        self.ramp = ramp
        self.peak = peak


def ping_samples(rng, snapshots, noise, seabed=None, quiet_until=0, quiet_noise=None):
    """Return snapshots x 48 channels x (A, B) complex integer samples."""
    echo = [[[0j, 0j] for _ in range(48)] for _ in range(snapshots)]
    if seabed is not None:
        for sector in range(model.ENGINES):
            for p in range(seabed.patches):
                local = -0.5 + 64.0 * (p + rng.random()) / seabed.patches
                theta = beam_angle(64 * sector + local)
                strength = gaussian(rng) * math.sqrt(0.35 + math.cos(theta) ** 2)
                arrival = seabed.depth / math.cos(theta)
                response = channel_response(local)
                for n in range(snapshots):
                    offset = n - arrival
                    envelope = math.exp(-0.5 * (offset / seabed.pulse_width) ** 2)
                    if envelope < 1e-3:
                        continue
                    half = 0.5 * max(-2.6, min(2.6, seabed.ramp * offset))
                    rotate_a = complex(math.cos(half), math.sin(half))
                    rotate_b = rotate_a.conjugate()
                    for i in range(model.CHANNELS):
                        value = strength * envelope * response[i]
                        cell = echo[n][12 * sector + i]
                        cell[0] += value * rotate_a
                        cell[1] += value * rotate_b
        largest = max(max(abs(v.real), abs(v.imag)) for snap in echo for cell in snap for v in cell)
        scale = seabed.peak / largest if largest else 0.0
    else:
        scale = 0.0

    samples = []
    for n in range(snapshots):
        level = quiet_noise if n < quiet_until and quiet_noise is not None else noise
        snapshot = []
        for c in range(48):
            pair = []
            for h in range(2):
                value = echo[n][c][h] * scale + gaussian(rng) * level * math.sqrt(2.0)
                pair.append((quantise(value.real), quantise(value.imag)))
            snapshot.append(pair)
        samples.append(snapshot)
    return samples


def zero_samples(snapshots):
    return [[[(0, 0), (0, 0)] for _ in range(48)] for _ in range(snapshots)]


# Beats

def snapshot_beat_data(snapshot):
    beats = []
    for m in range(model.BEATS_PER_SNAPSHOT):
        data = 0
        for part in range(4):
            word = 4 * m + part
            sample = snapshot[word // 2][word % 2]
            data |= model.pack_complex(*sample) << (32 * part)
        beats.append(data)
    return beats


def ping_beats(samples, stray_flags=None):
    beats = []
    for n, snapshot in enumerate(samples):
        for m, data in enumerate(snapshot_beat_data(snapshot)):
            if m == 0:
                beats.append(model.make_beat(data, 1, int(n == 0), int(n == len(samples) - 1)))
            else:
                flags = stray_flags.getrandbits(2) if stray_flags else 0
                beats.append(model.make_beat(data, 0, flags & 1, flags >> 1))
    return beats


def random_beat_data(rng):
    data = 0
    for part in range(4):
        data |= model.pack_complex(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) << (32 * part)
    return data


# Configuration frames

def config_frames(top, engines, zero_beams=()):
    frames = []
    for address, value in top:
        frames.append(model.make_frame(model.COMMAND_REGISTER_WRITE, 0, address, value))
    for k in range(model.ENGINES):
        for address, value in engines[k]:
            frames.append(model.make_frame(model.COMMAND_REGISTER_WRITE, 1 + k, address, value))
    for k in range(model.ENGINES):
        for address, word in enumerate(steering_words(k, zero_beams)):
            frames.append(model.make_frame(model.COMMAND_SRAM_WRITE, 1 + k, address, word))
    for k in range(model.ENGINES):
        frames.append(model.make_frame(model.COMMAND_REGISTER_WRITE, 1 + k, 0x14, 1))
    return frames


def top_registers(s0_min, window):
    return [(0x04, THETA_START), (0x08, THETA_STEP), (0x0C, s0_min), (0x10, window)]


def engine_registers(lam=64881, mu=66198, delta=1, init_shift=16):
    return [(0x04, lam), (0x08, mu), (0x0C, delta), (0x10, init_shift)]


# Cases

def case_workload():
    rng = random.Random(101)
    beats = []
    for snapshots, depth in ((10, 3.6), (12, 4.4), (9, 3.1)):
        seabed = Seabed(depth, pulse_width=1.0, ramp=0.8, peak=9000, patches=16)
        beats += ping_beats(ping_samples(rng, snapshots, noise=90, seabed=seabed))
    frames = config_frames(top_registers(s0_min=2, window=1),
                           [engine_registers() for _ in range(model.ENGINES)])
    return frames, beats


def case_short_pings():
    rng = random.Random(202)
    beats = []
    for snapshots in (1, 2, 1, 2, 2, 1):
        seabed = Seabed(0.7, pulse_width=0.6, ramp=1.1, peak=6000)
        beats += ping_beats(ping_samples(rng, snapshots, noise=70, seabed=seabed))
    engines = [engine_registers() for _ in range(model.ENGINES)]
    engines[2] = engine_registers(lam=0x7FFF, mu=0x1FFFF)
    frames = config_frames(top_registers(s0_min=4, window=1), engines)
    return frames, beats


def case_zero_beams():
    rng = random.Random(303)
    zero_beams = (69, 255)
    beats = ping_beats(ping_samples(rng, 6, noise=80,
                                    seabed=Seabed(2.4, pulse_width=0.8, ramp=0.9, peak=6500)))
    for _ in range(3):
        beats += ping_beats(zero_samples(1))
    engines = [engine_registers() for _ in range(model.ENGINES)]
    engines[1] = engine_registers(init_shift=31)
    frames = config_frames(top_registers(s0_min=1, window=2), engines, zero_beams)
    return frames, beats


def case_long_ping():
    rng = random.Random(404)
    seabed = Seabed(75.0, pulse_width=2.0, ramp=0.3, peak=7500, patches=48)
    beats = ping_beats(ping_samples(rng, 120, noise=40, seabed=seabed,
                                    quiet_until=72, quiet_noise=8))
    engines = [engine_registers(init_shift=21) for _ in range(model.ENGINES)]
    frames = config_frames(top_registers(s0_min=1, window=4), engines)
    return frames, beats


def case_framing():
    rng = random.Random(505)
    stray = random.Random(506)
    beats = []

    # Send beats that reset leaves discarded
    beats.append(model.make_beat(random_beat_data(rng)))
    orphan = ping_beats(ping_samples(rng, 1, noise=60))
    orphan[0] &= ~(1 << 129)
    beats += orphan[:5]

    # Send a ping with a cut snapshot and extra beats
    first = ping_samples(rng, 6, noise=80, seabed=Seabed(2.5, pulse_width=0.8, ramp=0.9, peak=6000))
    snapshots = [ping_beats([snapshot], stray) for snapshot in first]
    for n, part in enumerate(snapshots):
        flags = (int(n == 0) << 129) | (int(n == len(snapshots) - 1) << 130)
        part[0] = (part[0] & ~(3 << 129)) | flags
    cut = ping_beats(ping_samples(rng, 1, noise=80), stray)
    cut[0] &= ~(3 << 129)
    beats += snapshots[0] + snapshots[1] + cut[:10] + snapshots[2]
    beats += snapshots[3] + [model.make_beat(random_beat_data(rng)) for _ in range(3)]
    beats += snapshots[4] + snapshots[5]

    # Add stray beats, then a snapshot outside a ping
    beats += [model.make_beat(random_beat_data(rng)) for _ in range(2)]
    outside = ping_beats(ping_samples(rng, 1, noise=80), stray)
    outside[0] = (outside[0] & ~(3 << 129)) | (1 << 130)
    beats += outside

    # Send a second ping
    beats += ping_beats(ping_samples(rng, 4, noise=80,
                                     seabed=Seabed(1.8, pulse_width=0.7, ramp=1.0, peak=6000)), stray)
    frames = config_frames(top_registers(s0_min=2, window=1),
                           [engine_registers() for _ in range(model.ENGINES)])
    return frames, beats


CASES = [
    ("workload", case_workload),
    ("short_pings", case_short_pings),
    ("zero_beams", case_zero_beams),
    ("long_ping", case_long_ping),
    ("framing", case_framing),
]


# Output

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def summarise(block):
    valid = sum(1 for word in block.soundings if word >> 63)
    phase = sum(1 for word in block.soundings if (word >> 62) & 3 == 3)
    return {
        "pings": block.pings,
        "snapshots": block.snapshots,
        "soundings": len(block.soundings),
        "phase": phase,
        "amplitude": valid - phase,
        "invalid": len(block.soundings) - valid,
        "hold": sum(block.hold_snapshots),
        "snap_errors": block.store.snap_errors,
    }


def write_case(name, frames, beats):
    directory = os.path.join(CASES_DIRECTORY, name)
    if os.path.isdir(directory):
        shutil.rmtree(directory)
    os.makedirs(directory)

    block = model.Block()
    block.run(frames, beats)

    write_hex(os.path.join(directory, "meta.hex"),
              [len(beats), len(frames), len(block.soundings), block.pings], 8)
    write_hex(os.path.join(directory, "config.hex"), frames, 24)
    write_hex(os.path.join(directory, "beats.hex"), beats, 33)
    write_hex(os.path.join(directory, "soundings.hex"), block.soundings, 16)
    for k in range(model.ENGINES):
        words = [word for ping in block.records for word in ping[k]]
        write_hex(os.path.join(directory, "records_e%d.hex" % k), words, 16)
    write_hex(os.path.join(directory, "snap_errors.hex"), [block.store.snap_errors], 8)
    return summarise(block)


README_HEAD = """\
Test cases
==========

This folder is generated by ``make model`` (``{command}``) and must
not be edited by hand. The generator runs the reference model on fixed
stimulus with fixed seeds, so the files are the same on every run. The
testbench reads them with ``$readmemh``. Every value is hexadecimal, one a
line.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``meta.hex``
     - number of beats, number of configuration frames, number of expected
       soundings, number of pings that end with soundings
   * - ``config.hex``
     - ring frames of 24 digits, sent in file order before the first beat:
       bits 95:88 byte 0 (command in 7:6, node in 5:3), bits 87:72 address,
       bits 71:64 zero, bits 63:0 data (registers use bits 31:0)
   * - ``beats.hex``
     - snapshot beats of 33 digits: bit 130 ``snap_ping_last``, bit 129
       ``snap_ping_first``, bit 128 ``snap_first``, bits 127:0 ``snap_data``
   * - ``soundings.hex``
     - expected sounding records of 16 digits, in the order they are sent
   * - ``records_e0.hex`` to ``records_e3.hex``
     - each engine's detection record words, three a beam, for debugging
   * - ``snap_errors.hex``
     - the expected ``STATUS.SNAP_ERRORS`` after the last beat

The frames write the registers first, then the steering words 0 to 383 of
engines 0 to 3, then ``CONTROL.NORM_START`` of each engine. You must wait
until every engine's ``STATUS.NORM_BUSY`` reads 0 before you send the first
beat. The beats are offered in order, back to back.

Beam B points at THETA_START + B THETA_STEP (0xD555 and 0x0055, about -60 to
+59 degrees). The echo is a flat seabed, so its arrival snapshot grows with
the beam angle, and the cross-phase of the two half apertures ramps through
zero as it passes. To print one engine's intermediate values in one snapshot,
run ``python3 model/abf_model.py dump CASE --engine K --snapshot N``, where N
counts the snapshots that reach the engines from 0.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Pings
     - Snapshots
     - Phase
     - Amplitude
     - Invalid
     - Hold
     - Snapshot errors
"""

DESCRIPTIONS = {
    "workload": "three pings of 10, 12 and 9 snapshots back to back, seabed echo "
                "at three depths, steering vectors of unequal norm",
    "short_pings": "pings of 1, 2, 1, 2, 2 and 1 snapshots back to back, with "
                   "``LAMBDA`` of engine 2 written below its clamp",
    "zero_beams": "beams 69 and 255 with all-zero steering vectors, then three "
                  "one-snapshot pings of zeros, with ``INIT_SHIFT`` of engine 1 "
                  "written above its clamp",
    "long_ping": "one ping of 120 snapshots, quiet for 72, echo from snapshot 75 at "
                 "nadir, ``INIT_SHIFT`` 21",
    "framing": "beats before the first ping, a snapshot cut short by an early "
               "``snap_first``, three extra beats, a snapshot outside a ping, and "
               "random ping flags on beats other than the first",
}

README_TAIL = """
The columns Phase, Amplitude and Invalid count the soundings of each kind,
Hold counts engine snapshots that ran with the hold flag set, and Snapshot
errors is the expected ``STATUS.SNAP_ERRORS``. Each extra beat counts once, and
a cut snapshot or a snapshot outside a ping counts once. Beats that are
discarded after reset, before the first beat with ``snap_first`` and
``snap_ping_first``, are not counted.
"""


def write_readme(summaries):
    lines = [README_HEAD.format(command=COMMAND)]
    for name, summary in summaries:
        lines.append("   * - ``%s``\n" % name)
        lines.append("     - %s\n" % DESCRIPTIONS[name])
        for key in ("pings", "snapshots", "phase", "amplitude", "invalid", "hold", "snap_errors"):
            lines.append("     - %d\n" % summary[key])
    lines.append(README_TAIL)
    with open(os.path.join(CASES_DIRECTORY, "README.rst"), "w") as handle:
        handle.write("".join(lines))


def main():
    os.makedirs(CASES_DIRECTORY, exist_ok=True)
    summaries = []
    for name, build in CASES:
        print("generating %s" % name, flush=True)
        frames, beats = build()
        summary = write_case(name, frames, beats)
        print("  %(pings)d pings, %(snapshots)d snapshots, %(soundings)d soundings: "
              "%(phase)d phase, %(amplitude)d amplitude, %(invalid)d invalid, "
              "%(hold)d hold, %(snap_errors)d snapshot errors" % summary, flush=True)
        summaries.append((name, summary))
    write_readme(summaries)
    print("wrote %s" % os.path.normpath(CASES_DIRECTORY))
    return 0


if __name__ == "__main__":
    sys.exit(main())
