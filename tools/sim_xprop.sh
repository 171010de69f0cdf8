#!/usr/bin/env bash
# Four-state reset check of the top's RTL in poppy; a FILE given replaces the design file of its name
set -u
root=${XPROP_ROOT:-$(dirname "$0")/..}
cd "$root" || { echo "XPROP FAIL: no folder $root"; exit 1; }

out=${XPROP_OUT:-build/xprop}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out/files.f" "$out/sim.log"

fail() {
  echo "XPROP FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not installed"

design=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json gives no file list"

for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement is missing"
  name=$(basename "$replacement")
  grep -q "/$name\$" <<< "$design" || fail "no design file is named $name"
  design=$(sed "s|^.*/$name\$|$replacement|" <<< "$design")
  echo "replaced: $name by $replacement"
done

# The kit's SRAM models and the project's clock-gate and tie models
{
  echo "$design"
  for model in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$model.v"
  done
  echo tb/models/sg13g2_slgcp_1.sv
  echo tb/models/sg13g2_tiehi.sv
  echo tb/models/sg13g2_tielo.sv
  echo tests/xprop/lychee_dbf_xprop_tb.sv
} > "$out/files.f"
while read -r file; do
  [ -f "$file" ] || fail "$file is missing"
done < "$out/files.f"

threads=()
if [ -n "${XPROP_THREADS:-}" ]; then
  threads=(--threads "$XPROP_THREADS" --build-threads "$XPROP_THREADS")
fi

# Zero-delay RTL: the macros' timing checks would only report their own pins' races
timeout 300 poppy sim -f "$out/files.f" --top lychee_dbf_xprop_tb --seed 1 -nospecify "${threads[@]}" > "$out/sim.log" 2>&1
status=$?

grep -iE "^XPROP|error" "$out/sim.log" | head -n 30
[ $status -eq 124 ] && fail "the simulation ran past 300 s"
[ $status -eq 0 ] || fail "the simulator exited with $status, see $out/sim.log"
grep -q "^XPROP PASS" "$out/sim.log" || fail "no verdict in $out/sim.log"
if grep -qiE "^XPROP FAIL|error" "$out/sim.log"; then
  fail "see $out/sim.log"
fi
echo "1 passed, 0 failed"
