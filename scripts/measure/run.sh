#!/usr/bin/env bash
# usage: scripts/measure/run.sh [DATABASE]   (default build/flow/final.odb)
# Prints "name value limit PASS|FAIL|INFO" for each figure that signoff does
# not measure and exits non-zero on a FAIL or a figure that could not be
# measured. Clock timing reads CORNER*.spef (slow, typ, fast) from
# MEASURE_SPEF_DIR (default build/signoff/func/parasitics) and otherwise
# estimates the wires from placement.
set -uo pipefail
cd "$(dirname "$0")/../.."

export MEASURE_DB=${1:-build/flow/final.odb}
if [[ ! -f $MEASURE_DB ]]; then
  echo "no database $MEASURE_DB"
  echo "0 passed, 1 failed"
  exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
log=build/measure
mkdir -p "$log"

passed=0
failed=0
run() {
  local name=$1
  shift
  echo "== $name"
  if env "$@" openroad -no_init -no_splash -exit "scripts/measure/$script.tcl" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -v -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD' -e '^Features' -e 'license' "$log/$name.log"
}

for script in utilization scan_chains hold_buffers tm2_spacing routing_layers; do
  run "$script"
done

# extracted parasitics from the last sign-off run where there are any
spef_dir=${MEASURE_SPEF_DIR:-build/signoff/func/parasitics}
script=clock_tree
for corner in slow typ fast; do
  spef=$(ls "$spef_dir"/${corner}*.spef 2>/dev/null | head -1)
  for mode in func shift capture bist; do
    run "clock_tree_${mode}_$corner" MEASURE_CORNER=$corner MEASURE_MODE=$mode MEASURE_SPEF=$spef
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
