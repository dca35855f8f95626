#!/usr/bin/env python3
"""Split an instance's static IR drop by layer, from a sign-off IR run.

Reads the resistor network that scripts/ir_spice.tcl writes from the run's
own IR script, and the run's segment currents (NET.current.csv) and pin
voltages (NET.voltage.csv). Each resistor's drop is its current times its
resistance. Along a path that follows the current the drops add up to the
node's voltage, and along any other path to more, so the least sum over the
paths from the feed points is each node's drop. The script checks that this
equals the analysis's figure at each instance asked for, then prints how it
divides between the layers and vias of that path, and the drops on each layer
inside a box.
"""

import argparse
import collections
import csv
import heapq
import pathlib
import re
import sys

RESISTOR = re.compile(r"^R\S+ (\S+) (\S+) R=(\S+)$")
SOURCE = re.compile(r'\[list "(M\d)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]')


def node_key(name):
    """Layer and position in database units of a network node."""
    parts = name.split("_")
    if len(parts) != 4:
        sys.exit(f"ir layers: unparsed node name {name}")
    return parts[1], int(parts[2]), int(parts[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="the sign-off run's ir folder")
    parser.add_argument("spice", type=pathlib.Path, help="network written by scripts/ir_spice.tcl")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--instance", action="append", default=[], help="instance whose drop is split")
    parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um whose nodes' drops are listed by layer")
    args = parser.parse_args()

    try:
        currents = {}
        with open(args.run / f"{args.net}.current.csv") as handle:
            rows = csv.reader(handle)
            next(rows)
            for layer0, x0, y0, layer1, x1, y1, amps in rows:
                a = (layer0, round(float(x0) * 1000), round(float(y0) * 1000))
                b = (layer1, round(float(x1) * 1000), round(float(y1) * 1000))
                currents[(a, b)] = currents[(b, a)] = float(amps)
        voltages = {}
        with open(args.run / f"{args.net}.voltage.csv") as handle:
            rows = csv.reader(handle)
            next(rows)
            for row in rows:
                voltages[row[0]] = row
        sources = [(layer, int(a), int(b), int(c), int(d))
                   for layer, a, b, c, d in SOURCE.findall((args.run / f"{args.net}.tcl").read_text())]
        graph = collections.defaultdict(list)
        unmatched = 0
        with open(args.spice) as handle:
            for line in handle:
                if not line.startswith("R"):
                    continue
                match = RESISTOR.match(line.strip())
                if not match:
                    sys.exit(f"ir layers: unparsed resistor line: {line.strip()}")
                a, b, ohms = match[1], match[2], float(match[3])
                amps = currents.get((node_key(a), node_key(b)))
                if amps is None:
                    # Only the milliohm links between an instance's pin and
                    # its shapes carry no reported current.
                    if ohms > 0.01:
                        sys.exit(f"ir layers: no current for the resistor {a} {b} of {ohms} ohm")
                    unmatched += 1
                    amps = 0.0
                graph[a].append((b, amps * ohms))
                graph[b].append((a, amps * ohms))
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"ir layers: cannot read the run: {error}")
    if not graph or not sources:
        sys.exit("ir layers: no network or no feed points")

    feeds = [node for node in graph
             if any(node_key(node)[0] == layer and x0 <= node_key(node)[1] <= x1 and y0 <= node_key(node)[2] <= y1
                    for layer, x0, y0, x1, y1 in sources)]
    if not feeds:
        sys.exit("ir layers: no node lies under a feed point")
    drop = {node: 0.0 for node in feeds}
    came = {}
    queue = [(0.0, node) for node in feeds]
    heapq.heapify(queue)
    while queue:
        here, node = heapq.heappop(queue)
        if here > drop[node]:
            continue
        for other, volts in graph[node]:
            if here + volts < drop.get(other, float("inf")) - 1e-15:
                drop[other] = here + volts
                came[other] = node
                heapq.heappush(queue, (here + volts, other))
    print(f"{len(graph)} nodes, {len(feeds)} under feed points, {unmatched} pin links without a current")

    failed = False
    for name in args.instance:
        if name not in voltages:
            sys.exit(f"ir layers: {name} is not in {args.net}.voltage.csv")
        row = voltages[name]
        key = (row[2], round(float(row[3]) * 1000), round(float(row[4]) * 1000))
        terminals = [node for node in graph if node.startswith("ITermNode") and node_key(node) == key]
        if len(terminals) != 1:
            sys.exit(f"ir layers: {len(terminals)} network nodes at {name}'s pin")
        node = terminals[0]
        analysis = args.volts - float(row[5])
        found = drop.get(node)
        if found is None or abs(found - analysis) > 5e-5:
            print(f"FAIL {name}: the least path drop {found} V does not equal the analysis's {analysis:.6f} V")
            failed = True
            continue
        parts = collections.OrderedDict()
        while node in came:
            before = came[node]
            a, b = node_key(node)[0], node_key(before)[0]
            part = a if a == b else f"{min(a, b)}-{max(a, b)}"
            parts[part] = parts.get(part, 0.0) + drop[node] - drop[before]
            node = before
        print(f"{name}: {analysis * 1000:.2f} mV, path from the feed point at {node_key(node)}")
        for part, volts in parts.items():
            if volts > 5e-6:
                print(f"  {part:6s} {volts * 1000:6.2f} mV")
    if args.box:
        x0, y0, x1, y1 = (value * 1000 for value in args.box)
        layers = collections.defaultdict(list)
        for node, volts in drop.items():
            layer, x, y = node_key(node)
            if x0 <= x <= x1 and y0 <= y <= y1:
                layers[("pin " if node.startswith("ITermNode") else "") + layer].append(volts)
        for layer in sorted(layers):
            values = layers[layer]
            print(f"  box {layer:7s} {len(values):6d} nodes, drop {min(values) * 1000:6.2f} to {max(values) * 1000:6.2f} mV,"
                  f" mean {sum(values) / len(values) * 1000:6.2f} mV")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
