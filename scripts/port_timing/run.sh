#!/usr/bin/env bash
# usage: scripts/port_timing/run.sh [DATABASE] [SLOW.spef FAST.spef]   (default build/flow/final.odb)
# Times the SPI and TAP ports, the half-cycle paths inside spi_sclk and
# jtag_tck (mode func) and the scan enable (mode capture) at the slow and the
# fast corner, and writes build/port_timing/port_timing.rst. Fails where a
# path is missing or unread, where a slack is negative, and where the
# constraints give a path a larger budget than the specification's
# interface chapter allows:
# - spi_mosi, spi_cs_n, jtag_tms, jtag_tdi: launched at the falling edge,
#   at most 10 ns from the 40 ns input delay to the sampling edge (the
#   50 ns low phase less 40 ns);
# - spi_miso, jtag_tdo: launched at the falling edge, at most 10 ns from it
#   to the 40 ns output delay;
# - rising to falling edge within spi_sclk or jtag_tck: at most 40 ns (the
#   high phase), falling to rising: at most 50 ns (the low phase);
# - capture: a path from strm_valid to every chain flop's SCE pin, to the
#   test enables (SCE) of the four group clock gates and to both stagger
#   counter registers, at setup and at hold.
# PORT_SDC_DIR replaces flow/sdc (its func.sdc and capture.sdc are read),
# PORT_BUILD the output folder; PORT_IDEAL=1 times ideal clocks (a database
# before the clock tree).
set -uo pipefail
cd "$(dirname "$0")/../.."

export MEASURE_DB=${1:-build/flow/final.odb}
spef_slow=${2:-}
spef_fast=${3:-}
build=${PORT_BUILD:-build/port_timing}
mkdir -p "$build"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

if [[ ! -f $MEASURE_DB ]]; then
  echo "port-timing: no database $MEASURE_DB"
  echo "0 passed, 1 failed"
  exit 1
fi

declare -A spef=([slow]=$spef_slow [fast]=$spef_fast) job
for mode in func capture; do
  for corner in slow fast; do
    rm -f "$build/${mode}_$corner.tsv"
    PORT_MODE=$mode PORT_CORNER=$corner PORT_SPEF=${spef[$corner]} PORT_OUT="$build/${mode}_$corner.tsv" \
      openroad -no_init -no_splash -exit scripts/port_timing/port_timing.tcl > "$build/${mode}_$corner.log" 2>&1 &
    job[${mode}_$corner]=$!
  done
done
for session in func_slow func_fast capture_slow capture_fast; do
  if ! wait "${job[$session]}"; then
    echo "port-timing: the $session session failed"
    grep -e '^Error' -e 'ERROR' "$build/$session.log" | head -5
    rm -f "$build/$session.tsv"
  fi
done

python3 scripts/port_timing/judge.py "$build" "$MEASURE_DB"
