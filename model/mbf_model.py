#!/usr/bin/env python3
# =============================================================================
# mbf_model.py
# Bit-exact reference model of the micro-beamformer
# =============================================================================

import re
from pathlib import Path

# =============================================================================
# Sizes
# =============================================================================

H4 = ((1, 1, 1, 1),
      (1, -1, 1, -1),
      (1, 1, -1, -1),
      (1, -1, -1, 1))

ELEMENTS      = 16
CHANNELS      = 4
ZONE_SAMPLES  = 1024
STEP_SAMPLES  = 16
STEPS         = 64
PROFILE_WORDS = 256
WORD_MASK     = 0xFFFFFFFF

ROOT = Path(__file__).resolve().parent.parent


def fine_phases(package=ROOT / "rtl" / "mbf_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+FINE_PHASES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise SystemExit(f"FINE_PHASES not found in {package}")
    phases = int(match.group(1))
    if phases not in (4, 8, 16):
        raise SystemExit(f"FINE_PHASES = {phases} is outside 4, 8, 16")
    return phases


# =============================================================================
# Sample generator, mirrored by the testbench
# =============================================================================

MODE_UNIFORM   = 0
MODE_ECHO      = 1
MODE_FULLSCALE = 2


def mix(value):
    x = value & WORD_MASK
    x ^= x >> 16
    x = (x * 0x7FEB352D) & WORD_MASK
    x ^= x >> 15
    x = (x * 0x846CA68B) & WORD_MASK
    x ^= x >> 16
    return x


def sample_key(group, firing, element, t):
    return ((group & 0xFF) << 16) | ((firing & 3) << 14) | ((element & 15) << 10) | (t & 0x3FF)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sample(seed, mode, group, firing, element, t):
    if mode == MODE_FULLSCALE:
        # One pattern per 16-sample block in the first half keeps every delay
        # on the same extreme; the second half mixes patterns per sample.
        if t < 512:
            pattern = (t >> 4) & 7
        else:
            pattern = mix(mix(seed) ^ sample_key(group, 0, element, t)) & 7
        channel = pattern >> 1
        sign = 1 if pattern & 1 else -1
        return 2047 if sign * H4[firing][channel] > 0 else -2048
    value = signed(mix(mix(seed) ^ sample_key(group, firing, element, t)), 12)
    if mode == MODE_ECHO:
        value >>= t >> 8
    return value


# =============================================================================
# Delay codes
# =============================================================================

def delay_code(profile_byte, trim_byte):
    return min(255, max(0, (profile_byte & 0xFF) + signed(trim_byte, 8)))


def split_code(code, phases):
    bits = phases.bit_length() - 1
    return code >> 5, (code & 31) >> (5 - bits)


def step_codes(profile_words, trims):
    """Codes [step][element] from 256 profile words and 16 trim bytes."""
    codes = []
    for step in range(STEPS):
        row = []
        for element in range(ELEMENTS):
            word = profile_words[4 * step + element // 4]
            row.append(delay_code(word >> (8 * (element % 4)), trims[element]))
        codes.append(row)
    return codes


# =============================================================================
# Decode, interpolation and tile sums
# =============================================================================

def decoded_zone(seed, mode, group, element):
    zone = []
    for t in range(ZONE_SAMPLES):
        values = [sample(seed, mode, group, firing, element, t) for firing in range(4)]
        sums = tuple(sum(H4[f][k] * values[f] for f in range(4)) for k in range(CHANNELS))
        for value in sums:
            assert -8192 <= value <= 8190
        zone.append(sums)
    return zone


def parity(data, tile):
    return (bin(data).count("1") + bin(tile).count("1")) & 1


def element_value(near, far, code, phases):
    """yP of one element in each channel, from x[t-d] and x[t-d-1]."""
    bits = phases.bit_length() - 1
    fine = split_code(code, phases)[1]
    values = tuple(near[k] * phases + (far[k] - near[k]) * fine for k in range(CHANNELS))
    for value in values:
        assert -(1 << (13 + bits)) <= value < (1 << (13 + bits))
    return values


def tile_sum(values, phases):
    """Sum of four element values in each channel, as on sum_data."""
    bits = phases.bit_length() - 1
    sums = tuple(sum(value[k] for value in values) for k in range(CHANNELS))
    for value in sums:
        assert -(1 << (15 + bits)) <= value < (1 << (15 + bits))
    return sums


def group_words(seed, mode, group, codes, phases):
    """The 1,024 words of firing 3, as (data, zero_delay) pairs."""
    bits = phases.bit_length() - 1
    zones = [decoded_zone(seed, mode, group, element) for element in range(ELEMENTS)]
    zero = (0, 0, 0, 0)
    words = []
    for t in range(ZONE_SAMPLES):
        row = codes[t // STEP_SAMPLES]
        block = [0] * CHANNELS
        for tile in range(4):
            values = []
            for element in range(4 * tile, 4 * tile + 4):
                coarse = split_code(row[element], phases)[0]
                near = zones[element][t - coarse] if t - coarse >= 0 else zero
                far = zones[element][t - coarse - 1] if t - coarse - 1 >= 0 else zero
                values.append(element_value(near, far, row[element], phases))
            for k, value in enumerate(tile_sum(values, phases)):
                block[k] += value
        data = 0
        for k in range(CHANNELS):
            assert -(1 << (17 + bits)) <= block[k] < (1 << (17 + bits))
            out = (block[k] + (1 << (bits + 1))) >> (bits + 2)
            assert -32768 <= out <= 32760
            data |= (out & 0xFFFF) << (16 * k)
        zero_delay = all(split_code(code, phases) == (0, 0) for code in row)
        words.append((data, zero_delay))
    return words


# =============================================================================
# Start of a firing
# =============================================================================

# After a reset, cycles count from the one in which rst_n rises at the pin.
# The core leaves reset two edges later, so a trigger or strobe at the pins
# counts from cycle 1 on.
FIRST_COUNTED_CYCLE = 1


def first_strobe_cycle(rise, seen):
    """Cycle 0 of a firing, from the rise and the first strobe since reset.

    The strobes go on every four cycles from seen. That strobe only sets the
    phase, so the earliest start is the next one.
    """
    assert rise >= FIRST_COUNTED_CYCLE and seen >= FIRST_COUNTED_CYCLE
    cycle = max(rise, seen) + 4
    return cycle + (seen - cycle) % 4


# =============================================================================
# Pulser
# =============================================================================

def pulse_code_word(firing, groups, mask):
    word = 0
    for element in range(ELEMENTS):
        if (mask >> element) & 1:
            continue
        group = (groups >> (2 * element)) & 3
        word |= (1 if H4[firing][group] > 0 else 2) << (2 * element)
    return word


# =============================================================================
# Registers
# =============================================================================

CONTROL = 0x000
STATUS  = 0x004
TIMING  = 0x008
GROUPS  = 0x00C
MASK    = 0x010
TILE    = 0x014
TRIM0   = 0x020
PROFILE = 0x400

RESET_VALUES = {
    CONTROL:    0x00000000,
    STATUS:     0x00000000,
    TIMING:     0x00000100,
    GROUPS:     0xE4E4E4E4,
    MASK:       0x00000000,
    TILE:       0x00000000,
    TRIM0:      0x00000000,
    TRIM0 + 4:  0x00000000,
    TRIM0 + 8:  0x00000000,
    TRIM0 + 12: 0x00000000,
}

STATUS_BUSY         = 1 << 0
STATUS_SWAP_PENDING = 1 << 3
STATUS_ACTIVE_BANK  = 1 << 4
STATUS_SILENT       = 1 << 5
STATUS_OVERRUN      = 1 << 8
STATUS_STROBE_ERROR = 1 << 9

FAULT_NONE    = 0
FAULT_MISSING = 1
FAULT_EARLY   = 2
FAULT_LATE    = 3


def is_profile(address):
    return PROFILE <= address < PROFILE + 4 * PROFILE_WORDS


def is_mapped(address):
    return (address & 3) == 0 and (address in RESET_VALUES or is_profile(address))


class Settings:
    """Configuration registers, as written or as copied at a group start."""

    def __init__(self):
        self.pulse  = 0
        self.zone   = 1
        self.groups = 0xE4E4E4E4
        self.mask   = 0
        self.tile   = 0
        self.trims  = [0] * 4

    def copy(self):
        other = Settings()
        other.__dict__.update(self.__dict__)
        other.trims = list(self.trims)
        return other

    def trim_bytes(self):
        return [(self.trims[e // 4] >> (8 * (e % 4))) & 0xFF for e in range(ELEMENTS)]


class Firing:
    """Everything the testbench needs to drive and check one firing."""

    def __init__(self, **fields):
        self.__dict__.update(fields)


class Block:
    """Register and sequencer state of vryheid_mbf, advanced by events."""

    def __init__(self, phases):
        self.phases = phases
        self.banks = [[None] * PROFILE_WORDS, [None] * PROFILE_WORDS]
        self.group_id = 0
        self.reset_core()

    def reset_core(self):
        self.settings     = Settings()
        self.working      = Settings()
        self.active_bank  = 0
        self.swap_pending = False
        self.next_firing  = 0
        self.busy         = False
        self.silent       = False
        self.overrun      = False
        self.strobe_error = False
        self.group_profile = None
        self.group_mode   = MODE_UNIFORM

    # idle as the swap rule defines it
    def idle(self):
        return not self.busy and self.next_firing == 0

    # ---- APB ---------------------------------------------------------------

    def write(self, address, data):
        """Returns PSLVERR of a write."""
        data &= WORD_MASK
        if not is_mapped(address):
            return 1
        if is_profile(address):
            if self.swap_pending:
                return 1
            self.banks[1 - self.active_bank][(address - PROFILE) >> 2] = data
            return 0
        if address == CONTROL:
            if data & 1:
                if self.idle():
                    self.active_bank ^= 1
                else:
                    self.swap_pending = True
        elif address == STATUS:
            if data & STATUS_OVERRUN:
                self.overrun = False
            if data & STATUS_STROBE_ERROR:
                self.strobe_error = False
        elif address == TIMING:
            self.settings.pulse = data & 0xFF
            self.settings.zone = ((data >> 8) & 0xFF) or 1
        elif address == GROUPS:
            self.settings.groups = data
        elif address == MASK:
            self.settings.mask = data & 0xFFFF
        elif address == TILE:
            self.settings.tile = data & 0xF
        else:
            self.settings.trims[(address - TRIM0) >> 2] = data
        return 0

    def status(self):
        value = self.busy * STATUS_BUSY
        value |= (self.next_firing & 3) << 1
        value |= self.swap_pending * STATUS_SWAP_PENDING
        value |= self.active_bank * STATUS_ACTIVE_BANK
        value |= self.silent * STATUS_SILENT
        value |= self.overrun * STATUS_OVERRUN
        value |= self.strobe_error * STATUS_STROBE_ERROR
        return value

    def read(self, address):
        """Returns (data, PSLVERR); data None where the model cannot know it."""
        if not is_mapped(address):
            return 0, 1
        if is_profile(address):
            if self.swap_pending:
                return 0, 1
            return self.banks[1 - self.active_bank][(address - PROFILE) >> 2], 0
        s = self.settings
        values = {
            CONTROL: int(self.swap_pending),
            STATUS:  self.status(),
            TIMING:  s.pulse | (s.zone << 8),
            GROUPS:  s.groups,
            MASK:    s.mask,
            TILE:    s.tile,
        }
        if address in values:
            return values[address], 0
        return s.trims[(address - TRIM0) >> 2], 0

    # ---- sequencer ---------------------------------------------------------

    def start_firing(self, fault=FAULT_NONE, fault_cycle=0, mode=MODE_UNIFORM, seed=0):
        """A trigger that starts the next firing; returns its Firing record."""
        assert not self.busy
        firing = self.next_firing
        if firing == 0:
            self.working = self.settings.copy()
            if self.swap_pending:
                self.active_bank ^= 1
                self.swap_pending = False
            self.silent = False
            self.group_id += 1
            self.group_profile = list(self.banks[self.active_bank])
            self.group_mode = mode
        w = self.working
        silent = self.silent
        code = pulse_code_word(firing, w.groups, w.mask)
        pulse_last = w.pulse + 2 if w.pulse else 0
        word_count = ZONE_SAMPLES if firing == 3 and not silent else 0
        if fault != FAULT_NONE:
            self.strobe_error = True
            if not silent:
                pulse_last = min(pulse_last, fault_cycle + 3) if pulse_last else 0
                word_count = min(word_count, max(0, fault_cycle // 4 - w.zone))
            self.silent = True
        if silent:
            pulse_last = 0
        record = Firing(firing=firing, group=self.group_id, silent=silent,
                        code=code, pulse=w.pulse, zone=w.zone, pulse_last=pulse_last,
                        fault=fault, fault_cycle=fault_cycle, word_count=word_count,
                        tile=w.tile, mode=self.group_mode, words=None)
        if firing == 3 and not silent:
            assert None not in self.group_profile, "profile bank not fully written"
            codes = step_codes(self.group_profile, w.trim_bytes())
            record.words = group_words(seed, self.group_mode, self.group_id, codes, self.phases)
        self.busy = True
        return record

    def end_firing(self):
        if self.busy:
            self.busy = False
            self.next_firing = (self.next_firing + 1) & 3

    def trigger_while_busy(self):
        assert self.busy
        self.overrun = True


# =============================================================================
# Self-check
# =============================================================================

def self_check():
    for phases in (4, 8, 16):
        for pattern, expected in ((0, -32768), (3, 32760), (1, 32752), (2, -32760)):
            values = [2047 if (1 if pattern & 1 else -1) * H4[f][pattern >> 1] > 0 else -2048
                      for f in range(4)]
            x = sum(H4[f][pattern >> 1] * values[f] for f in range(4))
            bits = phases.bit_length() - 1
            total = 16 * x * phases
            assert (total + (1 << (bits + 1))) >> (bits + 2) == expected, (phases, pattern)
        codes = [[255] * ELEMENTS for _ in range(STEPS)]
        words = group_words(7, MODE_FULLSCALE, 1, codes, phases)
        assert len(words) == ZONE_SAMPLES
    assert delay_code(0x10, 0x80) == 0 and delay_code(0xF0, 0x7F) == 255
    assert split_code(0xFF, 8) == (7, 7) and split_code(0x3F, 4) == (1, 3)
    assert split_code(0x21, 16) == (1, 0) and split_code(0x23, 16) == (1, 1)
    assert first_strobe_cycle(1, 1) == 5 and first_strobe_cycle(2, 1) == 9
    assert first_strobe_cycle(1, 9) == 13 and first_strobe_cycle(4, 120) == 124
    print("model self-check passed")


if __name__ == "__main__":
    self_check()
