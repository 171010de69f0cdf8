#!/usr/bin/env bash
# The derivative's top bench on another copy of its RTL, which must fail on REVISION alone
set -u

cd "$(dirname "$0")/.."

design=$1
rtl_folder=$2
other_rtl_folder=$3
build=$4
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# The RTL from the other copy, file for file
other=()
for file in "${rtl[@]}"; do
  case "$file" in
    "$rtl_folder"/*) ;;
    *) echo "$file is not under $rtl_folder"; exit 1 ;;
  esac
  other+=("$other_rtl_folder/${file#"$rtl_folder"/}")
done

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
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module lychee_dbf_tb -Mdir "$build/obj" -o lychee_dbf_tb \
     "${other[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "square-bench-fails: the bench did not build"
  exit 1
fi

# A failing run must show only REVISION read back with the other copy's value
revision_error='AHB command [0-9]*, *read 0x0000000c: read 0x00000101, expected 0x00000200 under mask 0xffffffff$'
# The bench's closing lines of a failed run, whose count of mismatches must be that of REVISION
run_end='finish_run: [0-9]* mismatches in test \|Verilog \$stop$'
failed=0
other_faults=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/verilator+//g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/lychee_dbf_tb" $plusargs +period_ns=7.407 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'PASS %s\n' "$plusargs"
    continue
  fi
  failed=$((failed + 1))
  revision=$(grep -c "^ERROR: .*$revision_error" "$log")
  others=$(grep '^ERROR: \|%Error' "$log" | grep -v "$revision_error" | grep -vc "$run_end")
  mismatches=$(sed -n 's/.*finish_run: \([0-9]*\) mismatches in test .*/\1/p' "$log")
  printf 'FAIL %s: %d REVISION reads, %s mismatches, %d other errors\n' "$plusargs" "$revision" "${mismatches:-no count of}" "$others"
  if [ "$revision" -eq 0 ] || [ "$others" -ne 0 ] || [ "$mismatches" != "$revision" ]; then
    grep '^ERROR: \|%Error' "$log" | grep -v "$revision_error" | head -5
    other_faults=$((other_faults + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "square-bench-fails: every run passed on $other_rtl_folder"
  exit 1
fi
if [ $other_faults -ne 0 ]; then
  echo "square-bench-fails: $other_faults runs failed on more than REVISION"
  exit 1
fi
echo "square-bench-fails: $failed runs fail on $other_rtl_folder, each on REVISION alone, as they must"
