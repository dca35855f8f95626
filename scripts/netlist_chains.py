"""Scan chains traced through a gate-level netlist."""

import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
SCAN_FLOP_PREFIXES = ("SDFH",)

# Longest scan chain of either level, in flops
CHAIN_FLOPS_MAX = 700

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for direction, msb, lsb, port in PORT.findall(body):
            self.ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
        for target, source in ASSIGN.findall(body):
            self.instances[f"assign {clean(target)}"] = ("assign", {"A": clean(source), "Y": clean(target)})
        body = ASSIGN.sub("", body)
        for master, instance, pins in INSTANCE.findall(body):
            if master in ("module", "endmodule", "assign"):
                continue
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.startswith("{"):
                    parts = [clean(part) for part in net[1:-1].split(",")]
                    for bit, part in enumerate(reversed(parts)):
                        connections[f"{pin}[{bit}]"] = part
                else:
                    connections[pin] = clean(net) if net else None
            self.instances[clean(instance)] = (master, connections)

    def index(self, submodules):
        """Sort every pin into the loads and the driver of its net."""
        for instance, (master, pins) in self.instances.items():
            if master in submodules:
                pins = submodules[master].expand(pins)
                self.instances[instance] = (master, pins)
            for pin, net in pins.items():
                if net is None:
                    continue
                if master in submodules:
                    direction = submodules[master].port_direction(pin)
                    output = direction == "output"
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def expand(self, pins):
        """Give a whole bus connected by name one entry a bit."""
        expanded = {}
        for pin, net in pins.items():
            direction, msb, lsb = self.ports.get(pin, (None, None, None))
            if msb is not None and net is not None and "[" not in net:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    expanded[f"{pin}[{bit}]"] = f"{net}[{bit}]"
            else:
                expanded[pin] = net
        return expanded

    def port_direction(self, pin):
        base = pin.split("[")[0]
        if base not in self.ports:
            raise NetlistError(f"module {self.name} has no port {pin}")
        return self.ports[base][0]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
            modules[match.group(1)] = Module(match.group(1), match.group(2))
    if not modules:
        raise NetlistError(f"no module in {' '.join(map(str, paths))}")
    return modules


def follow(module, net, submodules):
    """Find the chain elements that a net reaches through buffers and inverters.

    Returns (kind, name, inverted) for each: a scan flop's SI, an output port or
    a submodule's input pin.
    """
    found = []
    seen = set()
    todo = [(net, False)]
    while todo:
        current, inverted = todo.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        base = current.split("[")[0]
        if base == "scan_out" and base in module.ports:
            found.append(("port", current, inverted))
        for instance, pin in module.loads.get(current, []):
            master, pins = module.instances[instance]
            if master == "assign" or master.startswith(BUFFER_PREFIXES):
                todo.append((pins["Y"], inverted))
            elif master.startswith(INVERTER_PREFIXES):
                todo.append((pins["Y"], not inverted))
            elif master.startswith(SCAN_FLOP_PREFIXES) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif master in submodules and pin.startswith("scan_in"):
                found.append(("sub", f"{instance}/{pin}", inverted))
    return found


def trace(module, start, submodules, chains_of_sub=None):
    """Trace one chain from an input net to an output port.

    Returns (flops, inverted, output port, list of elements).
    """
    flops = 0
    inverted = False
    elements = []
    net = start
    visited = set()
    while True:
        reached = follow(module, net, submodules)
        if len(reached) != 1:
            where = ", ".join(name for _kind, name, _inv in reached) or "nothing"
            raise NetlistError(f"{module.name}: chain from {start} branches or stops after {flops} flops at net {net} (reaches {where})")
        kind, name, step_inverted = reached[0]
        inverted ^= step_inverted
        if kind == "port":
            return flops, inverted, name, elements
        if name in visited:
            raise NetlistError(f"{module.name}: chain from {start} loops at {name}")
        visited.add(name)
        if kind == "flop":
            master, pins = module.instances[name]
            if pins.get("QN") is None:
                raise NetlistError(f"{module.name}: scan flop {name} has no QN net")
            flops += 1
            inverted = not inverted
            elements.append(name)
            net = pins["QN"]
        else:
            instance, pin = name.split("/")
            master, pins = module.instances[instance]
            sub_flops, sub_inverted, sub_port = chains_of_sub[master][pin]
            flops += sub_flops
            inverted ^= sub_inverted
            elements.append(f"{instance}:{pin}->{sub_port}")
            net = pins.get(sub_port)
            if net is None:
                raise NetlistError(f"{module.name}: {instance}.{sub_port} is not connected")


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    return [f"{port}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]


def trace_all(module, submodules, chains_of_sub=None):
    """Trace every scan_in bit of a module. Returns {scan_in bit: (flops, inverted, scan_out bit, elements)}."""
    module.index(submodules)
    if "scan_in" not in module.ports:
        raise NetlistError(f"module {module.name} has no scan_in port")
    return {bit: trace(module, bit, submodules, chains_of_sub) for bit in port_bits(module, "scan_in")}
