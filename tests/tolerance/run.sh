#!/usr/bin/env bash
# Output tolerance probe: packets lost per m_axis_tready low time in each 237-cycle packet period
set -u

cd "$(dirname "$0")/../.."

build=${TOLERANCE_BUILD:-build/tolerance}
first_low=${TOLERANCE_FIRST:-16}
last_low=${TOLERANCE_LAST:-30}
jobs=${TOLERANCE_JOBS:-4}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seeds=(1 2 3 4 5 6 7 8 9 10 11 12)

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')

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

# Cases, and the bench
mkdir -p "$build/logs"
if ! python3 tests/tolerance/cases.py "$build/tests/cases" "${seeds[@]}" > "$build/cases.log" 2>&1; then
  tail -n 30 "$build/cases.log"
  echo "TOLERANCE FAIL: the cases could not be written"
  exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module lychee_dbf_tb -Mdir "$build/obj" -o lychee_dbf_tb \
     "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "TOLERANCE FAIL: the bench could not be built"
  exit 1
fi

# One run: writes LOST, CLEAN or UNREAD and the reason into its result file. The bench reads
# tests/cases of its working folder, so it runs in the build folder.
run_one() {
  local pattern=$1
  local low=$2
  local seed=$3
  local name="${pattern}_${low}_${seed}"
  local log="logs/$name.log"
  local status
  local setting
  local counts
  local last
  local missing
  local gaps

  cd "$build" || exit 1
  obj/lychee_dbf_tb "+test=tolerance_$pattern" +period_ns=7.407 "+pressure_low=$low" \
    "+pressure_seed=$seed" > "$log" 2>&1
  status=$?
  if [ "$pattern" = sweep ]; then
    setting="back-pressure sweep of $low low cycles per 237, seed $seed\$"
  else
    setting="back-pressure bursts of at most $low low cycles in any 237, seed $seed\$"
  fi
  counts=$(sed -n 's/^NOTE output packets missing: \([0-9]*\), gaps under back-pressure: \([0-9]*\)$/\1 \2/p' "$log")
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | grep -v '^\[[0-9]*\] %Error\|^%Error\|^Aborting' | tail -n 1)
  if ! grep -q "$setting" "$log"; then
    echo "UNREAD $name: the checker did not report the pattern asked for" > "logs/$name.result"
  elif [ -z "$counts" ]; then
    echo "UNREAD $name: no count of missing packets" > "logs/$name.result"
  else
    read -r missing gaps <<< "$counts"
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$missing" -eq 0 ] && [ "$gaps" -eq 0 ]; then
      echo "CLEAN $name" > "logs/$name.result"
    elif [ "$last" = "BENCH FAIL" ] && [ $((missing + gaps)) -gt 0 ]; then
      echo "LOST $name: $missing missing, $gaps gaps" > "logs/$name.result"
    else
      echo "UNREAD $name: $last with $missing missing and $gaps gaps" > "logs/$name.result"
    fi
  fi
}
export -f run_one
export build

unread=0
tolerated="below $first_low"
first_loss=none
clean_after=()
printf '%-4s  %-13s  %-13s\n' N "sweep lost" "bursts lost"
for ((low = first_low; low <= last_low; low++)); do
  for pattern in sweep bounded; do
    for seed in "${seeds[@]}"; do
      rm -f "$build/logs/${pattern}_${low}_${seed}.result"
      echo "$pattern $low $seed"
    done
  done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"'

  lost=()
  row_unread=$unread
  for pattern in sweep bounded; do
    count=0
    for seed in "${seeds[@]}"; do
      result="$build/logs/${pattern}_${low}_${seed}.result"
      if [ ! -f "$result" ]; then
        echo "UNREAD ${pattern}_${low}_${seed}: no result"
        unread=$((unread + 1))
      elif grep -q '^LOST' "$result"; then
        count=$((count + 1))
      elif ! grep -q '^CLEAN' "$result"; then
        cat "$result"
        unread=$((unread + 1))
      fi
    done
    lost+=("$count")
  done
  printf '%-4s  %-13s  %-13s\n' "$low" "${lost[0]} of ${#seeds[@]}" "${lost[1]} of ${#seeds[@]}"

  if [ "$unread" -gt "$row_unread" ]; then
    continue
  elif [ $((lost[0] + lost[1])) -eq 0 ]; then
    if [ "$first_loss" = none ]; then
      tolerated=$low
    else
      clean_after+=("$low")
    fi
  elif [ "$first_loss" = none ]; then
    first_loss=$low
  fi

  # Every run lost a packet, so a longer low time tells nothing more
  if [ $((lost[0] + lost[1])) -eq $((2 * ${#seeds[@]})) ]; then
    break
  fi
done

if [ "$unread" -gt 0 ]; then
  echo "TOLERANCE FAIL: $unread runs gave no result"
  exit 1
fi
echo "largest N without a lost packet: $tolerated"
if [ ${#clean_after[@]} -gt 0 ]; then
  echo "NOTE no run lost a packet at N = ${clean_after[*]} either, above the first loss"
fi
if [ "$first_loss" = none ]; then
  echo "NOTE no run lost a packet up to N = $last_low"
fi
