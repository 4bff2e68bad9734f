#!/usr/bin/env python3
# =============================================================================
# generate_cases.py
# Testbench scripts and expected words for every run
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
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=str(model.ROOT / "tests" / "cases"))
    parser.add_argument("--fine-phases", type=int, default=None)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    phases = arguments.fine_phases or model.fine_phases()
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in arguments.runs:
        case = RUNS[name](phases)
        records, words, cycles = case.finish(directory)
        print(f"{name:10s} {records:6d} records {words:6d} words  about {cycles:7d} cycles")


if __name__ == "__main__":
    main()
