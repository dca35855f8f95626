"""Cell lists of a placed or routed layout."""

import gzip
import re
from pathlib import Path

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "FILLCELL", "DECAP")
VT_SUFFIXES = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_SRAM", "SRAM"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


class LayoutError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"missing file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_components(def_path):
    """Return (instance, master) pairs of the COMPONENTS section."""
    with open_text(def_path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no COMPONENTS section in {def_path}")
    declared = int(match.group(1))
    components = []
    for entry in match.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"unparsed component in {def_path}: {' '.join(words)[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        raise LayoutError(f"{def_path} declares {declared} components and lists {len(components)}")
    return components


def read_macro_sizes(lef_paths):
    """Return the SIZE of every MACRO in the LEF files, in um."""
    sizes = {}
    for lef_path in lef_paths:
        name = None
        with open_text(lef_path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def is_physical(master):
    return master.startswith(PHYSICAL_PREFIXES)


def threshold(master):
    for suffix, name in VT_SUFFIXES:
        if master.endswith(suffix):
            return name
    return None
