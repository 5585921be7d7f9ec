#!/usr/bin/env bash
# each bad input in tests/cases must fail on the figure that it breaks
set -uo pipefail
cd "$(dirname "$0")/.."

log=build/checks_selftest
mkdir -p "$log"
passed=0
failed=0

# expect NAME fail|pass PATTERN COMMAND...
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  "$@" > "$log/$name.log" 2>&1
  local status=$?
  if [[ $outcome == fail && $status -ne 0 || $outcome == pass && $status -eq 0 ]] && grep -Eq -- "$pattern" "$log/$name.log"; then
    echo "ok    $name"
    passed=$((passed + 1))
  else
    echo "wrong $name: expected to $outcome with /$pattern/, exit $status"
    tail -5 "$log/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

measure() {
  env "$@" openroad -no_init -no_splash -exit "scripts/measure/$script.tcl"
}

# four-state simulation
expect xcheck_unknown_irq fail '^xcheck irq +[1-9][0-9]* unknown' \
  bash scripts/xcheck/run.sh files tests/cases/xcheck_unknown_irq.v

# measurements
script=tm2_spacing
expect tm2_close_straps fail '^tm2_wide_spacing_min_um +4\.00 .*FAIL' \
  measure MEASURE_DB=tests/cases/tm2_close_straps.def
script=routing_layers
expect signal_on_topmetal1_wire fail '^signal_wires_above_metal5 +1 .*FAIL' \
  measure MEASURE_DB=tests/cases/signal_on_topmetal1.def
expect signal_on_topmetal1_via fail '^signal_vias_above_metal5 +2 .*FAIL' \
  measure MEASURE_DB=tests/cases/signal_on_topmetal1.def
script=utilization
expect utilization_sparse fail '^core_utilization_pct .*FAIL' \
  measure MEASURE_DB=tests/cases/utilization_sparse.def
script=hold_buffers
expect hold_heavy fail '^hold_buffer_area_pct .*FAIL' \
  measure MEASURE_DB=tests/cases/hold_heavy.v MEASURE_TOP=hold_heavy
script=scan_chains
expect scan_chain_count fail '^scan_chain_count +2 .*FAIL' \
  measure MEASURE_DB=tests/cases/scan_short_chain.v
expect scan_chain_balance fail '^scan_chain_balance_pct +66\.67 .*FAIL' \
  measure MEASURE_DB=tests/cases/scan_short_chain.v
expect scan_group_balance fail '^scan_group_balance_pct +1_groups .*FAIL' \
  measure MEASURE_DB=tests/cases/scan_short_chain.v
script=clock_tree
expect clock_insertion fail '^core_clk_insertion_ns_slow .*FAIL' \
  measure MEASURE_DB=tests/cases/clock_tree_slow.v MEASURE_TOP=clock_tree_slow MEASURE_SDC=tests/cases/clock_tree_slow.sdc
expect clock_slew fail '^clock_slew_ns_func_slow .*FAIL' \
  measure MEASURE_DB=tests/cases/clock_tree_slow.v MEASURE_TOP=clock_tree_slow MEASURE_SDC=tests/cases/clock_tree_slow.sdc

# scan shift, with the true lengths first so that a failure is the list's
expect scan_sim_true_lengths pass '^2 passed, 0 failed' \
  bash scripts/scan_sim/run.sh tests/cases/scan_short_chain.v tests/cases/scan_short_chain_true.chains
expect scan_sim_wrong_length fail 'chain 0: .* shifts like 5 flops, listed as 6' \
  bash scripts/scan_sim/run.sh tests/cases/scan_short_chain.v tests/cases/scan_short_chain.chains
expect scan_sim_no_chains fail 'no chains' \
  bash scripts/scan_sim/run.sh tests/cases/scan_short_chain.v tests/cases/scan_no_chains.chains
expect scan_sim_no_list fail 'no chain list' \
  bash scripts/scan_sim/run.sh tests/cases/scan_short_chain.v "$log/missing.chains"

# memory bist, on a tap that reports no fault
expect bist_sim_blind fail 'u_ci_mem0 +FAIL bit 0, expected 1' \
  env BIST_BUILD="$log/bist_sim" bash scripts/bist_sim/run.sh tests/cases/bist_blind.v

# dac window, with dac_clk behind eight delay cells
expect dac_late_clock fail '^FAIL slow: dac_data\[0\] hold margin -' \
  env MEASURE_TOP=dac_late_clock DAC_SDC=tests/cases/dac_late_clock.sdc DAC_BUILD="$log/dac_timing" \
  bash scripts/dac_timing/run.sh tests/cases/dac_late_clock.v

# dac margins, positive but far apart
expect dac_unbalanced fail '^FAIL margins unequal: setup 2\.[0-9]+ ns at the slow corner, hold 0\.0[0-9]+ ns' \
  env MEASURE_TOP=dac_unbalanced DAC_SDC=tests/cases/dac_late_clock.sdc DAC_BUILD="$log/dac_unbalanced" \
  bash scripts/dac_timing/run.sh tests/cases/dac_unbalanced.v

# SPI and TAP inputs from the rising edge and the scan enable held in
# capture: the constraints before the falling-edge reference, on the placed
# design with ideal clocks
expect port_timing_rising_edge fail '^FAIL func slow in:spi_mosi setup: launched at spi_sclk:rise' \
  env PORT_SDC_DIR=tests/cases/port_timing_rising_edge PORT_IDEAL=1 PORT_BUILD="$log/port_timing" \
  bash scripts/port_timing/run.sh build/flow/place.odb

# hand-off views, without parasitics and with none written
expect handoff_no_spef fail 'no parasitics' \
  bash scripts/handoff/run.sh tests/cases/hold_heavy.v tests/cases/hold_heavy.v "$log/none" "$log/handoff"
expect handoff_views_missing fail 'barberry_exc.gds: missing' \
  python3 scripts/handoff/check_views.py "$log/handoff_empty"

# timing with the fill, on a SPEF folder that holds nothing
expect fill_timing_no_spef fail '^fill-timing: no slow SPEF in ' \
  env FILL_BUILD="$log/fill_timing" bash scripts/fill_timing/run.sh build/flow/final.odb build/flow/final.gds "$log/missing_spef"

# placed timing, with the dac window counted from an ideal pad input
expect placement_timing_dac fail '^placement_setup_wns_ns -1\.999 .*FAIL' \
  python3 scripts/placement_timing/check.py tests/cases/placement_timing_dac.log
expect placement_timing_no_report fail 'placement_timing .*FAIL' \
  python3 scripts/placement_timing/check.py "$log/place_func_slow_missing.log"

# the spare cells of the placed database, whole and broken
spares_db=build/flow/place.odb
expect spares_placed pass '^spares: 0 failed' \
  openroad -python -no_splash -exit scripts/spares/list.py "$spares_db" "$spares_db" "$log/spares_placed"
expect spares_broken_write pass '^spares_broken: wrote' \
  openroad -python -no_splash -exit tests/cases/spares_broken.py "$spares_db" "$log/spares_broken.odb"
expect spares_unlocked fail '^FAIL spare_00_nand2_0: placement PLACED, not LOCKED' \
  openroad -python -no_splash -exit scripts/spares/list.py "$log/spares_broken.odb" "$spares_db" "$log/spares_broken"
expect spares_moved fail '^FAIL spare_01_inv_0: moved since placement' \
  openroad -python -no_splash -exit scripts/spares/list.py "$log/spares_broken.odb" "$spares_db" "$log/spares_moved"
expect spares_output_used fail '^FAIL spare_02_buf_0/X: output drives 1 pins' \
  openroad -python -no_splash -exit scripts/spares/list.py "$log/spares_broken.odb" "$spares_db" "$log/spares_output_used"
expect spares_reset_open fail '^FAIL spare_03_dff_0/RESET_B: no reset drives it' \
  openroad -python -no_splash -exit scripts/spares/list.py "$log/spares_broken.odb" "$spares_db" "$log/spares_reset_open"
expect spares_supply_open fail '^FAIL spare_04_inv_0/VDD: on no power net' \
  openroad -python -no_splash -exit scripts/spares/list.py "$log/spares_broken.odb" "$spares_db" "$log/spares_supply_open"

# antennas of a GDS: one gate on a long Metal2 wire, alone and with a diode
expect antenna_cases_write pass '^antenna_long_wire: wrote' \
  klayout -b -r tests/cases/antenna_long_wire.py -rd out="$log/antenna_cases"
expect antenna_long_wire fail '^marker Ant\.b_Metal2 gate .* ratio 242\.4 ' \
  bash scripts/antenna_gds/run.sh "$log/antenna_cases/antenna_long_wire.gds" antenna_long_wire "$log/antenna_bad"
expect antenna_long_wire_diode pass '^antenna_markers 0 PASS' \
  bash scripts/antenna_gds/run.sh "$log/antenna_cases/antenna_long_wire_diode.gds" antenna_long_wire "$log/antenna_good"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
