#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import glob
import re
import sys

from netlist_chains import CHAIN_FLOPS_MAX

GRID = 1.728
ROW = 0.27
CHANNEL_MAX = 12.0
END_MARGIN_MIN = 14.0
TILE_UTILIZATION_MAX = 66.0
TILE_LAYERS = 6
TOP_LAYERS = 7
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SRAM_MASTER = "fakeram7_128x64"
SRAM_COUNT = 6
PAIR_PITCH = 100.0
KEEPOUT = 4 * 0.054

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def statements(lines):
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""
    if text.strip():
        raise ValueError(f"unfinished statement: {text.strip()[:60]}")


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets_layers": set(), "nets": {}}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [float(value) for value in re.findall(r"-?\d+", line)][:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[:2] == ["END", section]:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    if "units" not in design or "die" not in design:
        raise ValueError("no UNITS or DIEAREA")
    return design


def parse_section(design, section, body):
    units_pattern = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for statement in statements(body):
        words = statement.split()
        if section == "COMPONENTS":
            match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            design["components"][words[1]] = {"master": words[2], "placed": match is not None,
                                              "x": float(match.group(2)) if match else None,
                                              "y": float(match.group(3)) if match else None,
                                              "orient": match.group(4) if match else None}
        elif section == "PINS":
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            design["pins"][words[1]] = {"layer": layer.group(1) if layer else None,
                                        "x": float(place.group(2)) if place else None,
                                        "y": float(place.group(3)) if place else None}
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            points = [(float(x), float(y)) for x, y in units_pattern.findall(statement)]
            if len(points) < 2:
                raise ValueError(f"unread blockage: {statement[:60]}")
            soft = "SOFT" in words or "PARTIAL" in words
            design["blockages"].append((points[0][0], points[0][1], points[1][0], points[1][1], soft))
        elif section == "NETS":
            design["nets_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
            head = statement.split("+", 1)[0]
            design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def row_overlaps(words, units, west, east, bottom, top):
    x, y = float(words[3]) / units, float(words[4]) / units
    sites, step = int(words[7]), float(words[11]) / units
    return x < east - 1e-3 and x + sites * step > west + 1e-3 and y + ROW > bottom + 1e-3 and y < top - 1e-3


def read_lef(paths):
    macros = {}
    current = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"pins": {}, "obs": set()}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = {"layers": set(), "rects": [], "use": "SIGNAL"}
                elif words[0] == "USE" and pin:
                    current["pins"][pin]["use"] = words[1]
                elif words[0] == "OBS":
                    pin = "OBS"
                elif words[0] == "LAYER":
                    layer = words[1]
                    if pin == "OBS":
                        current["obs"].add(layer)
                    elif pin:
                        current["pins"][pin]["layers"].add(layer)
                elif words[0] == "RECT" and pin and pin != "OBS":
                    current["pins"][pin]["rects"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


def package_value(path, name):
    with open(path) as handle:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


def routing_layer_settings(pattern):
    texts = {}
    for path in sorted(glob.glob(pattern)):
        with open(path) as handle:
            texts[path] = handle.read()
    values = {}
    for text in texts.values():
        for name, low, high in re.findall(r"^\s*set\s+(\w+)\s+M(\d+)-M(\d+)\s*$", text, re.M):
            values[name] = int(high)
    found = []
    for path, text in texts.items():
        for word in re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)", text):
            literal = re.match(r"M\d+-M(\d+)$", word)
            variable = re.match(r"\$(?:::)?(\w+)$", word)
            if literal:
                found.append((path, int(literal.group(1))))
            elif variable and variable.group(1) in values:
                found.append((path, values[variable.group(1)]))
            else:
                raise ValueError(f"unread routing layers '{word}' in {path}")
    return found


def check_tile_view(args):
    tile = read_lef([args.tile_lef])["ibist_tile"]
    width, height = tile["size"]
    report("tile_aspect", abs(width - 4.0 * height) < 1e-3, f"{width:.3f} x {height:.3f} um, {width / height:.3f}:1, exactly 4:1 asked")
    report("tile_grid", on_grid(width, GRID) and on_grid(height, GRID),
           f"{width:.3f} x {height:.3f} um on the {GRID} um grid")

    # Pin sides and slot order
    slot_width = width / 16
    wrong_side = []
    wrong_slot = []
    order = {}
    for name, pin in tile["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rect = pin["rects"][0]
        center = (rect[0] + rect[2]) / 2
        match = re.match(r"stitch_(tx|rx)\[(\d+)\]$", name)
        if match:
            if rect[1] > 1e-6:
                wrong_side.append(name)
            wire = int(match.group(2))
            group, index = divmod(wire, 32)
            slot = 2 * group if match.group(1) == "tx" else 15 - 2 * group
            if int(center // slot_width) != slot:
                wrong_slot.append(name)
            order.setdefault((match.group(1), group), []).append((index, center))
        elif abs(rect[3] - height) > 1e-6:
            wrong_side.append(name)
    report("tile_pin_sides", not wrong_side,
           f"stitch pins south, others north; wrong: {' '.join(sorted(wrong_side)[:5]) or 'none'}")
    unordered = []
    for (kind, group), pins in order.items():
        positions = [center for index, center in sorted(pins)]
        rising = all(b > a for a, b in zip(positions, positions[1:]))
        falling = all(b < a for a, b in zip(positions, positions[1:]))
        if (kind == "tx" and not rising) or (kind == "rx" and not falling) or len(pins) != 32:
            unordered.append(f"{kind}{group}")
    report("tile_pin_order", not wrong_slot and not unordered and len(order) == 16,
           f"16 slots of 32, outgoing wire 0 west, incoming wire 0 east; "
           f"off slot: {' '.join(sorted(wrong_slot)[:5]) or 'none'}; out of order: {' '.join(unordered) or 'none'}")

    layers = set().union(*(pin["layers"] for pin in tile["pins"].values() if pin["use"] not in ("POWER", "GROUND")))
    top_used = max(layer_number(layer) for layer in layers | tile["obs"])
    report("tile_layers_view", top_used <= TILE_LAYERS, f"abstract uses up to M{top_used}, limit M{TILE_LAYERS}")
    settings = routing_layer_settings("flow/tile/*.tcl")
    report("tile_layers_flow", bool(settings) and all(top <= TILE_LAYERS for path, top in settings),
           f"set_routing_layers in flow/tile: {', '.join(f'{path} M{top}' for path, top in settings) or 'none found'}")

    return tile


def check_tile_place(args, cells):
    design = read_def(args.tile_def)
    units = design["units"]
    core_area = sum(int(row[7]) * int(row[9]) * cells["asap7sc7p5t_site"] for row in design["rows"]
                    if row[6] == "DO")
    cell_area = 0.0
    flops = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in cells:
            raise ValueError(f"tile cell {master} has no size in the cell LEFs")
        cell_area += cells[master]
        flops += bool(FLOP.match(master))
    utilization = 100.0 * cell_area / core_area
    report("tile_utilization", utilization <= TILE_UTILIZATION_MAX,
           f"{utilization:.1f}% of the rows at placement ({cell_area:.0f} of {core_area:.0f} um2), "
           f"{TILE_UTILIZATION_MAX}% is the routed target")

    # Chains of the tile
    check_chain_lengths(design, "tile", 0, package_value(args.package, "TILE_CHAINS"), flops)


def check_top(args, cells, tile):
    design = read_def(args.top_def)
    units = design["units"]
    die = [value / units for value in design["die"]]
    tile_width, tile_height = tile["size"]

    # Tile row
    tiles = sorted((component["x"] / units, name, component) for name, component in design["components"].items()
                   if component["master"] == "ibist_tile")
    report("top_tiles", len(tiles) == 8 and all(component["orient"] == "N" for x, name, component in tiles),
           f"{len(tiles)} tiles, orientations {' '.join(sorted(set(c['orient'] for x, n, c in tiles)))}")
    channels = [tiles[k + 1][0] - tiles[k][0] - tile_width for k in range(len(tiles) - 1)]
    pitches = [tiles[k + 1][0] - tiles[k][0] for k in range(len(tiles) - 1)]
    report("top_channels", bool(channels) and all(0 < c <= CHANNEL_MAX and on_grid(c, GRID) for c in channels)
           and all(on_grid(p, GRID) for p in pitches),
           f"channels {' '.join(sorted({f'{c:.3f}' for c in channels}))} um, "
           f"pitches {' '.join(sorted({f'{p:.3f}' for p in pitches}))} um")
    west = tiles[0][0] - die[0]
    east = die[2] - tiles[-1][0] - tile_width
    report("top_row_ends", abs(west - east) < 1e-3 and (west < 1e-3 or west >= END_MARGIN_MIN),
           f"west {west:.3f} um, east {east:.3f} um")

    # Hard blockages over the channels
    open_channels = []
    row_y = tiles[0][2]["y"]
    for k in range(len(tiles) - 1):
        x1 = tiles[k][2]["x"] + tile_width * units
        x2 = tiles[k + 1][2]["x"]
        y1, y2 = row_y, row_y + tile_height * units
        covered = any(not soft and bx1 <= x1 and bx2 >= x2 and by1 <= y1 and by2 >= y2
                      for bx1, by1, bx2, by2, soft in design["blockages"])
        if not covered:
            open_channels.append(f"{tiles[k][1]}-{tiles[k + 1][1]}")
    report("top_channel_blockages", not open_channels, f"channels without a hard blockage: {' '.join(open_channels) or 'none'}")

    # SRAM macro pairs
    macros = sorted((component["x"] / units, name, component) for name, component in design["components"].items()
                    if component["master"] == SRAM_MASTER)
    report("top_sram_count", len(macros) == SRAM_COUNT, f"{len(macros)} {SRAM_MASTER} placed, {SRAM_COUNT} asked")
    if len(macros) != SRAM_COUNT:
        raise ValueError(f"the top DEF holds {len(macros)} {SRAM_MASTER}, {SRAM_COUNT} asked")
    lef = read_lef(glob.glob(f"{args.platform}/lef/{SRAM_MASTER}.lef"))
    if SRAM_MASTER not in lef:
        raise ValueError(f"no LEF of {SRAM_MASTER} under {args.platform}/lef")
    sram_width, sram_height = lef[SRAM_MASTER]["size"]
    pin_x = {round((rect[0] + rect[2]) / 2, 3) for pin in lef[SRAM_MASTER]["pins"].values()
             if pin["use"] == "SIGNAL" for rect in pin["rects"]}
    if len(pin_x) != 1:
        raise ValueError(f"{SRAM_MASTER} has signal pins on more than one vertical edge")
    pin_west = pin_x.pop() < sram_width / 2

    def pin_edge(component):
        west = component["x"] / units
        flipped = component["orient"] in ("FN", "S")
        on_west = pin_west != flipped
        return west if on_west else west + sram_width

    wrong = []
    gaps = []
    centres = []
    for index in range(0, len(macros), 2):
        (west_x, west_name, west), (east_x, east_name, east) = macros[index], macros[index + 1]
        facing = west["orient"] == "FN" and east["orient"] == "N" and \
            abs(pin_edge(west) - (west_x + sram_width)) < 1e-3 and abs(pin_edge(east) - east_x) < 1e-3
        if not facing:
            wrong.append(f"{west_name} {west['orient']} and {east_name} {east['orient']}")
        gaps.append((west_x + sram_width, east_x))
        centres.append((west_x + east_x + sram_width) / 2)
    report("top_sram_orientation", not wrong,
           f"each pair MY (FN) west of R0 (N) with pin edges facing across its gap; wrong: {', '.join(wrong) or 'none'}")
    report("top_sram_gaps", all(east - west > 0 for west, east in gaps),
           "gaps " + ", ".join(f"{east - west:.3f}" for west, east in gaps) + " um")
    steps = [centres[k + 1] - centres[k] for k in range(len(centres) - 1)]
    report("top_sram_pitch", all(abs(step - PAIR_PITCH) < 1.0 for step in steps),
           "pairs " + ", ".join(f"{step:.3f}" for step in steps) + f" um apart, {PAIR_PITCH} um asked")
    tops = [component["y"] / units + sram_height for x, name, component in macros]
    report("top_sram_north", all(abs(top - die[3]) < 1e-3 for top in tops),
           f"top edges at {min(tops):.3f} to {max(tops):.3f} um, core top {die[3]:.3f} um")

    # Keep-outs around the macros
    # Rows and cells keep four sites off each macro's sides, and the row right
    # under a macro is cut, since its upper rail would lie on the macro's edge.
    crowded = []
    for x, name, component in macros:
        west, east = x - KEEPOUT, x + sram_width + KEEPOUT
        low, high = component["y"] / units - ROW, component["y"] / units + sram_height
        rows_in = [words[1] for words in design["rows"] if row_overlaps(words, units, west, east, low, high)]
        cells_in = [other for other, item in design["components"].items()
                    if item["placed"] and item["master"] not in (SRAM_MASTER, "ibist_tile")
                    and west < item["x"] / units < east and low <= item["y"] / units < high]
        if rows_in or cells_in:
            crowded.append(f"{name} ({len(rows_in)} rows, {len(cells_in)} cells)")
    report("top_sram_keepouts", not crowded,
           f"rows and cells {KEEPOUT} um off each macro's sides and out of the row under it; wrong: {', '.join(crowded) or 'none'}")

    # Ports below their tile pins, others north
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            misplaced.append(name)
            continue
        match = re.match(r"stitch_(tx|rx)_(\d+)\[(\d+)\]$", name)
        if match:
            tile_name = [n for x, n, c in tiles][int(match.group(2))]
            rect = tile["pins"][f"stitch_{match.group(1)}[{match.group(3)}]"]["rects"][0]
            below = design["components"][tile_name]["x"] / units + (rect[0] + rect[2]) / 2
            if abs(pin["x"] / units - below) > 1e-3 or pin["y"] / units > 1.0:
                misplaced.append(name)
        elif name not in ("VDD", "VSS") and pin["y"] / units < die[3] - 1.0:
            misplaced.append(name)
    report("top_pin_sides", not misplaced,
           f"stitch ports below their tile pins, others north; wrong: {' '.join(sorted(misplaced)[:5]) or 'none'}")

    # Routing layers
    signal_layers = {pin["layer"] for name, pin in design["pins"].items() if name not in ("VDD", "VSS") and pin["layer"]}
    used = max([layer_number(layer) for layer in signal_layers | design["nets_layers"]] or [0])
    report("top_layers_layout", used <= TOP_LAYERS, f"signal pins and wires up to M{used}, limit M{TOP_LAYERS}")
    settings = routing_layer_settings("flow/top/*.tcl")
    report("top_layers_flow", bool(settings) and all(top <= TOP_LAYERS for path, top in settings),
           f"set_routing_layers in flow/top: {', '.join(f'{path} M{top}' for path, top in settings) or 'none found'}")

    # Chains of the top's own flops
    check_chains(args, design)


def trace_chain(design, start, end):
    """Flops from the net of port start to the port end, through buffers and inverters."""
    components = design["components"]
    pin_net = {}
    for net, members in design["nets"].items():
        for member in members:
            pin_net[member] = net
    flops = []
    net = pin_net.get(("PIN", start))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        frontier, found = [net], None
        for _ in range(64):
            following = []
            for current in frontier:
                members = design["nets"].get(current, [])
                if ("PIN", end) in members:
                    return flops, True
                for component, pin in members:
                    master = components.get(component, {}).get("master", "")
                    if pin == "SI" and FLOP.match(master):
                        found = component
                    elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                        following.append(pin_net.get((component, "Y")))
            if found:
                break
            frontier = [one for one in following if one]
        if not found:
            return flops, False
        flops.append(found)
        net = pin_net.get((found, "QN"))
    return flops, False


def check_chain_lengths(design, level, first, chains, flops):
    """Trace the chains on ports first to first + chains - 1 and hold each to the limit."""
    if not design["nets"]:
        report(f"{level}_chains", False, "the DEF has no nets to trace")
        return []
    counts, broken, stitched, last_flops = [], [], set(), []
    for chain in range(chains):
        port = first + chain
        members, closed = trace_chain(design, f"scan_in[{port}]", f"scan_out[{port}]")
        print(f"check_floorplan: {level} chain {chain} from scan_in[{port}] to scan_out[{port}]: {len(members)} flops"
              + ("" if closed else ", not closed"))
        counts.append(len(members))
        stitched.update(members)
        if not closed or not members:
            broken.append(str(chain))
        else:
            last_flops.append(members[-1])
    longest = max(range(chains), key=lambda chain: counts[chain])
    over = [str(chain) for chain in range(chains) if counts[chain] > CHAIN_FLOPS_MAX]
    report(f"{level}_chains", not broken and not over and max(counts) - min(counts) <= 1,
           f"{chains} chains of {min(counts)} to {max(counts)} flops (longest chain {longest}), "
           f"limit {CHAIN_FLOPS_MAX}; {len(stitched)} of {flops} flops stitched, {flops - len(stitched)} left out; "
           f"open: {' '.join(broken) or 'none'}; over the limit: {' '.join(over) or 'none'}")
    return last_flops


def check_chains(args, design):
    chains = package_value(args.package, "TOP_CHAINS")
    first = package_value(args.package, "TILES") * package_value(args.package, "TILE_CHAINS")
    flops = sum(bool(FLOP.match(component["master"])) for component in design["components"].values())
    last_flops = check_chain_lengths(design, "top", first, chains, flops)
    ends = [last for last in last_flops if re.search(r"sync\.stage1\b", last)]
    report("top_chain_ends", not ends, f"chains ending on a synchronizer's first stage: {' '.join(ends) or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", default="build/top/final.def")
    parser.add_argument("--tile-def", default="build/tile/5_place.def")
    parser.add_argument("--tile-lef", default="build/tile/abstract/ibist_tile.lef")
    parser.add_argument("--package", default="rtl/common/ibist_pkg.sv")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()

    cells = {}
    tile = None
    try:
        print(f"check_floorplan: reading the cell views of {args.platform}")
        library = read_lef(glob.glob(f"{args.platform}/lef/asap7sc7p5t_28_*_1x_*.lef"))
        cells = {name: macro["size"][0] * macro["size"][1] for name, macro in library.items() if "size" in macro}
        cells["asap7sc7p5t_site"] = 0.054 * ROW
        print(f"check_floorplan: tile view {args.tile_lef}")
        tile = check_tile_view(args)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        report("tile_view_readable", False, f"{type(error).__name__}: {error}")
    try:
        print(f"check_floorplan: placed tile {args.tile_def}")
        check_tile_place(args, cells)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        report("tile_place_readable", False, f"{type(error).__name__}: {error}")
    try:
        if tile is None:
            raise ValueError("the tile view could not be read")
        print(f"check_floorplan: placed top {args.top_def}")
        check_top(args, cells, tile)
    except (OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        report("top_readable", False, f"{type(error).__name__}: {error}")

    print(f"check_floorplan: {len(failures)} failed" + (f": {' '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
