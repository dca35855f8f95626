"""Simulation models of kit cells from their Liberty."""

import gzip
import re

FLOP_DELAY_NS = 0.01


class LibertyError(Exception):
    pass


def read_cells(paths, wanted):
    """Collect the pins and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            depth = 0
            group = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
                if match and depth == 1:
                    name = match.group(1)
                    cell = {"pins": {}, "ff": None, "gating": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    group = None
                    depth += 1
                    continue
                if cell is not None and depth == 2:
                    pin = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
                    flop = re.match(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", line)
                    if pin:
                        group = ("pin", pin.group(1))
                        cell["pins"][pin.group(1)] = {}
                    elif flop:
                        group = ("ff", None)
                        cell["ff"] = {"state": flop.group(1), "inverse": flop.group(2)}
                    elif re.match(r"(latch|statetable)\b", line):
                        group = ("other", None)
                        cell.setdefault("other", True)
                    elif "clock_gating_integrated_cell" in line:
                        cell["gating"] = True
                if cell is not None and depth == 3 and group:
                    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                    if attribute:
                        key, value = attribute.groups()
                        if group[0] == "pin" and key in ("direction", "function"):
                            cell["pins"][group[1]][key] = value.strip()
                        elif group[0] == "ff" and key in ("clocked_on", "next_state"):
                            cell["ff"][key] = value.strip()
                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise LibertyError(f"no Liberty for {', '.join(missing[:5])}")
    return cells


def expression(text, names):
    verilog = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for word in re.findall(r"[A-Za-z_]\w*", verilog):
        if word not in names:
            raise LibertyError(f"unknown name {word} in function {text}")
    if re.search(r"[^\w\s~&|^()]", verilog):
        raise LibertyError(f"unparsed function {text}")
    return verilog.strip() or "1'bx"


def module(name, cell):
    """Write one cell as Verilog. Flops update after a short delay."""
    pins = {pin: value for pin, value in cell["pins"].items() if value.get("direction") != "internal"}
    ports = sorted(pins)
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        direction = pins[pin].get("direction")
        if direction not in ("input", "output"):
            raise LibertyError(f"{name}.{pin} has direction {direction}")
        lines.append(f"  {direction} {pin};")
    inputs = {pin for pin in ports if pins[pin]["direction"] == "input"}
    if cell["gating"]:
        clock = "CLK"
        enables = [pin for pin in ("ENA", "SE") if pin in inputs]
        if clock not in inputs or not enables or "GCLK" not in pins:
            raise LibertyError(f"clock gate {name} has unexpected pins")
        lines += ["  reg enabled;",
                  f"  always @({' or '.join([clock] + enables)}) if (!{clock}) enabled = {' | '.join(enables)};",
                  f"  assign GCLK = {clock} & enabled;"]
    elif cell.get("other"):
        raise LibertyError(f"{name} is a latch, which has no model here")
    else:
        names = set(inputs)
        flop = cell["ff"]
        if flop:
            state = flop["state"]
            names |= {state, flop["inverse"]}
            clock = flop["clocked_on"].strip()
            edge = f"negedge {clock[1:].strip()}" if clock.startswith("!") else f"posedge {clock}"
            lines += [f"  reg {state};", f"  wire {flop['inverse']} = ~{state};",
                      f"  always @({edge}) {state} <= #{FLOP_DELAY_NS} {expression(flop['next_state'], inputs)};"]
        for pin in ports:
            if pins[pin]["direction"] == "output":
                function = pins[pin].get("function")
                if function is None:
                    raise LibertyError(f"{name}.{pin} has no function")
                lines.append(f"  assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
