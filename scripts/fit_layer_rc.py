#!/usr/bin/env python3
"""Fit the flow's per-layer wire and via RC to extracted parasitics.

The platform's setRC.tcl comes from a correlation on small designs. On trk it
gives Metal5 0.086 fF/um where extraction with the kit's rules gives about
0.19 fF/um, and TopMetal1 no value at all, so global-route estimates of the
long nets across the store row read a third of their extracted capacitance.

This script reads a routed DEF and the SPEF extracted from it at one corner,
measures every routed net's length per layer and via count per cut layer,
and fits by least squares:

    total capacitance of a net = sum over layers of C_layer * length_layer
    total resistance of a net  = sum over layers of R_layer * length_layer
                               + sum over cut layers of R_via * cuts

Only nets with more than --min-length um of routing take part, so that pin
and short-net effects do not dominate. The fitted figures are divided by the
corner's extraction factor to give nominal values, and written for the slow
and fast corners with the factors that flow/extract.tcl applies.

Usage:
    fit_layer_rc.py DEF SPEF --spef-factor 1.12 --slow 1.12 --fast 0.88 \
        --source "text naming the run" -o flow/layer_rc.tcl
"""

import argparse
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
# The DEF's generated vias name their lower metal: via1_... joins Metal1 and
# Metal2, via5_6 joins Metal5 and TopMetal1.
VIA_PREFIX = {"via1": "Via1", "via2": "Via2", "via3": "Via3", "via4": "Via4", "via5": "TopVia1"}


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def read_def_lengths(path, dbu):
    text = open(path).read()
    start = text.find("\nNETS ")
    if start < 0:
        fail(f"{path}: no NETS section")
    end = text.find("END NETS", start)
    if end < 0:
        fail(f"{path}: NETS section has no end")
    nets = {}
    for block in text[start:end].split(";")[1:]:
        match = re.search(r"^\s*-\s+(\S+)", block)
        if not match:
            continue
        counts = collections.Counter()
        for segment in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED|\+ COVER", block)[1:]:
            tokens = segment.split()
            if not tokens:
                continue
            layer = tokens[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x),
                             previous[1] if y == "*" else int(y))
                    counts[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            for via in re.findall(r"\)\s+([A-Za-z]\w*)", segment):
                prefix = via.split("_")[0].lower()
                if prefix in VIA_PREFIX:
                    counts["cut:" + VIA_PREFIX[prefix]] += 1
                elif via.startswith("Via") or via.startswith("TopVia"):
                    counts["cut:" + re.match(r"(Top)?Via\d", via).group(0)] += 1
        nets[match.group(1)] = {k: (v / dbu if not k.startswith("cut:") else v)
                                for k, v in counts.items()}
    if not nets:
        fail(f"{path}: no routed nets")
    return nets


def read_spef(path):
    caps, resistances, names = {}, {}, {}
    cap_unit = res_unit = None
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = names.get(fields[1], fields[1])
                caps[current] = float(fields[2]) * cap_unit
                resistances[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif current is None and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistances[current] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT line")
    if not caps:
        fail(f"{path}: no *D_NET entries")
    return caps, resistances


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--min-length", type=float, default=100.0)
    parser.add_argument("--spef-factor", type=float, required=True,
                        help="factor that the SPEF's corner applied to nominal RC")
    parser.add_argument("--slow", type=float, required=True)
    parser.add_argument("--fast", type=float, required=True)
    parser.add_argument("--source", required=True, help="run that made the DEF and SPEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lengths = read_def_lengths(args.def_file, args.dbu)
    caps, resistances = read_spef(args.spef_file)

    rows, cap_values, res_values = [], [], []
    for name, counts in lengths.items():
        if name not in caps:
            continue
        if sum(counts.get(layer, 0.0) for layer in LAYERS) < args.min_length:
            continue
        rows.append([counts.get(layer, 0.0) for layer in LAYERS] +
                    [counts.get("cut:" + cut, 0) for cut in CUTS])
        cap_values.append(caps[name])
        res_values.append(resistances[name])
    if len(rows) < 100:
        fail(f"only {len(rows)} nets over {args.min_length} um matched between DEF and SPEF")
    matrix = np.array(rows, dtype=float)
    cap_values = np.array(cap_values)
    res_values = np.array(res_values)
    for index, layer in enumerate(LAYERS):
        if matrix[:, index].sum() < 1000.0:
            fail(f"{layer}: under 1 mm of routing in the fitted nets, no fit")
    for index, cut in enumerate(CUTS):
        if matrix[:, len(LAYERS) + index].sum() < 100:
            fail(f"{cut}: under 100 cuts in the fitted nets, no fit")

    cap_fit, *_ = np.linalg.lstsq(matrix[:, :len(LAYERS)], cap_values, rcond=None)
    res_fit, *_ = np.linalg.lstsq(matrix, res_values, rcond=None)
    if (cap_fit <= 0).any() or (res_fit <= 0).any():
        fail(f"non-positive fit: C {cap_fit} R {res_fit}")
    cap_error = np.median(np.abs(matrix[:, :len(LAYERS)] @ cap_fit - cap_values) / cap_values)
    res_error = np.median(np.abs(matrix @ res_fit - res_values) / np.maximum(res_values, 1e-9))

    nominal_cap = cap_fit / args.spef_factor          # fF/um
    nominal_res = res_fit / args.spef_factor          # ohm/um and ohm/cut
    layer_lengths = matrix[:, :len(LAYERS)].sum(axis=0)
    mean_cap = float(nominal_cap @ layer_lengths / layer_lengths.sum())
    mean_res = float(nominal_res[:len(LAYERS)] @ layer_lengths / layer_lengths.sum())

    out = []
    out.append("# " + "=" * 76)
    out.append("# layer_rc.tcl  Wire and via RC of the flow's estimates, by corner")
    out.append("# " + "=" * 76)
    out.append("#")
    out.append("# GENERATED by scripts/fit_layer_rc.py (make layer_rc); do not edit.")
    out.append(f"# Fitted to {args.source}:")
    out.append(f"#   {len(rows)} nets over {args.min_length:.0f} um, SPEF corner factor {args.spef_factor}")
    out.append(f"#   median error of a net's capacitance {100 * cap_error:.1f}%, of its resistance {100 * res_error:.1f}%")
    out.append("# Nominal figures (capacitance fF/um, resistance ohm/um or ohm/cut):")
    for index, layer in enumerate(LAYERS):
        out.append(f"#   {layer:<9} C {nominal_cap[index]:.4f}  R {nominal_res[index]:.4f}"
                   f"  ({layer_lengths[index] / 1000:.1f} mm fitted)")
    for index, cut in enumerate(CUTS):
        out.append(f"#   {cut:<9} R {nominal_res[len(LAYERS) + index]:.3f}")
    out.append("# The corners scale them as flow/extract.tcl scales the extraction.")
    out.append("# Units are the Liberty's: kohm and pF.")
    out.append("")
    for corner, factor in (("slow", args.slow), ("fast", args.fast)):
        out.append(f"# {corner} corner, x{factor}")
        for index, layer in enumerate(LAYERS):
            out.append(f"set_layer_rc -corner {corner} -layer {layer:<9} "
                       f"-resistance {nominal_res[index] * factor * 1e-3:.5E} "
                       f"-capacitance {nominal_cap[index] * factor * 1e-3:.5E}")
        for index, cut in enumerate(CUTS):
            out.append(f"set_layer_rc -corner {corner} -via {cut:<7} "
                       f"-resistance {nominal_res[len(LAYERS) + index] * factor * 1e-3:.5E}")
        out.append(f"set_wire_rc -corner {corner} -signal -resistance {mean_res * factor * 1e-3:.5E} "
                   f"-capacitance {mean_cap * factor * 1e-3:.5E}")
        out.append(f"set_wire_rc -corner {corner} -clock  -resistance {mean_res * factor * 1e-3:.5E} "
                   f"-capacitance {mean_cap * factor * 1e-3:.5E}")
        out.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("\n".join(line for line in out if line.startswith("#   ")))


if __name__ == "__main__":
    main()
