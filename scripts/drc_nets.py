#!/usr/bin/env python3
# ============================================================================
# drc_nets.py  Nets of a routed DEF under the kit deck's markers
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# Routing layers that each rule prefix of the deck concerns
RULE_LAYERS = {
    "M1": {"Metal1"}, "M2": {"Metal2"}, "M3": {"Metal3"}, "M4": {"Metal4"}, "M5": {"Metal5"},
    "V1": {"Metal1", "Metal2"}, "V2": {"Metal2", "Metal3"}, "V3": {"Metal3", "Metal4"},
    "V4": {"Metal4", "Metal5"}, "TV1": {"Metal5", "TopMetal1"}, "TM1": {"TopMetal1"},
}

# Layers of a via by its name prefix in the technology LEF
VIA_LAYERS = {
    "Via1": {"Metal1", "Metal2"}, "Via2": {"Metal2", "Metal3"}, "Via3": {"Metal3", "Metal4"},
    "Via4": {"Metal4", "Metal5"}, "TopVia1": {"Metal5", "TopMetal1"},
}

# GDS layers of the routing metals, drawing purpose
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}

# A jog shorter than this, left by a wire a few nanometres off its via's
# centre, is what the router leaves in a notch
JOG_UM = 0.010

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"


def fail(message):
    print(f"drc_nets: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

def read_markers(paths):
    markers = []
    for path in paths:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read {path}: {error}")
        items = root.find("items")
        if items is None:
            fail(f"{path} has no items section")
        for item in items.findall("item"):
            rule = item.findtext("category", "").strip("'\"")
            values = item.find("values")
            if not rule or values is None:
                fail(f"{path}: marker without a rule or values")
            for value in values.findall("value"):
                text = value.text or ""
                numbers = [float(n) for n in re.findall(NUMBER, text.split(":", 1)[-1])]
                if not re.match(r"\s*(edge-pair|polygon|box|edge|path)\s*:", text) or len(numbers) < 4:
                    fail(f"{path}: unparsed marker value of {rule}: {text}")
                xs, ys = numbers[0::2], numbers[1::2]
                markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return markers


def marker_layers(rule):
    prefix = rule.split(".")[0]
    if prefix not in RULE_LAYERS:
        fail(f"rule {rule} concerns no routing layer that this step can reroute")
    return RULE_LAYERS[prefix]


# ----------------------------------------------------------------------------
# Routed shapes of the DEF
# ----------------------------------------------------------------------------

def net_shapes(def_path):
    """Yield (net, layers, x0, y0, x1, y1) in microns for every wire and via."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)", text)
    section = re.search(r"^NETS\s+[0-9]+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not units or not section:
        fail(f"{def_path} has no units or NETS section")
    scale = float(units.group(1))
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"unparsed NETS statement: {statement[:80]}")
        net = tokens[1]
        layer = None
        x = y = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[index + 1]
                x = y = None
                index += 2
                continue
            if token == "+":
                layer = None
                index += 1
                continue
            if token in ("TAPER", "MASK", "TAPERRULE", "STYLE"):
                index += 1 if token == "TAPER" else 2
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                point = tokens[index + 1:close]
                new_x = x if point[0] == "*" else float(point[0]) / scale
                new_y = y if point[1] == "*" else float(point[1]) / scale
                if x is not None:
                    yield net, {layer}, min(x, new_x), min(y, new_y), max(x, new_x), max(y, new_y)
                else:
                    yield net, {layer}, new_x, new_y, new_x, new_y
                x, y = new_x, new_y
                index = close + 1
                continue
            if token == "RECT" and layer is not None:
                close = tokens.index(")", index)
                dx0, dy0, dx1, dy1 = (float(v) / scale for v in tokens[index + 2:close])
                yield net, {layer}, x + dx0, y + dy0, x + dx1, y + dy1
                index = close + 1
                continue
            if token == "VIRTUAL" and layer is not None:
                index += 1
                continue
            if layer is not None and x is not None and re.match(r"(Top)?Via[0-9]", token):
                prefix = re.match(r"(TopVia1|Via[1-4])", token)
                via_layers = VIA_LAYERS.get(prefix.group(1)) if prefix else None
                if via_layers is None:
                    fail(f"via {token} of net {net} has no known layers")
                yield net, via_layers, x, y, x, y
                index += 1
                continue
            index += 1


# ----------------------------------------------------------------------------
# Jog fills
# ----------------------------------------------------------------------------

def jog_fills(gds_path, layer, marker):
    """Rectangles that square off the short jogs at a notch marker's corners."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(gds_path)
    scale = 1.0 / layout.dbu
    rule, x0, y0, x1, y1 = marker
    box = kdb.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale))
    window = box.enlarged(round(1.0 * scale), round(1.0 * scale))
    layer_index = layout.layer(GDS_LAYERS[layer], 0)
    region = kdb.Region(layout.top_cell().begin_shapes_rec_touching(layer_index, window)).merged()
    corners = {(box.left, box.bottom), (box.left, box.top), (box.right, box.bottom), (box.right, box.top)}
    fills = []
    for polygon in region.each():
        points = list(polygon.each_point_hull())
        count = len(points)
        for index in range(count):
            start, end = points[index], points[(index + 1) % count]
            length = abs(end.x - start.x) + abs(end.y - start.y)
            if length == 0 or length > JOG_UM * scale:
                continue
            if not ({(start.x, start.y), (end.x, end.y)} & corners):
                continue
            before, after = points[index - 1], points[(index + 2) % count]
            xs = [before.x, start.x, end.x, after.x]
            ys = [before.y, start.y, end.y, after.y]
            # The jog's two neighbours run side by side; the fill spans both.
            if start.y == end.y:
                fill = (min(start.x, end.x), min(before.y, after.y, start.y), max(start.x, end.x), max(before.y, after.y, start.y))
            else:
                fill = (min(before.x, after.x, start.x), min(start.y, end.y), max(before.x, after.x, start.x), max(start.y, end.y))
            if fill[2] > fill[0] and fill[3] > fill[1]:
                fills.append(tuple(value / scale for value in fill))
    return fills

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="List the nets whose routing lies under deck markers")
    parser.add_argument("def_path")
    parser.add_argument("reports", nargs="+", help="lyrdb reports of the kit's deck")
    parser.add_argument("--gds", help="layout of the DEF, for the jog fills of notch markers")
    parser.add_argument("--halo", type=float, default=0.5, help="search distance around a marker, um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    markers = read_markers(arguments.reports)
    near = {index: set() for index in range(len(markers))}
    touching = {index: set() for index in range(len(markers))}
    if markers:
        halo = arguments.halo
        touch = 0.005
        for net, layers, x0, y0, x1, y1 in net_shapes(arguments.def_path):
            for index, (rule, mx0, my0, mx1, my1) in enumerate(markers):
                if not layers & marker_layers(rule):
                    continue
                if x1 >= mx0 - halo and x0 <= mx1 + halo and y1 >= my0 - halo and y0 <= my1 + halo:
                    near[index].add(net)
                if x1 >= mx0 - touch and x0 <= mx1 + touch and y1 >= my0 - touch and y0 <= my1 + touch:
                    touching[index].add(net)

    # A notch marker inside one net whose corner is a short jog gets the jog
    # squared off by a patch of the net's own metal. Any other marker reroutes
    # the nets around it.
    lines = []
    reroute = set()
    for index, (rule, x0, y0, x1, y1) in enumerate(markers):
        if not near[index]:
            fail(f"no routed net near marker {rule} at ({x0:.3f}, {y0:.3f})")
        lines.append(f"marker {rule} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {' '.join(sorted(near[index]))}")
        layers = marker_layers(rule)
        fills = []
        if arguments.gds and re.match(r"M[1-5]\.b$", rule) and len(touching[index]) == 1:
            layer = next(iter(layers))
            fills = jog_fills(arguments.gds, layer, markers[index])
        if fills:
            net = next(iter(touching[index]))
            for fill in fills:
                lines.append(f"patch {net} {layer} {fill[0]:.3f} {fill[1]:.3f} {fill[2]:.3f} {fill[3]:.3f}")
        else:
            reroute |= near[index]
    lines += [f"reroute {net}" for net in sorted(reroute)]
    Path(arguments.output).write_text("".join(line + "\n" for line in lines))
    print(f"drc_nets: {len(markers)} markers, {sum(l.startswith('patch') for l in lines)} patches, "
          f"{len(reroute)} nets to reroute")


if __name__ == "__main__":
    main()
