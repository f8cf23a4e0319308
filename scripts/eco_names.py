#!/usr/bin/env python3
# ============================================================================
# eco_names.py  Instance names, masters and places of two databases
# ============================================================================
"""Compares every instance of two OpenROAD databases as odb returns them
(dbInst getName, master, location and orientation), byte for byte.

  eco_names.py BEFORE.odb AFTER.odb [--report FILE]

The only difference allowed is a spare cell of BEFORE (spare_g*) renamed in
AFTER to eco_spare_g* or to a register's name ending in $_eco_spare_g*,
with the same master, place and orientation. Exits with status 1 on any
other difference, on a database that cannot be read, or on an empty list.
"""

import os
import subprocess
import sys
import tempfile

DUMP = r"""
read_db $::env(ECO_NAMES_DB)
set out [open $::env(ECO_NAMES_OUT) w]
fconfigure $out -encoding binary -translation lf
foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t$x $y [$inst getOrient]"
}
close $out
puts "ECO_NAMES DONE"
"""


def dump(database, folder, label):
    if not os.path.isfile(database):
        sys.exit(f"eco_names: no database {database}")
    script = os.path.join(folder, "dump.tcl")
    with open(script, "w") as handle:
        handle.write(DUMP)
    out = os.path.join(folder, label + ".txt")
    env = dict(os.environ, ECO_NAMES_DB=database, ECO_NAMES_OUT=out)
    run = subprocess.run(["openroad", "-no_init", "-exit", script], env=env,
                         capture_output=True, text=True)
    if run.returncode != 0 or "ECO_NAMES DONE" not in run.stdout:
        sys.exit(f"eco_names: reading {database} failed:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    instances = {}
    with open(out, "rb") as handle:
        for line in handle.read().split(b"\n"):
            if not line:
                continue
            fields = line.split(b"\t")
            if len(fields) != 3:
                sys.exit(f"eco_names: unparsed line {line!r}")
            if fields[0] in instances:
                sys.exit(f"eco_names: {fields[0]!r} twice in {database}")
            instances[fields[0]] = (fields[1], fields[2])
    if not instances:
        sys.exit(f"eco_names: no instances in {database}")
    return instances


def partner(name, after):
    """The name in AFTER of a renamed spare of BEFORE, or None"""
    if not name.startswith(b"spare_g"):
        return None
    found = [other for other in after if other == b"eco_" + name or other.endswith(b"$_eco_" + name)]
    return found[0] if len(found) == 1 else None


def main():
    args = sys.argv[1:]
    report = None
    if "--report" in args:
        position = args.index("--report")
        report = args[position + 1]
        del args[position:position + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    with tempfile.TemporaryDirectory() as folder:
        before = dump(args[0], folder, "before")
        after = dump(args[1], folder, "after")
    lines = []
    problems = []
    renamed = []
    new_names = [name for name in after if name not in before]
    claimed = set()
    for name in sorted(before):
        if name in after:
            if before[name] != after[name]:
                problems.append(f"{name.decode()}: {before[name]} against {after[name]}")
            continue
        other = partner(name, new_names)
        if other is None:
            problems.append(f"{name.decode()} is missing")
        elif before[name] != after[other]:
            problems.append(f"{name.decode()} renamed to {other.decode()} with {after[other]}")
        else:
            renamed.append((name, other))
            claimed.add(other)
    for name in new_names:
        if name not in claimed:
            problems.append(f"{name.decode()} is new")
    equal = sum(1 for name in before if name in after and before[name] == after[name])
    lines.append(f"instances: {len(before)} in {args[0]}, {len(after)} in {args[1]}")
    lines.append(f"equal in name, master, place and orientation: {equal}")
    lines.append(f"spares renamed with master, place and orientation kept: {len(renamed)}")
    slash = b"\\/"
    escaped = sum(1 for name in before if slash in name)
    kept = sum(1 for name in before if slash in name and name in after)
    lines.append(f"names with an escaped slash (backslash before /): {escaped} in {args[0]}, {kept} of them equal in {args[1]}")
    for name, other in renamed:
        lines.append(f"    {name.decode()} -> {other.decode()}")
    for problem in problems:
        lines.append("DIFFERS " + problem)
    lines.append(f"ECO NAMES {'FAIL' if problems else 'PASS'}: {len(problems)} differences beyond the renamed spares")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
