#!/bin/bash
# ============================================================================
# eco_rev2.sh  Revision 2 metal-only ECO on the release 1.1 database
# ============================================================================
#
# 1. flow/eco_rev2.tcl takes the spares and joins them on release 1.1's
#    database, and writes the connected database and DEF and the plan: the
#    nets to route (changed and freed) and the branches to cut.
# 2. flow/eco_rev2_def.py cut takes each cut branch out of its net's wiring:
#    the patched DEF.
# 3. flow/eco_rev2_route.tcl routes the plan's nets in a scratch session on
#    the patched DEF, with every other net held as special wires. A held net
#    that the router leaves in violation with a routed net is freed and the
#    route is run again, up to ECO_ROUTE_ROUNDS times; a violation that no
#    freeing can resolve stops the stage. Nets that the route leaves over
#    the antenna ratio are routed again on Metal2 and Metal3 in a pass of
#    their own, which must leave no violation.
# 4. flow/eco_rev2_def.py splice takes the routed nets' wiring into the
#    patched DEF and checks the result against release 1.1's DEF.
# 5. flow/eco_rev2_final.tcl encodes the spliced wiring of the routed and
#    cut nets into the connected database and writes the final database,
#    DEF and netlists; flow/eco_rev2_def.py same checks that the final DEF's
#    nets equal the spliced DEF's.
#
# Environment: FLOW_DIR, ECO_BASE, ECO_BASE_CHAINS, ECO_BASE_DEF, OPENROAD,
# STREAM_LEFS (from the Makefile).
set -euo pipefail

here=$(dirname "$0")
results=$FLOW_DIR/results
reports=$FLOW_DIR/reports
rounds=${ECO_ROUTE_ROUNDS:-4}
mkdir -p "$results" "$reports"

python3 "$here/eco_rev2_def.py" patches "$ECO_BASE_DEF" "$results/eco_rev2_base_patches.tcl"
ECO_BASE_PATCHES=$results/eco_rev2_base_patches.tcl $OPENROAD "$here/eco_rev2.tcl"
python3 "$here/eco_rev2_def.py" cut "$results/eco_rev2_connected.def" "$results/eco_rev2_plan.txt" \
    "$results/eco_rev2_patched.def" | tee "$reports/eco_rev2_cut.txt"

free=$results/eco_rev2_free.txt
: > "$free"
: > "$reports/eco_rev2_rounds.txt"
python3 "$here/eco_rev2_def.py" patches "$results/eco_rev2_patched.def" "$results/eco_rev2_route_patches.tcl"
round=1
while true; do
    ECO_FREE=$free $OPENROAD "$here/eco_rev2_route.tcl" > "$reports/eco_rev2_route_$round.log"
    grep -E '^ECO route' "$reports/eco_rev2_route_$round.log" || true
    cp "$reports/eco_rev2_route_drc.rpt" "$reports/eco_rev2_route_drc_$round.rpt"
    violations=$(grep -c "violation type" "$reports/eco_rev2_route_drc.rpt" || true)
    echo "round $round: $(wc -l < "$results/eco_rev2_route_nets.txt") nets routed, $violations violations," \
         "$(wc -l < "$results/eco_rev2_route_antenna_nets.txt") nets over the antenna ratio" | tee -a "$reports/eco_rev2_rounds.txt"
    if [ "$violations" -eq 0 ]; then
        break
    fi
    status=0
    python3 "$here/eco_rev2_def.py" conflicts "$results/eco_rev2_patched.def" "$reports/eco_rev2_route_drc.rpt" \
        "$results/eco_rev2_route_nets.txt" "$free" | tee -a "$reports/eco_rev2_rounds.txt" || status=$?
    if [ "$status" -ne 0 ] || [ "$round" -ge "$rounds" ]; then
        echo "ECO: the route of round $round leaves $violations violations" | tee -a "$reports/eco_rev2_rounds.txt"
        exit 1
    fi
    round=$((round + 1))
done

passes=("$results/eco_rev2_route.def" "$results/eco_rev2_route_nets.txt")
if [ -s "$results/eco_rev2_route_antenna_nets.txt" ]; then
    python3 "$here/eco_rev2_def.py" patches "$results/eco_rev2_route.def" "$results/eco_rev2_antenna_patches.tcl"
    ECO_ANTENNA_NETS=$results/eco_rev2_route_antenna_nets.txt $OPENROAD "$here/eco_rev2_route.tcl" \
        > "$reports/eco_rev2_antenna.log"
    grep -E '^ECO route' "$reports/eco_rev2_antenna.log" || true
    violations=$(grep -c "violation type" "$reports/eco_rev2_antenna_drc.rpt" || true)
    over=$(wc -l < "$results/eco_rev2_antenna_antenna_nets.txt")
    echo "antenna pass: $(wc -l < "$results/eco_rev2_antenna_nets.txt") nets routed on Metal2 and Metal3," \
         "$violations violations, $over nets over the antenna ratio" | tee -a "$reports/eco_rev2_rounds.txt"
    if [ "$violations" -ne 0 ] || [ "$over" -ne 0 ]; then
        echo "ECO: the antenna pass leaves $violations violations and $over nets over the antenna ratio" \
            | tee -a "$reports/eco_rev2_rounds.txt"
        exit 1
    fi
    passes+=("$results/eco_rev2_antenna.def" "$results/eco_rev2_antenna_nets.txt")
fi

python3 "$here/eco_rev2_def.py" splice "$results/eco_rev2_patched.def" "$results/eco_rev2_plan.txt" \
    "$ECO_BASE_DEF" "$results/eco_rev2_spliced.def" "${passes[@]}" | tee "$reports/eco_rev2_splice.txt"
routed_lists=()
for ((index = 1; index < ${#passes[@]}; index += 2)); do
    routed_lists+=("${passes[index]}")
done
python3 "$here/eco_rev2_def.py" wires "$results/eco_rev2_spliced.def" "$results/eco_rev2_plan.txt" \
    "$results/eco_rev2_wires.tcl" "${routed_lists[@]}" | tee -a "$reports/eco_rev2_splice.txt"
$OPENROAD "$here/eco_rev2_final.tcl"
python3 "$here/eco_rev2_def.py" same "$results/eco_rev2_spliced.def" "$results/6_final.def" \
    | tee -a "$reports/eco_rev2_splice.txt"
