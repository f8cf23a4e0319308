#!/usr/bin/env python3
# ============================================================================
# check_views.py  Hand-off views held to the block
# ============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

CORNERS = {"slow": 1.08, "fast": 1.32}
CLOCKS = ["hclk", "sample_clk", "tck"]
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "TopMetal1"
SUPPLY_LAYER = "TopMetal2"

# Interface edges, as scripts/check_floorplan.tcl holds the placed pins
EDGES = {
    "west": ["mode_valid", "mode_data*", "bus_in*"],
    "east": ["sum_valid", "sum_data*", "sum_tag*", "bus_out*"],
    "north": ["h*", "irq", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_*",
              "sample_clk", "sample_rst_n", "tck"],
}

# A model figure may differ from the layout's by 10 ps or 2%, whichever is larger
TOLERANCE_NS = 0.010
TOLERANCE_FRACTION = 0.02

failed = 0
passed = 0


def judge(name, ok, detail):
    global failed, passed
    if ok:
        passed += 1
        print(f"PASS  {name}  {detail}")
    else:
        failed += 1
        print(f"FAIL  {name}  {detail}")


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    text = re.sub(r"#.*", "", path.read_text())
    tokens = text.replace(";", " ; ").split()
    lef = {"size": None, "pins": {}, "obstructions": {}}
    position = 0

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    section = None
    pin = None
    layer = None
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            position += 2
            section = "macro"
        elif section == "macro" and word == "SIZE":
            words = statement()
            lef["size"] = (float(words[1]), float(words[3]))
        elif section == "macro" and word == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][tokens[position + 1]] = pin
            position += 2
            section = "pin"
        elif section == "pin" and word in ("DIRECTION", "USE"):
            pin[word.lower()] = statement()[1]
        elif section == "pin" and word == "PORT":
            position += 1
        elif section in ("pin", "obstruction") and word == "LAYER":
            layer = statement()[1]
        elif section in ("pin", "obstruction") and word == "RECT":
            box = tuple(float(value) for value in statement()[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                lef["obstructions"].setdefault(layer, []).append(box)
        elif section == "pin" and word == "END":
            if tokens[position + 1] not in lef["pins"]:
                position += 1
            else:
                position += 2
                section = "macro"
        elif section == "macro" and word == "OBS":
            position += 1
            section = "obstruction"
        elif section == "obstruction" and word == "END":
            position += 1
            section = "macro"
        elif section == "macro" and word == "END":
            position += 2
            section = None
        elif section == "macro":
            statement()
        elif section is None and word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif section is None and word == "UNITS":
            while tokens[position] != "END" or tokens[position + 1] != "UNITS":
                position += 1
            position += 2
        elif section is None and word == "END" and tokens[position + 1] == "LIBRARY":
            position += 2
        elif section is None and word == "FOREIGN":
            statement()
        else:
            raise ValueError(f"{path}: unexpected '{word}' in {section or 'library'}")
    if lef["size"] is None:
        raise ValueError(f"{path}: no SIZE")
    return lef


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){};:,]|[^\s(){};:,"]+', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group():
        # name ( arguments ) { body }
        nonlocal position
        name = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(value(tokens[position]))
            position += 1
        position += 1
        node = {"type": name, "arguments": arguments, "attributes": {}, "groups": []}
        if tokens[position] == ";":
            position += 1
            return node
        if tokens[position] != "{":
            raise ValueError(f"{path}: expected '{{' after {name}, found '{tokens[position]}'")
        position += 1
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                key = tokens[position]
                position += 2
                words = []
                while tokens[position] != ";":
                    words.append(value(tokens[position]))
                    position += 1
                position += 1
                node["attributes"][key] = " ".join(words)
            elif tokens[position + 1] == "(":
                node["groups"].append(group())
            else:
                raise ValueError(f"{path}: unparsed '{tokens[position]} {tokens[position + 1]}' in {name}")
        position += 1
        return node

    library = group()
    if library["type"] != "library" or position != len(tokens):
        raise ValueError(f"{path}: not one library group")
    return library


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


def arcs_of(library):
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1 or cells[0]["arguments"] != ["trk"]:
        raise ValueError("the library does not hold exactly the cell trk")
    members = []
    for node in cells[0]["groups"]:
        if node["type"] == "pin":
            members.append(node)
        elif node["type"] == "bus":
            members.extend(child for child in node["groups"] if child["type"] == "pin")
    pins = {}
    for pin in members:
        arcs = []
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            tables = {}
            for table in timing["groups"]:
                index = [numbers(node["arguments"][0]) for node in table["groups"] if node["type"] == "index_1"]
                points = [numbers(node["arguments"][0]) for node in table["groups"] if node["type"] == "values"]
                tables[table["type"]] = (index[0] if index else None, points[0])
            arcs.append({"related": timing["attributes"].get("related_pin"),
                         "type": timing["attributes"].get("timing_type"), "tables": tables})
        pins[pin["arguments"][0]] = {"attributes": pin["attributes"], "arcs": arcs}
    return library, pins


def lookup(table, load):
    index, points = table
    if index is None:
        return points[0]
    below = max([i for i in range(len(index) - 1) if index[i] <= load] or [0])
    x0, x1 = index[below], index[below + 1]
    y0, y1 = points[below], points[below + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/flow/views", help="folder of trk.lef and trk_CORNER.lib")
parser.add_argument("--reports", default="build/flow/reports", help="folder of views_timing_CORNER.txt")
parser.add_argument("--config", default="signoff/trk.toml")
parser.add_argument("--settings", default="flow/settings.tcl")
arguments = parser.parse_args()
views = Path(arguments.views)
reports = Path(arguments.reports)

try:
    lef = read_lef(views / "trk.lef")
    libraries = {corner: arcs_of(read_liberty(views / f"trk_{corner}.lib")) for corner in CORNERS}
    sources = tomllib.loads(Path(arguments.config).read_text())["power"]["sources"]
    settings = Path(arguments.settings).read_text()
    pin_layers = {name: re.search(rf"^set\s+{name}\s+(\S+)", settings, re.M).group(1)
                  for name in ("pin_layer_horizontal", "pin_layer_vertical")}
    figures = {}
    die = {}
    for corner in CORNERS:
        rows = []
        for line in (reports / f"views_timing_{corner}.txt").read_text().splitlines():
            if line.startswith("# die"):
                die[corner] = tuple(float(value) for value in line.split()[2:4])
                continue
            if line.startswith("#") or line.startswith("kind") or not line.strip():
                continue
            kind, port, clock, edge, transition, load, ns = line.split()
            rows.append((kind, port, clock, edge, transition, None if load == "-" else float(load), float(ns)))
        figures[corner] = rows
except (OSError, KeyError, ValueError, AttributeError, IndexError, tomllib.TOMLDecodeError) as error:
    print(f"FAIL  inputs  {error}")
    print("CHECK VIEWS FAIL")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Outline and pins of the abstract
# ----------------------------------------------------------------------------

width, height = lef["size"]
sizes = set(die.values())
judge("lef_size", len(sizes) == 1 and all(abs(a - b) < 0.001 for a, b in zip(lef["size"], sizes.pop())),
      f"{width} x {height} um against the die {sorted(set(die.values()))}")

signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
library_ports = [set(pins) for _, pins in libraries.values()]
different = sorted(set().union(*(ports ^ set(lef["pins"]) for ports in library_ports)))
judge("pin_names", not different,
      f"LEF and models differ in {len(different)} pins, first {different[:5]}" if different else
      f"{len(lef['pins'])} pins, the same in the LEF and both models")

bad = []
for name, pin in sorted(signal_pins.items()):
    expected = [edge for edge, patterns in EDGES.items() if any(matches(name, p) for p in patterns)]
    expected = expected[-1] if expected else None
    layer_wanted = pin_layers["pin_layer_vertical" if expected == "north" else "pin_layer_horizontal"]
    if not pin["shapes"]:
        bad.append(f"{name} has no shape")
        continue
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        actual = None
        if x0 <= 0:
            actual = "west"
        if x1 >= width:
            actual = "east"
        if y1 >= height:
            actual = "north"
        if y0 <= 0:
            actual = "south"
        if actual != expected:
            bad.append(f"{name} on the {actual or 'inside'} edge, planned {expected}")
        elif layer != layer_wanted:
            bad.append(f"{name} on {layer}, planned {layer_wanted}")
judge("pin_edges", not bad and len(signal_pins) > 0,
      f"{len(bad)} of {len(signal_pins)}, first: {bad[0]}" if bad else
      f"{len(signal_pins)} pins on their interface's edge and layer")

bad = []
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef["pins"].get(net)
    if pin is None or pin["use"] != use:
        bad.append(f"{net} missing or not {use}")
        continue
    taps = sorted((round(x, 2), round(y, 2)) for layer, x, y in sources[net] if layer == SUPPLY_LAYER)
    centres = sorted((round((x0 + x1) / 2, 2), round((y0 + y1) / 2, 2))
                     for layer, (x0, y0, x1, y1) in pin["shapes"] if layer == SUPPLY_LAYER)
    others = [layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER]
    if len(taps) != 5 or centres != taps or others:
        bad.append(f"{net} {SUPPLY_LAYER} shapes at {centres}{' and on ' + str(others) if others else ''}, "
                   f"taps at {taps}")
judge("supply_pins", not bad, "; ".join(bad) if bad else f"five VDD and five VSS {SUPPLY_LAYER} pins at the taps")

bad = []
for name, pin in signal_pins.items():
    for layer, _ in pin["shapes"]:
        if ROUTING_LAYERS.index(layer) > ROUTING_LAYERS.index(TOP_SIGNAL_LAYER):
            bad.append(f"{name} on {layer}")
missing = [layer for layer in ROUTING_LAYERS if layer not in lef["obstructions"]]
for name, pin in lef["pins"].items():
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        for ox0, oy0, ox1, oy1 in lef["obstructions"].get(layer, []):
            if min(x1, ox1) - max(x0, ox0) > 0.0005 and min(y1, oy1) - max(y0, oy0) > 0.0005:
                bad.append(f"{name} covered on {layer}")
                break
bad += [f"no obstruction on {layer}" for layer in missing]
judge("obstructions", not bad,
      f"{len(bad)} faults, first: {bad[0]}" if bad else
      f"every layer from {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} obstructed, pins open")

# ----------------------------------------------------------------------------
# Timing models against the layout
# ----------------------------------------------------------------------------

ARC_TYPES = {("setup", "rise"): "setup_rising", ("setup", "fall"): "setup_falling",
             ("hold", "rise"): "hold_rising", ("hold", "fall"): "hold_falling",
             ("output", "rise"): "rising_edge", ("output", "fall"): "falling_edge"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("output", "rise"): "cell_rise", ("output", "fall"): "cell_fall"}

for corner, voltage in CORNERS.items():
    library, pins = libraries[corner]
    nominal = float(library["attributes"].get("nom_voltage", "0"))
    clocks = [name for name in CLOCKS if pins.get(name, {}).get("attributes", {}).get("clock") == "true"]
    judge(f"model_{corner}", abs(nominal - voltage) < 1e-6 and clocks == CLOCKS,
          f"library {library['arguments'][0]} at {nominal} V, clocks {clocks}")

    rows = figures[corner]
    kinds = {(kind, clock) for kind, _, clock, *_ in rows}
    wanted = {(kind, clock) for kind in ("setup", "hold", "output") for clock in CLOCKS}
    bad = []
    if not wanted <= kinds:
        bad.append(f"no layout figures for {sorted(wanted - kinds)}")
    worst = 0.0
    seen = set()
    print(f"      {corner:<5} {'kind':<7}{'port':<14}{'clock':<12}{'edge':<6}{'data':<6}{'load_pf':>8}"
          f"{'layout_ns':>11}{'model_ns':>10}{'diff_ps':>9}")
    for kind, port, clock, edge, transition, load, layout in rows:
        arc_type = ARC_TYPES[(kind, edge)]
        arcs = [arc for arc in pins.get(port, {}).get("arcs", [])
                if arc["related"] == clock and arc["type"] == arc_type]
        table = TABLES[(kind, transition)]
        if not arcs or table not in arcs[0]["tables"]:
            bad.append(f"{port} has no {arc_type} {table} arc to {clock}")
            continue
        seen.add((port, clock, arc_type))
        # The tables are indexed by the net's whole load, which includes the
        # output pin's own capacitance (the block's wire to the pin).
        index_load = 0.0
        if load is not None:
            index_load = load + float(pins[port]["attributes"].get("capacitance", "0"))
        model = lookup(arcs[0]["tables"][table], index_load)
        difference = model - layout
        allowed = max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(layout))
        worst = max(worst, abs(difference) / allowed)
        if abs(difference) > allowed:
            bad.append(f"{kind} {port} {edge}/{transition} model {model:.4f} ns, layout {layout:.4f} ns")
        print(f"      {corner:<5} {kind:<7}{port:<14}{clock:<12}{edge:<6}{transition:<6}"
              f"{'-' if load is None else f'{load:.3f}':>8}{layout:>11.4f}{model:>10.4f}{difference * 1000:>9.1f}")
    for port, pin in pins.items():
        for arc in pin["arcs"]:
            if any(port == seen_port for seen_port, _, _ in seen) and arc["related"] in CLOCKS \
                    and (port, arc["related"], arc["type"]) not in seen:
                bad.append(f"{port} has a {arc['type']} arc to {arc['related']} that the layout lacks")
    judge(f"timing_{corner}", not bad,
          f"{len(bad)} misses, first: {bad[0]}" if bad else
          f"{len(rows)} figures within 10 ps or 2% (worst at {worst:.0%} of its allowance)")

print(f"{passed} passed, {failed} failed")
print("CHECK VIEWS FAIL" if failed else "CHECK VIEWS PASS")
sys.exit(1 if failed else 0)
