#!/usr/bin/env bash
# usage: scripts/fill_timing/run.sh [DATABASE] [GDS] [SPEF_DIR]
# Extracts DATABASE again with the fill of GDS as grounded metal, as sign-off
# extracts it otherwise, and times func and shift at the slow and fast
# corners with the result, each corner at the capacitance scale of its
# sign-off SPEF in SPEF_DIR. Fails on a negative worst setup or hold slack, a
# missing input, or an extraction that does not match the sign-off one.
# FILL_BUILD names the output folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/flow/final.odb}
gds=${2:-build/flow/final.gds}
spef_dir=${3:-build/signoff/func/parasitics}
build=${FILL_BUILD:-build/fill_timing}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
mkdir -p "$build"
rm -f "$build"/*.tsv "$build"/*.spef "$build"/fill.*

# inputs
missing=0
for file in "$database" "$gds" "$rules"; do
  if [[ ! -f $file ]]; then
    echo "fill-timing: no file $file"
    missing=1
  fi
done
declare -A spef
for corner in slow fast; do
  spef[$corner]=$(ls "$spef_dir"/${corner}*.spef 2>/dev/null | head -1)
  if [[ -z ${spef[$corner]} ]]; then
    echo "fill-timing: no $corner SPEF in $spef_dir"
    missing=1
  fi
done
if (( missing )); then
  echo "fill_timing FAIL: an input is missing"
  exit 1
fi

# extraction with the fill
klayout -b -r scripts/fill_timing/fill_shapes.py -rd gds="$gds" -rd output="$build/fill.txt" > "$build/fill_shapes.log" 2>&1 &&
openroad -python -no_splash scripts/fill_timing/fill_odb.py "$database" "$build/fill.txt" "$build/fill.odb" \
  > "$build/fill_odb.log" 2>&1 &&
FILL_DATABASE=$build/fill.odb FILL_RULES=$rules FILL_SPEF=$build/fill.raw \
  openroad -no_init -no_splash -threads 1 -exit scripts/fill_timing/extract.tcl > "$build/extract.log" 2>&1
status=$?
grep -h -e '^fill-' "$build/fill_shapes.log" "$build/fill_odb.log" 2>/dev/null
if (( status )) || ! grep -q '^\*D_NET' "$build/fill.raw" 2>/dev/null; then
  echo "fill_timing FAIL: the extraction with the fill did not finish"
  tail -5 "$build/extract.log" 2>/dev/null
  exit 1
fi

# Each corner keeps the divider and capacitance scale of its sign-off SPEF.
# The nets must be the sign-off extraction's, or the SPEF folder is of
# another database.
read -r nets fill_pf signoff_nets signoff_pf < <(awk '
  FNR == 1 { file++ }
  /^\*D_NET/ { count[file]++; total[file] += $3 }
  END { print count[1] + 0, total[1] + 0, count[2] + 0, total[2] + 0 }' "$build/fill.raw" "${spef[slow]}")
if [[ $nets -ne $signoff_nets ]]; then
  echo "fill_timing FAIL: $nets nets extracted, $signoff_nets in ${spef[slow]}"
  exit 1
fi
for corner in slow fast; do
  unit=$(awk '/^\*C_UNIT/ {print $2; exit}' "${spef[$corner]}")
  divider=$(awk '/^\*DIVIDER/ {print $2; exit}' "${spef[$corner]}")
  awk -v unit="$unit" -v divider="$divider" '
    /^\*C_UNIT / && !unit_done { $2 = unit; unit_done = 1 }
    /^\*DIVIDER / && !divider_done { $2 = divider; divider_done = 1 }
    { print }' "$build/fill.raw" > "$build/$corner.spef"
done

# each mode at each corner, in its own session
declare -A job
for mode in func shift; do
  for corner in slow fast; do
    FILL_CORNER=$corner FILL_MODE=$mode FILL_DATABASE=$database FILL_SPEF=$build/$corner.spef FILL_ROOT=$PWD \
      FILL_OUT=$build/${mode}_$corner.tsv FILL_REPORT=$build/${mode}_$corner \
      openroad -no_init -no_splash -exit scripts/fill_timing/sta.tcl > "$build/${mode}_$corner.log" 2>&1 &
    job[${mode}_$corner]=$!
  done
done
for name in "${!job[@]}"; do
  wait "${job[$name]}" || echo "fill-timing: the $name session failed"
done

# worst slack per mode and corner
passed=0
failed=0
rise=$(awk -v a="$fill_pf" -v b="$signoff_pf" 'BEGIN {printf "%.2f", 100 * (a / b - 1)}')
printf '%-28s %-9s %-5s %s\n' fill_wire_cap_rise_pct "$rise" - INFO
for mode in func shift; do
  for corner in slow fast; do
    for side in max min; do
      name=$([[ $side == max ]] && echo setup || echo hold)
      read -r slack endpoint < <(awk -F'\t' -v side=$side '$1 == side {print $2, $3}' "$build/${mode}_$corner.tsv" 2>/dev/null)
      if grep -q -e 'STA-1648' -e 'STA-1650' "$build/${mode}_$corner.log"; then
        echo "fill-timing: names of the SPEF missing from the database in ${mode}_$corner"
        verdict=FAIL
        slack=-
      elif [[ -z ${slack:-} || $slack == - ]]; then
        verdict=FAIL
        slack=-
      elif awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
        verdict=FAIL
      else
        verdict=PASS
      fi
      printf '%-28s %-9s %-5s %-4s %s\n' "fill_${name}_ns_${mode}_$corner" "$slack" 0 "$verdict" "${endpoint:-}"
      if [[ $verdict == PASS ]]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
