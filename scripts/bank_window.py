#!/usr/bin/env python3
"""Check that a power window covers one run of fail-log writes to one bank.

Reads the lines that scripts/bank_window.sv prints in a bench run and the
window of a sign-off configuration, and passes only if the window holds every
write of the longest run to the bank and no write to the other bank.
"""

import argparse
import pathlib
import re
import sys
import tomllib

LINE = re.compile(r"^BANK-WINDOW bank (\d) writes (\d+) from ([0-9.]+) to ([0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path, help="log of the bench run with the bank monitor")
    parser.add_argument("config", type=pathlib.Path, help="sign-off configuration whose [power] window is checked")
    parser.add_argument("--bank", type=int, default=1)
    args = parser.parse_args()

    try:
        text = args.log.read_text()
        power = tomllib.loads(args.config.read_text())["power"]
        start, end = float(power["from_ns"]), float(power["to_ns"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"BANK-WINDOW FAIL: cannot read the inputs: {error}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        sys.exit(f"BANK-WINDOW FAIL: the bench run in {args.log} did not pass")
    runs = []
    for line in text.splitlines():
        if line.startswith("BANK-WINDOW"):
            match = LINE.match(line)
            if not match:
                sys.exit(f"BANK-WINDOW FAIL: unparsed line: {line}")
            runs.append((int(match[1]), int(match[2]), float(match[3]), float(match[4])))
    own = [run for run in runs if run[0] == args.bank]
    if not own:
        sys.exit(f"BANK-WINDOW FAIL: the run writes bank {args.bank} nowhere")
    for bank, writes, first, last in runs:
        print(f"bank {bank}: {writes} writes from {first:.3f} to {last:.3f} ns")
    bank, writes, first, last = max(own, key=lambda run: run[1])
    print(f"window {start:.3f} to {end:.3f} ns of {args.config}")
    failed = False
    if not (start < first and last <= end):
        print(f"BANK-WINDOW FAIL: the window does not hold bank {bank}'s {writes} writes ({first:.3f} to {last:.3f})")
        failed = True
    for other, count, other_first, other_last in runs:
        if other != bank and other_first <= end and other_last > start:
            print(f"BANK-WINDOW FAIL: bank {other} is written inside the window ({other_first:.3f} to {other_last:.3f})")
            failed = True
    if failed:
        sys.exit(1)
    print(f"BANK-WINDOW PASS: bank {bank}'s {writes} writes lie in the window, and no other bank's")


if __name__ == "__main__":
    main()
