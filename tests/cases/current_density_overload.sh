#!/usr/bin/env bash
# ============================================================================
# current_density_overload.sh  Inputs the current density check must fail
# ============================================================================
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 SIGNOFF_FOLDER WORK_FOLDER [current_density.py options]" >&2
    exit 2
fi
source_folder=$(realpath "$1")
work=$2
shift 2
check="python3 $(dirname "$0")/../../scripts/current_density.py"
failures=0

# Every case edits the currents of a finished ir check
if ! compgen -G "$source_folder/ir/*.current.csv" > /dev/null; then
    echo "$source_folder/ir holds no current file: run the ir check first"
    echo "CURRENT DENSITY CASES FAIL"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# A copy of the signoff folder whose current files can be edited
copy_folder() {
    local folder=$work/$1
    mkdir -p "$folder/ir"
    ln -s "$source_folder/layout" "$folder/layout"
    ln -s "$source_folder/report.json" "$folder/report.json"
    for path in "$source_folder"/ir/*.current.csv; do
        ln -s "$path" "$folder/ir/$(basename "$path")"
    done
    echo "$folder"
}

# Runs one case, which must exit 1 with the expected line in its output
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    if $check "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: the check passed"
        failures=$((failures + 1))
    elif ! tail -1 "$work/$name.log" | grep -q "^CURRENT DENSITY FAIL$"; then
        echo "FAIL  $name: the last line is not CURRENT DENSITY FAIL"
        failures=$((failures + 1))
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "FAIL  $name: no line matches '$pattern'"
        failures=$((failures + 1))
    else
        echo "ok    $name: $(grep -m1 -- "$pattern" "$work/$name.log")"
    fi
}

first_net=$(basename "$(ls "$source_folder"/ir/*.current.csv | head -1)" .current.csv)

# Overload at a large factor
expect_fail overload "^over " "$source_folder" --factor 1000 "$@"

# One TopMetal2 segment raised to 1 A
folder=$(copy_folder raised)
rm "$folder/ir/$first_net.current.csv"
awk -F, -v OFS=, '!done && $1 == "TopMetal2" && $4 == "TopMetal2" { $7 = "1.0"; done = 1 } { print }' \
    "$source_folder/ir/$first_net.current.csv" > "$folder/ir/$first_net.current.csv"
expect_fail raised "^over   $first_net TopMetal2 .* 1250.0000 mA" "$folder" "$@"

# A line that is not a number
folder=$(copy_folder unparsable)
rm "$folder/ir/$first_net.current.csv"
awk 'NR == 100 { print "Metal1,12.0000,abc,Metal1,13.0000,4.0000,1.0e-06" } { print }' \
    "$source_folder/ir/$first_net.current.csv" > "$folder/ir/$first_net.current.csv"
expect_fail unparsable "line 100: 'abc' is not a number" "$folder" "$@"

# A line that is cut short
folder=$(copy_folder short)
rm "$folder/ir/$first_net.current.csv"
awk 'NR == 200 { print "Metal1,12.0000,4.0000,Metal1" } { print }' \
    "$source_folder/ir/$first_net.current.csv" > "$folder/ir/$first_net.current.csv"
expect_fail short "line 200: 4 fields, not 7" "$folder" "$@"

# A renamed column
folder=$(copy_folder column)
rm "$folder/ir/$first_net.current.csv"
sed '1s/Current/Amperes/' "$source_folder/ir/$first_net.current.csv" > "$folder/ir/$first_net.current.csv"
expect_fail column "header is not" "$folder" "$@"

# A technology LEF without the Metal1 limit, given after the caller's own
lef=$work/no_metal1_limit.lef
awk '/^LAYER Metal1/ { inside = 1 } inside && /DCCURRENTDENSITY/ { next } /^END Metal1/ { inside = 0 } { print }' \
    "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" > "$lef"
expect_fail no_limit "Metal1 has no DCCURRENTDENSITY" "$source_folder" "$@" --tech-lef "$lef"

# A folder without current files
mkdir -p "$work/empty/ir"
expect_fail empty "holds no current file" "$work/empty" "$@"

if [ $failures -ne 0 ]; then
    echo "CURRENT DENSITY CASES FAIL ($failures)"
    exit 1
fi
echo "CURRENT DENSITY CASES PASS"
