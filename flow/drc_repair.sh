#!/bin/bash
# ============================================================================
# drc_repair.sh  Deck check and repair rounds on the routed database
# ============================================================================

# Usage: drc_repair.sh INPUT_STAGE OUTPUT_STAGE
# Environment: FLOW_DIR, FLOW_THREADS, OPENROAD, STREAM_LEFS, STREAM_GDS,
# EMPTY_CELLS, PLATFORM_DIR
set -eo pipefail
input=$1
output=$2
results=$FLOW_DIR/results
reports=$FLOW_DIR/reports
work=$FLOW_DIR/drc_repair
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
max_rounds=3

# Routing layers and their vias: the tables that a router can break
tables="metal1 metaln via1 vian topvia1 topmetal1"

rm -rf "$work"
mkdir -p "$work" "$reports"
summary=$reports/${output}_drc.txt
: > "$summary"

$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" --template "$PLATFORM_DIR/sg13g2.lyt" \
    --output "$results/klayout.lyt" --lef-files $STREAM_LEFS --reference-dir "$results" \
    --map-files "$PLATFORM_DIR/sg13g2.map"

DRC_INPUT=$input DRC_OUTPUT=$output $OPENROAD flow/drc_repair.tcl

round=0
while true; do
    round_dir=$work/round_$round
    mkdir -p "$round_dir"

    # Stream and check
    GDS_ALLOW_EMPTY="$EMPTY_CELLS" klayout -zz -rd design_name=trk \
        -rd in_def="$(realpath "$results")/$output.def" -rd in_files="$STREAM_GDS" \
        -rd seal_file= -rd out_file="$round_dir/$output.gds" -rd tech_file="$results/klayout.lyt" \
        -rd layer_map= -r "$FLOW_HOME/util/def2stream.py" > "$round_dir/stream.log" 2>&1
    table_arguments=""
    for table in $tables; do
        table_arguments="$table_arguments --table=$table"
    done
    $PYTHON_EXE "$deck" --path="$round_dir/$output.gds" --topcell=trk $table_arguments \
        --mp="$FLOW_THREADS" --run_dir="$round_dir/deck" > "$round_dir/deck.log" 2>&1 || true
    report=$(find "$round_dir/deck" -name '*_full.lyrdb')
    for table in $tables; do
        if [ -z "$report" ] || ! ls "$round_dir/deck"/*_"$table".log > /dev/null 2>&1; then
            echo "DRC repair: the deck did not run table $table or write its report; see $round_dir/deck.log" >&2
            exit 1
        fi
    done
    $PYTHON_EXE scripts/drc_nets.py "$results/$output.def" "$report" --gds "$round_dir/$output.gds" --output "$round_dir/nets.txt"
    markers=$(grep -c '^marker' "$round_dir/nets.txt" || true)
    echo "round $round: $markers markers" | tee -a "$summary"
    grep '^marker\|^patch' "$round_dir/nets.txt" | tee -a "$summary" || true

    if [ "$markers" -eq 0 ]; then
        break
    fi
    if [ "$round" -eq "$max_rounds" ]; then
        echo "DRC repair: $markers markers left after $max_rounds rounds" | tee -a "$summary"
        break
    fi

    # Repair
    round=$((round + 1))
    DRC_INPUT=$output DRC_OUTPUT=$output DRC_NETS=$round_dir/nets.txt $OPENROAD flow/drc_repair.tcl
done
