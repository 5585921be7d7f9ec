#!/usr/bin/env bash
# usage: scripts/bist_sim/run.sh [NETLIST.v | DATABASE.odb]   (default build/flow/final.odb)
# Starts the memory BIST through the TAP on the netlist and reads BIST_STATUS
# back, twice at once: with good SRAMs, where only DONE may be set, and with
# bit 5 of A_DOUT held low on macro FAULTY (bist_sel order, default 3,
# u_ci_mem0), where its FAIL bit alone must be set. BIST_BUILD sets the
# output folder (default build/bist_sim).
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/flow/final.odb}
faulty=${FAULTY:-3}
build=${BIST_BUILD:-build/bist_sim}
mkdir -p "$build"

fail() {
  echo "bist-sim: $1"
  echo "0 passed, 1 failed"
  exit 1
}

if [[ $design == *.odb ]]; then
  [[ -f $design ]] || fail "no database $design"
  bash scripts/measure/netlist.sh "$design" "$build/netlist.v"
  design=$build/netlist.v
fi
[[ -f $design ]] || fail "no netlist $design"

# fill cells have no logic and only slow the load
grep -v -E '^ *sg13g2_(fill|decap)_[0-9]+ [^ ]+ \(\);$' "$design" > "$build/logic.v"

# stuck data bit on one macro's output pin
macros=(u_fifo_mem u_enc_mem0 u_enc_mem1 u_ci_mem0 u_ci_mem1 u_fft_mem0 u_fft_mem1 u_fft_mem2)
[[ $faulty =~ ^[0-7]$ ]] || fail "FAULTY=$faulty is no macro index 0 to 7"
instance=$(grep -oE "^ *RM_IHPSG13_1P_[0-9x]+_c2_bm_bist +[^ ]*/${macros[$faulty]}/[^ ]* " "$design" | awk '{print $2}' || true)
[[ $(echo "$instance" | grep -c .) -eq 1 ]] || fail "no single SRAM macro under ${macros[$faulty]} in $design"
cat > "$build/bist_fault.sv" <<EOF
module bist_fault;
  initial if (\$test\$plusargs("faulty=")) force bist_tb.dut.$instance .A_DOUT[5] = 1'b0;
endmodule
EOF

models=($(bash scripts/xcheck/cells.sh "$build/cells"))
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/bist.vvp" -s bist_tb "${models[@]}" "$build/logic.v" \
     scripts/bist_sim/bist_tb.sv "$build/bist_fault.sv" > "$build/compile.log" 2>&1; then
  grep -e 'error' -e 'syntax' "$build/compile.log" | head -20
  fail "$design does not compile in Icarus"
fi

vvp -n "$build/bist.vvp" > "$build/good.log" 2>&1 &
good=$!
vvp -n "$build/bist.vvp" +faulty="$faulty" > "$build/faulty.log" 2>&1 &
stuck=$!
wait $good || true
wait $stuck || true

passed=0
failed=0
for run in good faulty; do
  echo "== $run"
  grep -e '^ok' -e '^FAIL' -e 'passed,' "$build/$run.log" || true
  if grep -q ' 0 failed$' "$build/$run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
