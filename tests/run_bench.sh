#!/usr/bin/env bash
# Testbench runs on the RTL
# With no arguments it builds in build/bench and runs every entry below; with arguments it runs those
# runs alone (each one plusarg string, "+test=contacts" for example), and BENCH_OUT names its folder.

set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
period_ns=8.695
runs=(
  "+test=workload"
  "+test=hazards"
  "+test=edges"
  "+test=backpressure"
  "+test=registers"
  "+test=aliasing"
  "+test=decay"
  "+test=core_reset"
  "+test=axi_reset"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  # Project run beside the twelve of the sign-off bench, and the own check contacts of make signoff
  "+test=contacts"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build with the options of the sign-off bench check, and with the SRAM write probe that sign-off leaves out
echo "building the testbench in $out"
mkdir -p "$out"
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DSRAM_WRITE_PROBE --x-initial unique --x-assign unique -j 4 \
    --top-module cec_engine_tb --Mdir "$out/obj" -o bench -Irtl \
    -f rtl/files.f \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    tb/cec_model.sv tb/cec_engine_tb.sv >"$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry and judge its last line
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "${run#+}" | sed 's/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $run "+period_ns=$period_ns" >"$log" 2>&1
  code=$?
  seconds=$(awk -v end="$(date +%s.%N)" -v start="$start" 'BEGIN { printf "%.2f", end - start }')
  last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-24s pass  %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-24s FAIL  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 ERROR "$log")"
  fi
  grep '^FIGURE ' "$log"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
