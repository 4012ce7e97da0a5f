#!/usr/bin/env python3
# vela-ABF reference model

import argparse
import os
import sys

CHANNELS = 12
BEAMS = 64
ENGINES = 4
BEATS_PER_SNAPSHOT = 24
P_WORDS = 78
S_MAX = 16383

DENOMINATOR_BASE = 384
NORM_BASE = 448
D_FLOOR = 1 << 19
DIAGONAL_MAX = (1 << 23) - 1
HOLD_LEVEL = 1 << 22

ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
INVERSE_GAIN = 39797

TOP_ID = 0x0ABF0001
ENGINE_ID_BASE = 0x0ABE0000
DEFAULT_LANES = 2

COMMAND_REGISTER_WRITE = 0
COMMAND_REGISTER_READ = 1
COMMAND_SRAM_WRITE = 2
COMMAND_SRAM_READ = 3


# Integer helpers

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def usat(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, bits):
    return value & ((1 << bits) - 1)


def msb_index(value):
    return value.bit_length() - 1


def recip(value):
    n = msb_index(value)
    mantissa = value >> (n - 15) if n >= 15 else value << (15 - n)
    return (1 << 31) // mantissa, n


def pack_recip(pair):
    r, n = pair
    return (n << 24) | r


def unpack_recip(word):
    return word & 0x1FFFF, (word >> 24) & 0x3F


def p_address(i, j):
    return 12 * i - i * (i - 1) // 2 + (j - i)


P_PAIRS = [(i, j) for i in range(CHANNELS) for j in range(i, CHANNELS)]


def unpack_complex(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_complex(re, im):
    return (field(re, 16) << 16) | field(im, 16)


def pack_p_word(re, im):
    return (field(re, 24) << 24) | field(im, 24)


# Registers

class EngineRegisters:
    def __init__(self, sector, lanes=DEFAULT_LANES):
        self.sector = sector
        self.lanes = lanes
        self.lam = 64881
        self.mu = 66198
        self.delta = 1
        self.init_shift = 16

    def write(self, address, data):
        if address == 0x04:
            self.lam = max(data & 0xFFFF, 0x8000)
        elif address == 0x08:
            self.mu = data & 0x1FFFF
        elif address == 0x0C:
            self.delta = data & 0xFF
        elif address == 0x10:
            self.init_shift = min(data & 0x1F, 22)
        else:
            return False
        return True

    def read(self, address):
        values = {
            0x00: ENGINE_ID_BASE + 16 * self.lanes + self.sector,
            0x04: self.lam,
            0x08: self.mu,
            0x0C: self.delta,
            0x10: self.init_shift,
            0x14: 0,
        }
        return values.get(address)


class TopRegisters:
    def __init__(self):
        self.theta_start = 0xD555
        self.theta_step = 0x0055
        self.s0_min = 0x100
        self.window = 0x10

    def write(self, address, data):
        if address == 0x04:
            self.theta_start = data & 0xFFFF
        elif address == 0x08:
            self.theta_step = data & 0xFFFF
        elif address == 0x0C:
            self.s0_min = data & 0xFFFFFFFF
        elif address == 0x10:
            self.window = data & 0x3FFF
        else:
            return False
        return True

    def read(self, address):
        values = {
            0x00: TOP_ID,
            0x04: self.theta_start,
            0x08: self.theta_step,
            0x0C: self.s0_min,
            0x10: self.window,
        }
        return values.get(address)


# Vectoring CORDIC

def cordic_vector(z_re, z_im):
    if z_re < 0:
        x, y, phi = -z_re, -z_im, -32768
    else:
        x, y, phi = z_re, z_im, 0
    for i in range(16):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            phi += ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            phi -= ATAN[i]
        phi = signed(phi, 16)
    return phi, x


# Rotating CORDIC

def cordic_rotate(radius, angle):
    x = rnd(radius * INVERSE_GAIN, 16)
    y = 0
    a = angle
    for i in range(16):
        if a >= 0:
            x, y = x - (y >> i), y + (x >> i)
            a -= ATAN[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            a += ATAN[i]
    return x, y


# Tracker state

class BeamTrack:
    __slots__ = ("s0", "s1", "phi_prev", "prev_valid", "n_zc", "phi_before",
                 "phi_after", "zc_valid", "a_zc")

    def __init__(self):
        self.s0 = 0
        self.s1 = 0
        self.phi_prev = 0
        self.prev_valid = 0
        self.n_zc = 0
        self.phi_before = 0
        self.phi_after = 0
        self.zc_valid = 0
        self.a_zc = 0

    def copy(self):
        other = BeamTrack()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other

    def words(self):
        word0 = self.s0 | (field(self.phi_prev, 16) << 36) | (self.prev_valid << 52)
        word1 = self.s1
        word2 = (self.n_zc | (field(self.phi_before, 16) << 14)
                 | (field(self.phi_after, 16) << 30) | (self.zc_valid << 46))
        word3 = self.a_zc
        return [word0, word1, word2, word3]

    def update(self, s, amplitude, phi):
        self.s0 = usat(self.s0 + amplitude, 36)
        self.s1 = usat(self.s1 + s * amplitude, 50)
        crossing = (self.prev_valid
                    and (self.phi_prev < 0) != (phi < 0)
                    and abs(phi - self.phi_prev) < (1 << 14))
        if crossing and (not self.zc_valid or amplitude > self.a_zc):
            self.n_zc = s
            self.phi_before = self.phi_prev
            self.phi_after = phi
            self.a_zc = amplitude
            self.zc_valid = 1
        self.phi_prev = phi
        self.prev_valid = 1

    def record(self, beam):
        word0 = (0 << 62) | (beam << 50) | self.s1
        word1 = (1 << 62) | (self.zc_valid << 50) | (self.n_zc << 36) | self.s0
        word2 = (2 << 62) | (field(self.phi_after, 16) << 16) | field(self.phi_before, 16)
        return [word0, word1, word2]


# Sector engine

class Engine:
    def __init__(self, sector, lanes=DEFAULT_LANES, hold_rule=True):
        self.sector = sector
        self.registers = EngineRegisters(sector, lanes)
        self.hold_rule = hold_rule
        self.steering = [0] * 512
        self.p_re = [0] * P_WORDS
        self.p_im = [0] * P_WORDS
        self.tracks = [BeamTrack() for _ in range(BEAMS)]
        self.s = 0
        self.c_shift = self.registers.init_shift
        self.hold = False

    def coefficient(self, beam, channel):
        word = self.steering[6 * beam + channel // 2]
        if channel % 2:
            word >>= 32
        return unpack_complex(word)

    def steering_vector(self, beam):
        return [self.coefficient(beam, i) for i in range(CHANNELS)]

    def norm_pass(self):
        for b in range(BEAMS):
            norm = 0
            for a_re, a_im in self.steering_vector(b):
                norm += rnd(a_re * a_re + a_im * a_im, 15)
            self.steering[NORM_BASE + b] = pack_recip(recip(max(norm, 1)))

    def full_p(self):
        re = [[0] * CHANNELS for _ in range(CHANNELS)]
        im = [[0] * CHANNELS for _ in range(CHANNELS)]
        for address, (i, j) in enumerate(P_PAIRS):
            re[i][j] = self.p_re[address]
            im[i][j] = self.p_im[address]
            re[j][i] = self.p_re[address]
            im[j][i] = -self.p_im[address]
        return re, im

    def ping_init(self):
        self.c_shift = self.registers.init_shift
        for address, (i, j) in enumerate(P_PAIRS):
            self.p_re[address] = (1 << self.c_shift) if i == j else 0
            self.p_im[address] = 0
        self.tracks = [BeamTrack() for _ in range(BEAMS)]
        for b in range(BEAMS):
            r_norm, n_norm = unpack_recip(self.steering[NORM_BASE + b])
            if n_norm + self.c_shift < 19:
                word = (1 << 16, 19)
            else:
                word = (r_norm, n_norm + self.c_shift)
            self.steering[DENOMINATOR_BASE + b] = pack_recip(word)

    def snapshot(self, words, ping_first, ping_last, trace=None):
        """Run one snapshot on the engine's 24 sample words.

        Returns the 192 detection record words in the last snapshot of a
        ping, else None. When trace is a dict it is filled with the
        intermediate values of this snapshot.
        """
        lam = self.registers.lam
        mu = self.registers.mu
        delta = self.registers.delta

        x_a = [unpack_complex(words[2 * i]) for i in range(CHANNELS)]
        x_b = [unpack_complex(words[2 * i + 1]) for i in range(CHANNELS)]

        # Start the ping
        if ping_first:
            self.s = 0
            self.ping_init()
        else:
            self.s = min(self.s + 1, S_MAX)
        s = self.s

        # Run pass 1
        p_re, p_im = self.full_p()
        hold = any(self.p_re[p_address(i, i)] >= HOLD_LEVEL for i in range(CHANNELS))
        if not self.hold_rule:
            hold = False
        self.hold = hold
        k_a = []
        k_b = []
        for i in range(CHANNELS):
            row_re = p_re[i]
            row_im = p_im[i]
            for x, k in ((x_a, k_a), (x_b, k_b)):
                acc_re = 0
                acc_im = 0
                for j in range(CHANNELS):
                    xr, xi = x[j]
                    acc_re += row_re[j] * xr - row_im[j] * xi
                    acc_im += row_re[j] * xi + row_im[j] * xr
                k.append((sat(rnd(acc_re, 10), 32), sat(rnd(acc_im, 10), 32)))

        # Form the gain and the scaled gain
        g = 0
        for i in range(CHANNELS):
            g += x_a[i][0] * k_a[i][0] + x_a[i][1] * k_a[i][1]
        gamma_floor = lam << 14
        gamma_raw = gamma_floor + g
        gamma = max(gamma_raw, gamma_floor)
        rg, ng = recip(gamma)
        q = [(sat(rnd(kr * rg, ng - 14), 32), sat(rnd(ki * rg, ng - 14), 32))
             for kr, ki in k_a]

        # Update P in pass 2
        for address, (i, j) in enumerate(P_PAIRS):
            qr, qi = q[i]
            kr, ki = k_a[j]
            t_re = sat(rnd(qr * kr + qi * ki, 20), 26)
            t_im = sat(rnd(qi * kr - qr * ki, 20), 26)
            u_re = self.p_re[address] - t_re
            u_im = self.p_im[address] - t_im
            if hold:
                v_re, v_im = u_re, u_im
            else:
                v_re, v_im = rnd(u_re * mu, 16), rnd(u_im * mu, 16)
            if i == j:
                if not hold:
                    v_re += delta
                self.p_re[address] = min(max(v_re, 1), DIAGONAL_MAX)
                self.p_im[address] = 0
            else:
                self.p_re[address] = sat(v_re, 24)
                self.p_im[address] = sat(v_im, 24)

        # Form the beams and track them
        records = [] if ping_last else None
        beam_trace = []
        for b in range(BEAMS):
            a = self.steering_vector(b)
            r_d, n_d = unpack_recip(self.steering[DENOMINATOR_BASE + b])
            hsum = []
            y = []
            for k in (k_a, k_b):
                acc_re = 0
                acc_im = 0
                for i in range(CHANNELS):
                    ar, ai = a[i]
                    kr, ki = k[i]
                    acc_re += ar * kr + ai * ki
                    acc_im += ar * ki - ai * kr
                h_re = sat(rnd(acc_re, 15), 36)
                h_im = sat(rnd(acc_im, 15), 36)
                hsum.append((h_re, h_im))
                y.append((sat(rnd(h_re * r_d, n_d - 9), 20), sat(rnd(h_im * r_d, n_d - 9), 20)))
            (ya_re, ya_im), (yb_re, yb_im) = y
            z_re = sat(rnd(ya_re * yb_re + ya_im * yb_im, 8), 32)
            z_im = sat(rnd(ya_im * yb_re - ya_re * yb_im, 8), 32)
            phi, magnitude = cordic_vector(z_re, z_im)
            amplitude = min(magnitude >> 14, (1 << 20) - 1)
            # Send the last snapshot's state as the record without writing it back.
            track = self.tracks[b]
            if ping_last:
                track = track.copy()
            track.update(s, amplitude, phi)
            if ping_last:
                records.extend(track.record(b))
            if trace is not None:
                beam_trace.append({
                    "hsum_a": hsum[0], "hsum_b": hsum[1],
                    "y_a": y[0], "y_b": y[1],
                    "denominator_word": (r_d, n_d),
                    "z": (z_re, z_im), "phi": phi, "magnitude": magnitude,
                    "amplitude": amplitude, "track": track.words(),
                })

        # Refresh one group of denominators
        group = s % 8
        d_trace = []
        p_re, p_im = self.full_p()
        for b in range(8 * group, 8 * group + 8):
            a = self.steering_vector(b)
            d = 0
            for i in range(CHANNELS):
                ar_i, ai_i = a[i]
                d += p_re[i][i] * rnd(ar_i * ar_i + ai_i * ai_i, 15)
                cross = 0
                for j in range(i + 1, CHANNELS):
                    ar_j, ai_j = a[j]
                    w_re = rnd(ar_i * ar_j + ai_i * ai_j, 15)
                    w_im = rnd(ar_i * ai_j - ai_i * ar_j, 15)
                    cross += p_re[i][j] * w_re - p_im[i][j] * w_im
                d += 2 * cross
            word = recip(max(d, D_FLOOR))
            self.steering[DENOMINATOR_BASE + b] = pack_recip(word)
            d_trace.append((b, d, word))

        if trace is not None:
            trace.update({
                "sector": self.sector, "s": s, "ping_first": ping_first,
                "ping_last": ping_last, "x_a": x_a, "x_b": x_b,
                "lambda": lam, "mu": mu, "delta": delta, "c_shift": self.c_shift,
                "hold": hold, "k_a": k_a, "k_b": k_b, "g": g,
                "gamma_raw": gamma_raw, "gamma": gamma, "recip_gamma": (rg, ng),
                "q": q, "p_re": list(self.p_re), "p_im": list(self.p_im),
                "beams": beam_trace, "denominators": d_trace,
            })
        return records


# Snapshot store framing

class SnapshotStore:
    def __init__(self):
        self.waiting_after_reset = True
        self.ping_open = False
        self.collecting = False
        self.discarding = False
        self.beats = []
        self.flags = (0, 0)
        self.snap_errors = 0

    def beat(self, data, first, ping_first, ping_last):
        """Take one beat. Returns (words, ping_first, ping_last) when a
        snapshot is complete and goes to the engines, else None.

        Each extra beat counts as one error, and a cut snapshot or a
        snapshot outside a ping counts once. A ping opens and closes only
        with a complete snapshot.
        """
        if first:
            if self.collecting and self.beats:
                self.snap_errors += 1
            self.collecting = False
            self.discarding = False
            self.beats = []
            if self.waiting_after_reset:
                if not ping_first:
                    return None
                self.waiting_after_reset = False
            if ping_first or self.ping_open:
                self.collecting = True
                self.flags = (ping_first, ping_last)
            else:
                self.snap_errors += 1
                self.discarding = True
                return None
        elif not self.collecting:
            if not self.waiting_after_reset and not self.discarding:
                self.snap_errors += 1
            return None

        self.beats.append(data)
        if len(self.beats) < BEATS_PER_SNAPSHOT:
            return None
        words = []
        for beat_data in self.beats:
            for part in range(4):
                words.append((beat_data >> (32 * part)) & 0xFFFFFFFF)
        self.collecting = False
        self.beats = []
        ping_first, ping_last = self.flags
        if ping_first:
            self.ping_open = True
        if ping_last:
            self.ping_open = False
        return words, ping_first, ping_last


# Merge unit

def file_record(words, top):
    s1 = words[0] & ((1 << 50) - 1)
    s0 = words[1] & ((1 << 36) - 1)
    n_zc = (words[1] >> 36) & 0x3FFF
    zc_valid = (words[1] >> 50) & 1
    phi_before = signed(words[2], 16)
    phi_after = signed(words[2] >> 16, 16)
    if s0 == 0 or s0 < top.s0_min:
        return 0
    if zc_valid and abs(n_zc * s0 - s1) <= top.window * s0:
        d = abs(phi_before - phi_after)
        denominator = d
        numerator = (n_zc - 1) * d + abs(phi_before)
        phase = 1
    else:
        e = max(0, msb_index(s0) - 23)
        denominator = s0 >> e
        numerator = s1 >> e
        phase = 0
    return (1 << 63) | (phase << 62) | (field(denominator, 24) << 38) | field(numerator, 38)


def beam_angle(beam, top):
    theta = signed(top.theta_start + beam * top.theta_step, 16)
    return min(max(theta, -16384), 16384)


def sounding(beam, filed, top):
    if not filed >> 63:
        return beam << 54
    phase = (filed >> 62) & 1
    denominator = (filed >> 38) & 0xFFFFFF
    numerator = filed & ((1 << 38) - 1)
    radius = min((16 * numerator) // denominator, (1 << 18) - 1)
    depth, across = cordic_rotate(radius, beam_angle(beam, top))
    return ((1 << 63) | (phase << 62) | (beam << 54)
            | (field(depth, 24) << 24) | field(across, 24))


def merge(records, top):
    """records[k] holds engine k's 192 record words of one ping."""
    filed = [0] * (ENGINES * BEAMS)
    for k in range(ENGINES):
        words = records[k]
        for index in range(BEAMS):
            record = words[3 * index:3 * index + 3]
            beam = 64 * k + ((record[0] >> 50) & 0x3F)
            filed[beam] = file_record(record, top)
    return [sounding(beam, filed[beam], top) for beam in range(ENGINES * BEAMS)]


# Whole block

def make_frame(command, node, address, data):
    return (((command << 6) | (node << 3)) << 88) | (address << 72) | field(data, 64)


def parse_frame(frame):
    byte0 = (frame >> 88) & 0xFF
    return byte0 >> 6, (byte0 >> 3) & 7, (frame >> 72) & 0xFFFF, frame & ((1 << 64) - 1)


def make_beat(data, first=0, ping_first=0, ping_last=0):
    return (ping_last << 130) | (ping_first << 129) | (first << 128) | data


def parse_beat(beat):
    return (beat & ((1 << 128) - 1), (beat >> 128) & 1, (beat >> 129) & 1,
            (beat >> 130) & 1)


class Block:
    def __init__(self, lanes=DEFAULT_LANES, hold_rule=True):
        self.top = TopRegisters()
        self.engines = [Engine(k, lanes, hold_rule) for k in range(ENGINES)]
        self.store = SnapshotStore()
        self.soundings = []
        self.pings = 0
        self.snapshots = 0
        self.records = []
        self.sram_rdata = [0] * ENGINES
        self.hold_snapshots = [0] * ENGINES

    def frame(self, frame):
        """Apply one ring frame; returns read data for reads, else None."""
        command, node, address, data = parse_frame(frame)
        if node == 0:
            if command == COMMAND_REGISTER_WRITE:
                self.top.write(address, data & 0xFFFFFFFF)
            elif command == COMMAND_REGISTER_READ:
                if address == 0x14:
                    return min(self.store.snap_errors, 0xFFFF)
                if address == 0x18:
                    return self.pings & 0xFFFFFFFF
                return self.top.read(address)
            return None
        if node > ENGINES:
            return None
        engine = self.engines[node - 1]
        if command == COMMAND_REGISTER_WRITE:
            if address == 0x14:
                if data & 1:
                    engine.norm_pass()
            else:
                engine.registers.write(address, data & 0xFFFFFFFF)
        elif command == COMMAND_REGISTER_READ:
            if address == 0x1C:
                return self.sram_rdata[node - 1] >> 32
            if address == 0x20:
                return self.sram_rdata[node - 1] & 0xFFFFFFFF
            if address == 0x18:
                return int(engine.hold) << 1
            return engine.registers.read(address)
        elif command == COMMAND_SRAM_WRITE and address < 512:
            engine.steering[address] = data
        elif command == COMMAND_SRAM_READ and address < 512:
            self.sram_rdata[node - 1] = engine.steering[address]
        return None

    def beat(self, beat, traces=None):
        """Offer one beat. traces, if given, maps an engine number to a
        callback that returns a dict to fill for this snapshot, or None."""
        data, first, ping_first, ping_last = parse_beat(beat)
        taken = self.store.beat(data, first, ping_first, ping_last)
        if taken is None:
            return
        words, ping_first, ping_last = taken
        records = []
        for k, engine in enumerate(self.engines):
            trace = None
            if traces and k in traces:
                trace = traces[k](self.snapshots)
            records.append(engine.snapshot(words[24 * k:24 * k + 24], ping_first,
                                           ping_last, trace))
        self.snapshots += 1
        for k, engine in enumerate(self.engines):
            self.hold_snapshots[k] += engine.hold
        if ping_last:
            self.records.append(records)
            self.soundings.extend(merge(records, self.top))
            self.pings += 1

    def run(self, frames, beats, traces=None):
        for frame in frames:
            self.frame(frame)
        for beat in beats:
            self.beat(beat, traces)
        return self.soundings


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def case_directory(name):
    if os.path.isdir(name):
        return name
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    return os.path.join(root, name)


def run_case(name, traces=None, hold_rule=True):
    directory = case_directory(name)
    frames = read_hex(os.path.join(directory, "config.hex"))
    beats = read_hex(os.path.join(directory, "beats.hex"))
    block = Block(hold_rule=hold_rule)
    block.run(frames, beats, traces)
    return block


def engine_trace(name, engine, snapshot):
    """Intermediate values of one engine in the given snapshot, counted
    from 0 over the snapshots that reach the engines."""
    found = {}

    def want(index):
        if index != snapshot:
            return None
        found["trace"] = {"snapshot": index}
        return found["trace"]

    block = run_case(name, {engine: want})
    if "trace" not in found:
        raise SystemExit("snapshot %d not reached, the case has %d"
                         % (snapshot, block.snapshots))
    return found["trace"]


# Dump

def complex_text(pair):
    return "(%d, %d)" % pair


def print_trace(trace):
    print("snapshot %d  engine %d  s %d  ping_first %d  ping_last %d"
          % (trace["snapshot"], trace["sector"], trace["s"], trace["ping_first"],
             trace["ping_last"]))
    print("lambda %d  mu %d  delta %d  c_shift %d"
          % (trace["lambda"], trace["mu"], trace["delta"], trace["c_shift"]))
    print("hold %d" % trace["hold"])
    print()
    print("%-3s %-26s %-26s %-26s %-26s" % ("i", "x_A", "x_B", "k_A", "k_B"))
    for i in range(CHANNELS):
        print("%-3d %-26s %-26s %-26s %-26s"
              % (i, complex_text(trace["x_a"][i]), complex_text(trace["x_b"][i]),
                 complex_text(trace["k_a"][i]), complex_text(trace["k_b"][i])))
    print()
    print("g %d  gamma %d (0x%x)  rg %d  ng %d"
          % (trace["g"], trace["gamma"], trace["gamma"], *trace["recip_gamma"]))
    for i in range(CHANNELS):
        print("q(%d) %s" % (i, complex_text(trace["q"][i])))
    print()
    print("P after pass 2 (address, i, j, real, imaginary, word)")
    for address, (i, j) in enumerate(P_PAIRS):
        re = trace["p_re"][address]
        im = trace["p_im"][address]
        print("%2d %2d %2d %9d %9d %012x" % (address, i, j, re, im, pack_p_word(re, im)))
    print()
    print("beams (b, hsum_A, hsum_B, rD nD, y_A, y_B, z, phi, A)")
    for b, beam in enumerate(trace["beams"]):
        print("%2d %s %s %d %d %s %s %s %d %d"
              % (b, complex_text(beam["hsum_a"]), complex_text(beam["hsum_b"]),
                 beam["denominator_word"][0], beam["denominator_word"][1],
                 complex_text(beam["y_a"]), complex_text(beam["y_b"]),
                 complex_text(beam["z"]), beam["phi"], beam["amplitude"]))
    print()
    print("tracker words after the update (b, word 0 to 3)")
    for b, beam in enumerate(trace["beams"]):
        print("%2d %s" % (b, " ".join("%016x" % word for word in beam["track"])))
    print()
    print("denominators written (b, D, r, n, word)")
    for b, d, word in trace["denominators"]:
        print("%2d %d %d %d %08x" % (b, d, word[0], word[1], pack_recip(word)))


def command_dump(arguments):
    trace = engine_trace(arguments.case, arguments.engine, arguments.snapshot)
    print_trace(trace)


def command_check(arguments):
    directory = case_directory(arguments.case)
    print("running %s" % directory)
    block = run_case(arguments.case)
    expected = read_hex(os.path.join(directory, "soundings.hex"))
    if block.soundings != expected:
        print("FAIL: %d soundings from the model, %d in the case"
              % (len(block.soundings), len(expected)))
        return 1
    print("%d snapshots, %d pings, %d soundings match"
          % (block.snapshots, block.pings, len(expected)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="vela-ABF reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="print one engine's values in one snapshot")
    dump.add_argument("case", help="case name under tests/cases, or a folder")
    dump.add_argument("--engine", type=int, default=0)
    dump.add_argument("--snapshot", type=int, default=0)
    check = commands.add_parser("check", help="run a case and compare its soundings")
    check.add_argument("case")
    arguments = parser.parse_args()
    if arguments.command == "dump":
        command_dump(arguments)
        return 0
    return command_check(arguments)


if __name__ == "__main__":
    sys.exit(main())
