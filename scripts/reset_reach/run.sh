#!/usr/bin/env bash
# usage: scripts/reset_reach/run.sh [BEFORE.odb] [AFTER.odb]
#        (default build/flow/cts.odb and build/flow/final.odb)
# Lists, in modes func and shift, the endpoints that the reset bound of the
# common constraints covers (every endpoint of a path from rst_n,
# strm_rst_n or jtag_trst_n) on two databases of one flow run, counts those
# on antenna diodes apart, and compares the rest. Before global routing the
# database has no antenna diode, so the comparison shows which endpoints the
# layout stages added. Writes build/reset_reach/reset_reach.txt. A report,
# not a check: it fails only where a session fails or writes nothing.
set -uo pipefail
cd "$(dirname "$0")/../.."

before=${1:-build/flow/cts.odb}
after=${2:-build/flow/final.odb}
build=build/reset_reach
mkdir -p "$build"
status=0
for db in "$before" "$after"; do
  [[ -f $db ]] || { echo "reset-reach: no database $db"; exit 1; }
done
declare -A job
for which in before after; do
  db=$before; [[ $which == after ]] && db=$after
  for mode in func shift; do
    rm -f "$build/${which}_$mode.txt"
    REACH_DB=$db REACH_MODE=$mode REACH_OUT="$build/${which}_$mode.txt" \
      openroad -no_init -no_splash -exit scripts/reset_reach/reach.tcl > "$build/${which}_$mode.log" 2>&1 &
    job[${which}_$mode]=$!
  done
done
for session in before_func before_shift after_func after_shift; do
  if ! wait "${job[$session]}" || [[ ! -s $build/$session.txt ]]; then
    echo "reset-reach: the $session session failed or wrote nothing"
    status=1
  fi
done
[[ $status == 0 ]] || exit 1

{
  echo "reset bound: endpoints of paths from rst_n, strm_rst_n and jtag_trst_n, slow corner"
  echo "before: $before"
  echo "after:  $after"
  for mode in func shift; do
    for which in before after; do
      f=$build/${which}_$mode.txt
      total=$(wc -l < "$f")
      diodes=$(grep -c ' sg13g2_antennanp$' "$f")
      echo "$mode $which: $total endpoints, $diodes on antenna diodes, $((total - diodes)) on other cells and ports"
    done
    # pins alone: a cell that the layout stages resized keeps its pin
    grep -v ' sg13g2_antennanp$' "$build/before_$mode.txt" | cut -d' ' -f1 > "$build/before_${mode}_other.txt"
    grep -v ' sg13g2_antennanp$' "$build/after_$mode.txt" | cut -d' ' -f1 > "$build/after_${mode}_other.txt"
    if cmp -s "$build/before_${mode}_other.txt" "$build/after_${mode}_other.txt"; then
      echo "$mode: the endpoints on other cells and ports are the same pins before and after"
    else
      echo "$mode: the endpoints on other cells and ports differ:"
      diff "$build/before_${mode}_other.txt" "$build/after_${mode}_other.txt" | grep '^[<>]' | head -50
    fi
    echo "$mode after, antenna diode endpoints:"
    grep ' sg13g2_antennanp$' "$build/after_$mode.txt" | sed 's/^/  /'
  done
} > "$build/reset_reach.txt"
cat "$build/reset_reach.txt"
