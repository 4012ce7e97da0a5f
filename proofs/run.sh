#!/bin/bash
# Mutant proofs at the unit

out=${1:-build/proofs}
only=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
limit=${PROOF_SECONDS:-900}
failed=0
export TMPDIR=/tmp

for tool in sby yosys yosys-abc z3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "proofs: FAIL: $tool is not installed"
    exit 1
  fi
done

# Run one proof in its folder and give the verdict
run_sby() {
  local name=$1
  local folder="$out/$name"
  (cd "$folder" && timeout "$limit" sby -f "$name.sby" > sby.log 2>&1)
  local status=$?
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$folder/sby.log" | tail -n 1 | sed 's/DONE (//')
  if [ "$status" -eq 0 ] && [ "$verdict" = "PASS" ]; then
    echo "proofs: $name: PASS ($(grep -o 'Elapsed clock time.*' "$folder/sby.log" | tail -n 1 | sed 's/.*(\([0-9]*\))/\1 s/'))"
  elif [ "$status" -eq 124 ]; then
    echo "proofs: FAIL: $name: no verdict within $limit s"
    failed=1
  else
    echo "proofs: FAIL: $name: ${verdict:-no verdict}, see $folder/sby.log"
    grep -E 'Assert failed|ERROR' "$folder/sby.log" | head -n 5 | sed "s/^/proofs: $name:   /"
    failed=1
  fi
}

# Copy the unit and its miter, write the mutant and prove the miter
prove() {
  local name=$1
  local unit=$2
  local miter=$3
  shift 3
  local module
  local folder="$out/$name"
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    return
  fi
  module=$(basename "$unit" .sv)
  echo "proofs: $name: $module against its mutant"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root/$unit" "$root/proofs/$miter" "$root/proofs/$name.sby" "$folder/"
  sed -e "s/^module $module /module ${module}_mutant /" "$@" "$root/$unit" > "$folder/mutant.sv"

  # Stop if the mutation no longer matches the RTL
  if diff -q <(sed -e "s/^module $module /module ${module}_mutant /" "$root/$unit") "$folder/mutant.sv" > /dev/null; then
    echo "proofs: FAIL: $name: the mutation matches nothing in $unit"
    failed=1
    return
  fi
  diff <(sed -e "s/^module $module /module ${module}_mutant /" "$root/$unit") "$folder/mutant.sv" | grep '^[<>]' | sed "s/^/proofs: $name:   /"
  run_sby "$name"
}

# Copy the unit and its checker, and prove the checker's assertions
check() {
  local name=$1
  local unit=$2
  local checker=$3
  local folder="$out/$name"
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    return
  fi
  echo "proofs: $name: $(basename "$unit" .sv) with $checker"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root/$unit" "$root/proofs/$checker" "$root/proofs/$name.sby" "$folder/"
  run_sby "$name"
}

# Gain count bit 1 inverted at its adder
prove abf_sequencer_gain_count rtl/engine/abf_engine_sequencer.sv abf_sequencer_miter.sv \
  -e "s/gain_count <= gain_count + 4'd1;/gain_count <= (gain_count ^ 4'b0010) + 4'd1;/"

# Bit 2 of the denominator round stuck at 0, on both arms of the round's update in the walk
denominator_line=$(grep -n '^        DENOMINATOR_WALK: begin' "$root/rtl/engine/abf_engine_walk.sv" | head -n 1 | cut -d: -f1)
prove abf_walk_round rtl/engine/abf_engine_walk.sv abf_walk_miter.sv \
  -e "${denominator_line:-0}a\\          round <= round \\& 5'b11011;" \
  -e "/^        DENOMINATOR_WALK: begin/,/^        NORM_LOAD: begin/ s/round <= round + 5'd1;/round <= (round + 5'd1) \\& 5'b11011;/"

# The lane valid term left out of the enable of load_pair alone
prove abf_walk_load_pair rtl/engine/abf_engine_walk.sv abf_walk_miter.sv \
  -e "s/^            load_pair <= '0;/            if (load_grant) load_pair <= '0;/" \
  -e "s/^            load_pair <= load_pair + 3'd1;/            if (load_grant) load_pair <= load_pair + 3'd1;/"

# Bit 0 of the read column inverted at its register's output, the hold path included
check abf_update_read_column rtl/engine/abf_engine_update.sv abf_update_read_column_check.sv

# The drain's match of twelve pushed words inverted for words_loaded alone
check abf_update_words_loaded rtl/engine/abf_engine_update.sv abf_update_words_loaded_check.sv

# The real sum written in every cycle: every read follows an enabled write
check abf_update_sum_real rtl/engine/abf_engine_update.sv abf_update_sum_real_check.sv

if [ "$failed" -ne 0 ]; then
  echo "proofs: FAIL"
  exit 1
fi
echo "proofs: PASS"
