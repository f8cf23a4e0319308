#!/usr/bin/env python3
# ============================================================================
# eco_rev2_def.py  DEF surgery of the revision 2 ECO
# ============================================================================
"""DEF surgery of the revision 2 ECO.

  eco_rev2_def.py cut CONNECTED PLAN PATCHED
      Writes PATCHED: the connected DEF of flow/eco_rev2.tcl with the branch
      to each pin that a held net lost ("cut" lines of PLAN) taken out of
      that net's wiring. Every other line is copied byte for byte.

  eco_rev2_def.py conflicts PATCHED DRC ROUTES FREE
      Reads the router's report DRC of a route of the nets in ROUTES (one
      name a line) and appends to FREE each held net that a violation pairs
      with a routed net, so that the next route frees it too. A held net with
      shapes on Via4 or above is not freed: it is named, and the command
      exits with status 2, as it does when a violation has no held net to
      free.

  eco_rev2_def.py splice PATCHED PLAN BASE FINAL ROUTED ROUTES [ROUTED ROUTES]
      Writes FINAL: PATCHED with the entry of each routed net (ROUTES, one
      name a line: the plan's and the freed ones) taken from ROUTED, the
      scratch route's DEF; a later pair (the antenna pass) takes precedence
      for the nets that it names. Then checks
      FINAL against BASE, release 1.1's final DEF: every section but NETS
      equal apart from the renamed spares' names in COMPONENTS, and every
      net that is neither routed nor cut with the same wiring as in BASE.

  eco_rev2_def.py wires SPLICED PLAN TCL ROUTES [ROUTES]
      Writes TCL: for each routed net (ROUTES) and each cut net (PLAN), an
      eco_wire call with the net's routing statements from SPLICED, which
      flow/eco_rev2_final.tcl encodes into the net's wire on the connected
      database, as a DEF reader would.

  eco_rev2_def.py patches DEF TCL
      Writes TCL: an eco_patch call for each RECT patch in the wiring of the
      NETS section of DEF, with its layer and absolute box. The route session
      adds them to the held nets' special wires, since OpenROAD's wire path
      iterator, which gives the other shapes, leaves the patches out.

  eco_rev2_def.py same SPLICED WRITTEN
      Checks that the NETS section of WRITTEN (the final database's DEF)
      holds every net of SPLICED with the same connections and wiring.

Stops with an error on anything that it cannot parse or that differs.
"""

import re
import sys

UNITS = None
# Routing layers of the wiring, bottom to top, and the layers of each via
# by its name's prefix
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"),
              "Via3": ("Metal3", "Metal4"), "Via4": ("Metal4", "Metal5"),
              "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(text):
    sys.exit("eco_rev2_def: " + text)


def read_plan(path):
    routes, cuts = [], []
    with open(path) as plan:
        for line in plan:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "route":
                routes.append(fields[1])
            elif fields[0] == "cut":
                net, pin = fields[1], fields[2]
                box = tuple(int(value) for value in fields[3:7])
                cuts.append((net, pin, box))
            elif fields[0] == "freed":
                pass
            else:
                fail(f"{path}: unknown line {line!r}")
    return routes, cuts


def split_def(path):
    """Returns (head, entries, tail): the lines before the NETS section's
    entries, a dict of net name -> list of entry lines in order, and the
    lines from END NETS on."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line))
        end = next(i for i, line in enumerate(lines) if line == "END NETS")
    except StopIteration:
        fail(f"{path}: no NETS section")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+) ", line) or re.match(r"^    - (\S+)$", line)
        if match:
            current = match.group(1)
            if current in entries:
                fail(f"{path}: net {current} twice")
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f"{path}: line outside a net entry: {line!r}")
        entries[current].append(line)
    for name in order:
        if not entries[name][-1].endswith(";"):
            fail(f"{path}: entry of {name} does not end with ;")
    return lines[:start + 1], order, entries, lines[end:]


def wiring(entry):
    """The entry's routing statements: (index of the line, keyword, text)."""
    items = []
    for index, line in enumerate(entry):
        stripped = line.strip()
        for keyword in ("+ ROUTED ", "NEW "):
            if stripped.startswith(keyword):
                items.append((index, keyword, stripped[len(keyword):]))
    return items


def parse_statement(text):
    """A routing statement: layer, then points, vias and RECT patches.
    Returns (layer, elements); an element is ('seg', layer, p, q),
    ('via', name, point) or ('rect', layer, point)."""
    text = text.rstrip(" ;").strip()
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    if layer not in LAYERS:
        fail(f"unknown layer in {text!r}")
    elements = []
    point = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                fail(f"point in {text!r}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                elements.append(("seg", layer, point, (x, y)))
            point = (x, y)
            position = close + 1
        elif token == "RECT":
            if point is None or tokens[position + 1] != "(":
                fail(f"RECT in {text!r}")
            close = tokens.index(")", position + 1)
            elements.append(("rect", layer, point))
            position = close + 1
        elif token in ("MASK", "TAPER", "STYLE", "VIRTUAL"):
            fail(f"unsupported keyword {token} in {text!r}")
        else:
            prefix = re.match(r"^(TopVia\d|Via\d)_", token)
            if prefix is None or point is None:
                fail(f"unknown token {token!r} in {text!r}")
            bottom, top = VIA_LAYERS[prefix.group(1)]
            if layer not in (bottom, top):
                fail(f"via {token} on {layer} in {text!r}")
            elements.append(("via", token, point))
            layer = top if layer == bottom else bottom
            position += 1
    return elements


def on_segment(point, segment):
    (x0, y0), (x1, y1) = segment
    x, y = point
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and \
        (x0 == x1 == x or y0 == y1 == y)


def cut_branch(name, entry, box):
    """Removes from ENTRY the statements of the branch that ends in a Via1 on
    the pin inside BOX. Only statements that hold one element each are
    handled, as OpenROAD writes them."""
    items = wiring(entry)
    elements = []
    for index, keyword, text in items:
        parsed = parse_statement(text)
        if len(parsed) != 1:
            fail(f"{name}: statement with {len(parsed)} elements: {text!r}")
        elements.append(parsed[0])

    def nodes(element):
        kind = element[0]
        if kind == "seg":
            return [(element[1], element[2]), (element[1], element[3])]
        if kind == "via":
            bottom, top = VIA_LAYERS[re.match(r"^(TopVia\d|Via\d)_", element[1]).group(1)]
            return [(bottom, element[2]), (top, element[2])]
        return [(element[1], element[2])]

    def touching(node, alive):
        layer, point = node
        found = []
        for number in alive:
            element = elements[number]
            if element[0] == "seg":
                if element[1] == layer and on_segment(point, (element[2], element[3])):
                    interior = point not in (element[2], element[3])
                    found.append((number, interior))
            elif element[0] == "via":
                if node in nodes(element):
                    found.append((number, False))
        return found

    x0, y0, x1, y1 = box
    starts = [number for number, element in enumerate(elements)
              if element[0] == "via" and element[1].startswith("Via1_")
              and x0 <= element[2][0] <= x1 and y0 <= element[2][1] <= y1]
    if len(starts) != 1:
        fail(f"{name}: {len(starts)} Via1 on the cut pin's box {box}, not one")
    alive = set(range(len(elements)))
    removed = []
    current = starts[0]
    came_from = ("Metal1", elements[current][2])
    while True:
        alive.discard(current)
        removed.append(current)
        far = [node for node in nodes(elements[current]) if node != came_from]
        if len(far) != 1:
            fail(f"{name}: branch element without one far end")
        node = far[0]
        rest = touching(node, alive)
        if len(rest) != 1 or rest[0][1]:
            break
        following = elements[rest[0][0]]
        if following[0] == "via" and following[1].startswith("Via1_") and node[0] == "Metal2":
            break
        came_from = node
        current = rest[0][0]
    # Patches on the nodes that the branch alone used
    dead = set()
    for number in removed:
        for node in nodes(elements[number]):
            if not touching(node, alive):
                dead.add(node)
    for number in list(alive):
        element = elements[number]
        if element[0] == "rect" and (element[1], element[2]) in dead:
            alive.discard(number)
            removed.append(number)
    kept = [items[number] for number in sorted(alive)]
    out = [line for index, line in enumerate(entry)
           if index not in {items[number][0] for number in removed}]
    # The first statement left is the + ROUTED one
    for position, line in enumerate(out):
        stripped = line.strip()
        if stripped.startswith("+ ROUTED "):
            break
        if stripped.startswith("NEW "):
            out[position] = line.replace("NEW ", "+ ROUTED ", 1)
            break
    if not out[-1].endswith(";"):
        out[-1] = out[-1] + " ;"
    described = [f"{elements[number][0]} {elements[number][1]} {elements[number][2]}" for number in sorted(removed)]
    return out, described, len(kept)


def cut(connected, plan, patched):
    _, cuts = read_plan(plan)
    head, order, entries, tail = split_def(connected)
    for name, pin, box in cuts:
        if name not in entries:
            fail(f"cut net {name} not in {connected}")
        entries[name], described, kept = cut_branch(name, entries[name], box)
        print(f"cut {name} at {pin}: removed {len(described)} statements, kept {kept}")
        for line in described:
            print(f"    {line}")
    write(patched, head, order, entries, tail)


def write(path, head, order, entries, tail):
    with open(path, "w") as out:
        out.write("\n".join(head) + "\n")
        for name in order:
            out.write("\n".join(entries[name]) + "\n")
        out.write("\n".join(tail))


def routing_text(entry):
    return [line for line in entry if line.strip().startswith(("+ ROUTED ", "NEW "))] + \
        ([entry[-1]] if not entry[-1].strip().startswith(("+ ROUTED ", "NEW ")) else [])


def sections(lines):
    """Top-level sections of a DEF by keyword, NETS excluded."""
    found = {}
    current = None
    for line in lines:
        match = re.match(r"^([A-Z]+)\b", line)
        if match and current is None:
            keyword = match.group(1)
            if keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES",
                           "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS"):
                current = keyword
                found[current] = [line]
                continue
            found.setdefault("HEADER", []).append(line)
            continue
        if current is not None:
            found[current].append(line)
            if line == f"END {current}":
                current = None
    return found


def read_names(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


UPPER = re.compile(r"\b(Metal5|TopMetal1|TopMetal2|Via4_\S+|TopVia1_\S+|TopVia2_\S+)\b")


def conflicts(patched, report, routes_path, free_path):
    routes = set(read_names(routes_path))
    _, _, entries, _ = split_def(patched)
    with open(report) as handle:
        text = handle.read()
    violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if text.count("violation type:") != len(violations):
        fail(f"{report}: {text.count('violation type:')} violations, {len(violations)} parsed")
    free, stuck = [], []
    for kind, sources, box in violations:
        nets = [name[4:] for name in sources.split() if name.startswith("net:")]
        others = [name for name in sources.split() if not name.startswith("net:")]
        held = [name for name in nets if name not in routes]
        if others or not held or held == nets:
            stuck.append(f"{kind} {sources} {box}")
            continue
        for name in held:
            if name not in entries:
                stuck.append(f"{kind} {sources} {box}: {name} is not a signal net")
            elif UPPER.search("\n".join(entries[name])):
                stuck.append(f"{kind} {sources} {box}: {name} has shapes on Via4 or above")
            elif name not in free:
                free.append(name)
    with open(free_path, "a") as out:
        for name in free:
            out.write(name + "\n")
    print(f"{len(violations)} violations; held nets freed for the next route: {len(free)} {' '.join(free)}")
    for line in stuck:
        print("not resolvable by freeing a net: " + line)
    if stuck:
        sys.exit(2)


def splice(patched, plan, base, final, *passes):
    _, cuts = read_plan(plan)
    if not passes or len(passes) % 2:
        fail("splice takes pairs of a routed DEF and its list of routed nets")
    source = {}
    for routed, routes_path in zip(passes[0::2], passes[1::2]):
        _, _, routed_entries, _ = split_def(routed)
        for name in read_names(routes_path):
            if name not in routed_entries:
                fail(f"routed net {name} missing in {routed}")
            source[name] = (routed, routed_entries[name])
    routes = list(source)
    head, order, entries, tail = split_def(patched)
    for name in routes:
        routed, new = source[name]
        if name not in entries:
            fail(f"routed net {name} missing in {patched}")
        if not any(line.strip().startswith("+ ROUTED ") for line in new):
            fail(f"routed net {name} has no wiring in {routed}")
        # Connectivity as in the patched DEF, wiring from the route
        first_wire = next(i for i, line in enumerate(new) if line.strip().startswith(("+ ROUTED ", "NEW ")))
        old_first = next((i for i, line in enumerate(entries[name]) if line.strip().startswith(("+ ROUTED ", "NEW "))), None)
        connection = entries[name] if old_first is None else entries[name][:old_first]
        if connection[-1].endswith(" ;"):
            connection = connection[:-1] + [connection[-1][:-2]]
        connection = [line for line in connection if line.strip() != ";"]
        entries[name] = connection + new[first_wire:]
    write(final, head, order, entries, tail)

    # Checks against release 1.1
    with open(base) as handle:
        base_lines = handle.read().split("\n")
    with open(final) as handle:
        final_lines = handle.read().split("\n")
    base_sections = sections(base_lines[:base_lines.index(next(l for l in base_lines if re.match(r"^NETS \d+ ;$", l)))])
    final_sections = sections(final_lines[:final_lines.index(next(l for l in final_lines if re.match(r"^NETS \d+ ;$", l)))])
    problems = []
    for keyword in sorted(set(base_sections) | set(final_sections)):
        old = base_sections.get(keyword, [])
        new = final_sections.get(keyword, [])
        if keyword == "COMPONENTS":
            def components(lines):
                found = {}
                for line in lines[1:-1]:
                    match = re.match(r"^    - (\S+) (.*)$", line)
                    if not match:
                        problems.append(f"COMPONENTS: unparsed line {line!r}")
                        continue
                    found[match.group(1)] = match.group(2)
                return found
            old_parts, new_parts = components(old), components(new)
            renamed = 0
            for name in sorted(set(old_parts) | set(new_parts)):
                if name in old_parts and name in new_parts:
                    if old_parts[name] != new_parts[name]:
                        problems.append(f"COMPONENTS: {name}: {old_parts[name]!r} against {new_parts[name]!r}")
                    continue
                if name in old_parts:
                    partners = [other for other in ("eco_" + name,) if other in new_parts] + \
                        [other for other in new_parts if other.endswith("$_eco_" + name)]
                    # The placement status of a taken spare stays FIXED
                    if name.startswith("spare_g") and len(partners) == 1 and \
                            new_parts[partners[0]] == old_parts[name]:
                        renamed += 1
                        continue
                    problems.append(f"COMPONENTS: {name} of release 1.1 missing")
                elif not (name.startswith("eco_spare_g") or "$_eco_spare_g" in name):
                    problems.append(f"COMPONENTS: {name} is new")
            print(f"COMPONENTS: {len(old_parts)} and {len(new_parts)} components, {renamed} renamed spares, "
                  f"masters, places and orientations equal")
        elif keyword == "HEADER":
            differ = [(a, b) for a, b in zip(old, new) if a != b and not a.startswith("DESIGN")]
            if len(old) != len(new) or differ:
                problems.append(f"header differs: {differ[:3]}")
        elif old != new:
            problems.append(f"section {keyword} differs")
    _, base_order, base_entries, _ = split_def(base)
    routed_set = set(routes)
    cut_set = {name for name, _, _ in cuts}
    held = 0
    for name in order:
        if name in routed_set or name in cut_set:
            continue
        if name not in base_entries:
            if any(line.strip().startswith("+ ROUTED ") for line in entries[name]):
                problems.append(f"new net {name} has wiring but was not routed")
            continue
        if routing_text(entries[name]) != routing_text(base_entries[name]):
            problems.append(f"held net {name}: wiring differs from release 1.1")
        held += 1
    for name in base_order:
        if name not in entries:
            if any(line.strip().startswith("+ ROUTED ") for line in base_entries[name]):
                print(f"net {name} of release 1.1 removed by the ECO")
    print(f"held nets with release 1.1's wiring: {held}; routed: {len(routed_set)}; cut: {len(cut_set)}")
    if problems:
        for problem in problems[:20]:
            print("problem: " + problem)
        fail(f"{len(problems)} differences from release 1.1 beyond the plan")


def tokens_of(text):
    """Routing statement as eco_wire items: {p x y}, {pe x y ext}, {v VIA},
    {r dx0 dy0 dx1 dy1}, after the layer"""
    text = text.rstrip(" ;").strip()
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer = tokens[0]
    if layer not in LAYERS:
        fail(f"unknown layer in {text!r}")
    items = []
    point = None
    position = 1
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if len(values) == 2:
                items.append(f"{{p {x} {y}}}")
            elif len(values) == 3:
                items.append(f"{{pe {x} {y} {int(values[2])}}}")
            else:
                fail(f"point in {text!r}")
            position = close + 1
        elif token == "RECT":
            close = tokens.index(")", position + 1)
            values = [int(value) for value in tokens[position + 2:close]]
            if len(values) != 4:
                fail(f"RECT in {text!r}")
            items.append("{r " + " ".join(str(value) for value in values) + "}")
            position = close + 1
        elif re.match(r"^(TopVia\d|Via\d)_", token):
            items.append(f"{{v {token}}}")
            position += 1
        elif token == "TAPER":
            # A segment of a net with a non-default rule at the default width
            position += 1
        else:
            fail(f"unknown token {token!r} in {text!r}")
    return layer, items


def wires(spliced, plan, tcl, *routes_paths):
    _, cuts = read_plan(plan)
    names = []
    for path in routes_paths:
        names += read_names(path)
    names += [name for name, _, _ in cuts]
    _, _, entries, _ = split_def(spliced)
    with open(tcl, "w") as out:
        out.write("# Generated by flow/eco_rev2_def.py wires from " + spliced + "; do not edit.\n")
        for name in sorted(set(names)):
            if name not in entries:
                fail(f"net {name} not in {spliced}")
            if any("NONDEFAULTRULE" in line or "+ SHAPE" in line or "TAPER" in line for line in entries[name]):
                fail(f"net {name}: non-default rule or shape, not handled")
            statements = [text for _, _, text in wiring(entries[name])]
            if not statements:
                fail(f"net {name} has no wiring in {spliced}")
            if "{" in name or "}" in name:
                fail(f"net name {name} holds a brace")
            out.write(f"eco_wire {{{name}}} {{\n")
            for text in statements:
                layer, items = tokens_of(text)
                out.write(f"    {{{layer} {' '.join(items)}}}\n")
            out.write("}\n")
    print(f"wiring of {len(set(names))} nets written to {tcl}")


def patches(def_path, tcl):
    _, order, entries, _ = split_def(def_path)
    count = 0
    with open(tcl, "w") as out:
        out.write("# Generated by flow/eco_rev2_def.py patches from " + def_path + "; do not edit.\n")
        for name in order:
            for _, _, text in wiring(entries[name]):
                if "RECT" not in text:
                    continue
                layer, items = tokens_of(text)
                point = None
                for item in items:
                    fields = item.strip("{}").split()
                    if fields[0] in ("p", "pe"):
                        point = (int(fields[1]), int(fields[2]))
                    elif fields[0] == "v":
                        bottom, top = VIA_LAYERS[re.match(r"^(TopVia\d|Via\d)_", fields[1]).group(1)]
                        layer = top if layer == bottom else bottom
                    elif fields[0] == "r":
                        if point is None:
                            fail(f"{name}: RECT without a point")
                        dx0, dy0, dx1, dy1 = (int(value) for value in fields[1:5])
                        x0, x1 = sorted((point[0] + dx0, point[0] + dx1))
                        y0, y1 = sorted((point[1] + dy0, point[1] + dy1))
                        if "{" in name or "}" in name:
                            fail(f"net name {name} holds a brace")
                        out.write(f"eco_patch {{{name}}} {layer} {x0} {y0} {x1} {y1}\n")
                        count += 1
    print(f"{count} patches of {def_path} written to {tcl}")


def same(spliced, written):
    _, order_a, a, _ = split_def(spliced)
    _, order_b, b, _ = split_def(written)
    problems = [f"net {name} missing in {written}" for name in order_a if name not in b]
    problems += [f"net {name} not in {spliced}" for name in order_b if name not in a]
    for name in order_a:
        if name in b and [line.strip() for line in a[name]] != [line.strip() for line in b[name]]:
            problems.append(f"net {name} differs")
    for problem in problems[:20]:
        print("problem: " + problem)
    if problems:
        fail(f"{len(problems)} nets of the final DEF differ from the spliced DEF")
    print(f"final DEF: all {len(order_a)} nets equal the spliced DEF's, connections and wiring")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "cut":
        cut(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "conflicts":
        conflicts(*sys.argv[2:])
    elif len(sys.argv) >= 6 and sys.argv[1] == "wires":
        wires(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "patches":
        patches(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "same":
        same(*sys.argv[2:])
    elif len(sys.argv) >= 8 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
