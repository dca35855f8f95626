#!/usr/bin/env python3
"""Hand-off view check."""
import argparse
import csv
import pathlib
import re
import subprocess
import sys
import tempfile

OUTLINE_TOLERANCE_UM = 0.05
SPEF_TOLERANCE_PF = 1e-6
BUS_SIZE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$\\]+)\s*;", re.M)


class Findings:
    def __init__(self):
        self.errors = []

    def fail(self, message):
        self.errors.append(message)
        print(f"handoff: error: {message}", flush=True)

    def note(self, message):
        print(f"handoff: {message}", flush=True)


def module_ports(path, module):
    """Return the bit-level ports of a module in a flat netlist."""
    text = path.read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        return None
    body = text[start.start():text.index("endmodule", start.start())]
    header_end = body.index(");")
    ports = {}
    for direction, high, low, name in BUS_SIZE.findall(body[header_end:]):
        if high == "":
            ports[name] = direction
            continue
        step = 1 if int(low) <= int(high) else -1
        for bit in range(int(low), int(high) + step, step):
            ports[f"{name}[{bit}]"] = direction
    return ports


def lef_macro(path, macro):
    """Return size and {pin: (direction, use)} of one LEF macro."""
    text = path.read_text()
    start = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$", text, re.M)
    if not start:
        return None, None
    end = re.search(rf"^END\s+{re.escape(macro)}\s*$", text[start.end():], re.M)
    body = text[start.end():start.end() + end.start()] if end else ""
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", match.group(2))
        use = re.search(r"USE\s+(\w+)", match.group(2))
        shape = re.search(r"LAYER\s+(\w+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
        center = None
        if shape:
            x0, y0, x1, y1 = (float(value) for value in shape.groups()[1:])
            center = (shape.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
        pins[match.group(1)] = (direction.group(1) if direction else "",
                                use.group(1) if use else "SIGNAL", center)
    return (tuple(float(v) for v in size.groups()) if size else None), pins


def spef_totals(path):
    """Return {net: total capacitance} of a SPEF."""
    totals = {}
    with path.open() as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[fields[1]] = float(fields[2])
    return totals


def liberty_cell(path, cell):
    """Return the bit-level pins and clock-tree insertion of one Liberty cell."""
    text = path.read_text()
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        if high and low:
            widths[name] = (int(high.group(1)), int(low.group(1)))
    start = re.search(rf'cell\s*\(\s*"?{cell}"?\s*\)', text)
    if not start:
        return None, None
    body = text[start.end():]
    pins = {}
    for bus, bus_type in re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', body):
        high, low = widths.get(bus_type, (None, None))
        if high is None:
            pins[bus] = "unknown bus type"
            continue
        step = 1 if low <= high else -1
        for bit in range(low, high + step, step):
            pins[f"{bus}[{bit}]"] = "bus"
    for name in re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', body):
        if "[" not in name:
            pins[name] = "pin"
    insertion = {}
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        for match in re.finditer(rf"timing_type\s*:\s*{kind}\s*;(.*?)\}}", body, re.S):
            values = re.search(r'values\s*\(\s*"([^"]+)"', match.group(1))
            if values:
                numbers = [float(v) for v in values.group(1).split(",")]
                insertion.setdefault(kind, []).append(numbers[0])
    return pins, insertion


def read_libraries(sta, libraries, findings):
    """Read every Liberty view in the timer and list its cells."""
    with tempfile.TemporaryDirectory() as scratch:
        script = pathlib.Path(scratch) / "read.tcl"
        lines = []
        for path in libraries:
            lines.append(f"read_liberty {path.resolve()}")
            lines.append(f'puts "read {path.name}: [llength [get_lib_cells -quiet {path.stem}/*]] cells"')
        script.write_text("\n".join(lines) + "\n")
        try:
            run = subprocess.run([sta, "-no_splash", "-exit", str(script)], capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            findings.fail(f"timer could not read the Liberty views: {error}")
            return
    output = run.stdout + run.stderr
    problems = [line for line in output.splitlines() if re.search(r"\b(Error|ERROR)\b", line)]
    for line in problems[:10]:
        findings.fail(f"timer: {line.strip()}")
    if run.returncode != 0 and not problems:
        findings.fail(f"timer exited with {run.returncode} reading the Liberty views")
    read = [line for line in output.splitlines() if line.startswith("read ")]
    if len(read) != len(libraries):
        findings.fail(f"timer read {len(read)} of {len(libraries)} Liberty views")
    for line in read:
        findings.note(f"timer {line}")
        if line.endswith(": 0 cells"):
            findings.fail(f"timer found no cell in {line.split()[1].rstrip(':')}")


def read_lefs(openroad, tech_lef, lefs, findings):
    """Read both LEF views over the kit's technology LEF."""
    with tempfile.TemporaryDirectory() as scratch:
        script = pathlib.Path(scratch) / "read.tcl"
        lines = [f"read_lef {pathlib.Path(tech_lef).resolve()}"]
        lines += [f"read_lef {path.resolve()}" for path in lefs]
        script.write_text("\n".join(lines) + "\n")
        try:
            run = subprocess.run([openroad, "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                                 timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            findings.fail(f"the layout reader could not read the LEF views: {error}")
            return
    output = run.stdout + run.stderr
    for line in output.splitlines():
        if "[ERROR" in line or "[WARNING" in line:
            findings.fail(f"layout reader: {line.strip()}")
    for path in lefs:
        if not re.search(rf"LEF file: \S*{re.escape(path.name)}, created 1 library cells", output):
            findings.fail(f"layout reader found no single macro in {path.name}")
        else:
            findings.note(f"layout reader read {path.name} over {pathlib.Path(tech_lef).name}")
    if run.returncode != 0:
        findings.fail(f"layout reader exited with {run.returncode} reading the LEF views")


def gds_top(path, findings):
    """Return the name and size in um of the GDS top cell."""
    try:
        import klayout.db as db
    except ImportError:
        findings.fail("the klayout module is missing, so the GDS cannot be read")
        return None, None
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell for cell in layout.top_cells() if not cell.name.startswith("$")]
    if len(tops) != 1:
        findings.fail(f"{path.name}: {len(tops)} top cells ({' '.join(cell.name for cell in tops)})")
        return None, None
    box = tops[0].dbbox()
    return tops[0].name, (box.left, box.bottom, box.right, box.top)


def check_level(folder, level, corners, findings, sta_libraries):
    netlist = folder / f"{level}.v"
    lef = folder / f"{level}.lef"
    ports = module_ports(netlist, level)
    if ports is None:
        findings.fail(f"{netlist.name} has no module {level}")
        return
    findings.note(f"{netlist.name}: module {level} with {len(ports)} port bits")

    size, pins = lef_macro(lef, level)
    if pins is None:
        findings.fail(f"{lef.name} has no MACRO {level}")
    else:
        signal_pins = {name for name, (_, use, _) in pins.items() if use not in ("POWER", "GROUND")}
        supplies = sorted(name for name, (_, use, _) in pins.items() if use in ("POWER", "GROUND"))
        missing = sorted(set(ports) - signal_pins)
        extra = sorted(signal_pins - set(ports))
        if missing:
            findings.fail(f"{lef.name}: {len(missing)} ports without a pin, first {missing[:5]}")
        if extra:
            findings.fail(f"{lef.name}: {len(extra)} pins that are no port, first {extra[:5]}")
        wrong = [name for name in set(ports) & signal_pins if pins[name][0].lower() != ports[name]]
        if wrong:
            findings.fail(f"{lef.name}: {len(wrong)} pins with another direction, first {sorted(wrong)[:5]}")
        if not {"VDD", "VSS"} <= set(supplies):
            findings.fail(f"{lef.name}: supply pins {supplies}, expected VDD and VSS")
        findings.note(f"{lef.name}: size {size[0]} x {size[1]} um, {len(signal_pins)} signal pins, "
                      f"supplies {' '.join(supplies)}")

    # Compare the GDS extent with the LEF outline
    # Shapes may reach a little past the outline, as the kit's cell layouts do
    # past their rows, so each side's overhang is reported and bounded.
    gds = folder / f"{level}.gds"
    name, box = gds_top(gds, findings)
    if name is not None:
        if name != level:
            findings.fail(f"{gds.name}: top cell {name}, expected {level}")
        if size:
            overhang = {"west": -box[0], "south": -box[1], "east": box[2] - size[0], "north": box[3] - size[1]}
            inside = {side: -value for side, value in overhang.items() if value < -OUTLINE_TOLERANCE_UM}
            if inside:
                findings.fail(f"{gds.name}: shapes stop short of the LEF outline by "
                              + ", ".join(f"{value * 1000:.0f} nm {side}" for side, value in inside.items()))
            outside = {side: value for side, value in overhang.items() if value > 0.0005}
            if any(value > OUTLINE_TOLERANCE_UM for value in outside.values()):
                findings.fail(f"{gds.name}: shapes reach past the LEF outline by "
                              + ", ".join(f"{value * 1000:.0f} nm {side}" for side, value in outside.items()))
            elif outside:
                findings.note(f"{gds.name}: shapes reach past the LEF outline by "
                              + ", ".join(f"{value * 1000:.0f} nm {side}" for side, value in outside.items()))
        findings.note(f"{gds.name}: top cell {name}, extent {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um")

    # Compare the parasitics of each corner with the first
    # The kit has one set of extraction rules, so every corner must hold the
    # same nets with the same total capacitance.
    reference = None
    for corner in corners:
        spef = folder / f"{level}_{corner}.spef"
        with spef.open() as handle:
            head = handle.read(4096)
        design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        if not design or design.group(1) != level:
            findings.fail(f"{spef.name}: design {design.group(1) if design else 'not named'}, expected {level}")
        totals = spef_totals(spef)
        if not totals:
            findings.fail(f"{spef.name}: no *D_NET")
            continue
        if reference is None:
            reference = (spef.name, totals)
            findings.note(f"{spef.name}: {len(totals)} nets, {sum(totals.values()):.3f} pF")
            continue
        if set(totals) != set(reference[1]):
            findings.fail(f"{spef.name}: {len(set(totals) ^ set(reference[1]))} nets not in both it and {reference[0]}")
            continue
        worst = max(abs(totals[net] - reference[1][net]) for net in totals)
        if worst > SPEF_TOLERANCE_PF:
            findings.fail(f"{spef.name}: a net differs from {reference[0]} by {worst:.2e} pF")
        else:
            findings.note(f"{spef.name}: {len(totals)} nets, equal to {reference[0]} within {worst:.1e} pF a net")

    insertion = {}
    for corner in corners:
        library = folder / f"{level}_{corner}.lib"
        sta_libraries.append(library)
        lib_pins, insertion[corner] = liberty_cell(library, level)
        if lib_pins is None:
            findings.fail(f"{library.name} has no cell {level}")
            continue
        missing = sorted(set(ports) - set(lib_pins))
        extra = sorted(set(lib_pins) - set(ports))
        if missing or extra:
            findings.fail(f"{library.name}: {len(missing)} ports missing, {len(extra)} pins that are no port, "
                          f"first {(missing + extra)[:5]}")
        late = insertion[corner].get("max_clock_tree_path", [])
        if not late:
            findings.fail(f"{library.name}: no clock-tree insertion")
            continue
        findings.note(f"{library.name}: {len(lib_pins)} pins, clock-tree insertion late "
                      f"{' '.join(f'{value:.1f}' for value in late)} ps, early "
                      f"{' '.join(f'{value:.1f}' for value in insertion[corner].get('min_clock_tree_path', []))} ps")

    # Check that the insertion falls from the slow corner to the fast one
    ordered = [corner for corner in ("SS", "TT", "FF") if corner in corners and insertion.get(corner)]
    for slow, fast in zip(ordered, ordered[1:]):
        slow_late = insertion[slow].get("max_clock_tree_path", [])
        fast_late = insertion[fast].get("max_clock_tree_path", [])
        if len(slow_late) != len(fast_late):
            findings.fail(f"{level}: {slow} and {fast} views time {len(slow_late)} and {len(fast_late)} clocks")
            continue
        for slow_value, fast_value in zip(slow_late, fast_late):
            if not slow_value > fast_value:
                findings.fail(f"{level}: clock-tree insertion {slow_value:.1f} ps at {slow} "
                              f"not above {fast_value:.1f} ps at {fast}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=pathlib.Path)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    corners = args.corners.split()
    modes = args.modes.split()
    findings = Findings()

    # Check that every view is there and not empty
    expected = []
    for level in ("ibist_tile", "ibist_top"):
        expected += [f"{level}.{suffix}" for suffix in ("odb", "def", "gds", "lef", "v")]
        expected += [f"{level}_{corner}.{suffix}" for corner in corners for suffix in ("lib", "spef")]
    for level in ("tile", "top"):
        expected += [f"{level}_{mode}.sdc" for mode in modes]
    expected.append("stitch_pins.csv")
    for name in expected:
        path = args.dir / name
        if not path.is_file():
            findings.fail(f"missing {path}")
        elif path.stat().st_size == 0:
            findings.fail(f"empty {path}")
    if findings.errors:
        print(f"HANDOFF FAIL: {len(findings.errors)} of {len(expected)} views missing or empty")
        return 1
    findings.note(f"{len(expected)} views present in {args.dir}")

    # Check each level's views against its netlist
    libraries = []
    for level in ("ibist_tile", "ibist_top"):
        check_level(args.dir, level, corners, findings, libraries)
    read_libraries(args.sta, libraries, findings)
    read_lefs(args.openroad, args.tech_lef, [args.dir / "ibist_tile.lef", args.dir / "ibist_top.lef"], findings)

    # Check the constraints and the pin table
    for name in expected:
        if not name.endswith(".sdc"):
            continue
        text = (args.dir / name).read_text()
        if "create_clock" not in text:
            findings.fail(f"{name}: no create_clock")
        for source in re.findall(r"^\s*source\s+(\S+)", text, re.M):
            if not pathlib.Path(source).is_file():
                findings.fail(f"{name}: sources {source}, which is missing")
            else:
                findings.note(f"{name}: sources {source}, which the user needs as well")
    rows = list(csv.DictReader(line for line in (args.dir / "stitch_pins.csv").open() if not line.startswith("#")))
    ports = module_ports(args.dir / "ibist_top.v", "ibist_top")
    stitch = {name for name in ports if name.startswith("stitch_")}
    listed = {row["port"] for row in rows}
    if listed != stitch:
        findings.fail(f"stitch_pins.csv: {len(listed)} ports listed, {len(stitch)} stitch ports in the netlist")
    _, lef_pins = lef_macro(args.dir / "ibist_top.lef", "ibist_top")
    moved = []
    for row in rows:
        center = (lef_pins or {}).get(row["port"], ("", "", None))[2]
        if center is None or center[0] != row["layer"] or \
                abs(center[1] - float(row["x_um"])) > 0.001 or abs(center[2] - float(row["y_um"])) > 0.001:
            moved.append(row["port"])
    if moved:
        findings.fail(f"stitch_pins.csv: {len(moved)} ports off their LEF pin, first {moved[:5]}")
    findings.note(f"stitch_pins.csv: {len(rows)} rows, each on its LEF pin")

    if findings.errors:
        print(f"HANDOFF FAIL: {len(findings.errors)} problems in {args.dir}")
        return 1
    print(f"HANDOFF PASS: {len(expected)} views in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
