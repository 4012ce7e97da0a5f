#!/bin/bash
# Mutant proofs at the unit

out=${1:-build/proofs}
only=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
expect=PASS
limit=${PROOF_SECONDS:-900}
failed=0

# Take the bad inputs instead, each of which must give a counterexample
if [ "$only" = "--bad" ]; then
  expect=FAIL
  only=${3:-}
  limit=${PROOF_SECONDS:-120}
fi
export TMPDIR=/tmp

for tool in sby yosys yosys-abc z3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "proofs: FAIL: $tool is not installed"
    exit 1
  fi
done

# Run one proof in its folder and give the verdict
run_sby() {
  local entry=$1
  local top=$2
  local proof=${entry%%.*}
  local folder="$out/$entry"
  (cd "$folder" && timeout "$limit" sby -f "$proof.sby" > sby.log 2>&1)
  local status=$?
  local verdict
  local seconds
  local failure
  verdict=$(grep -o 'DONE ([A-Z]*' "$folder/sby.log" | tail -n 1 | sed 's/DONE (//')
  seconds=$(grep -o 'Elapsed clock time.*' "$folder/sby.log" | tail -n 1 | sed 's/.*(\([0-9]*\))/\1 s/')
  failure=$(grep -o 'failed assertion .* at [^ ]* step [0-9]*' "$folder/sby.log" | head -n 1 | sed 's/.* at \([^ ]*\) step \([0-9]*\)/step \2 at \1/')
  if [ "$status" -eq 124 ]; then
    echo "proofs: FAIL: $entry: no verdict within $limit s"
    failed=1
  elif [ "$expect" = "PASS" ] && [ "$status" -eq 0 ] && [ "$verdict" = "PASS" ]; then
    echo "proofs: $entry: PASS ($seconds)"
  elif [ "$expect" = "FAIL" ] && [ "$status" -eq 2 ] && [ "$verdict" = "FAIL" ] && [[ "$failure" == *" at $top:"* ]] \
      && grep -q 'Assert failed in' "$folder/sby.log"; then
    echo "proofs: $entry: counterexample as expected, $failure ($seconds)"
  elif [ "$expect" = "FAIL" ] && [ "$verdict" = "PASS" ]; then
    echo "proofs: FAIL: $entry: proved, but the bad input must give a counterexample, see $folder/sby.log"
    failed=1
  else
    echo "proofs: FAIL: $entry: ${verdict:-no verdict}, see $folder/sby.log"
    grep -E 'Assert failed|ERROR' "$folder/sby.log" | head -n 5 | sed "s/^/proofs: $entry:   /"
    failed=1
  fi
}

# Copy the unit and its miter, write the mutant and prove the miter
prove() {
  local entry=$1
  local unit=$2
  local miter=$3
  shift 3
  local proof=${entry%%.*}
  local module
  local folder="$out/$entry"
  if [ -n "$only" ] && [[ "$entry" != *"$only"* ]]; then
    return
  fi
  module=$(basename "$unit" .sv)
  echo "proofs: $entry: $module against its mutant"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root/$unit" "$root/proofs/$miter" "$root/proofs/$proof.sby" "$folder/"
  sed -e "s/^module $module /module ${module}_mutant /" "$@" "$root/$unit" > "$folder/mutant.sv"

  # Stop if the mutation no longer matches the RTL
  if diff -q <(sed -e "s/^module $module /module ${module}_mutant /" "$root/$unit") "$folder/mutant.sv" > /dev/null; then
    echo "proofs: FAIL: $entry: the mutation matches nothing in $unit"
    failed=1
    return
  fi
  diff <(sed -e "s/^module $module /module ${module}_mutant /" "$root/$unit") "$folder/mutant.sv" | grep '^[<>]' | sed "s/^/proofs: $entry:   /"
  run_sby "$entry" "$miter"
}

# Copy the unit and its checker, edit the checker if asked, and prove its assertions
check() {
  local entry=$1
  local unit=$2
  local checker=$3
  shift 3
  local proof=${entry%%.*}
  local folder="$out/$entry"
  if [ -n "$only" ] && [[ "$entry" != *"$only"* ]]; then
    return
  fi
  echo "proofs: $entry: $(basename "$unit" .sv) with $checker"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root/$unit" "$root/proofs/$checker" "$root/proofs/$proof.sby" "$folder/"

  # Edit the checker, and stop if an edit no longer matches it
  if [ "$#" -gt 0 ]; then
    sed "$@" "$root/proofs/$checker" > "$folder/$checker"
    if diff -q "$root/proofs/$checker" "$folder/$checker" > /dev/null; then
      echo "proofs: FAIL: $entry: the edit matches nothing in $checker"
      failed=1
      return
    fi
    diff "$root/proofs/$checker" "$folder/$checker" | grep '^[<>]' | sed "s/^/proofs: $entry:   /"
  fi
  run_sby "$entry" "$checker"
}

# Find the denominator arm of the walk
denominator_line=$(grep -n '^        DENOMINATOR_WALK: begin' "$root/rtl/engine/abf_engine_walk.sv" | head -n 1 | cut -d: -f1)

if [ "$expect" = "PASS" ]; then

  # Gain count bit 1 inverted at its adder
  prove abf_sequencer_gain_count rtl/engine/abf_engine_sequencer.sv abf_sequencer_miter.sv \
    -e "s/gain_count <= gain_count + 4'd1;/gain_count <= (gain_count ^ 4'b0010) + 4'd1;/"

  # Bit 2 of the denominator round stuck at 0, on both arms of the round's update in the walk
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

else

  # Gain count bit 0 inverted at its adder, which reaches 12 after six gain words
  prove abf_sequencer_gain_count rtl/engine/abf_engine_sequencer.sv abf_sequencer_miter.sv \
    -e "s/gain_count <= gain_count + 4'd1;/gain_count <= (gain_count ^ 4'b0001) + 4'd1;/"

  # Bit 2 of the denominator round stuck at 1, which leaves the first round without lanes
  prove abf_walk_round rtl/engine/abf_engine_walk.sv abf_walk_miter.sv \
    -e "${denominator_line:-0}a\\          round <= round | 5'b00100;" \
    -e "/^        DENOMINATOR_WALK: begin/,/^        NORM_LOAD: begin/ s/round <= round + 5'd1;/round <= (round + 5'd1) | 5'b00100;/"

  # The grant inverted in the step of load_pair, which holds the pair of a granted load
  prove abf_walk_load_pair rtl/engine/abf_engine_walk.sv abf_walk_miter.sv \
    -e "s/^            load_pair <= load_pair + 3'd1;/            if (!load_grant) load_pair <= load_pair + 3'd1;/"

  # Bit 0 of the read column inverted at the output alone, so it is wrong at every read
  check abf_update_read_column rtl/engine/abf_engine_update.sv abf_update_read_column_check.sv \
    -e "s/mutant_stored <= mutant_column;/mutant_stored <= mutant_stored;/"

  # The match of a load's last step inverted for words_loaded, which counts in the first cycle
  check abf_update_words_loaded rtl/engine/abf_engine_update.sv abf_update_words_loaded_check.sv \
    -e "s/original.load_finish)/!original.load_finish)/"

  # Each read of the real sum claimed to follow a cycle without a write, which shows it is reached
  check abf_update_sum_real.keep rtl/engine/abf_engine_update.sv abf_update_sum_real_check.sv \
    -e "s/keep_real1) assert (written_last)/keep_real1) assert (!written_last)/"
  check abf_update_sum_real.gamma rtl/engine/abf_engine_update.sv abf_update_sum_real_check.sv \
    -e "s/10'd3) assert (written_last)/10'd3) assert (!written_last)/"
  check abf_update_sum_real.q rtl/engine/abf_engine_update.sv abf_update_sum_real_check.sv \
    -e "s/2'd1) assert (written_last)/2'd1) assert (!written_last)/"
  check abf_update_sum_real.t rtl/engine/abf_engine_update.sv abf_update_sum_real_check.sv \
    -e "s/3'd3) assert (written_last)/3'd3) assert (!written_last)/"

fi

if [ "$failed" -ne 0 ]; then
  echo "proofs: FAIL"
  exit 1
fi
echo "proofs: PASS"
