#!/usr/bin/env python3
"""Cell models for final netlists."""

import argparse
import glob
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty_models import LibertyError, module, read_cells  # noqa: E402
from netlist_chains import NetlistError, read_modules  # noqa: E402

MACROS = {"fakeram7_128x64"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Collect the cells that the netlists instantiate
    try:
        for path in args.netlists:
            if not os.path.isfile(path):
                raise NetlistError(f"missing netlist {path}")
            print(f"netlist-models: reading {path}", flush=True)
        modules = read_modules(args.netlists)
    except (NetlistError, OSError) as error:
        print(f"NETLIST-MODELS FAIL: {error}")
        return 1
    wanted = set()
    for item in modules.values():
        for master, _pins in item.instances.values():
            if master != "assign" and master not in modules:
                wanted.add(master)
    wanted -= MACROS
    physical = {name for name in wanted if name.startswith(("TAPCELL", "FILLER", "DECAP"))}

    # Write the models from the corner's Liberty
    libraries = [path for vt in ("RVT", "LVT", "SLVT")
                 for path in sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_*_{vt}_{args.corner}_nldm_*.lib*"))
                 if "FAKE" not in path]
    if not libraries:
        print(f"NETLIST-MODELS FAIL: no Liberty of corner {args.corner} under {args.platform}")
        return 1
    try:
        cells = read_cells(libraries, wanted - physical)
        missing = sorted(wanted - physical - set(cells))
        if missing:
            raise LibertyError(f"no Liberty cell for {' '.join(missing[:5])}")
        models = "".join(f"module {name} ();\nendmodule\n" for name in sorted(physical))
        models += "".join(module(name, cells[name]) for name in sorted(wanted - physical))
    except LibertyError as error:
        print(f"NETLIST-MODELS FAIL: {error}")
        return 1
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("// Cell models from Liberty, written by scripts/netlist_models.py\n`timescale 1ns / 1ps\n\n"
                   + models)
    print(f"netlist-models: {len(wanted)} cell models in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
