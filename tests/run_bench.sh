#!/usr/bin/env bash
# usage: tests/run_bench.sh [test ...]   (no test: every run of design.json; "extra": the extra bench's runs)
# DESIGN_FILES overrides the design sources, for example a port stub
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build/tb}
mkdir -p "$build"
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"
cells=("$kit/sg13g2_io/verilog/sg13g2_io.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")

if [[ -n "${DESIGN_FILES:-}" ]]; then
  design=($DESIGN_FILES)
  models=()
elif [[ -f design.json ]]; then
  design=($(python3 scripts/design_files.py rtl))
  models=($(python3 scripts/design_files.py models) "${cells[@]}")
else
  design=(rtl/*.sv)
  models=("$sram"/RM_IHPSG13_1P_1024x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
          "$sram"/RM_IHPSG13_1P_2048x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "${cells[@]}")
fi

# NO_BUILD=1 reruns the last build; BUILD sets the build folder
[[ -n "${NO_BUILD:-}" ]] || verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ASSIGNIN \
  +define+FUNCTIONAL --top-module barberry_tb --Mdir "$build/obj" -o barberry_tb \
  "${models[@]}" "${design[@]}" tb/spi_master.sv tb/jtag_driver.sv tb/strm_source.sv tb/dac_monitor.sv tb/barberry_tb.sv \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

tests=("$@")
[[ ${#tests[@]} -gt 0 ]] || tests=(workload stress frames resets spi jtag bist sync shift shift_groups config_b5 capture)
[[ "${tests[*]}" != extra ]] || tests=(configs_0 configs_1 configs_2 configs_3 bist_peak underrun_wrap)

declare -A extra=([resets]="+verilator+rand+reset+2 +verilator+seed+11" [config_b5]="+windows=1")
status=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/barberry_tb" +test="$test" ${extra[$test]:-} +period_ns=11.574 > "$build/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$build/$test.log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$build/$test.log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  cycles=$(grep -o 'FIGURE cycles [0-9]*' "$build/$test.log" | awk '{print $3}')
  printf '%-10s %-5s %7.2f s %9s cycles  %s\n' "$test" "$verdict" "$seconds" "${cycles:-?}" "$(grep -c 'BENCH FAIL' "$build/$test.log") failure lines"
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $status
