"""Bit-exact reference model of the NTFF accumulator."""

import argparse
import math

BANKS = 8
FACES = 6
SLOTS = 8
INDICES = 1024
RESEED_PERIOD = 1024

SAMPLE_BITS = 16
PHASOR_BITS = 18
SUM_BITS = 32
PHASOR_ONE = 1 << 16
PHASOR_MIN = -(1 << (PHASOR_BITS - 1))
PHASOR_MAX = (1 << (PHASOR_BITS - 1)) - 1
SUM_MIN = -(1 << (SUM_BITS - 1))
SUM_MAX = (1 << (SUM_BITS - 1)) - 1

# register offsets
ID = 0x000
CTRL = 0x004
STATUS = 0x008
STEP = 0x00C
ERROR = 0x010
OVERFLOW = 0x014
IRQ_STATUS = 0x018
IRQ_ENABLE = 0x01C
NFREQ_ACT = 0x020
SCALE = 0x024
CONFIG = 0x028
GEOM = 0x040
BASE = 0x060
MAP = 0x080
STEP_PHASOR = 0x100
SEED = 0x200

ID_VALUE = 0x4E544601
GEOM_RESET = 0x00020002
MAP_IDENTITY = 0x00FAC688

# CTRL commands
START = 1 << 0
STOP = 1 << 1
CLEAR = 1 << 2
ARM = 1 << 3

# STATUS bits
RUNNING = 1 << 0
SWEEP = 1 << 1
ARMED = 1 << 2
STOPPING = 1 << 3

# ERROR bits
START_RANGE = 1 << 0
START_UNARMED = 1 << 1
RESEED_UNARMED = 1 << 2
FRAMING = 1 << 3
ARM_LATE = 1 << 4

# IRQ_STATUS bits
IRQ_STEP_DONE = 1 << 0
IRQ_OVERFLOW = 1 << 1
IRQ_ERROR = 1 << 2

# seed tables, in register order
SEED_E_RE, SEED_E_IM, SEED_H_RE, SEED_H_IM = range(4)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    """Return the value clamped to [low, high] and whether it was clamped."""
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def average(a, b):
    return (a + b + 1) >> 1


def scale_product(product, scale):
    half = 1 << (scale - 1) if scale > 0 else 0
    return clamp((product + half) >> scale, SUM_MIN, SUM_MAX)


def accumulate(total, addend):
    return clamp(total + addend, SUM_MIN, SUM_MAX)


def rotate(current, step):
    """Return current x step in Q2.16 and whether either part was clamped."""
    a, b = current
    c, d = step
    re, re_clamped = clamp((a * c - b * d + (1 << 15)) >> 16, PHASOR_MIN, PHASOR_MAX)
    im, im_clamped = clamp((a * d + b * c + (1 << 15)) >> 16, PHASOR_MIN, PHASOR_MAX)
    return (re, im), re_clamped or im_clamped


def step_phasor(period):
    """Step phasor of a frequency with the given period in steps, rounded to Q2.16."""
    angle = -2.0 * math.pi / period
    return round(PHASOR_ONE * math.cos(angle)), round(PHASOR_ONE * math.sin(angle))


def pack_beat(sample):
    data = 0
    for position, component in enumerate(sample):
        data |= (component & 0xFFFF) << (16 * position)
    return data


def unpack_beat(data):
    return tuple(signed(data >> (16 * position), SAMPLE_BITS) for position in range(4))


def pack_sum(total):
    re, im = total
    return ((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF)


def face_points(samples):
    """Average a face of R rows x C samples into the (R-1) x (C-1) cell centres, row by row.

    E_u and H_v sit on the left edge of a cell and are averaged with the sample below,
    E_v and H_u sit on its top edge and are averaged with the sample to the right.
    """
    points = []
    for r in range(len(samples) - 1):
        for c in range(len(samples[r]) - 1):
            here = samples[r][c]
            below = samples[r + 1][c]
            right = samples[r][c + 1]
            points.append((
                average(here[0], below[0]),
                average(here[1], right[1]),
                average(here[2], right[2]),
                average(here[3], below[3]),
            ))
    return points


def face_updates(points, base, mapping, frequencies):
    """Yield (frequency, slot, bank, index, component, sample) in issue order."""
    for k in range(0, (len(points) + 1) // 2):
        pair = points[2 * k:2 * k + 2]
        for f in range(frequencies):
            index = base + k * frequencies + f
            for q, point in enumerate(pair):
                for component in range(4):
                    slot = 4 * q + component
                    yield f, slot, mapping[slot], index, component, point[component]


def face_figures(columns, rows, frequencies):
    points = (columns - 1) * (rows - 1)
    return 4 * points * frequencies, (points + 1) // 2 * frequencies


def step_figures(geometry, frequencies):
    """Updates and issue cycles of one step, for a list of (columns, rows) per face."""
    updates = 0
    cycles = 0
    for columns, rows in geometry:
        face_updates_count, face_cycles = face_figures(columns, rows, frequencies)
        updates += face_updates_count
        cycles += face_cycles
    return updates, cycles


def last_index(base, columns, rows, frequencies):
    pairs = ((columns - 1) * (rows - 1) + 1) // 2
    return base + pairs * frequencies - 1


class Accumulator:
    """Register-level model: every update is applied at once, in issue order.

    Sums start at zero here. The SRAMs do not, so a testbench clears them first.
    """

    def __init__(self, nfreq=8):
        self.nfreq = nfreq
        self.sums = [[[0, 0] for _ in range(INDICES)] for _ in range(BANKS)]
        self.reset()

    def reset(self):
        """Core reset: every register to its reset value, the sums kept."""
        self.frequencies = 1
        self.scale = 0
        self.geometry = [(2, 2)] * FACES
        self.base = [0] * FACES
        self.mapping = [list(range(SLOTS)) for _ in range(FACES)]
        self.step_table = [(0, 0)] * self.nfreq
        self.seeds = [[0] * 4 for _ in range(self.nfreq)]
        self.phasor_e = [(0, 0)] * self.nfreq
        self.phasor_h = [(0, 0)] * self.nfreq
        self.running = False
        self.stopping = False
        self.armed = False
        self.seed_step = 0
        self.step = 0
        self.error = 0
        self.overflow = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.faces_in_step = 0
        self.beat_taken = False

    # register port

    def read(self, offset):
        offset &= 0xFFC
        if offset == ID:
            return ID_VALUE
        if offset == STATUS:
            return (RUNNING * self.running) | (ARMED * self.armed) | (STOPPING * self.stopping)
        if offset == STEP:
            return self.step
        if offset == ERROR:
            return self.error
        if offset == OVERFLOW:
            return self.overflow
        if offset == IRQ_STATUS:
            return self.irq_status
        if offset == IRQ_ENABLE:
            return self.irq_enable
        if offset == NFREQ_ACT:
            return self.frequencies
        if offset == SCALE:
            return self.scale
        if offset == CONFIG:
            return self.nfreq
        face = (offset & 0x1F) >> 2
        if GEOM <= offset < GEOM + 4 * FACES:
            columns, rows = self.geometry[face]
            return (rows << 16) | columns
        if BASE <= offset < BASE + 4 * FACES:
            return self.base[face]
        if MAP <= offset < MAP + 4 * FACES:
            return sum(bank << (3 * slot) for slot, bank in enumerate(self.mapping[face]))
        return 0

    def write(self, offset, value):
        """Write a register. Returns False where the access is refused (apb_slverr)."""
        offset &= 0xFFC
        value &= 0xFFFFFFFF
        idle = not self.running
        face = (offset & 0x1F) >> 2

        if offset == CTRL:
            return self._command(value & 0xF, value >> 16)
        if offset == ERROR:
            self.error &= ~value
            return True
        if offset == OVERFLOW:
            self.overflow &= ~value
            return True
        if offset == IRQ_STATUS:
            self.irq_status &= ~value
            return True
        if offset == IRQ_ENABLE:
            self.irq_enable = value & 0x7
            return True

        if offset == NFREQ_ACT:
            frequencies = value & 0x1F
            if not idle or not 1 <= frequencies <= self.nfreq:
                return False
            self.frequencies = frequencies
            return True
        if offset == SCALE:
            if not idle:
                return False
            self.scale = value & 0x1F
            return True
        if GEOM <= offset < GEOM + 4 * FACES:
            columns = value & 0x1FF
            rows = (value >> 16) & 0x1FF
            if not idle or not (2 <= columns <= 256 and 2 <= rows <= 256):
                return False
            self.geometry[face] = (columns, rows)
            return True
        if BASE <= offset < BASE + 4 * FACES:
            if not idle:
                return False
            self.base[face] = value & 0x3FF
            return True
        if MAP <= offset < MAP + 4 * FACES:
            mapping = [(value >> (3 * slot)) & 0x7 for slot in range(SLOTS)]
            if not idle or sorted(mapping) != list(range(BANKS)):
                return False
            self.mapping[face] = mapping
            return True

        if STEP_PHASOR <= offset < STEP_PHASOR + 8 * 16:
            k = (offset - STEP_PHASOR) >> 3
            if not idle or k >= self.nfreq:
                return False
            re, im = self.step_table[k]
            part = signed(value, PHASOR_BITS)
            self.step_table[k] = (part, im) if offset & 0x4 == 0 else (re, part)
            return True
        if SEED <= offset < SEED + 16 * 16:
            k = (offset - SEED) >> 4
            if self.armed or k >= self.nfreq:
                return False
            self.seeds[k][(offset >> 2) & 0x3] = signed(value, PHASOR_BITS)
            return True

        # read-only and unmapped
        return False

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    # commands

    def _command(self, command, seed_step=0):
        if command == 0:
            return True
        if command & (command - 1):
            return False
        if command == START:
            return self._start()
        if command == STOP:
            return self._stop()
        if command == CLEAR:
            return self._clear()
        return self._arm(seed_step)

    def _arm(self, seed_step):
        if not self.running:
            if seed_step != 0:
                return False
        elif self.armed:
            return False
        elif seed_step * RESEED_PERIOD <= self.step:
            # the marker that ends step seed_step x 1024 - 1 has been sent
            self._set_error(ARM_LATE)
            return False
        self.armed = True
        self.seed_step = seed_step
        return True

    def _start(self):
        if self.running:
            return False
        frequencies = self.frequencies
        out_of_range = any(
            last_index(self.base[f], columns, rows, frequencies) > INDICES - 1
            for f, (columns, rows) in enumerate(self.geometry)
        )
        if out_of_range:
            self._set_error(START_RANGE)
        unarmed = not self.armed or self.seed_step != 0
        if unarmed:
            self._set_error(START_UNARMED)
        if out_of_range or unarmed:
            return False

        self._load_seeds()
        self.step = 0
        self.running = True
        self.stopping = False
        self.faces_in_step = 0
        self.beat_taken = False
        return True

    def _stop(self):
        if not self.running:
            return False
        if self.beat_taken:
            self.stopping = True
        else:
            self.running = False
        return True

    def _clear(self):
        if self.running:
            return False
        for bank in self.sums:
            for total in bank:
                total[0] = 0
                total[1] = 0
        return True

    def _load_seeds(self):
        for k in range(self.nfreq):
            e_re, e_im, h_re, h_im = self.seeds[k]
            self.phasor_e[k] = (e_re, e_im)
            self.phasor_h[k] = (h_re, h_im)
        self.armed = False

    def _set_error(self, bit):
        if not self.error & bit:
            self.irq_status |= IRQ_ERROR
        self.error |= bit

    def _set_overflow(self, bank):
        if not self.overflow & (1 << bank):
            self.irq_status |= IRQ_OVERFLOW
        self.overflow |= 1 << bank

    # convenience

    def configure(self, frequencies=None, scale=None, geometry=None, base=None, mapping=None):
        """Write the run configuration. geometry, base and mapping are lists with one entry per face."""
        accepted = []
        if frequencies is not None:
            accepted.append(self.write(NFREQ_ACT, frequencies))
        if scale is not None:
            accepted.append(self.write(SCALE, scale))
        for f, (columns, rows) in enumerate(geometry or []):
            accepted.append(self.write(GEOM + 4 * f, (rows << 16) | columns))
        for f, first in enumerate(base or []):
            accepted.append(self.write(BASE + 4 * f, first))
        for f, banks in enumerate(mapping or []):
            field = sum(bank << (3 * slot) for slot, bank in enumerate(banks))
            accepted.append(self.write(MAP + 4 * f, field))
        return all(accepted)

    def set_step_phasor(self, k, phasor):
        re = self.write(STEP_PHASOR + 8 * k, phasor[0])
        im = self.write(STEP_PHASOR + 8 * k + 4, phasor[1])
        return re and im

    def set_seeds(self, k, seed_e, seed_h):
        values = (seed_e[0], seed_e[1], seed_h[0], seed_h[1])
        return all([self.write(SEED + 16 * k + 4 * n, values[n]) for n in range(4)])

    def arm(self, seed_step=0):
        return self.write(CTRL, (seed_step << 16) | ARM)

    def start(self):
        return self.write(CTRL, START)

    def stop(self):
        return self.write(CTRL, STOP)

    def clear(self):
        return self.write(CTRL, CLEAR)

    # face port

    def feed_face(self, face, samples):
        """Take one face of R rows of C samples, each sample (E_u, E_v, H_u, H_v).

        Returns the number of updates issued.
        """
        if not self.running:
            raise RuntimeError("fs_ready is low: no run in progress")
        self.beat_taken = True
        face &= 0x7
        if face >= FACES:
            self._set_error(FRAMING)
            return 0

        columns, rows = self.geometry[face]
        if len(samples) != rows or any(len(row) != columns for row in samples):
            raise ValueError(f"face {face} must be {rows} rows of {columns} samples")

        issued = 0
        points = face_points(samples)
        for f, slot, bank, index, component, sample in face_updates(
            points, self.base[face], self.mapping[face], self.frequencies
        ):
            phasor = self.phasor_e[f] if component < 2 else self.phasor_h[f]
            self._update(bank, index, sample, phasor)
            issued += 1

        self.faces_in_step += 1
        if self.faces_in_step == FACES:
            self._end_step()
        return issued

    def feed_step(self, faces):
        """Take a step given as (face, samples) pairs in order of arrival."""
        return sum(self.feed_face(face, samples) for face, samples in faces)

    def _update(self, bank, index, sample, phasor):
        total = self.sums[bank][index]
        clamped = False
        for part in range(2):
            scaled, product_clamped = scale_product(sample * phasor[part], self.scale)
            total[part], sum_clamped = accumulate(total[part], scaled)
            clamped = clamped or product_clamped or sum_clamped
        if clamped:
            self._set_overflow(bank)

    def _end_step(self):
        reseed = (self.step + 1) % RESEED_PERIOD == 0
        if reseed and self.armed and self.seed_step * RESEED_PERIOD == self.step + 1:
            self._load_seeds()
        else:
            if reseed:
                self._set_error(RESEED_UNARMED)
            for k in range(self.nfreq):
                self.phasor_e[k] = rotate(self.phasor_e[k], self.step_table[k])[0]
                self.phasor_h[k] = rotate(self.phasor_h[k], self.step_table[k])[0]

        self.step = (self.step + 1) & 0xFFFFFFFF
        self.irq_status |= IRQ_STEP_DONE
        self.faces_in_step = 0
        self.beat_taken = False
        if self.stopping:
            self.running = False
            self.stopping = False

    # readout port

    def readout(self, address, clear=False):
        """Return the sum (real, imaginary) at {bank, index}, and zero it on a read-and-clear."""
        bank = (address >> 10) & 0x7
        total = self.sums[bank][address & 0x3FF]
        value = (total[0], total[1])
        if clear:
            total[0] = 0
            total[1] = 0
        return value

    def sum(self, bank, index):
        return tuple(self.sums[bank][index])

    def step_figures(self):
        return step_figures(self.geometry, self.frequencies)


def main():
    parser = argparse.ArgumentParser(description="Updates and issue cycles of one step.")
    parser.add_argument("--columns", type=int, default=9, help="samples per row of every face")
    parser.add_argument("--rows", type=int, default=9, help="rows of every face")
    parser.add_argument("--frequencies", type=int, default=5, help="active frequencies")
    args = parser.parse_args()

    updates, cycles = step_figures([(args.columns, args.rows)] * FACES, args.frequencies)
    print(f"updates {updates}")
    print(f"issue_cycles {cycles}")


if __name__ == "__main__":
    main()
