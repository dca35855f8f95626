# Shimodan-IBIST reference model

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "common" / "ibist_pkg.sv"


# Read the sizes of the RTL package
def package_sizes(path=PACKAGE):
    try:
        text = path.read_text()
    except OSError as error:
        raise SystemExit(f"ibist_model: cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    found = re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)
    names = [name for name, _ in found]
    if names.count("FAIL_COUNT_WIDTH") != 1:
        raise SystemExit(f"ibist_model: no single 'localparam int FAIL_COUNT_WIDTH = <number>;' in {path}")
    return {name: int(value) for name, value in found}


SIZES = package_sizes()
FAIL_COUNT_WIDTH = SIZES["FAIL_COUNT_WIDTH"]
COUNT_MAX = (1 << FAIL_COUNT_WIDTH) - 1
TILES = 8
WIRES = 256
GROUPS = 8
GROUP_WIRES = 32
PROG_STEPS = 8
CYCLE_WIDTH = 20
CYCLE_MASK = (1 << CYCLE_WIDTH) - 1
ALL_WIRES = (1 << WIRES) - 1

MARKER_GROUP = 0x5A3CC3A5
MARKER_WORD = sum(MARKER_GROUP << (32 * g) for g in range(GROUPS))
MARKER_VOTE_MIN = 224
GAP_CYCLES = 8

# STATUS state of an open run, and the longest marker time-out
STATE_RUN = 1
TIMEOUT_MAX = 0xFFFFF

# Freeze and marker time-out latencies of the top
FREEZE_CYCLES = 9
TIMEOUT_ALL_MISSING = 10

# Abort latencies of the top
# The cycles count from the edge that takes the ABORT's check word. The center
# accepts the ABORT at ABORT_ACCEPT_CYCLES, and the tiles compare only the
# pattern cycles captured before ABORT_STOP_CYCLES. The Interface page gives
# neither, so both are taken from a simulation of the RTL. A fail event reaches
# the fail-log writer EVENT_CYCLES after the capture of its pattern cycle (6 to
# the tile's pins, then the band, two relays and the center's register), and a
# mismatch reaches the freeze latch at E5 of the freeze table. The center drops
# the events and mismatches that reach it in the DRAIN_CYCLES after an accepted
# ARM or ABORT.
ABORT_ACCEPT_CYCLES = 2
ABORT_STOP_CYCLES = 7
EVENT_CYCLES = 10
MISMATCH_CYCLES = 5
DRAIN_CYCLES = 16

# Stop on a package that the model was not written for
for name in ("TILES", "WIRES", "GROUPS", "GROUP_WIRES", "PROG_STEPS", "CYCLE_WIDTH", "MARKER_VOTE_MIN", "GAP_CYCLES"):
    if SIZES.get(name) != globals()[name]:
        raise SystemExit(f"ibist_model: {name} is {SIZES.get(name)} in {PACKAGE}, the model needs {globals()[name]}")

# Families
PRBS, WALK_ONES, WALK_ZEROS, COUNT_TRUE, COUNT_COMPLEMENT, AGGRESSOR, CHECKERBOARD, RESERVED = range(8)
STATIC_FAMILIES = {WALK_ONES, WALK_ZEROS, COUNT_TRUE, COUNT_COMPLEMENT}
FAMILY_NAMES = {"prbs": PRBS, "walk_ones": WALK_ONES, "walk_zeros": WALK_ZEROS,
                "count_true": COUNT_TRUE, "count_complement": COUNT_COMPLEMENT,
                "aggressor": AGGRESSOR, "checkerboard": CHECKERBOARD, "reserved": RESERVED}

# Classes
OPEN, SHORT, CROSSTALK, DELAY = 0, 1, 2, 3

# Evidence bits
RX0, RX1, STATIC_FAIL, AGGR_FAIL, ONTIME_FAIL, LATE_FAIL = range(6)

# Response status
OK, CHECK, FORMAT, BUSY, FROZEN = range(5)

# Commands
CMD_ARM, CMD_START, CMD_ABORT, CMD_BIST_MAP, CMD_BIST_LOG = 1, 2, 3, 4, 5

# Stitch fault kinds
FAULT_KINDS = {"stuck0": 1, "stuck1": 2, "short_and": 3, "short_or": 4,
               "crosstalk": 5, "late": 6, "invert": 7, "glitch": 8, "drop": 9,
               "late_mask": 10, "stuck0_mask": 11, "sweep": 12, "burst": 13, "delay": 14}
PATTERN_KINDS = {7, 8, 12, 13}
DELAY_MAX = 7


def bit(value, index):
    return (value >> index) & 1


def facing(tile):
    return TILES - 1 - tile


# PRBS-31, 32 steps a cycle
def prbs_cycle(state):
    bits = 0
    for i in range(32):
        b = bit(state, 30) ^ bit(state, 27)
        state = ((state << 1) | b) & 0x7FFFFFFF
        bits |= b << i
    return bits, state


# Checkerboard words: odd wires high in even pattern cycles
CHECKER_EVEN = sum(1 << w for w in range(1, WIRES, 2))
CHECKER_ODD = ALL_WIRES ^ CHECKER_EVEN


def family_word(family, c, tile_index):
    word = 0
    if family == WALK_ONES:
        word = 1 << (c % 256)
    elif family == WALK_ZEROS:
        word = ALL_WIRES ^ (1 << (c % 256))
    elif family in (COUNT_TRUE, COUNT_COMPLEMENT):
        for w in range(WIRES):
            code = (tile_index << 8) | w
            word |= bit(code, c % 11) << w
        if family == COUNT_COMPLEMENT:
            word ^= ALL_WIRES
    elif family == AGGRESSOR:
        victim = ((c // 2) + 4 * tile_index) % 32
        phase = c & 1
        group = 0
        for i in range(32):
            group |= ((phase ^ 1) if i == victim else phase) << i
        word = sum(group << (32 * g) for g in range(GROUPS))
    elif family == CHECKERBOARD:
        word = CHECKER_ODD if c & 1 else CHECKER_EVEN
    return word


@dataclass
class PatternCycle:
    word: int
    family: int


class Generator:
    """Pattern program of one side, from its start."""

    def __init__(self, tile_index, seeds, program):
        self.cycles = []
        self.states = []
        state = [s & 0x7FFFFFFF for s in seeds]
        for family, length in program:
            if length == 0:
                break
            for c in range(length):
                self.states.append(list(state))
                if family == PRBS:
                    word = 0
                    for g in range(GROUPS):
                        bits, state[g] = prbs_cycle(state[g])
                        word |= bits << (32 * g)
                else:
                    word = family_word(family, c, tile_index)
                self.cycles.append(PatternCycle(word, family))
        self.states.append(list(state))

    def __len__(self):
        return len(self.cycles)

    def state_at(self, p):
        return self.states[min(p, len(self.cycles))]


def program_length(program):
    total = 0
    for _, length in program:
        if length == 0:
            break
        total += length
    return total


def tx_stream(generator):
    """Outgoing words from the marker cycle on: marker, gap, program."""
    return [MARKER_WORD] + [0] * GAP_CYCLES + [pc.word for pc in generator.cycles]


@dataclass
class Fault:
    kind: int
    tile: int
    wire: int
    tile_b: int = 0
    wire_b: int = 0
    p0: int = 0
    p1: int = 0

    def words(self):
        return [self.kind, self.tile * 256 + self.wire, self.tile_b * 256 + self.wire_b, self.p0, self.p1]


def fault_from_dict(d):
    kind = FAULT_KINDS[d["kind"]]
    return Fault(kind, d.get("tile", 0), d.get("wire", 0), d.get("tile_b", 0), d.get("wire_b", 0),
                 d.get("p0", 0), d.get("p1", 0))


def group_mask(mask, step):
    """Mask of group 0, rotated left by step more in every further group."""
    mask &= 0xFFFFFFFF
    result = 0
    for g in range(GROUPS):
        amount = (g * step) % 32
        rotated = ((mask << amount) | (mask >> (32 - amount))) & 0xFFFFFFFF if amount else mask
        result |= rotated << (32 * g)
    return result


def bundle_delays(faults):
    """Cycles by which each outgoing bundle arrives late."""
    delays = [0] * TILES
    for f in faults:
        if f.kind == 14:
            delays[f.tile] = min(f.p0, DELAY_MAX)
    return delays


def apply_faults(tx_now, tx_prev, pattern_index, faults):
    """Stitch wires of one cycle; tx_now[N] is the word launched by tile N."""
    out = list(tx_now)
    for f in faults:
        n, w = f.tile, f.wire
        if f.kind == 1:
            out[n] &= ~(1 << w)
        elif f.kind == 2:
            out[n] |= 1 << w
        elif f.kind in (3, 4):
            a = bit(tx_now[n], w)
            b = bit(tx_now[f.tile_b], f.wire_b)
            v = (a & b) if f.kind == 3 else (a | b)
            out[n] = (out[n] & ~(1 << w)) | (v << w)
            out[f.tile_b] = (out[f.tile_b] & ~(1 << f.wire_b)) | (v << f.wire_b)
        elif f.kind == 5:
            now, prev = tx_now[n], tx_prev[n]
            left_toggle = bit(now, w - 1) != bit(prev, w - 1)
            right_toggle = bit(now, w + 1) != bit(prev, w + 1)
            victim_toggle = bit(now, w) != bit(prev, w)
            together = bit(now, w - 1) == bit(now, w + 1)
            opposite = bit(now, w) != bit(now, w - 1)
            if left_toggle and right_toggle and victim_toggle and together and opposite:
                out[n] ^= 1 << w
        elif f.kind == 6:
            out[n] = (out[n] & ~(1 << w)) | (bit(tx_prev[n], w) << w)
        elif f.kind == 7:
            if f.p0 <= pattern_index < f.p1:
                out[n] ^= ALL_WIRES
        elif f.kind == 8:
            if pattern_index == f.p0:
                out[n] ^= 1 << w
        elif f.kind == 9:
            out[n] = 0
        elif f.kind in (10, 11):
            mask = group_mask(f.p0, f.p1)
            if f.kind == 10:
                out[n] = (out[n] & ~mask) | (tx_prev[n] & mask)
            else:
                out[n] &= ~mask
        elif f.kind == 12:
            if f.p0 <= pattern_index < f.p1 and pattern_index - f.p0 < WIRES:
                out[n] ^= (ALL_WIRES << (pattern_index - f.p0)) & ALL_WIRES
        elif f.kind == 13:
            if pattern_index == f.p0:
                out[n] ^= ((1 << (f.wire_b + 1)) - 1) & ~((1 << w) - 1)
    return out


def stitch(tx_streams, faults, length):
    """Incoming words of each tile for cycles 0..length-1 (cycle 0 carries the marker)."""
    rx = [[0] * length for _ in range(TILES)]
    prev = [0] * TILES
    delays = bundle_delays(faults)
    for k in range(length):
        now = [s[k] if k < len(s) else 0 for s in tx_streams]
        out = apply_faults(now, prev, k - 1 - GAP_CYCLES, faults)
        for n in range(TILES):
            if k + delays[n] < length:
                rx[facing(n)][k + delays[n]] = out[n]
        prev = now
    return rx


def marker_votes(word):
    return WIRES - bin(word ^ MARKER_WORD).count("1")


def lowest_bit(value):
    return (value & -value).bit_length() - 1


class TileRecords:
    """Evidence, counts and events of one incoming side."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.evidence = [0] * 6
        self.counts = [0] * WIRES
        self.events = []
        self.marker_seen = False
        self.rx_done = False
        self.rx_cycle = 0

    def wire_class(self, w, late):
        e = [bit(x, w) for x in self.evidence]
        if not e[ONTIME_FAIL]:
            return None
        if late and not e[LATE_FAIL]:
            return DELAY
        if not e[RX0] or not e[RX1]:
            return OPEN
        if e[STATIC_FAIL]:
            return SHORT
        return CROSSTALK

    def class_mask(self, g, k, late):
        mask = 0
        for i in range(32):
            if self.wire_class(32 * g + i, late) == k:
                mask |= 1 << i
        return mask

    def compare(self, p, received, expected, previous, family, late):
        fails = received ^ expected
        self.evidence[RX0] |= ~received & ALL_WIRES
        self.evidence[RX1] |= received
        if family in STATIC_FAMILIES:
            self.evidence[STATIC_FAIL] |= fails
        if family == AGGRESSOR:
            self.evidence[AGGR_FAIL] |= fails
        self.evidence[ONTIME_FAIL] |= fails
        if late:
            self.evidence[LATE_FAIL] |= received ^ previous
        if fails:
            x = fails
            while x:
                w = lowest_bit(x)
                self.counts[w] = min(self.counts[w] + 1, COUNT_MAX)
                x &= x - 1
            wire = lowest_bit(fails)
            self.events.append((p, wire, self.wire_class(wire, late), bin(fails).count("1")))


class Tile:
    def __init__(self, index):
        self.index = index
        self.reset()

    def reset(self):
        self.seeds = [1 + g for g in range(GROUPS)]
        self.program = [(0, 0)] * PROG_STEPS
        self.late = 0
        self.records = TileRecords()
        self.frozen = False
        self.tx_done = False
        self.tx_cycle = 0
        self.tx_state = list(self.seeds)
        self.rx_state = list(self.seeds)
        self.rx_armed = False

    def prog_word(self, s):
        family, length = self.program[s]
        return (length << 16) | family

    def write(self, addr, value):
        if addr < 8:
            self.seeds[addr] = value & 0x7FFFFFFF
        elif addr < 16:
            self.program[addr - 8] = (value & 7, (value >> 16) & 0xFFFF)
        elif addr == 0x10:
            self.late = value & 1

    def read(self, addr):
        r = self.records
        if addr < 8:
            return self.seeds[addr]
        if addr < 16:
            return self.prog_word(addr - 8)
        if addr == 0x10:
            return self.late
        if addr == 0x11:
            return ((int(self.rx_armed) << 1) | (int(r.marker_seen) << 2) | (int(self.tx_done) << 3)
                    | (int(r.rx_done) << 4) | (int(self.frozen) << 5))
        if addr == 0x12:
            return r.rx_cycle
        if addr == 0x13:
            return self.tx_cycle
        if 0x20 <= addr < 0x28:
            return self.rx_state[addr - 0x20]
        if 0x28 <= addr < 0x30:
            return self.tx_state[addr - 0x28]
        if 0x40 <= addr < 0x60:
            g, k = divmod(addr - 0x40, 4)
            return r.class_mask(g, k, self.late)
        if 0x80 <= addr < 0xC0:
            g, e = divmod(addr - 0x80, 8)
            if e > 5:
                return 0
            return (r.evidence[e] >> (32 * g)) & 0xFFFFFFFF
        if 0x100 <= addr < 0x200:
            return r.counts[addr - 0x100]
        return 0


@dataclass
class RunResult:
    armed: bool
    started: bool
    frozen: bool = False
    freeze_cycle: int = None
    missing: int = 0
    log_words: list = field(default_factory=list)
    event_count: int = 0
    map_slot: int = None
    map_words: list = field(default_factory=list)
    header: int = 0
    pattern_cycles: int = 0
    frozen_tx_word: list = field(default_factory=list)
    streams: list = field(default_factory=list)
    late_fails: list = field(default_factory=list)


class Block:
    """The top with its eight tiles, two SRAMs and the run sequencer."""

    def __init__(self):
        self.map_sram = [0] * 256
        self.log_sram = [0] * 256
        self.reset()

    def reset(self):
        self.tiles = [Tile(t) for t in range(TILES)]
        self.freeze_on_fail = 0
        self.timeout = 4096
        self.maps_built = 0
        self.last_slot = 0
        self.log_count = 0
        self.status_bits = 0
        self.missing = 0
        self.build_cycles = 0
        self.bist = 0

    # Register access
    def write(self, unit, addr, value):
        if unit < 8:
            self.tiles[unit].write(addr, value)
        elif unit == 8:
            for tile in self.tiles:
                tile.write(addr, value)
        elif unit == 9:
            if addr == 0:
                self.freeze_on_fail = value & 1
            elif addr == 1:
                self.timeout = value & TIMEOUT_MAX

    def read(self, unit, addr):
        if unit < 8:
            return self.tiles[unit].read(addr)
        if unit == 9:
            return {0: self.freeze_on_fail, 1: self.timeout, 2: self.status(), 3: self.log_count,
                    4: self.bist, 5: self.build_cycles}.get(addr, 0)
        if unit == 10:
            a, k = divmod(addr, 4)
            return (self.map_sram[a] >> (32 * k)) & 0xFFFFFFFF
        if unit == 11:
            a, k = divmod(addr, 2)
            return (self.log_sram[a] >> (32 * k)) & 0xFFFFFFFF
        return 0

    def status(self):
        return (self.status_bits | (self.missing << 8) | (self.last_slot << 16)
                | ((self.maps_built & 0xFF) << 24))

    def write_allowed(self, unit, addr):
        return unit <= 8 or (unit == 9 and addr in (0, 1))

    # Runs
    def run(self, faults, armed=True, started=True, arm_before_marker=True, replay_neighbour=False):
        """A run through the loopback stitch, to its end; returns what the bench observes."""
        program = self.tiles[0].program
        length = program_length(program)
        for tile in self.tiles:
            assert tile.program == program and tile.seeds == self.tiles[0].seeds
        tx_gens = [Generator(t, self.tiles[t].seeds, program) for t in range(TILES)]
        streams = [tx_stream(g) for g in tx_gens]
        total = len(streams[0]) + 4 + DELAY_MAX
        rx = stitch(streams, faults, total)
        result = RunResult(armed, started, pattern_cycles=length, streams=rx)
        slot = self.maps_built % 3

        if started:
            for t, tile in enumerate(self.tiles):
                tile.tx_done = True
                tile.tx_cycle = length
                tile.tx_state = tx_gens[t].state_at(length)
        if not armed:
            self.status_bits = (1 << 2) | (1 << 7)
            self.missing = 0
            return result

        self.log_count = 0
        for tile in self.tiles:
            tile.records.clear()
            tile.frozen = False
            tile.rx_armed = True

        # Marker search and compare
        exp_gens = [Generator(facing(t), self.tiles[t].seeds, program) for t in range(TILES)]
        found = []
        timed_out = 1 <= self.timeout <= TIMEOUT_ALL_MISSING
        for t in range(TILES):
            start = None
            if arm_before_marker and not timed_out:
                for k in range(total):
                    if marker_votes(rx[t][k]) >= MARKER_VOTE_MIN:
                        start = k
                        break
            found.append(start)

        # A TIMEOUT of 0 waits for ever, so such a run never ends
        assert self.timeout != 0 or None not in found, "a tile misses its marker with a TIMEOUT of 0"

        fails_at = {}
        for t in range(TILES):
            if found[t] is None:
                continue
            for p in range(length):
                k = found[t] + 1 + GAP_CYCLES + p
                if rx[t][k] != exp_gens[t].cycles[p].word:
                    fails_at.setdefault(p, set()).add(t)
        last = length - 1
        freeze_cycle = None
        if self.freeze_on_fail and fails_at:
            assert len({k for k in found if k is not None}) == 1, "a freeze needs aligned markers"
            freeze_cycle = min(fails_at)
            last = min(last, freeze_cycle + FREEZE_CYCLES - 1)

        for t, tile in enumerate(self.tiles):
            records = tile.records
            if found[t] is None:
                continue
            records.marker_seen = True
            late = tile.late
            for p in range(last + 1):
                k = found[t] + 1 + GAP_CYCLES + p
                expected = exp_gens[t].cycles[p]
                previous = exp_gens[t].cycles[p - 1].word if p > 0 else 0
                records.compare(p, rx[t][k], expected.word, previous, expected.family, late)
            if freeze_cycle is None:
                records.rx_done = True
                records.rx_cycle = length
                tile.rx_state = exp_gens[t].state_at(length)
            else:
                records.rx_cycle = freeze_cycle + FREEZE_CYCLES
                tile.rx_state = exp_gens[t].state_at(freeze_cycle + FREEZE_CYCLES)

        if freeze_cycle is not None:
            result.frozen = True
            result.freeze_cycle = freeze_cycle
            for t, tile in enumerate(self.tiles):
                tile.frozen = True
                tile.records.rx_done = False
                if started:
                    tile.tx_done = False
                    tile.tx_cycle = freeze_cycle + FREEZE_CYCLES + 1
                    tile.tx_state = tx_gens[t].state_at(freeze_cycle + FREEZE_CYCLES + 1)
                    result.frozen_tx_word.append(streams[t][1 + GAP_CYCLES + freeze_cycle + FREEZE_CYCLES])

        self.write_log(found, slot, result)

        # Repair map
        missing = sum(1 << t for t in range(TILES) if found[t] is None)
        unrepairable = 0
        words = []
        for t, tile in enumerate(self.tiles):
            for g in range(GROUPS):
                if missing >> t & 1:
                    word = (1 << 102) | (1 << 104)
                else:
                    word = self.group_word(tile, g)
                if word >> 102 & 1:
                    unrepairable |= 1 << (8 * t + g)
                self.map_sram[64 * slot + 8 * t + g] = word
                words.append(word)
        header = (self.maps_built & 0xFF) | (missing << 8) | (int(result.frozen) << 16) \
            | (self.tiles[0].late << 17) | (unrepairable << 32)
        self.map_sram[192 + slot] = header
        result.map_slot = slot
        result.map_words = words
        result.header = header
        result.missing = missing
        self.maps_built += 1
        self.last_slot = slot
        self.missing = missing
        self.status_bits = (1 << 2) | (int(result.frozen) << 3) | (int(missing != 0) << 5)
        return result

    def write_log(self, found, slot, result):
        """Fail log, one word for each cycle in which an event reaches the top."""
        by_cycle = {}
        for t, tile in enumerate(self.tiles):
            for event in tile.records.events:
                by_cycle.setdefault(found[t] + event[0], {})[t] = event
        index = 0
        for arrival in sorted(by_cycle):
            events = by_cycle[arrival]
            mask = sum(1 << t for t in events)
            first = min(events)
            p, wire, cls, count = events[first]
            word = ((p & CYCLE_MASK) << 44) | (mask << 36) | (first << 33) | (wire << 25) \
                | (cls << 23) | (count << 14) | (slot << 12) | (index & 0xFFF)
            if index < 256:
                self.log_sram[index] = word
                result.log_words.append(word)
            index += 1
        result.event_count = index
        self.log_count = min(index, 0xFFFF)

    def group_word(self, tile, g):
        late = tile.late
        failing = 0
        codes = 0
        for i in range(32):
            cls = tile.records.wire_class(32 * g + i, late)
            if cls is not None:
                failing |= 1 << i
                codes |= cls << (2 * i)
        data = failing & 0x7FFFFFFF
        spare_failing = failing >> 31 & 1
        word = failing | (codes << 32) | (spare_failing << 103)
        if data == 0:
            return word
        if bin(data).count("1") == 1 and not spare_failing:
            return word | (lowest_bit(data) << 96) | (1 << 101)
        return word | (1 << 102)

    def aborted_run(self, faults, check_cycle):
        """An armed and started run through the loopback stitch, ended by an ABORT whose check word is
        taken at the capture edge of pattern cycle check_cycle; the outgoing side is not predicted."""
        program = self.tiles[0].program
        length = program_length(program)
        tx_gens = [Generator(t, self.tiles[t].seeds, program) for t in range(TILES)]
        streams = [tx_stream(g) for g in tx_gens]
        total = len(streams[0]) + 4 + DELAY_MAX
        rx = stitch(streams, faults, total)
        result = RunResult(True, True, pattern_cycles=length, streams=rx)
        slot = self.maps_built % 3
        assert not any(bundle_delays(faults)), "an aborted run needs aligned markers"

        self.log_count = 0
        for tile in self.tiles:
            tile.records.clear()
            tile.frozen = False
            tile.rx_armed = False
            tile.tx_done = False

        # Compare until the ABORT reaches the tiles
        stop = check_cycle + ABORT_STOP_CYCLES
        accepted = check_cycle + ABORT_ACCEPT_CYCLES
        assert stop < length, "the ABORT must land inside the program"
        assert stop - 1 + EVENT_CYCLES <= accepted + DRAIN_CYCLES, "late events outlast the drain"
        exp_gens = [Generator(facing(t), self.tiles[t].seeds, program) for t in range(TILES)]
        found = []
        for t, tile in enumerate(self.tiles):
            start = next(k for k in range(total) if marker_votes(rx[t][k]) >= MARKER_VOTE_MIN)
            found.append(start)
            records = tile.records
            records.marker_seen = True
            for p in range(stop):
                k = start + 1 + GAP_CYCLES + p
                expected = exp_gens[t].cycles[p]
                previous = exp_gens[t].cycles[p - 1].word if p > 0 else 0
                records.compare(p, rx[t][k], expected.word, previous, expected.family, tile.late)

        # Refuse a run that a mismatch froze before its ABORT, which is not modelled
        fails = sorted({e[0] for tile in self.tiles for e in tile.records.events})
        if self.freeze_on_fail and fails:
            assert fails[0] + MISMATCH_CYCLES > accepted, "the aborted run froze before its ABORT"
        result.late_fails = [p for p in fails if p + EVENT_CYCLES > accepted]

        # Log only the events that reached the center by the ABORT's acceptance
        for tile in self.tiles:
            tile.records.events = [e for e in tile.records.events if e[0] + EVENT_CYCLES <= accepted]
        self.write_log(found, slot, result)
        self.abort()
        return result

    def armed_wait(self, cycles):
        """An armed run that no marker reaches, as it stands the given cycles after ARM."""
        assert self.timeout == 0 or cycles < self.timeout, "the time-out has ended the run, use run()"
        self.log_count = 0
        for tile in self.tiles:
            tile.records.clear()
            tile.frozen = False
            tile.rx_armed = True
        self.status_bits = STATE_RUN
        self.missing = 0

    def abort(self):
        self.status_bits = 1 << 4
        self.missing = 0
        for tile in self.tiles:
            tile.rx_armed = False

    def clear_sram(self, which):
        if which == "map":
            self.map_sram = [0] * 256
        else:
            self.log_sram = [0] * 256


# Shift clocks
# The Johnson counter (phase0, phase1) steps 00, 10, 11, 01. shift_g0 and
# shift_g1 are phase0 and phase1, shift_g2 and shift_g3 their inverses. The
# test reset reaches the counter through two synchronizer stages.
JOHNSON_AFTER_EDGE = {0: (1, 0), 1: (1, 1), 2: (0, 1), 3: (0, 0)}
TEST_SYNC_STAGES = 2


def shift_edges(before, after):
    """Mask of the shift groups whose clock rises when the counter steps from before to after."""
    rises = [not before[0] and after[0], not before[1] and after[1], before[0] and not after[0],
             before[1] and not after[1]]
    return sum(1 << g for g, rise in enumerate(rises) if rise)


def test_reset_edges(group, edges):
    """Shift groups that clock at each test_clk edge after a test reset asserted in the cycle of group."""
    state = JOHNSON_AFTER_EDGE[group]
    masks = []
    for n in range(1, edges + 1):
        if n > TEST_SYNC_STAGES:
            following = (0, 0)
        else:
            following = (1 - state[1], state[0])
        masks.append(shift_edges(state, following))
        state = following
    return masks


# Configuration link
def check_word(words):
    x = 0
    for w in words:
        x ^= w
    return ~x & 0xFFFFFFFF


def header_word(opcode, count, tag):
    return (0xA5 << 24) | (opcode << 20) | (count << 8) | tag


def address_word(unit, addr):
    return (unit << 28) | (addr & 0x3FF)


def packet(opcode, unit, addr, data=(), tag=0, count=None):
    if count is None:
        count = len(data) if opcode != 3 else 0
    words = [header_word(opcode, count, tag), address_word(unit, addr)] + list(data)
    return words + [check_word(words)]


def response_header(status, count, tag):
    return (0x5A << 24) | (status << 20) | (count << 8) | tag


RESPONSE_MASK = 0xFFF0FFFF


class LinkParser:
    """Parses a word stream as the top does and lists the responses.

    execute(opcode, unit, addr, count, data) returns (status, read words)."""

    def __init__(self, execute):
        self.execute = execute
        self.responses = []
        self.words = []
        self.dropping = False

    def feed(self, word):
        if self.dropping:
            if word >> 24 != 0xA5:
                return
            self.dropping = False
        if not self.words:
            if word >> 24 != 0xA5:
                self.responses.append((response_header(FORMAT, 0, 0), RESPONSE_MASK))
                self.dropping = True
                return
            opcode = (word >> 20) & 0xF
            count = (word >> 8) & 0xFF
            tag = word & 0xFF
            good = (opcode == 1 and 1 <= count <= 8) or (opcode == 2 and 1 <= count <= 64) \
                or (opcode == 3 and count == 0)
            if not good:
                self.responses.append((response_header(FORMAT, 0, tag), RESPONSE_MASK))
                self.dropping = True
                return
        self.words.append(word)
        header = self.words[0]
        opcode = (header >> 20) & 0xF
        count = (header >> 8) & 0xFF
        tag = header & 0xFF
        length = 2 + (count if opcode == 1 else 0) + 1
        if len(self.words) < length:
            return
        words, self.words = self.words, []
        if check_word(words[:-1]) != words[-1]:
            self.responses.append((response_header(CHECK, 0, tag), RESPONSE_MASK))
            return
        unit = words[1] >> 28
        addr = words[1] & 0x3FF
        status, data = self.execute(opcode, unit, addr, count, words[2:-1])
        self.responses.append((response_header(status, len(data), tag), RESPONSE_MASK))
        self.responses.extend((d, 0xFFFFFFFF) for d in data)
