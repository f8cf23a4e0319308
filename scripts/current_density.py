#!/usr/bin/env python3
# ============================================================================
# current_density.py  Power grid current density against the LEF limits
# ============================================================================

import argparse
import csv
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 5.0
SLACK_UM = 0.002
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def number(token, where):
    try:
        value = float(token)
    except (TypeError, ValueError):
        raise Unreadable(f"{where}: '{token}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{token}' is not a finite number")
    return value


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def rotate(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}[orient]


def rotate_box(orient, box):
    x1, y1 = rotate(orient, box[0], box[1])
    x2, y2 = rotate(orient, box[2], box[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def shift_box(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def holds(box, x, y):
    return (box[0] - SLACK_UM <= x <= box[2] + SLACK_UM
            and box[1] - SLACK_UM <= y <= box[3] + SLACK_UM)


def narrow_side(box):
    return min(box[2] - box[0], box[3] - box[1])


class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for i in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for j in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                self.cells[i, j].append(item)

    def near(self, x, y):
        return self.cells.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), ())

    def around(self, x, y, reach):
        i, j = math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)
        return [item for di in range(-reach, reach + 1) for dj in range(-reach, reach + 1)
                for item in self.cells.get((i + di, j + dj), ())]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Via:
    def __init__(self, cut, cuts, cut_area, footprints):
        self.cut = cut
        self.cuts = cuts
        self.cut_area = cut_area
        self.footprints = footprints


class Library:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def cut_between(self, lower, upper):
        order = list(self.layers)
        if lower not in order or upper not in order:
            return None
        first, last = sorted((order.index(lower), order.index(upper)))
        cuts = [name for name in order[first + 1:last] if self.layers[name]["type"] == "CUT"]
        return cuts[0] if len(cuts) == 1 else None


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    return text.replace(";", " ; ").split()


def block_end(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index
    raise Unreadable(f"{path}: no END {name}")


def statement_end(tokens, start, path):
    for index in range(start, len(tokens)):
        if tokens[index] == ";":
            return index
    raise Unreadable(f"{path}: statement at token {start} has no ';'")


def numbers_to_semicolon(tokens, start, where):
    values = []
    index = start
    while index < len(tokens) and tokens[index] != ";":
        values.append(number(tokens[index], where))
        index += 1
    if index == len(tokens):
        raise Unreadable(f"{where}: table has no ';'")
    return values, index + 1


# DCCURRENTDENSITY AVERAGE is one value or a table over wire width (routing
# layers) or cut area (cut layers), read in mA per um of width and in mA per
# cut. LEF defines a cut layer's value per square micrometre, but the kit
# states its via limits per via (SG13G2 Process Specification, section 2.15),
# and the LEF repeats those figures, so they are read per cut. It bounds the
# mean current because void growth follows the mean current density, and the
# lifetime falls steeply with temperature (Modeling of electromigration
# phenomena, 1.1, Black's law).
def read_limit(name, tokens, path):
    spots = [index for index, token in enumerate(tokens) if token.upper() == "DCCURRENTDENSITY"]
    if not spots:
        return None
    where = f"{path}: layer {name} DCCURRENTDENSITY"
    if len(spots) > 1:
        raise Unreadable(f"{where} is stated twice")
    index = spots[0] + 1
    if index >= len(tokens) or tokens[index].upper() != "AVERAGE":
        raise Unreadable(f"{where} is not AVERAGE")
    index += 1
    if index < len(tokens) and tokens[index].upper() in ("WIDTH", "CUTAREA"):
        keys, index = numbers_to_semicolon(tokens, index + 1, where)
        if index >= len(tokens) or tokens[index].upper() != "TABLEENTRIES":
            raise Unreadable(f"{where} has no TABLEENTRIES")
        values, index = numbers_to_semicolon(tokens, index + 1, where)
        if not keys or len(keys) != len(values) or keys != sorted(keys):
            raise Unreadable(f"{where} table has {len(keys)} keys and {len(values)} entries")
        return keys, values
    if index + 1 >= len(tokens) or tokens[index + 1] != ";":
        raise Unreadable(f"{where} is neither a value nor a table")
    return [0.0], [number(tokens[index], where)]


def read_layer(library, name, tokens, path):
    kind = None
    for index, token in enumerate(tokens[:-1]):
        if token.upper() == "TYPE":
            kind = tokens[index + 1].upper()
            break
    library.layers[name] = {"type": kind, "limit": read_limit(name, tokens, path)}


def generated_via(name, rule, where):
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in rule:
            raise Unreadable(f"{where}: via {name} has no {key}")
    if "PATTERN" in rule:
        raise Unreadable(f"{where}: via {name} leaves cuts out by PATTERN, which is not read")
    bottom, cut, top = rule["LAYERS"]
    width, height = (number(value, where) for value in rule["CUTSIZE"])
    space_x, space_y = (number(value, where) for value in rule["CUTSPACING"])
    rows, columns = (int(number(value, where)) for value in rule.get("ROWCOL", ["1", "1"]))
    below_x, below_y, above_x, above_y = (number(value, where) for value in rule["ENCLOSURE"])
    origin_x, origin_y = (number(value, where) for value in rule.get("ORIGIN", ["0", "0"]))
    offsets = [number(value, where) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    array = (origin_x - span_x / 2, origin_y - span_y / 2, origin_x + span_x / 2, origin_y + span_y / 2)
    below = (array[0] - below_x, array[1] - below_y, array[2] + below_x, array[3] + below_y)
    above = (array[0] - above_x, array[1] - above_y, array[2] + above_x, array[3] + above_y)
    footprints = {bottom: shift_box(below, *offsets[0:2]), top: shift_box(above, *offsets[2:4])}
    return Via(cut, rows * columns, width * height, footprints)


def read_lef_via(library, name, tokens, path):
    where = f"{path}: via {name}"
    if tokens and tokens[0].upper() == "DEFAULT":
        tokens = tokens[1:]
    if any(token.upper() == "VIARULE" for token in tokens):
        rule = {}
        index = 0
        while index < len(tokens):
            end = statement_end(tokens, index, path)
            rule[tokens[index].upper()] = tokens[index + 1:end]
            index = end + 1
        rule["LAYERS"] = rule.get("LAYERS", [])
        if len(rule["LAYERS"]) != 3:
            raise Unreadable(f"{where}: LAYERS does not name three layers")
        library.vias[name] = generated_via(name, rule, where)
        return
    rectangles = defaultdict(list)
    layer = None
    index = 0
    while index < len(tokens):
        key = tokens[index].upper()
        end = statement_end(tokens, index, path) if key in ("LAYER", "RECT", "POLYGON", "RESISTANCE") else index
        if key == "LAYER":
            layer = tokens[index + 1]
        elif key == "RECT":
            values = [number(value, where) for value in tokens[end - 4:end]]
            rectangles[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
        elif key == "POLYGON":
            raise Unreadable(f"{where}: POLYGON is not read")
        index = end + 1
    cuts = [name for name in rectangles if library.layers.get(name, {}).get("type") == "CUT"]
    if len(cuts) != 1:
        raise Unreadable(f"{where}: no single cut layer")
    cut = cuts[0]
    footprints = {name: (min(box[0] for box in boxes), min(box[1] for box in boxes),
                         max(box[2] for box in boxes), max(box[3] for box in boxes))
                  for name, boxes in rectangles.items() if name != cut}
    first = rectangles[cut][0]
    area = (first[2] - first[0]) * (first[3] - first[1])
    library.vias[name] = Via(cut, len(rectangles[cut]), area, footprints)


def read_macro(library, name, tokens, path):
    macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
    where = f"{path}: macro {name}"
    index = 0
    while index < len(tokens):
        key = tokens[index].upper()
        if key == "PIN":
            pin = tokens[index + 1]
            end = block_end(tokens, index + 2, pin, path)
            macro["pins"][pin] = read_pin(tokens[index + 2:end], f"{where} pin {pin}", path)
            index = end + 2
        elif key == "OBS":
            index += 1
            while index < len(tokens) and tokens[index].upper() != "END":
                index = statement_end(tokens, index, path) + 1
            index += 1
        else:
            end = statement_end(tokens, index, path)
            if key == "SIZE":
                macro["size"] = (number(tokens[index + 1], where), number(tokens[index + 3], where))
            elif key == "ORIGIN":
                macro["origin"] = (number(tokens[index + 1], where), number(tokens[index + 2], where))
            elif key == "CLASS":
                macro["class"] = tokens[index + 1].upper()
            index = end + 1
    library.macros[name] = macro


def read_pin(tokens, where, path):
    shapes = []
    layer = None
    index = 0
    while index < len(tokens):
        key = tokens[index].upper()
        if key in ("PORT", "END"):
            index += 1
            continue
        end = statement_end(tokens, index, path)
        if key == "LAYER":
            layer = tokens[index + 1]
        elif key == "RECT":
            if tokens[index + 1].upper() == "ITERATE":
                raise Unreadable(f"{where}: RECT ITERATE is not read")
            values = [number(value, where) for value in tokens[end - 4:end]]
            shapes.append((layer, (min(values[0], values[2]), min(values[1], values[3]),
                                   max(values[0], values[2]), max(values[1], values[3]))))
        index = end + 1
    return shapes


TOP_BLOCKS = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE")


def read_lef(library, path, tech):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        key = tokens[index].upper()
        if key == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
            break
        if key in TOP_BLOCKS:
            name = tokens[index + 1]
            end = block_end(tokens, index + 2, name, path)
            body = tokens[index + 2:end]
            if key == "LAYER" and tech:
                read_layer(library, name, body, path)
            elif key == "VIA":
                read_lef_via(library, name, body, path)
            elif key == "MACRO":
                read_macro(library, name, body, path)
            index = end + 2
        elif key in KEYWORD_BLOCKS:
            index = block_end(tokens, index + 1, tokens[index], path) + 2
        elif key == "BEGINEXT":
            while index < len(tokens) and tokens[index].upper() != "ENDEXT":
                index += 1
            index += 1
        else:
            index = statement_end(tokens, index, path) + 1


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.shapes = defaultdict(lambda: defaultdict(Grid))
        self.vias = defaultdict(Grid)
        self.supplies = set()


def def_statements(text, section, path):
    found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not found:
        return []
    body = found.group(1).replace("(", " ( ").replace(")", " ) ")
    statements = [part.split() for part in body.split(";")]
    statements = [tokens for tokens in statements if tokens]
    for tokens in statements:
        if tokens[0] != "-":
            raise Unreadable(f"{path}: {section} entry starts with '{tokens[0]}'")
    return statements


def point(tokens, index, previous, where):
    if tokens[index] != "(":
        raise Unreadable(f"{where}: point expected, found '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else number(values[0], where)
    y = previous[1] if values[1] == "*" else number(values[1], where)
    extension = number(values[2], where) if len(values) == 3 else None
    return (x, y, extension), end + 1


def read_def_vias(library, statements, units, path):
    for tokens in statements:
        name = tokens[1]
        where = f"{path}: via {name}"
        rule = {}
        rectangles = defaultdict(list)
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise Unreadable(f"{where}: '{tokens[index]}' where '+' was expected")
            key = tokens[index + 1].upper()
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            values = tokens[index + 2:end]
            if key == "RECT":
                corners = [number(value, where) / units for value in values[1:] if value not in ("(", ")")]
                if len(corners) != 4:
                    raise Unreadable(f"{where}: RECT {' '.join(values)}")
                rectangles[values[0]].append((min(corners[0], corners[2]), min(corners[1], corners[3]),
                                              max(corners[0], corners[2]), max(corners[1], corners[3])))
            elif key == "POLYGON":
                raise Unreadable(f"{where}: POLYGON is not read")
            elif key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                rule[key] = [str(number(value, where) / units) for value in values]
            else:
                rule[key] = values
            index = end
        if rectangles:
            cuts = [layer for layer in rectangles if library.layers.get(layer, {}).get("type") == "CUT"]
            if len(cuts) != 1:
                raise Unreadable(f"{where}: no single cut layer")
            footprints = {layer: (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                  max(box[2] for box in boxes), max(box[3] for box in boxes))
                          for layer, boxes in rectangles.items() if layer != cuts[0]}
            first = rectangles[cuts[0]][0]
            library.vias[name] = Via(cuts[0], len(rectangles[cuts[0]]),
                                     (first[2] - first[0]) * (first[3] - first[1]), footprints)
        else:
            if len(rule.get("LAYERS", [])) != 3:
                raise Unreadable(f"{where}: LAYERS does not name three layers")
            library.vias[name] = generated_via(name, rule, where)


def place_via(library, layout, net, name, x, y, where):
    via = library.vias.get(name)
    if via is None:
        raise Unreadable(f"{where}: via {name} is defined in no LEF or DEF read")
    footprints = {layer: shift_box(box, x, y) for layer, box in via.footprints.items()}
    placed = (via, x, y, footprints)
    for box in footprints.values():
        layout.vias[net].add(box, placed)
    return placed


def read_path(library, layout, net, tokens, index, units, where):
    layer = tokens[index]
    width = number(tokens[index + 1], where) / units
    index += 2
    last = None
    while index < len(tokens) and tokens[index] not in ("NEW", ";"):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1].upper() not in ("SHAPE", "STYLE", "MASK"):
                break
            index += 3
        elif token.upper() == "MASK":
            index += 2
        elif token == "(":
            here, index = point(tokens, index, last, where)
            here = (here[0] / units, here[1] / units, None if here[2] is None else here[2] / units)
            if last is not None and width > 0:
                add_segment(layout, net, layer, width, last, here, where)
            last = here
        else:
            if last is None:
                raise Unreadable(f"{where}: via {token} before any point")
            columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
            if index + 1 < len(tokens) and tokens[index + 1].upper() == "DO":
                columns = int(number(tokens[index + 2], where))
                rows = int(number(tokens[index + 4], where))
                step_x = number(tokens[index + 6], where) / units
                step_y = number(tokens[index + 7], where) / units
                index += 7
            for column in range(columns):
                for row in range(rows):
                    placed = place_via(library, layout, net, token, last[0] + column * step_x,
                                       last[1] + row * step_y, where)
            others = [name for name in placed[3] if name != layer]
            layer = others[0] if len(others) == 1 else layer
            index += 1
    return index


def add_segment(layout, net, layer, width, start, end, where):
    if start[0] != end[0] and start[1] != end[1]:
        raise Unreadable(f"{where}: {layer} wire from {start[:2]} to {end[:2]} is not orthogonal")
    half = width / 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1]:
        low, high = sorted(((start[0], start_extension), (end[0], end_extension)))
        box = (low[0] - low[1], start[1] - half, high[0] + high[1], start[1] + half)
    else:
        low, high = sorted(((start[1], start_extension), (end[1], end_extension)))
        box = (start[0] - half, low[0] - low[1], start[0] + half, high[0] + high[1])
    layout.shapes[net][layer].add(box, (box, "grid"))


def read_special_net(library, layout, tokens, units, path):
    net = tokens[1]
    where = f"{path}: special net {net}"
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:index + 3]))
        index = end + 1
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            index = read_path(library, layout, net, tokens, index + 1, units, where)
            continue
        if token != "+":
            raise Unreadable(f"{where}: '{token}' where '+' or NEW was expected")
        key = tokens[index + 1].upper()
        if key in ("ROUTED", "FIXED", "COVER"):
            index = read_path(library, layout, net, tokens, index + 2, units, where)
        elif key == "SHIELD":
            index = read_path(library, layout, net, tokens, index + 3, units, where)
        elif key == "RECT":
            here, after = point(tokens, index + 3, None, where)
            there, after = point(tokens, after, None, where)
            box = (min(here[0], there[0]) / units, min(here[1], there[1]) / units,
                   max(here[0], there[0]) / units, max(here[1], there[1]) / units)
            layout.shapes[net][tokens[index + 2]].add(box, (box, "grid"))
            index = after
        elif key == "VIA":
            name = tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] in ORIENTS:
                if tokens[index] != "N":
                    raise Unreadable(f"{where}: via {name} turned {tokens[index]} is not read")
                index += 1
            while index < len(tokens) and tokens[index] == "(":
                here, index = point(tokens, index, None, where)
                place_via(library, layout, net, name, here[0] / units, here[1] / units, where)
        elif key == "POLYGON":
            raise Unreadable(f"{where}: POLYGON is not read")
        else:
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", "NEW"):
                index += 1
    return net, connections


def read_def(library, path):
    text = read_text(path)
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not found:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(found.group(1))
    layout = Layout()

    # Vias
    read_def_vias(library, def_statements(text, "VIAS", path), units, path)

    # Supply wires and what they connect
    special = def_statements(text, "SPECIALNETS", path)
    if not special:
        raise Unreadable(f"{path}: no SPECIALNETS")
    pin_net = {}
    connected = set()
    wildcard = {}
    for tokens in special:
        net, connections = read_special_net(library, layout, tokens, units, path)
        layout.supplies.add(net)
        for instance, pin in connections:
            if instance == "*":
                wildcard[pin] = net
            elif instance != "PIN":
                pin_net[instance, pin] = net
                connected.add(instance)

    # Block pins
    for tokens in def_statements(text, "PINS", path):
        net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
        if net not in layout.supplies:
            continue
        where = f"{path}: pin {tokens[1]}"
        shapes, index = [], 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1].upper() in ("LAYER", "PORT"):
                if tokens[index + 1].upper() == "PORT":
                    add_pin_shapes(layout, net, shapes, where)
                    shapes, index = [], index + 2
                    continue
                after = index + 3
                while tokens[after] != "(":
                    after += 1
                here, after = point(tokens, after, None, where)
                there, after = point(tokens, after, None, where)
                shapes.append([tokens[index + 2], (here[0] / units, here[1] / units,
                                                   there[0] / units, there[1] / units), None])
                index = after
            elif tokens[index] == "+" and tokens[index + 1].upper() in ("FIXED", "PLACED", "COVER"):
                here, after = point(tokens, index + 2, None, where)
                for shape in shapes:
                    if shape[2] is None:
                        shape[2] = (here[0] / units, here[1] / units, tokens[after])
                index = after + 1
            elif tokens[index] == "+" and tokens[index + 1].upper() == "POLYGON":
                raise Unreadable(f"{where}: POLYGON is not read")
            else:
                index += 1
        add_pin_shapes(layout, net, shapes, where)

    # Supply pins of cells and macros
    for tokens in def_statements(text, "COMPONENTS", path):
        name, master = tokens[1], tokens[2]
        wanted = [(pin, pin_net.get((name, pin), wildcard.get(pin)))
                  for pin in library.macros.get(master, {}).get("pins", {})]
        wanted = [(pin, net) for pin, net in wanted if net]
        status = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        if not status:
            continue
        where = f"{path}: component {name}"
        if master not in library.macros:
            if name in connected:
                raise Unreadable(f"{where}: its master {master} is in no LEF read")
            continue
        here, after = point(tokens, status[0] + 1, None, where)
        orient = tokens[after]
        if orient not in ORIENTS:
            raise Unreadable(f"{where}: orientation '{orient}'")
        macro = library.macros[master]
        if macro["size"] is None:
            raise Unreadable(f"{where}: {master} has no SIZE")
        width, height = macro["size"]
        frame = rotate_box(orient, (0.0, 0.0, width, height))
        kind = "cell pin" if macro["class"] == "CORE" else "macro pin"
        for pin, net in wanted:
            for layer, box in macro["pins"][pin]:
                box = shift_box(box, *macro["origin"])
                box = shift_box(rotate_box(orient, box), here[0] / units - frame[0], here[1] / units - frame[1])
                layout.shapes[net][layer].add(box, (box, kind))
    return layout


def add_pin_shapes(layout, net, shapes, where):
    for layer, box, place in shapes:
        if place is None:
            raise Unreadable(f"{where}: a port is not placed")
        x, y, orient = place
        if orient not in ORIENTS:
            raise Unreadable(f"{where}: orientation '{orient}'")
        box = shift_box(rotate_box(orient, (min(box[0], box[2]), min(box[1], box[3]),
                                            max(box[0], box[2]), max(box[1], box[3]))), x, y)
        layout.shapes[net][layer].add(box, (box, "block pin"))


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

def limit_at(library, layer, measure):
    keys, values = library.layers[layer]["limit"]
    below = [index for index, key in enumerate(keys) if key <= measure]
    if not below:
        return values[0]
    index = below[-1]
    if index + 1 < len(values) and keys[index] < measure:
        # Between two table rows the lower limit is taken, so a table is
        # never read optimistically.
        return min(values[index], values[index + 1])
    return values[index]


def widest(shapes):
    return max(shapes, key=lambda shape: narrow_side(shape[0])) if shapes else None


def shapes_at(layout, net, layer, x, y):
    return [shape for shape in layout.shapes[net][layer].near(x, y) if holds(shape[0], x, y)]


def read_currents(path, net, library, layout, factor, problems):
    where = os.path.basename(path)
    wires = []
    via_amperes = defaultdict(float)
    via_places = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != HEADER:
            raise Unreadable(f"{where}: header is not '{','.join(HEADER)}'")
        for row in reader:
            line = reader.line_num
            if len(row) != len(HEADER):
                raise Unreadable(f"{where} line {line}: {len(row)} fields, not {len(HEADER)}")
            first, second = row[0].strip(), row[3].strip()
            x0, y0, x1, y1 = (number(row[column], f"{where} line {line}") for column in (1, 2, 4, 5))
            amperes = abs(number(row[6], f"{where} line {line}"))
            for layer in (first, second):
                if layer not in library.layers:
                    raise Unreadable(f"{where} line {line}: layer {layer} is not in the technology LEF")

            if first == second:
                if library.layers[first]["limit"] is None:
                    raise Unreadable(f"{where} line {line}: {first} has no DCCURRENTDENSITY")
                # Where shapes overlap, the metal is at least as wide as the
                # widest shape that holds both nodes.
                start = shapes_at(layout, net, first, x0, y0)
                shape = widest([one for one in start if holds(one[0], x1, y1)])
                if shape is None:
                    ends = [widest(start), widest(shapes_at(layout, net, first, x1, y1))]
                    if None in ends:
                        problems.append(f"{where} line {line}: no {first} shape of {net} holds "
                                        f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                        continue
                    shape = min(ends, key=lambda one: narrow_side(one[0]))
                width = narrow_side(shape[0])
                limit = limit_at(library, first, width) * width
                wires.append((first, shape[1], amperes * factor * 1e3, limit,
                              (x0 + x1) / 2, (y0 + y1) / 2, f"{width:.3g} um"))
                continue

            cut = library.cut_between(first, second)
            if cut is None:
                raise Unreadable(f"{where} line {line}: no single cut layer between {first} and {second}")
            if library.layers[cut]["limit"] is None:
                raise Unreadable(f"{where} line {line}: {cut} has no DCCURRENTDENSITY")
            # The solver joins a via to the nearest node on each of its two
            # wires, which can lie a few um outside the via's own metal. The
            # via nearest to both ends is taken.
            found = {id(placed): placed
                     for placed in [*layout.vias[net].around(x0, y0, 2), *layout.vias[net].around(x1, y1, 2)]
                     if placed[0].cut == cut and first in placed[3] and second in placed[3]}
            if not found:
                problems.append(f"{where} line {line}: no {cut} via of {net} joins "
                                f"{first} ({x0:g}, {y0:g}) and {second} ({x1:g}, {y1:g})")
                continue
            placed = min(found.values(), key=lambda one: math.dist((one[1], one[2]), (x0, y0))
                         + math.dist((one[1], one[2]), (x1, y1)))
            # Rows that land on one via array are parallel paths through it.
            via_amperes[id(placed)] += amperes
            via_places[id(placed)] = placed

    items = wires
    for key, amperes in via_amperes.items():
        via, x, y, _ = via_places[key]
        limit = limit_at(library, via.cut, via.cut_area) * via.cuts
        items.append((via.cut, "grid", amperes * factor * 1e3, limit, x, y, f"{via.cuts} cuts"))
    if not items:
        raise Unreadable(f"{where}: no segment or via")
    return items


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def finished_nets(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Unreadable(f"{path}: the run has no ir check")
    return {item["name"].split("/", 1)[1] for item in check.get("items", [])
            if item.get("name", "").startswith("drop/") and item.get("status") in ("pass", "fail")}


def judge(arguments, lines):
    # Limits
    library = Library()
    read_lef(library, arguments.tech_lef, tech=True)
    for path in arguments.lef:
        read_lef(library, path, tech=False)
    for layer, entry in library.layers.items():
        if entry["type"] in ("ROUTING", "CUT") and entry["limit"] is not None:
            keys, values = entry["limit"]
            unit = "mA/um" if entry["type"] == "ROUTING" else "mA/cut"
            table = " ".join(f"{key:g}:{value:g}" for key, value in zip(keys, values))
            table = f"{values[0]:g}" if len(keys) == 1 else table
            lines.append(f"limit  {layer:<10} {table} {unit}")

    # Currents
    files = sorted(glob.glob(os.path.join(arguments.folder, "ir", "*.current.csv")))
    if not files:
        raise Unreadable(f"{arguments.folder}/ir holds no current file")
    nets = {os.path.basename(path)[:-len(".current.csv")]: path for path in files}
    finished = finished_nets(arguments.folder)
    if set(nets) != finished:
        raise Unreadable(f"current files for {sorted(nets)}, finished drop analyses for {sorted(finished)}")

    layout = read_def(library, arguments.def_file or os.path.join(arguments.folder, "layout", "final.def"))
    missing = sorted(set(nets) - set(layout.supplies))
    if missing:
        raise Unreadable(f"{', '.join(missing)} is no special net of the layout")

    problems = []
    results = {net: read_currents(path, net, library, layout, arguments.factor, problems)
               for net, path in nets.items()}
    if problems:
        lines.extend(f"error  {text}" for text in problems[:20])
        raise Unreadable(f"{len(problems)} rows lie on no shape or via of the layout")

    # Table by net, layer and kind of shape
    order = list(library.layers)
    lines.append("")
    lines.append(f"{'Net':<6} {'Layer':<10} {'Shapes':<10} {'Items':>7} {'Worst mA':>9} {'Limit mA':>9} "
                 f"{'Ratio':>7}  {'Size':<9} At (um)")
    over = []
    for net, items in results.items():
        groups = defaultdict(list)
        for item in items:
            groups[item[0], item[1]].append(item)
        for layer, kind in sorted(groups, key=lambda key: (order.index(key[0]), key[1])):
            group = groups[layer, kind]
            worst = max(group, key=lambda item: item[2] / item[3])
            lines.append(f"{net:<6} {layer:<10} {kind:<10} {len(group):>7} {worst[2]:>9.4f} {worst[3]:>9.4f} "
                         f"{100 * worst[2] / worst[3]:>6.1f}%  {worst[6]:<9} ({worst[4]:.3f}, {worst[5]:.3f})")
            over.extend((item[2] / item[3], net, item) for item in group if item[2] / item[3] > arguments.bar)
    lines.append("")
    over.sort(key=lambda entry: -entry[0])
    for ratio, net, item in over[:20]:
        lines.append(f"over   {net} {item[0]} {item[1]} {item[2]:.4f} mA of {item[3]:.4f} mA "
                     f"({100 * ratio:.1f}%, {item[6]}) at ({item[4]:.3f}, {item[5]:.3f})")
    if over:
        lines.append(f"{len(over)} items exceed {100 * arguments.bar:g}% of their limit")
    return not over


def main():
    platform_lef = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    parser = argparse.ArgumentParser(description="Judge the current of every power grid segment and via "
                                                 "of a signoff run against the technology LEF's DC limits.")
    parser.add_argument("folder", help="signoff output folder that holds ir/ and layout/")
    parser.add_argument("--tech-lef", default=platform_lef, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF (repeatable)")
    parser.add_argument("--def", dest="def_file", help="layout DEF (default: FOLDER/layout/final.def)")
    parser.add_argument("--factor", type=float, default=1.25, help="scale of the run's currents")
    parser.add_argument("--bar", type=float, default=0.70, help="largest share of the limit allowed")
    parser.add_argument("--report", help="file for a copy of the table")
    arguments = parser.parse_args()

    lines = [f"Current density at {arguments.factor:g} times the run's power, "
             f"bar {100 * arguments.bar:g}% of the DC limit",
             f"Folder         {arguments.folder}",
             f"Technology LEF {arguments.tech_lef}"]
    try:
        passed = judge(arguments, lines)
    except Unreadable as error:
        lines.append(f"error  {error}")
        passed = False
    except (IndexError, KeyError, ValueError) as error:
        lines.append(f"error  input not understood ({type(error).__name__}: {error})")
        passed = False
    lines.append("CURRENT DENSITY PASS" if passed else "CURRENT DENSITY FAIL")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
            with open(arguments.report, "w") as stream:
                stream.write(text)
        except OSError as error:
            print(f"error  {arguments.report}: {error.strerror}")
            return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
