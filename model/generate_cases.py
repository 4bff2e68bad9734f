#!/usr/bin/env python3
# =============================================================================
# generate_cases.py
# Testbench scripts and expected results of the block and the tile
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mbf_model as model

COMMAND = "python3 model/generate_cases.py"

# =============================================================================
# Script records
# =============================================================================

OP_END            = 0x00
OP_HEADER         = 0x01
OP_WRITE          = 0x10
OP_READ           = 0x11
OP_WAIT           = 0x20
OP_AT             = 0x21
OP_IDLE           = 0x22
OP_SETTLE         = 0x23
OP_FIRE           = 0x30
OP_TRIGGER        = 0x31
OP_RESET          = 0x40
OP_XFER           = 0x41
OP_FIRST          = 0x42
OP_SETUP_IN_RESET = 0x43
OP_STROBE_SHIFT   = 0x50

RESET_CORE = 1
RESET_APB  = 2
RESET_BOTH = 3

# Upper bounds in clk cycles, used only to place waits and size the watchdog
TRANSFER_CYCLES = 36
SETTLE_CYCLES   = 24
RESET_CYCLES    = 20
CLK_PS          = 9708


def firing_length(zone):
    return 4 * (zone + 1023) + 4


def pack_trims(trims):
    words = []
    for n in range(4):
        word = 0
        for j in range(4):
            word |= (trims[4 * n + j] & 0xFF) << (8 * j)
        words.append(word)
    return words


def pack_codes(codes):
    words = []
    for step in range(model.STEPS):
        for tile in range(4):
            word = 0
            for j in range(4):
                word |= (codes[step][4 * tile + j] & 0xFF) << (8 * j)
            words.append(word)
    return words


class Case:
    """One testbench run: its script, its expected words and the model state."""

    def __init__(self, name, seed, phases, figures=False):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.block = model.Block(phases)
        self.phases = phases
        self.figures = figures
        self.strobe_phase = self.rng.randrange(4)
        self.records = []
        self.words = []
        self.position = None
        self.elapsed = 200
        self.firing_end = None
        self.in_reset = False
        self.first_strobe = None

    # ---- bookkeeping -------------------------------------------------------

    def record(self, op, *fields):
        fields = list(fields) + [0] * (7 - len(fields))
        self.records.append([op] + [value & model.WORD_MASK for value in fields])

    def advance(self, cycles):
        self.elapsed += cycles
        if self.position is not None:
            self.position += cycles

    # ---- APB ---------------------------------------------------------------

    def write(self, address, data, expect_error=None):
        if self.in_reset:
            error = 1
        else:
            error = self.block.write(address, data)
        if expect_error is not None:
            assert error == expect_error, (self.name, hex(address))
        self.record(OP_WRITE, address, data, error)
        self.advance(TRANSFER_CYCLES)

    def read(self, address, mask=model.WORD_MASK):
        if self.in_reset:
            data, error = 0, 1
        else:
            data, error = self.block.read(address)
        if data is None:
            data, mask = 0, 0
        self.record(OP_READ, address, data & mask, mask, error)
        self.advance(TRANSFER_CYCLES)
        return data, error

    def read_status(self, mask=model.WORD_MASK):
        return self.read(model.STATUS, mask)

    def configure(self, pulse, zone, groups, mask, tile, trims):
        self.write(model.TIMING, pulse | (zone << 8))
        self.write(model.GROUPS, groups)
        self.write(model.MASK, mask)
        self.write(model.TILE, tile)
        for n, word in enumerate(pack_trims(trims)):
            self.write(model.TRIM0 + 4 * n, word)

    def fill_profile(self, words, first=0, count=model.PROFILE_WORDS):
        for index in range(first, first + count):
            self.write(model.PROFILE + 4 * index, words[index])

    def swap(self):
        self.write(model.CONTROL, 1)

    # ---- time --------------------------------------------------------------

    def wait(self, cycles):
        self.record(OP_WAIT, cycles)
        self.advance(cycles)

    def at(self, cycle):
        assert self.position is not None and self.position <= cycle, \
            (self.name, "late for", cycle, self.position)
        self.record(OP_AT, cycle)
        self.elapsed += cycle - self.position
        self.position = cycle

    def idle(self, extra=0):
        self.record(OP_IDLE, extra)
        if self.firing_end is not None and self.block.busy:
            target = self.firing_end + 1 + extra
            if self.position < target:
                self.elapsed += target - self.position
                self.position = target
        self.block.end_firing()

    def settle(self):
        self.record(OP_SETTLE)
        self.advance(SETTLE_CYCLES + RESET_CYCLES)
        self.in_reset = False

    # ---- firings -----------------------------------------------------------

    def fire(self, phase=None, hold=3, mode=model.MODE_UNIFORM, fault=model.FAULT_NONE,
             fault_cycle=0, rephase=False, rise_ps=0, absolute=None, after_reset=None):
        if phase is None:
            phase = self.rng.randrange(4)
        if absolute is not None:
            assert self.position <= absolute, (self.name, "late for trigger", absolute)
            self.elapsed += absolute - self.position
            phase = absolute % 4

        # rise to the first strobe
        if after_reset is not None:
            assert self.first_strobe is not None, (self.name, "no strobe placed after the reset")
            start = model.first_strobe_cycle(after_reset, self.first_strobe) - after_reset
            self.elapsed += after_reset + start
        else:
            start = model.first_strobe_cycle(4 + phase, 4) - 4 - phase
        offset = after_reset if after_reset is not None else absolute

        firing = self.block.start_firing(fault, fault_cycle, mode, self.seed)
        base = len(self.words)
        for t in range(firing.word_count):
            data, zero_delay = firing.words[t]
            self.words.append((data, firing.tile, zero_delay))
        flags = (phase | (hold << 4) | (1 << 8) | (firing.silent << 9)
                 | ((firing.word_count > 0) << 10) | ((absolute is not None) << 11)
                 | (firing.firing << 12) | ((firing.group & 0xFF) << 16) | (firing.mode << 24)
                 | ((after_reset is not None) << 28))
        timing = firing.pulse | (firing.zone << 8) | (firing.pulse_last << 16)
        fault_field = fault | (rephase << 4) | (start << 8) | (fault_cycle << 16)
        self.record(OP_FIRE, flags, firing.code, timing, fault_field, base,
                    firing.word_count, rise_ps | (((offset or 0) & 0xFFFF) << 16))
        self.elapsed += 8 + hold
        self.position = hold - start
        self.firing_end = firing_length(firing.zone) - 1
        return firing

    def trigger_busy(self, phase=None, hold=3, absolute=None, rise_ps=0):
        if phase is None:
            phase = self.rng.randrange(4)
        if absolute is not None:
            assert self.position <= absolute, (self.name, "late for trigger", absolute)
            self.elapsed += absolute - self.position
            self.position = absolute
        else:
            assert self.position + 12 < self.firing_end, (self.name, "trigger after the firing")
        self.block.trigger_while_busy()
        flags = phase | (hold << 4) | ((absolute is not None) << 11)
        self.record(OP_FIRE, flags, 0, 0, 0, 0, 0, rise_ps | (((absolute or 0) & 0xFFFF) << 16))
        self.advance(8 + hold)

    def trigger_level(self, level):
        assert self.in_reset or level == 0
        self.record(OP_TRIGGER, level)

    def strobe_shift(self, delay):
        assert not self.block.busy
        self.record(OP_STROBE_SHIFT, delay)
        self.advance(8)

    def group(self, mode, hooks=None, phases=None, faults=None, first_idle=True):
        hooks = hooks or {}
        faults = faults or {}
        firings = []
        for f in range(4):
            if f or first_idle:
                self.idle(0)
            phase = None if phases is None else phases[f]
            fault = faults.get(f, (model.FAULT_NONE, 0, False))
            firings.append(self.fire(phase=phase, mode=mode, fault=fault[0],
                                     fault_cycle=fault[1], rephase=fault[2]))
            for hook in hooks.get(f, []):
                hook()
        return firings

    # ---- resets ------------------------------------------------------------

    def reset(self, which, anchor=None, phase_ps=0, length_ps=0, nonblocking=False,
              hold_bus=False, first_strobe=None, quiet=False):
        """first_strobe places the strobes, counted from the release of rst_n.
        With quiet, no strobe comes between the fall of rst_n and that one."""
        assert first_strobe is None or (which & RESET_CORE and not nonblocking)
        assert first_strobe is not None or not quiet
        flags = (which | (nonblocking << 2) | (hold_bus << 3) | ((anchor is not None) << 4)
                 | ((first_strobe is not None) << 5) | (quiet << 6))
        if anchor is not None:
            assert self.position <= anchor, (self.name, "late for reset", anchor)
            self.elapsed += anchor - self.position
            self.position = anchor
        self.record(OP_RESET, flags, anchor or 0, phase_ps, length_ps, first_strobe or 0)
        if which & RESET_CORE:
            self.block.reset_core()
            self.firing_end = None
            self.first_strobe = first_strobe
        if nonblocking:
            self.in_reset = bool(which & RESET_CORE)
            self.advance(2)
        else:
            self.advance(RESET_CYCLES + max(length_ps, 0) // CLK_PS)

    def xfer(self, address, new, which, offset_ps):
        """A write crossed by a reset; afterwards the location is rewritten."""
        assert not (which & RESET_CORE) or self.block.active_bank == 0 or not model.is_profile(address)
        old, error = self.block.read(address)
        assert error == 0 and old is not None
        if which & RESET_CORE:
            self.block.reset_core()
            self.firing_end = None
            if not model.is_profile(address):
                old = model.RESET_VALUES[address]
        self.record(OP_XFER, address, new, old, which, offset_ps)
        self.advance(4 * TRANSFER_CYCLES + RESET_CYCLES + SETTLE_CYCLES)
        self.write(address, new)

    def first_access(self, which, address, data, phase_ps=0):
        """An access in the first pclk cycle after a reset ends."""
        if which & RESET_CORE:
            self.block.reset_core()
            self.firing_end = None
        prior, error = self.block.read(address)
        assert error == 0 and prior is not None
        self.record(OP_FIRST, which, address, data, prior, phase_ps)
        self.advance(3 * TRANSFER_CYCLES + RESET_CYCLES + SETTLE_CYCLES)
        if which & RESET_CORE:
            self.write(address, data)
        else:
            self.block.write(address, data)

    def setup_in_reset(self, address, data):
        self.block.write(address, data)
        self.record(OP_SETUP_IN_RESET, address, data)
        self.advance(2 * TRANSFER_CYCLES + RESET_CYCLES)

    # ---- output ------------------------------------------------------------

    def finish(self, directory):
        self.record(OP_END)
        watchdog = 2 * self.elapsed + 20000
        header = [OP_HEADER, self.phases, self.seed, watchdog, len(self.records) + 1,
                  len(self.words), int(self.figures), self.strobe_phase]
        lines = [f"// Generated by {COMMAND}; run '{self.name}', "
                 f"FINE_PHASES {self.phases}; do not edit"]
        for fields in [header] + self.records:
            lines.append("".join(f"{value:08x}" for value in fields))
        (directory / f"{self.name}.script.hex").write_text("\n".join(lines) + "\n")
        lines = [lines[0]]
        for data, tile, zero_delay in self.words or [(0, 0, False)]:
            lines.append(f"{(int(zero_delay) << 68) | (tile << 64) | data:018x}")
        (directory / f"{self.name}.words.hex").write_text("\n".join(lines) + "\n")
        return len(self.records) + 1, len(self.words), self.elapsed


# =============================================================================
# Settings and profiles
# =============================================================================

def random_trims(rng, low, high):
    return [rng.randint(low, high) for _ in range(model.ELEMENTS)]


def random_profile(rng, zero_steps=()):
    words = [rng.getrandbits(32) for _ in range(model.PROFILE_WORDS)]
    for step in zero_steps:
        for tile in range(4):
            words[4 * step + tile] = 0
    return words


def combination_profile(rng, phases, trims, part):
    """Every coarse delay with every fine phase, for every element."""
    unit = 32 // phases
    combinations = 8 * phases
    codes = [[0] * model.ELEMENTS for _ in range(model.STEPS)]
    for element in range(model.ELEMENTS):
        trim = trims[element]
        for step in range(model.STEPS):
            combination = (step + 5 * element + 64 * part) % combinations
            coarse, fine = divmod(combination, phases)
            base = 32 * coarse + unit * fine
            choices = list(range(unit))
            rng.shuffle(choices)
            for low in choices:
                profile = min(255, max(0, base + low - trim))
                if model.split_code(model.delay_code(profile, trim), phases) == (coarse, fine):
                    codes[step][element] = profile
                    break
            else:
                raise SystemExit(f"no profile byte reaches ({coarse}, {fine}) with trim {trim}")
    return pack_codes(codes)


def check_delay_coverage(plans, phases):
    covered = [set() for _ in range(model.ELEMENTS)]
    saturated = set()
    for plan in plans:
        trims = [value & 0xFF for value in plan["trims"]]
        for step in range(model.STEPS):
            for element in range(model.ELEMENTS):
                byte = (plan["profile"][4 * step + element // 4] >> (8 * (element % 4))) & 0xFF
                code = model.delay_code(byte, trims[element])
                covered[element].add(model.split_code(code, phases))
                total = byte + model.signed(trims[element], 8)
                if total < 0 or total > 255:
                    saturated.add(code)
    for element in range(model.ELEMENTS):
        assert len(covered[element]) == 8 * phases, ("element", element, len(covered[element]))
    assert saturated == {0, 255}, saturated


def random_groups(rng):
    return rng.getrandbits(32)


def sparse_mask(rng, bits):
    mask = 0
    for element in rng.sample(range(model.ELEMENTS), bits):
        mask |= 1 << element
    return mask


# =============================================================================
# Runs
# =============================================================================

def run_workload(phases):
    case = Case("workload", 0x3A91, phases, figures=True)
    rng = case.rng
    plans = [
        dict(pulse=48, zone=9, trims=random_trims(rng, -24, 0),
             profile=random_profile(rng, zero_steps=(0, 1, 40))),
        dict(pulse=200, zone=33, trims=random_trims(rng, -60, 60),
             profile=random_profile(rng, zero_steps=(63,))),
        dict(pulse=7, zone=2, trims=random_trims(rng, -128, 127),
             profile=random_profile(rng)),
    ]
    for number, plan in enumerate(plans):
        plan.update(groups=random_groups(rng), mask=sparse_mask(rng, 3), tile=(5 + 3 * number) & 15)

    first = plans[0]
    case.configure(first["pulse"], first["zone"], first["groups"], first["mask"], first["tile"],
                   first["trims"])
    case.fill_profile(first["profile"])
    case.swap()
    case.read_status()

    def prepare(plan, length):
        chunks = ((0, 0, 100), (1, 100, 100), (2, 200, 56))
        hooks = {}
        for firing, start, count in chunks:
            def fill(start=start, count=count):
                case.at(60)
                case.fill_profile(plan["profile"], start, count)
            hooks[firing] = [fill]

        def settings():
            case.at(length - 30 * 36 - 200)
            case.configure(plan["pulse"], plan["zone"], plan["groups"], plan["mask"], 0,
                           plan["trims"])
            case.swap()
            case.read_status()
            case.read(model.CONTROL)
        hooks[2].append(settings)

        def tile():
            case.at(length // 2)
            case.write(model.TILE, plan["tile"])
            case.read(model.TILE)
        hooks[3] = [tile]
        return hooks

    for number, plan in enumerate(plans):
        length = firing_length(plan["zone"])
        hooks = prepare(plans[number + 1], length) if number + 1 < len(plans) else {}
        case.group(model.MODE_ECHO, hooks=hooks, phases=[None if number == 0 else 0, 0, 0, 0])
    case.idle(20)
    case.read_status()
    return case


def run_delays(phases):
    case = Case("delays", 0x51C7, phases)
    rng = case.rng
    parts = (8 * phases + 63) // 64
    unit = 32 // phases
    plans = []
    for part in range(parts):
        trims = random_trims(rng, -(unit - 1), 0)
        plans.append(dict(pulse=255, zone=1, trims=trims,
                          profile=combination_profile(rng, phases, trims, part)))
    saturating = [(-128, 127)[e % 2] if e % 3 else rng.randint(-128, 127) for e in range(model.ELEMENTS)]
    plans.append(dict(pulse=0, zone=255, trims=saturating, profile=random_profile(rng)))
    for plan in plans:
        plan.update(groups=random_groups(rng), mask=sparse_mask(rng, 2), tile=rng.randrange(16))
    check_delay_coverage(plans, phases)

    first = plans[0]
    case.configure(first["pulse"], first["zone"], first["groups"], first["mask"], first["tile"],
                   first["trims"])
    case.fill_profile(first["profile"])
    case.swap()

    for number, plan in enumerate(plans):
        hooks = {}
        if number + 1 < len(plans):
            following = plans[number + 1]

            def fill(start, count):
                case.at(60)
                case.fill_profile(following["profile"], start, count)

            def settings():
                case.at(2000)
                case.configure(following["pulse"], following["zone"], following["groups"],
                               following["mask"], following["tile"], following["trims"])
                case.swap()

            hooks = {0: [lambda: fill(0, 100)], 1: [lambda: fill(100, 100)],
                     2: [lambda: fill(200, 56)], 3: [settings]}
        case.group(model.MODE_UNIFORM, hooks=hooks)
    case.idle(20)
    return case


def run_fullscale(phases):
    case = Case("fullscale", 0x7F11, phases)
    rng = case.rng
    trims = random_trims(rng, -60, 0)
    profile = random_profile(rng, zero_steps=range(0, 8))
    case.configure(3, 37, random_groups(rng), 0, 9, trims)
    case.fill_profile(profile)
    case.swap()
    case.group(model.MODE_FULLSCALE)
    case.idle(20)
    return case


def run_apb(phases):
    case = Case("apb", 0xA9B3, phases)
    rng = case.rng
    registers = [model.CONTROL, model.STATUS, model.TIMING, model.GROUPS, model.MASK, model.TILE,
                 model.TRIM0, model.TRIM0 + 4, model.TRIM0 + 8, model.TRIM0 + 12]

    # reset values
    for address in registers:
        case.read(address)

    # read back, unused bits and the zone delay of zero
    for address in registers[2:]:
        for value in (model.WORD_MASK, 0, rng.getrandbits(32)):
            case.write(address, value)
            case.read(address)
    case.write(model.TIMING, 0x000000AB)
    case.read(model.TIMING)
    case.write(model.CONTROL, 0xFFFFFFFE)
    case.read(model.CONTROL)
    case.write(model.STATUS, model.WORD_MASK)
    case.read_status()

    # unmapped and misaligned addresses
    case.write(model.TIMING, 0x00002A11)
    for address in (0x018, 0x01C, 0x030, 0x100, 0x3FC, 0x800, 0xFFC,
                    0x001, 0x002, 0x003, 0x00A, 0x00F, 0x021, 0x402, 0x7FF):
        case.write(address, 0, expect_error=1)
        case.read(address)
    for address in registers:
        case.read(address)

    # profile window and a swap while idle
    first = random_profile(rng)
    second = random_profile(rng, zero_steps=(5,))
    case.fill_profile(first)
    for index in rng.sample(range(model.PROFILE_WORDS), 24) + [0, 255]:
        case.read(model.PROFILE + 4 * index)
    case.swap()
    case.read_status()
    case.read(model.CONTROL)
    case.fill_profile(second, 0, 64)
    case.read(model.PROFILE + 4 * 7)
    case.read(model.PROFILE + 4 * 63)

    # first group and the writes made during it
    trims = random_trims(rng, -90, 90)
    case.configure(20, 3, random_groups(rng), sparse_mask(rng, 4), 6, trims)
    later_trims = random_trims(rng, -90, 90)
    later = dict(pulse=90, zone=5, groups=random_groups(rng), mask=sparse_mask(rng, 5),
                 tile=11, trims=later_trims)

    def during_first():
        case.at(80)
        case.read_status()
        case.configure(later["pulse"], 0, later["groups"], later["mask"], 13, later["trims"])
        for address in registers[2:]:
            case.read(address)
        case.trigger_busy()
        case.fill_profile(second, 64, 64)

    def during_second():
        case.at(80)
        case.read_status()
        case.write(model.STATUS, model.STATUS_OVERRUN)
        case.read_status()
        case.fill_profile(second, 128, 64)

    def during_third():
        case.at(80)
        case.fill_profile(second, 192, 64)
        case.write(model.TIMING, later["pulse"] | (later["zone"] << 8))
        case.swap()
        case.read_status()
        case.read(model.CONTROL)
        case.swap()
        case.read_status()
        case.write(model.PROFILE + 4 * 9, 0x12345678, expect_error=1)
        case.read(model.PROFILE + 4 * 9)
        case.write(model.STATUS, 0x000000FF)
        case.read_status()
        case.write(model.TILE, 2)

    def during_fourth():
        case.at(1500)
        case.write(model.TILE, later["tile"])
        case.read(model.TILE)
        case.read_status()

    case.group(model.MODE_UNIFORM, hooks={0: [during_first], 1: [during_second],
                                      2: [during_third], 3: [during_fourth]})

    # second group takes the swap and the new settings
    def after_swap():
        case.at(100)
        case.read_status()
        case.read(model.CONTROL)
        case.write(model.PROFILE + 4 * 3, 0xCAFE0003)
        case.read(model.PROFILE + 4 * 3)

    case.group(model.MODE_UNIFORM, hooks={0: [after_swap]}, phases=[0, 1, 2, 3])
    case.idle(20)
    case.read_status()
    return case


def run_strobes(phases):
    case = Case("strobes", 0x57B0, phases)
    rng = case.rng
    zone = 3
    case.configure(120, zone, random_groups(rng), sparse_mask(rng, 2), 4, random_trims(rng, -50, 50))
    case.fill_profile(random_profile(rng))
    case.swap()

    def status_at(cycle):
        def hook():
            case.at(cycle)
            case.read_status()
        return hook

    def clear_flag():
        case.at(200)
        case.read_status()
        case.write(model.STATUS, model.STATUS_STROBE_ERROR)
        case.read_status()

    def check_flag():
        case.at(4 * (zone + 600))
        case.read_status()

    def after_group():
        case.idle(10)
        case.read_status(mask=model.WORD_MASK & ~model.STATUS_SILENT)
        case.write(model.STATUS, model.STATUS_STROBE_ERROR)

    # missing strobe in firing 0, during the pulse
    case.group(model.MODE_UNIFORM, faults={0: (model.FAULT_MISSING, 8, False),
                                       2: (model.FAULT_LATE, 4 * (zone + 300), True)},
               hooks={0: [status_at(400)], 1: [clear_flag], 2: [check_flag]})
    after_group()

    # early strobe in firing 3, mid-zone
    case.group(model.MODE_UNIFORM, faults={3: (model.FAULT_EARLY, 4 * (zone + 300) - 1, False)},
               hooks={3: [status_at(4 * (zone + 400))]})
    after_group()

    # early strobe in firing 0, before the zone, with a new strobe phase
    case.group(model.MODE_UNIFORM, faults={0: (model.FAULT_EARLY, 3, True)})
    after_group()

    # late strobe in firing 3 near the end of the zone
    case.group(model.MODE_UNIFORM, faults={3: (model.FAULT_LATE, 4 * (zone + 1000), True)})
    after_group()

    # late strobe in firing 0, in the zone
    case.group(model.MODE_UNIFORM, faults={0: (model.FAULT_LATE, 4 * (zone + 17), False)})
    after_group()

    # missing strobe in firing 3 at the first zone sample
    case.group(model.MODE_UNIFORM, faults={3: (model.FAULT_MISSING, 4 * zone, False)})
    after_group()

    # clean group after firing 3 of an abandoned group
    case.group(model.MODE_UNIFORM)
    case.idle(20)
    case.read_status()
    return case


def run_trigger(phases):
    case = Case("trigger", 0x7416, phases)
    rng = case.rng
    zone = 2
    case.configure(5, zone, random_groups(rng), sparse_mask(rng, 3), 1, random_trims(rng, -40, 40))
    case.fill_profile(random_profile(rng))
    case.swap()
    end = firing_length(zone) - 1

    # bank 0 is active after a reset
    case.fill_profile(random_profile(rng))
    period = CLK_PS

    # every phase of the strobe period, rising early and late in the cycle
    case.fire(phase=0, rise_ps=300)
    case.idle(3)
    case.fire(phase=1, rise_ps=period - 400)
    case.idle(9)
    case.fire(phase=2, rise_ps=300)
    case.idle(1)
    case.fire(phase=3, rise_ps=period - 400)

    # second group: a trigger while pending, while active and in the last cycle
    case.write(model.TIMING, 1 | (zone << 8))
    case.write(model.GROUPS, random_groups(rng))
    case.write(model.MASK, 0)
    case.idle(5)
    case.fire(phase=1)
    case.trigger_busy(absolute=-1)
    case.at(100)
    case.read_status()
    case.write(model.STATUS, model.STATUS_OVERRUN)
    case.read_status()
    case.trigger_busy(phase=2)
    case.read_status()
    case.trigger_busy(absolute=end)
    case.idle(8)
    case.read_status()
    case.write(model.STATUS, model.STATUS_OVERRUN)
    case.write(model.TIMING, 255 | (zone << 8))
    case.fire(phase=0, hold=7)
    case.idle(0)
    case.fire(absolute=end + 1, phase=0, rise_ps=200)
    case.idle(0)
    case.fire(absolute=end + 1, phase=0, rise_ps=period - 300)

    # a new strobe phase while idle
    case.idle(30)
    case.strobe_shift(2)
    case.write(model.TIMING, 33 | (zone << 8))
    case.write(model.GROUPS, random_groups(rng))
    case.write(model.MASK, sparse_mask(rng, 6))
    case.fire(phase=3)
    case.idle(4)
    case.strobe_shift(1)
    case.fire(phase=2)
    case.idle(2)
    case.read_status()

    # a trigger held high across the release of rst_n starts nothing
    case.reset(RESET_CORE, phase_ps=1234, length_ps=60 * period, nonblocking=True)
    case.wait(10)
    case.trigger_level(1)
    case.settle()
    case.wait(40)
    case.read_status()
    case.trigger_level(0)
    case.wait(6)
    case.write(model.TIMING, 9 | (zone << 8))
    case.fire(phase=0)
    case.at(60)
    case.read_status()
    case.idle(10)
    case.read_status()

    # trigger in each of the first cycles after rst_n, before, with and after
    # the first strobe, and ahead of strobes that start late
    placements = [(rise, first, False, ("overrun", "next")[(rise + first) % 2])
                  for first in range(1, 5) for rise in range(1, 5)]
    placements += [(1, 9, True, "group"),
                   (2, 14, True, "overrun"),
                   (3, 43, True, "next"),
                   (4, 120, True, "group")]
    end = firing_length(model.Settings().zone) - 1
    for number, (rise, first, quiet, ending) in enumerate(placements):
        case.reset(RESET_CORE, anchor=case.position + 16, phase_ps=(1300 * number + 250) % period,
                   first_strobe=first, quiet=quiet)
        case.fire(after_reset=rise)
        if ending == "overrun":
            case.trigger_busy(absolute=end)
            case.idle(4)
        elif ending == "next":
            case.idle(0)
            case.fire(absolute=end + 1)
            case.at(100)
        else:
            for _ in range(3):
                case.idle(0)
                case.fire()
            case.idle(4)
        case.read_status()
    return case


def run_resets(phases):
    case = Case("resets", 0x9E57, phases)
    rng = case.rng
    period = CLK_PS
    zone = 2
    plan = dict(pulse=100, zone=zone, groups=random_groups(rng), mask=sparse_mask(rng, 2),
                tile=7, trims=random_trims(rng, -70, 70))

    def configure():
        case.configure(plan["pulse"], plan["zone"], plan["groups"], plan["mask"], plan["tile"],
                       plan["trims"])

    def read_registers():
        for address in (model.CONTROL, model.STATUS, model.TIMING, model.GROUPS, model.MASK, model.TILE,
                        model.TRIM0, model.TRIM0 + 4, model.TRIM0 + 8, model.TRIM0 + 12):
            case.read(address)

    # both banks hold a known profile, bank 0 active
    bank_one = random_profile(rng)
    bank_zero = random_profile(rng, zero_steps=(0,))
    case.fill_profile(bank_one)
    case.swap()
    case.fill_profile(bank_zero)
    case.swap()
    configure()

    # rst_n during a pulse, then an access in the first cycle after it
    case.fire(phase=1)
    case.reset(RESET_CORE, anchor=40, phase_ps=rng.randrange(500, period - 500))
    case.settle()
    for address in (model.CONTROL, model.STATUS, model.TIMING, model.GROUPS, model.MASK, model.TILE, model.TRIM0):
        case.read(address)
    case.first_access(RESET_CORE, model.TIMING, 0x00000311)
    case.read(model.TIMING)
    configure()

    # rst_n while a firing is pending
    case.fire(phase=1)
    case.reset(RESET_CORE, anchor=-2, phase_ps=rng.randrange(500, period - 500))
    case.settle()
    case.read_status()
    configure()

    # rst_n in firing 3 while words leave
    def core_reset_in_words():
        case.reset(RESET_CORE, anchor=4 * (zone + 401) + 14, phase_ps=rng.randrange(500, period - 500))

    case.group(model.MODE_UNIFORM, hooks={3: [core_reset_in_words]})
    case.settle()
    case.read_status()
    configure()

    # APB access while rst_n is low
    case.reset(RESET_CORE, phase_ps=777, length_ps=100 * period, nonblocking=True)
    case.wait(12)
    case.write(model.TRIM0, 0x5A5A5A5A)
    case.read(model.TIMING)
    case.write(model.PROFILE + 4 * 17, 0x01010101)
    case.settle()
    case.read(model.TRIM0)
    case.read(model.PROFILE + 4 * 17)
    configure()

    # presetn after an odd number of transfers while idle
    case.swap()
    case.reset(RESET_APB, phase_ps=3100)
    case.settle()
    read_registers()
    case.swap()
    case.reset(RESET_APB, phase_ps=5300)
    case.settle()
    case.read_status()

    # presetn with a setup phase inside it, and an access right after presetn
    case.setup_in_reset(model.TRIM0 + 8, 0x0BADF00D)
    case.read(model.TRIM0 + 8)
    case.first_access(RESET_APB, model.MASK, 0x0000F00F)
    case.read(model.MASK)
    case.first_access(RESET_BOTH, model.PROFILE + 4 * 200, 0xDEADBEEF, phase_ps=4400)
    case.read(model.PROFILE + 4 * 200)
    configure()

    # every cycle of a crossing, for each reset and both
    sweep = list(range(0, 240000, period + 190))
    for number, offset in enumerate(sweep):
        index = 32 + number
        old, _ = case.block.read(model.PROFILE + 4 * index)
        case.xfer(model.PROFILE + 4 * index, ~old, RESET_CORE, offset)
    for number, offset in enumerate(sweep):
        address = (model.TRIM0 + 4 * (number % 4)) if number % 2 else model.PROFILE + 4 * (96 + number)
        old, _ = case.block.read(address)
        case.xfer(address, ~old, RESET_APB, offset + 2300)
    for number, offset in enumerate(sweep):
        index = 160 + number
        old, _ = case.block.read(model.PROFILE + 4 * index)
        case.xfer(model.PROFILE + 4 * index, ~old, RESET_BOTH, offset + 4700)
    for index in range(model.PROFILE_WORDS):
        case.read(model.PROFILE + 4 * index)
    configure()

    # both resets from a random state in firing 1
    case.idle(0)
    case.fire()
    case.idle(0)
    case.fire()
    case.reset(RESET_BOTH, anchor=rng.randrange(200, 3000), phase_ps=rng.randrange(500, period - 500))
    case.settle()
    case.read_status()
    configure()

    # presetn twice in a group that must run on, crossing a transfer in firing 3
    def apb_reset_in_firing():
        case.reset(RESET_APB, anchor=rng.randrange(100, 2000), phase_ps=rng.randrange(0, 20000))
        case.settle()
        read_registers()

    def apb_reset_in_words():
        case.at(4 * (zone + 500))
        old, _ = case.block.read(model.TRIM0 + 4)
        case.xfer(model.TRIM0 + 4, ~old, RESET_APB, 61000)
        case.read_status()

    case.group(model.MODE_ECHO, hooks={1: [apb_reset_in_firing], 3: [apb_reset_in_words]})
    case.idle(20)
    case.read_status()
    return case


RUNS = {
    "workload":  run_workload,
    "delays":    run_delays,
    "fullscale": run_fullscale,
    "apb":       run_apb,
    "strobes":   run_strobes,
    "trigger":   run_trigger,
    "resets":    run_resets,
}


# =============================================================================
# Tile cases
# =============================================================================

# Script records of the tile testbench: operation, cycle, then the fields
TILE_END    = 0x00
TILE_HEADER = 0x01
TILE_FIRING = 0x10
TILE_LOAD   = 0x20
TILE_RESET  = 0x30
TILE_SCAN   = 0x31
TILE_PULSE  = 0x40
TILE_PASS   = 0x50

PULSE_HOLD   = 0
PULSE_RANDOM = 1

PASS_EVERY_CYCLE  = 0
PASS_EVERY_SAMPLE = 1

TILE_RESET_CYCLES = 16
SUM_EDGE          = 8
SUM_CYCLES        = 4
FIRING_GAP        = 12
STEP_CYCLES       = 4 * model.STEP_SAMPLES


def random_pulse_code(rng, idle=0.2):
    code = 0
    for element in range(4):
        if rng.random() >= idle:
            code |= rng.choice((1, 2)) << (2 * element)
    return code


class TileCase:
    """One tile testbench run: its script, its expected sums and the tile's state."""

    def __init__(self, name, seed, phases, tile):
        self.name = name
        self.seed = seed
        self.phases = phases
        self.tile = tile
        self.rng = random.Random(seed)
        self.firings = []
        self.loads = []
        self.resets = []
        self.others = []
        self.group_id = 0
        self.last_step_command = None

    # ---- inputs ------------------------------------------------------------

    def firing(self, strobe, firing, count, group, mode):
        """count commands of one firing from address 0, from the strobe cycle of its first
        sample. Returns the strobe cycle of its last sample."""
        command = strobe - 2
        if self.firings:
            previous = self.firings[-1]
            assert command > previous[0] + 4 * (previous[2] - 1), (self.name, "firings overlap")
        self.firings.append((command, firing, count, group, mode))
        self.last_step_command = command + STEP_CYCLES * ((count - 1) // model.STEP_SAMPLES)
        return strobe + 4 * (count - 1)

    def load(self, cycle, codes):
        word = 0
        for element, code in enumerate(codes):
            word |= (code & 0xFF) << (8 * element)
        self.loads.append((cycle, word))

    def reset(self, cycle, length=TILE_RESET_CYCLES):
        assert length >= TILE_RESET_CYCLES, (self.name, "reset shorter than its minimum")
        self.resets.append((cycle, length))
        return cycle + length

    def scan(self, cycle, length):
        self.others.append([TILE_SCAN, cycle, length])

    def pulse(self, cycle, length, code=None, kind=PULSE_HOLD):
        if code is None:
            code = random_pulse_code(self.rng)
        self.others.append([TILE_PULSE, cycle, kind, code, length])

    def passing(self, cycle, mode):
        self.others.append([TILE_PASS, cycle, mode])

    # ---- firings and groups ------------------------------------------------

    def step_loads(self, strobe, count, codes, placement):
        """Loads for the steps of one firing: step 0 before it, step s+1 during step s."""
        first_command = strobe - 2
        earliest = first_command - 60
        if self.last_step_command is not None:
            earliest = max(earliest, self.last_step_command + 1)
        edges = self.reset_edges()
        cycles = [cycle for cycle in range(max(earliest, 0), first_command)
                  if not any(low <= cycle + 1 <= high for low, high in edges)]
        if cycles:
            self.load(self.rng.choice(cycles), codes[0])
        steps = (count + model.STEP_SAMPLES - 1) // model.STEP_SAMPLES
        for step in range(1, steps):
            start = first_command + STEP_CYCLES * (step - 1)
            style = placement if placement != "mixed" else ("first", "last", "random", "double")[step % 4]
            if style == "first":
                offsets = [1]
            elif style == "last":
                offsets = [STEP_CYCLES - 1]
            elif style == "double":
                offsets = sorted(self.rng.sample(range(1, STEP_CYCLES), 2))
            else:
                offsets = [self.rng.randint(1, STEP_CYCLES - 1)]
            if len(offsets) == 2:
                self.load(start + offsets[0], [self.rng.getrandbits(8) for _ in range(4)])
            self.load(start + offsets[-1], codes[step])

    def group(self, strobe, count, mode, codes, gaps=None, placement="random", abandon=None):
        """Four firings of count samples from address 0, each step loaded during the one
        before. abandon = (firing, samples) stops the group there, as a strobe error does.
        Returns the last strobe cycle of the group."""
        self.group_id += 1
        last = None
        for firing in range(4):
            if firing:
                gap = gaps[firing - 1] if gaps else FIRING_GAP + self.rng.randrange(4)
                assert gap >= FIRING_GAP, (self.name, "firings closer than the sequencer allows")
                strobe = last + gap
            samples = count
            if abandon is not None and firing >= abandon[0]:
                samples = abandon[1] if firing == abandon[0] else 0
            self.pulse(strobe - self.rng.randint(3, 12), self.rng.randint(0, 255))
            if samples == 0:
                last = strobe + 4 * (count - 1)
                continue
            self.step_loads(strobe, samples, codes, placement)
            last = self.firing(strobe, firing, samples, self.group_id, mode)
            if samples < count:
                last = strobe + 4 * (count - 1)
        return last

    # ---- expected sums -----------------------------------------------------

    def reset_edges(self):
        return [(cycle + 2, cycle + length + 1) for cycle, length in self.resets]

    def simulate(self):
        """Runs the tile as the specification describes it, command by command."""
        edges = self.reset_edges()

        def in_reset(edge):
            return any(low <= edge <= high for low, high in edges)

        def first_reset_edge(low, high):
            hits = [max(a, low) for a, b in edges if a <= high and b >= low]
            return min(hits) if hits else None

        events = []
        for command, firing, count, group, mode in self.firings:
            for t in range(count):
                events.append((command + 4 * t, 1, (firing, t, group, mode)))
        for cycle, word in self.loads:
            events.append((cycle, 0, word))
        events.sort(key=lambda event: (event[0], event[1]))
        step_cycles = {cycle for cycle, kind, data in events if kind == 1 and data[1] % 16 == 0}
        for cycle, word in self.loads:
            assert cycle not in step_cycles, (self.name, "load in the cycle of a step command", cycle)

        # The testbench drives the samples of the later firing where two overlap,
        # which is allowed only for commands that the reset discards.
        for before, after in zip(self.firings, self.firings[1:]):
            for index in range(before[2]):
                command = before[0] + 4 * index
                if command + 5 >= after[0] + 2:
                    assert in_reset(command + 1), (self.name, "samples of two firings meet", command)

        bank = {}
        pending = None
        active = None
        previous = None
        last_cycle = -1
        sums = []
        zero = (0,) * model.CHANNELS

        def read(element, address):
            return zero if address < 0 else bank.get((element, address))

        for cycle, kind, data in events:
            if first_reset_edge(last_cycle + 2, cycle + 1) is not None:
                pending = active = previous = None
            last_cycle = cycle
            if in_reset(cycle + 1):
                continue
            if kind == 0:
                pending = [(data >> (8 * element)) & 0xFF for element in range(4)]
                continue

            firing, t, group, mode = data
            strobe = cycle + 2
            cut = first_reset_edge(strobe, strobe + SUM_EDGE + SUM_CYCLES - 1)
            step = t % model.STEP_SAMPLES == 0
            if step:
                active = pending

            for element in range(4):
                value = model.sample(self.seed, mode, group, firing, 4 * self.tile + element, t)
                if firing == 0:
                    old = zero
                else:
                    old = bank.get((element, t))
                new = None
                if old is not None:
                    new = tuple(old[k] + model.H4[firing][k] * value for k in range(model.CHANNELS))
                    assert all(-8192 <= x <= 8190 for x in new), (self.name, "partial sum", new)
                bank[(element, t)] = None if cut is not None and cut <= strobe + 3 else new

            if firing == 3:
                if not step:
                    assert previous == (cycle - 4, 3, t - 1), (self.name, "no partner for", t, cycle)
                window = SUM_CYCLES if cut is None else max(0, cut - strobe - SUM_EDGE)
                if window:
                    assert active is not None, (self.name, "no delay codes loaded before", cycle)
                    values = []
                    for element in range(4):
                        code = active[element]
                        coarse = code >> 5
                        near = read(element, t - coarse)
                        far = read(element, t - coarse - 1)
                        assert near is not None and far is not None, (self.name, "unknown bank word", t)
                        values.append(model.element_value(near, far, code, self.phases))
                    sums.append((strobe + SUM_EDGE, window, model.tile_sum(values, self.phases)))
            previous = (cycle, firing, t)

        for before, after in zip(sums, sums[1:]):
            assert before[0] + before[1] <= after[0], (self.name, "sums overlap")
        return sums

    # ---- output ------------------------------------------------------------

    def finish(self, directory):
        assert self.resets and self.resets[0][0] == 0, (self.name, "the run must open with a reset")
        sums = self.simulate()
        records = [[TILE_RESET, cycle, length] for cycle, length in self.resets]
        records += [list(record) for record in self.others]
        records += [[TILE_LOAD, cycle, word] for cycle, word in self.loads]
        records += [[TILE_FIRING] + list(firing) for firing in self.firings]
        records.sort(key=lambda record: record[1])
        end = max([record[1] for record in records]
                  + [command + 4 * count + 16 for command, _, count, _, _ in self.firings]
                  + [cycle + length + 8 for cycle, length in self.resets]
                  + [cycle + window for cycle, window, _ in sums]) + 8
        records.append([TILE_END, end])

        bits = self.phases.bit_length() - 1
        lane = 16 + bits
        header = [TILE_HEADER, self.phases, self.seed, end + 1000, len(records) + 1, len(sums),
                  self.tile, 2]
        lines = [f"// Generated by {COMMAND}; run 'tile/{self.name}', "
                 f"FINE_PHASES {self.phases}; do not edit"]
        words = []
        for fields in [header] + records:
            fields = list(fields) + [0] * (8 - len(fields))
            words.append("".join(f"{value & model.WORD_MASK:08x}" for value in fields))
        (directory / f"{self.name}.script.hex").write_text("\n".join(lines + words) + "\n")
        rows = []
        for cycle, window, values in sums or [(0, 0, zero_sum())]:
            data = 0
            for k, value in enumerate(values):
                data |= (value & ((1 << lane) - 1)) << (lane * k)
            rows.append(f"{cycle:08x}{window:08x}{data:024x}")
        (directory / f"{self.name}.sums.hex").write_text("\n".join(lines + rows) + "\n")
        return len(records) + 1, len(sums), end


def zero_sum():
    return (0,) * model.CHANNELS


def random_codes(rng, steps=model.STEPS):
    return [[rng.getrandbits(8) for _ in range(4)] for _ in range(steps)]


def combination_codes(rng, phases, offset):
    """Every coarse delay with every fine phase for each element, low bits random."""
    unit = 32 // phases
    combinations = 8 * phases
    codes = []
    for step in range(model.STEPS):
        row = []
        for element in range(4):
            coarse, fine = divmod((step * 37 + 11 * element + offset) % combinations, phases)
            row.append(32 * coarse + unit * fine + rng.randrange(unit))
        codes.append(row)
    return codes


# =============================================================================
# Tile runs
# =============================================================================

def tile_workload(phases):
    case = TileCase("workload", 0x71E1, phases, tile=1)
    rng = case.rng
    case.reset(0, 20)
    case.passing(24, PASS_EVERY_SAMPLE)
    last = case.group(40, model.ZONE_SAMPLES, model.MODE_ECHO, random_codes(rng))
    case.group(last + FIRING_GAP, model.ZONE_SAMPLES, model.MODE_ECHO, random_codes(rng),
               gaps=(FIRING_GAP, FIRING_GAP, FIRING_GAP))
    return case


def tile_delays(phases):
    case = TileCase("delays", 0xDE1A, phases, tile=2)
    rng = case.rng
    case.reset(0, 20)
    case.passing(24, PASS_EVERY_CYCLE)

    # every coarse delay with every fine phase, loads at both ends of a step
    last = case.group(41, model.ZONE_SAMPLES, model.MODE_UNIFORM,
                      combination_codes(rng, phases, 0), placement="mixed")

    # every code value once, in steps of random order
    values = list(range(256))
    rng.shuffle(values)
    codes = [values[4 * step:4 * step + 4] for step in range(model.STEPS)]
    last = case.group(last + 13, model.ZONE_SAMPLES, model.MODE_UNIFORM, codes, placement="double")

    # largest delays against zero delay, alternating every step
    codes = [[(255, 0)[(step + element) % 2] for element in range(4)] for step in range(8)]
    case.group(last + 14, 128, model.MODE_UNIFORM, codes, placement="last")
    return case


def tile_fullscale(phases):
    case = TileCase("fullscale", 0xF055, phases, tile=3)
    rng = case.rng
    case.reset(0, 20)
    case.passing(24, PASS_EVERY_CYCLE)
    codes = [[rng.choice((rng.getrandbits(8), 0xFF, 0xE0 | rng.getrandbits(5))) for _ in range(4)]
             for _ in range(model.STEPS)]
    case.group(39, model.ZONE_SAMPLES, model.MODE_FULLSCALE, codes)
    return case


def tile_resets(phases):
    case = TileCase("resets", 0x2E5E, phases, tile=0)
    rng = case.rng
    case.reset(0, 20)
    case.passing(24, PASS_EVERY_CYCLE)
    count = 48

    # rst_n in each firing and in each cycle of the sample period; the next group's
    # first command comes in the first cycle after the tile leaves reset
    strobe = 42
    for number in range(16):
        firing = number % 4
        phase = number // 4
        codes = random_codes(rng, 3)
        gaps = [FIRING_GAP + rng.randrange(4) for _ in range(3)]
        first_strobes = [strobe]
        for gap in gaps:
            first_strobes.append(first_strobes[-1] + 4 * (count - 1) + gap)
        hit = first_strobes[firing]
        low = hit - 2 + 4 * rng.randint(2, count - 8) + phase
        length = TILE_RESET_CYCLES + (number % 3 == 2)
        high = case.reset(low, length)

        # commands go on into the reset and stop in the last cycle that it discards
        samples = (high - (hit - 2)) // 4 + 1
        case.group(strobe, count, model.MODE_UNIFORM, codes, gaps=gaps,
                   abandon=(firing, min(samples, count)))
        case.pulse(low - rng.randint(0, 6), rng.randint(4, 40))
        strobe = high + 1 + 2

    # bank contents survive a reset: commands during it are ignored, firing 2
    # resumes in the first cycle after it, and firing 3 decodes what was kept
    case.group_id += 1
    group = case.group_id
    codes = random_codes(rng, 4)
    last = case.firing(strobe, 0, 64, group, model.MODE_UNIFORM)
    last = case.firing(last + 13, 1, 64, group, model.MODE_UNIFORM)
    low = last + 14
    case.reset(low, TILE_RESET_CYCLES)
    last = case.firing(low + 1 + 2, 2, 64, group, model.MODE_UNIFORM)
    case.step_loads(last + 13, 64, codes, "random")
    last = case.firing(last + 13, 3, 64, group, model.MODE_UNIFORM)

    # a load in the first cycle after a reset, then firing 3
    case.group_id += 1
    group = case.group_id
    last = case.firing(last + 12, 0, 32, group, model.MODE_UNIFORM)
    last = case.firing(last + 15, 1, 32, group, model.MODE_UNIFORM)
    last = case.firing(last + 12, 2, 32, group, model.MODE_UNIFORM)
    high = case.reset(last + 2, TILE_RESET_CYCLES + 5)
    codes = random_codes(rng, 2)
    case.load(high + 1, codes[0])
    case.load(high + 2 + 40, codes[1])
    last = case.firing(high + 2 + 2, 3, 32, group, model.MODE_UNIFORM)

    # two resets close together, in firing 3 while sums leave
    last = case.group(last + 12, count, model.MODE_ECHO, random_codes(rng, 3),
                      abandon=(3, 20))
    first = case.reset(last + 6)
    case.reset(first + 3, 30)
    return case


def tile_pulser(phases):
    case = TileCase("pulser", 0x9D15, phases, tile=1)
    rng = case.rng
    case.reset(0, 20)
    case.passing(24, PASS_EVERY_CYCLE)

    # codes that change every cycle, scan mode on and off while idle
    case.pulse(22, 400, kind=PULSE_RANDOM)
    cycle = 60
    for length in (1, 2, 3, 5, 8, 40):
        case.scan(cycle, length)
        cycle += length + rng.randint(1, 9)

    # a short group with pulses, then scan mode between firings
    last = case.group(cycle + 20, 32, model.MODE_UNIFORM, random_codes(rng, 2))
    case.pulse(last + 20, 60, kind=PULSE_RANDOM)
    case.scan(last + 30, 12)

    # rst_n while the codes change
    case.reset(last + 50, TILE_RESET_CYCLES)
    case.pulse(last + 100, 60, kind=PULSE_RANDOM)
    case.scan(last + 140, 7)
    last = case.group(last + 200, 16, model.MODE_ECHO, random_codes(rng, 1))
    return case


def tile_zones(phases):
    case = TileCase("zones", 0x2013, phases, tile=2)
    rng = case.rng
    case.reset(0, 20)
    case.passing(24, PASS_EVERY_SAMPLE)

    # shortest zone, then one that ends one sample into a step
    last = case.group(43, 1, model.MODE_UNIFORM, random_codes(rng, 1))
    last = case.group(last + 12, 17, model.MODE_UNIFORM, random_codes(rng, 2))

    # a group abandoned in firing 1, its later firings silent
    last = case.group(last + 21, 64, model.MODE_UNIFORM, random_codes(rng, 4), abandon=(1, 29))

    # a group abandoned in firing 3, and a new strobe phase after it
    last = case.group(last + 13, 96, model.MODE_ECHO, random_codes(rng, 6), abandon=(3, 70))
    last = case.group(last + 38, 96, model.MODE_UNIFORM, random_codes(rng, 6),
                      gaps=(FIRING_GAP + 1, FIRING_GAP + 2, FIRING_GAP + 3))

    # the deepest addresses of a full zone after a long idle time
    case.group(last + 301, model.ZONE_SAMPLES, model.MODE_UNIFORM, random_codes(rng),
               gaps=(FIRING_GAP, 40, FIRING_GAP + 1))
    return case


TILE_RUNS = {
    "workload":  tile_workload,
    "delays":    tile_delays,
    "fullscale": tile_fullscale,
    "resets":    tile_resets,
    "pulser":    tile_pulser,
    "zones":     tile_zones,
}


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=str(model.ROOT / "tests" / "cases"))
    parser.add_argument("--fine-phases", type=int, default=None)
    parser.add_argument("runs", nargs="*", default=list(RUNS) + [f"tile/{name}" for name in TILE_RUNS])
    arguments = parser.parse_args()
    phases = arguments.fine_phases or model.fine_phases()
    directory = Path(arguments.out)
    for name in arguments.runs:
        if name.startswith("tile/"):
            case = TILE_RUNS[name[5:]](phases)
            (directory / "tile").mkdir(parents=True, exist_ok=True)
            records, words, cycles = case.finish(directory / "tile")
        else:
            case = RUNS[name](phases)
            directory.mkdir(parents=True, exist_ok=True)
            records, words, cycles = case.finish(directory)
        print(f"{name:15s} {records:6d} records {words:6d} words  about {cycles:7d} cycles")


if __name__ == "__main__":
    main()
