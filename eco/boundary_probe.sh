#!/usr/bin/env bash
# Top testbench runs in a copy of the sources, which must all pass, or all fail on an output packet
set -u

expect=$1
root=$2
shift 2

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/bench

# Messages of the packet checker for a packet that matches no expected record
packet_error='unexpected output packet|output packet of stream .* differs from the model|expected output packet of stream .* never arrived'

cd "$root" || exit 1
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

# The kit's SRAM models, and our own models of the clock-gate and tie cells, as the bench's runner takes them
models=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/sg13g2_slgcp_1.sv
  tb/models/sg13g2_tiehi.sv
  tb/models/sg13g2_tielo.sv
)

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module lychee_dbf_tb -Mdir "$build/obj" -o lychee_dbf_tb \
     "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "the testbench did not build in $root"
  exit 1
fi
echo "$root: testbench built in $(($(date +%s) - start)) s"

status=0
for name in "$@"; do
  plusargs=$(python3 -c 'import json, sys; runs = [run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[1]]; print(runs[0] if len(runs) == 1 else "")' "$name")
  if [ -z "$plusargs" ]; then
    echo "FAIL $name: design.json has no single run of this name"
    status=1
    continue
  fi

  log=$build/$name.log
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/lychee_dbf_tb" $plusargs +period_ns=7.407 > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  first=$(grep -m 1 '^ERROR' "$log")

  passed=0
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=1
  fi

  # A mutant run counts only when the bench itself gave its verdict, and first on a packet
  if [ "$expect" = pass ]; then
    if [ $passed -eq 1 ]; then
      printf 'PASS %-10s %6.1f s\n' "$name" "$seconds"
    else
      printf 'FAIL %-10s %6.1f s, exit %d, last line: %s\n' "$name" "$seconds" "$code" "$last"
      grep -m 3 '^ERROR' "$log"
      status=1
    fi
  elif [ $passed -eq 1 ]; then
    printf 'FAIL %-10s %6.1f s: the run passed, so the bench did not see the packet\n' "$name" "$seconds"
    status=1
  elif [ $code -eq 124 ] || [ $code -gt 128 ] || ! grep -q '^BENCH FAIL' "$log"; then
    printf 'FAIL %-10s %6.1f s: exit %d without the bench failing it, last line: %s\n' "$name" "$seconds" "$code" "$last"
    status=1
  elif ! echo "$first" | grep -Eq "$packet_error"; then
    printf 'FAIL %-10s %6.1f s: the first error is not about an output packet\n' "$name" "$seconds"
    echo "$first"
    status=1
  else
    printf 'FAILS as it must: %-10s %6.1f s, %s, %s, first:\n' "$name" "$seconds" \
      "$(grep -oE '[0-9]+ mismatches' "$log")" "$(grep -oE '[0-9]+ output packets$' "$log")"
    grep -m 4 '^ERROR' "$log"
  fi
done
exit $status
