#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py  Antenna ratios of a final GDS, with the macros' metal and
#                 gates, against the technology's limit of 200
# ============================================================================
#
# check_antennas reads the LEF abstracts and sees neither the metal nor the
# gates inside a macro. This check runs the kit's KLayout antenna deck on the
# whole GDS, changed so that a diode or driver counts only from the metal
# that joins it: on each layer, the ratio of a gate's net counts unless a
# diffusion of more than 0.16 um2 is joined to it by that layer, and the
# cumulative sum is held against Ant.b (200). The kit's deck instead treats a
# net as protected on every layer once any layer joins a diffusion to it.
#
# The changed deck is written beside the report, outside the repository.
# The check fails on any marker, on a substitution that did not apply, on a
# missing rule in the report, and on an error or time-out of KLayout.
#
# The report is kept with the SHA-256 of the GDS, the kit's deck and this
# script; a later call on the same inputs prints that report again and ends
# with its result instead of running KLayout again. Calls on one folder wait
# for each other.
#
#   antenna_gds.py GDS --out FOLDER [--topcell trk] [--threads 8]

import argparse
import fcntl
import hashlib
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = ([f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
            + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS]
            + ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"])


# Property of each Ant.b rule's cumulative ratio in the deck
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


class Failed(Exception):
    pass


def strict_deck(kit_deck):
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    try:
        text = open(kit_deck).read()
    except OSError as error:
        raise Failed(f"{kit_deck}: {error.strerror}")
    # (pattern, replacement, expected number of lines changed)
    substitutions = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
        (r"\{ var =>", '{ "d" => diode, var =>', 1),
        (r"area\(#\{var\}\)", lambda m: "area(d) > 0.16 ? 0 : " + m.group(0), 1),
        (r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", 1),
    ]
    for pattern, replacement, expected in substitutions:
        text, count = re.subn(pattern, replacement, text)
        if count != expected:
            raise Failed(f"deck substitution '{pattern}' applied {count} times, not {expected}: "
                         f"the kit's antenna deck is not the one this check was written for")
    return text


def category_names(root):
    names = set()
    for category in root.iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            names.add(name.text.strip().strip("'"))
    return names


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failed(f"{path}: unreadable report: {error}")
    names = category_names(root)
    missing = [rule for rule in REQUIRED if rule not in names]
    if missing:
        raise Failed(f"{path}: rules missing from the report: {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        raise Failed(f"{path}: no items section")
    markers = []
    for item in items.findall("item"):
        category = item.find("category")
        if category is None or not category.text:
            raise Failed(f"{path}: an item without a category")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category.text.strip().strip("'"), values))
    return markers


def input_sum(args):
    """SHA-256 of the GDS, the kit's deck, this script and the arguments, or
    None where an input is missing."""
    digest = hashlib.sha256()
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    for path in (args.gds, kit_deck, os.path.abspath(__file__)):
        if not os.path.isfile(path):
            return None
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    digest.update(args.topcell.encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--topcell", default="trk")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lock = open(os.path.join(args.out, "lock"), "w")
    fcntl.flock(lock, fcntl.LOCK_EX)
    report_path = os.path.join(args.out, "antenna_gds.txt")
    sum_path = os.path.join(args.out, "antenna_gds.sum")
    inputs_sum = input_sum(args)
    if inputs_sum and os.path.isfile(sum_path) and os.path.isfile(report_path) \
            and open(sum_path).read().strip() == inputs_sum:
        text = open(report_path).read()
        print(f"antenna_gds: inputs unchanged since {report_path}:")
        print(text, end="")
        last = text.strip().splitlines()[-1] if text.strip() else ""
        if last not in ("ANTENNA GDS PASS", "ANTENNA GDS FAIL"):
            print(f"antenna_gds: {report_path} has no result line")
            return 1
        return 0 if last == "ANTENNA GDS PASS" else 1
    if os.path.exists(sum_path):
        os.remove(sum_path)
    lines = [f"Antenna ratios of {args.gds}, cell {args.topcell}, strict deck (diode or driver "
             f"counts only from the metal that joins it), limit Ant.b"]
    status = "FAIL"
    try:
        if not os.path.isfile(args.gds):
            raise Failed(f"{args.gds}: no such file")
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise Failed("PDK_ROOT is not set")
        kit_deck = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        deck_path = os.path.join(args.out, "antenna_strict.drc")
        with open(deck_path, "w") as stream:
            stream.write(strict_deck(kit_deck))
        lyrdb = os.path.join(args.out, "antenna_gds.lyrdb")
        log = os.path.join(args.out, "antenna_gds.log")
        if os.path.exists(lyrdb):
            os.remove(lyrdb)
        command = ["klayout", "-b", "-r", deck_path, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(lyrdb)}",
                   "-rd", f"threads={args.threads}", "-rd", f"log={os.path.abspath(log)}.deck"]
        try:
            with open(log, "w") as stream:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failed(f"KLayout did not finish in {args.timeout} s")
        except OSError as error:
            raise Failed(f"klayout: {error.strerror}")
        if result.returncode != 0:
            raise Failed(f"KLayout ended with status {result.returncode} ({log})")
        log_text = open(log).read()
        if "ERROR" in log_text:
            raise Failed(f"KLayout reported an error ({log})")
        markers = read_report(lyrdb)
        counts = {}
        for category, _ in markers:
            counts[category] = counts.get(category, 0) + 1
        lines.append(f"rules in the report: {len(REQUIRED)} required, all present")
        lines.append(f"markers: {len(markers)}")
        for category in sorted(counts):
            lines.append(f"  {category}: {counts[category]}")
        # Ant.b markers by gate, with the cumulative ratio of each layer
        gates = {}
        others = []
        for category, values in markers:
            shape = next((v.strip() for v in values if not v.strip().startswith("[")), "")
            properties = {}
            for value in values:
                found = re.match(r"\s*\[#?(\w+)\]\s*\w+:\s*(\S+)", value)
                if found:
                    properties[found.group(1)] = found.group(2)
            if category.startswith("Ant.b_"):
                layer = category[len("Ant.b_"):]
                ratio = properties.get(CUMULATIVE[layer], "?")
                gates.setdefault(shape, []).append(f"{layer} {ratio}")
            else:
                others.append(f"  {category}: {shape}")
        lines.append(f"gates over the limit: {len(gates)}")
        for shape in sorted(gates):
            lines.append(f"  gate {shape}: {', '.join(gates[shape])}")
        lines.extend(others)
        status = "PASS" if not markers else "FAIL"
    except Failed as error:
        lines.append(f"check could not run: {error}")
    lines.append(f"ANTENNA GDS {status}")
    with open(report_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if inputs_sum and not lines[-2].startswith("check could not run"):
        with open(sum_path, "w") as stream:
            stream.write(inputs_sum + "\n")
    print("\n".join(lines))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
