#!/usr/bin/env python3
"""Two-block simulation script from the reference model."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from ibist_model import (  # noqa: E402
    CMD_ARM, CMD_START, FAMILY_NAMES, FREEZE_CYCLES, FROZEN, GAP_CYCLES, OK, TILES, Block, fault_from_dict,
    program_length)

OP = {"end": 0x00, "note": 0x01, "write": 0x02, "read": 0x03, "cmd": 0x04, "poll": 0x05, "faults": 0x06,
      "hold": 0x07, "cmd_both": 0x08}
UNIT_ALL, UNIT_TOP, UNIT_MAP, UNIT_LOG = 8, 9, 10, 11
TOP_CTRL, TOP_STATUS, TOP_LOG_COUNT = 0, 2, 3
NAMES = "AB"
A, B = 0, 1

PROGRAM = [("prbs", 40), ("count_true", 22), ("aggressor", 16), ("checkerboard", 8)]
SEEDS = [0x1234567, 0x2345678, 0x3456789, 0x456789A, 0x56789AB, 0x6789ABC, 0x789ABCD, 0x0ABCDEF]
FREEZE_AT = 30


class Script:
    def __init__(self):
        self.words = []

    def op(self, name, block=0, arg=0, *words):
        assert 0 <= arg < (1 << 23), (name, arg)
        self.words.append((OP[name] << 24) | (block << 23) | arg)
        self.words.extend(w & 0xFFFFFFFF for w in words)

    def note(self, text):
        data = text.encode("ascii")
        data += b" " * (-len(data) % 4)
        self.op("note", 0, len(data) // 4, *[int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)])
        print(f"two-block: {text}")


class TwoBlocks:
    """Both blocks, each with its own model.

    Both blocks take the same program and seeds and start in the same cycle,
    so what one block receives from the other is what its model's loopback
    predicts. The counting and aggressor steps carry the tile index, which
    tells the facing tile 7 - N from any other. Runs in one direction, where
    only the facing block sends, tell the other block from the block itself.
    """

    def __init__(self):
        self.script = Script()
        self.blocks = [Block(), Block()]

    def write(self, b, unit, addr, data, status=OK):
        self.script.op("write", b, len(data), (unit << 28) | addr, status, *data)
        if status == OK:
            for i, value in enumerate(data):
                self.blocks[b].write(unit, addr + i, value)

    def read(self, b, unit, addr, count=1, masks=None):
        for first in range(0, count, 64):
            n = min(64, count - first)
            pairs = []
            for i in range(n):
                mask = masks[first + i] if masks else 0xFFFFFFFF
                pairs += [self.blocks[b].read(unit, addr + first + i) & mask, mask]
            self.script.op("read", b, n, (unit << 28) | (addr + first), OK, *pairs)

    def cmd(self, b, code, status=OK):
        self.script.op("cmd", b, code, status)

    def cmd_both(self, code, status_a=OK, status_b=OK):
        self.script.op("cmd_both", 0, code, status_a, status_b)

    def configure(self):
        program = [(FAMILY_NAMES[f], n) for f, n in PROGRAM] + [(0, 0)] * (8 - len(PROGRAM))
        for b in (A, B):
            self.write(b, UNIT_ALL, 0x08, [(n << 16) | f for f, n in program])
            self.write(b, UNIT_ALL, 0x00, SEEDS)
        self.script.note("both blocks programmed alike")

    def faults(self, b, items):
        faults = [fault_from_dict(d) for d in items]
        self.script.op("faults", b, len(faults), *[w for f in faults for w in f.words()])
        return faults

    def wait_idle(self, b):
        timeout = program_length(self.blocks[b].tiles[0].program) + GAP_CYCLES + 4000
        self.script.op("poll", b, timeout, (UNIT_TOP << 28) | TOP_STATUS, 0x3, 0)

    def check_block(self, b, result, items):
        """Top status, tile status, records, fail log and map of one block after a run."""
        status_mask = 0xFFFFFFFF & ~(1 << 2) if result.frozen else 0xFFFFFFFF
        self.read(b, UNIT_TOP, TOP_STATUS, 1, [status_mask])
        self.read(b, UNIT_TOP, TOP_LOG_COUNT)
        for tile in range(TILES):
            self.read(b, tile, 0x11, 1, [0x3C])
            self.read(b, tile, 0x12, 2)
            if "class" in items:
                self.read(b, tile, 0x40, 32)
            if "evidence" in items:
                self.read(b, tile, 0x80, 64)
            if "counts" in items:
                self.read(b, tile, 0x100, 256)
            if "states" in items:
                self.read(b, tile, 0x20, 16)
        if result.armed:
            self.read(b, UNIT_LOG, 0, 2 * min(result.event_count, 256))
            self.read(b, UNIT_MAP, 4 * 64 * result.map_slot, 256)
            self.read(b, UNIT_MAP, 4 * (192 + result.map_slot), 4)
        summary = f"block {NAMES[b]}: {result.event_count} events"
        if result.armed:
            summary += f", map slot {result.map_slot}, header {result.header:x}"
        if result.frozen:
            summary += f", frozen at pattern cycle {result.freeze_cycle}"
        self.script.note(summary)

    def run_both(self, faults_into, items):
        """Both blocks armed and started, each checking what the other sends."""
        faults = [self.faults(b, faults_into[b]) for b in (A, B)]
        self.cmd_both(CMD_ARM)
        self.cmd_both(CMD_START)
        results = [self.blocks[b].run(faults[b]) for b in (A, B)]
        for b in (A, B):
            self.wait_idle(b)
        for b in (A, B):
            self.check_block(b, results[b], items)
        return results


def guard(condition, message):
    if not condition:
        sys.exit(f"two-block: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for two_block.hex")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    pair = TwoBlocks()
    s = pair.script
    pair.configure()

    # Clean run in both directions
    s.note("whole run in both directions, no fault")
    results = pair.run_both([[], []], ["class", "counts"])
    for b in (A, B):
        guard(results[b].event_count == 0 and not results[b].missing, f"block {NAMES[b]} is not clean")
        guard(not any(results[b].map_words), f"block {NAMES[b]} map has failing groups")

    # One direction at a time, with a stuck wire
    one_way = [(B, A, {"kind": "stuck0", "tile": 6, "wire": 200}, (1, 200)),
               (A, B, {"kind": "stuck1", "tile": 2, "wire": 40}, (5, 40))]
    for sender, receiver, fault, (tile, wire) in one_way:
        s.note(f"block {NAMES[sender]} sends alone to block {NAMES[receiver]}, whose tile {tile} wire {wire} is stuck")
        faults = pair.faults(receiver, [fault])
        pair.faults(sender, [])
        pair.cmd(receiver, CMD_ARM)
        pair.cmd(sender, CMD_START)
        checked = pair.blocks[receiver].run(faults, started=False)
        sent = pair.blocks[sender].run([], armed=False)
        guard(pair.blocks[receiver].tiles[tile].records.wire_class(wire, 0) == 0,
              f"block {NAMES[receiver]} tile {tile} wire {wire} is not open")
        guard(checked.event_count > 0 and not checked.missing, f"block {NAMES[receiver]} logged no event")
        pair.wait_idle(receiver)
        pair.wait_idle(sender)
        pair.check_block(receiver, checked, ["class", "evidence", "counts"])
        pair.check_block(sender, sent, [])

    # Freeze in A while B sends alone
    s.note(f"freeze on fail in block A at pattern cycle {FREEZE_AT}, block B sending tx-only")
    pair.write(A, UNIT_TOP, TOP_CTRL, [1])
    last = FREEZE_AT + FREEZE_CYCLES - 1
    glitches = [(5, 77, FREEZE_AT), (1, 3, FREEZE_AT + 2), (3, 9, last), (7, 31, last + 1), (0, 128, last + 14)]
    faults_a = pair.faults(A, [{"kind": "glitch", "tile": t, "wire": w, "p0": p} for t, w, p in glitches])
    pair.faults(B, [])
    pair.cmd(A, CMD_ARM)
    pair.cmd_both(CMD_START)
    frozen = pair.blocks[A].run(faults_a)
    sent = pair.blocks[B].run([], armed=False)
    guard(frozen.frozen and frozen.freeze_cycle == FREEZE_AT, f"block A froze at {frozen.freeze_cycle}")
    guard(frozen.event_count == 3, f"block A logged {frozen.event_count} events, not the 3 up to cycle {last}")
    pair.wait_idle(A)
    pair.wait_idle(B)
    s.op("hold", A, 16, *[(word >> (32 * k)) & 0xFFFFFFFF for word in frozen.frozen_tx_word for k in range(8)])
    pair.check_block(A, frozen, ["class", "evidence", "counts", "states"])
    pair.check_block(B, sent, ["states"])
    pair.cmd(A, CMD_START, FROZEN)

    # ARM ends the freeze
    s.note("both blocks again after ARM, block A still with freeze on fail")
    results = pair.run_both([[], []], ["class", "counts"])
    for b in (A, B):
        guard(results[b].event_count == 0 and not results[b].frozen, f"block {NAMES[b]} is not clean")

    s.op("end")
    path = out / "two_block.hex"
    banner = "// Generated by scripts/two_block.py from the reference model; do not edit\n"
    path.write_text(banner + "".join(f"{w:08x}\n" for w in s.words))
    print(f"two-block: {len(s.words)} script words in {path}, freeze latency {FREEZE_CYCLES} cycles from the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
