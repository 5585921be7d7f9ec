#!/usr/bin/env bash
# usage: scripts/handoff/run.sh [DATABASE GDS SPEF_DIR OUT]
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/final.odb}
gds=${2:-build/flow/final.gds}
spef_dir=${3:-build/signoff/func/parasitics}
out=${4:-build/handoff}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
corners=(slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)
modes=(func shift capture bist)

fail() {
  echo "handoff: $1"
  exit 1
}

[[ -f $database ]] || fail "no database $database (make final)"
[[ -s $gds ]] || fail "no GDS $gds (make final)"
for corner in "${corners[@]}"; do
  [[ -s $spef_dir/$corner.spef ]] || fail "no parasitics $spef_dir/$corner.spef (make signoff)"
done

logs=$out/logs
mkdir -p "$logs"
rm -f "$out"/barberry_exc* "$logs"/*

# Sessions run HANDOFF_JOBS at a time (default 3), each on one thread, and
# leave their exit status beside their log.
export HANDOFF_DB=$database
jobs_max=${HANDOFF_JOBS:-3}
session() {
  local name=$1
  shift
  while (( $(jobs -rp | wc -l) >= jobs_max )); do
    wait -n
  done
  ( "$@" > "$logs/$name.log" 2>&1; echo $? > "$logs/$name.status" ) &
}
tcl=(openroad -no_init -no_splash -threads 1 -exit)
python=(openroad -python -no_splash -exit)

# one corner per session, so that no corner's clock latency leaks into another
for corner in "${corners[@]}"; do
  session "model_$corner" env HANDOFF_CORNER="$corner" HANDOFF_SPEF="$spef_dir/$corner.spef" \
    HANDOFF_OUT="$out/barberry_exc_$corner.lib" "${tcl[@]}" scripts/handoff/timing_model.tcl
done
for mode in "${modes[@]}"; do
  session "sdc_$mode" env HANDOFF_MODE="$mode" HANDOFF_OUT="$out/barberry_exc_$mode.sdc" \
    "${tcl[@]}" scripts/handoff/sdc.tcl
done
session netlist env HANDOFF_OUT="$out" "${tcl[@]}" scripts/handoff/netlist.tcl
session abstract env HANDOFF_OUT="$out/barberry_exc.lef" "${python[@]}" scripts/handoff/abstract.py
session pinout "${python[@]}" scripts/handoff/pinout.py "$database" "$gds" "$out/barberry_exc_pinout.rst"

# copies: the GDS that sign-off read and its extraction at each corner
cp "$gds" "$out/barberry_exc.gds"
for corner in "${corners[@]}"; do
  cp "$spef_dir/$corner.spef" "$out/barberry_exc_$corner.spef"
done
wait

failed=0
for status in "$logs"/*.status; do
  if [[ $(cat "$status") != 0 ]]; then
    name=$(basename "$status" .status)
    echo "handoff: session $name failed"
    grep -e '^Error' -e 'ERROR' -e 'Traceback' -e 'abstract:' -e 'pinout:' "$logs/$name.log" | head -5
    failed=$((failed + 1))
  fi
done

python3 scripts/handoff/check_views.py "$out" || failed=$((failed + 1))
exit $(( failed > 0 ))
