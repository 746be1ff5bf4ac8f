#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

here=verif/mutant_proofs
out=build/verif/mutant_proofs

fail() {
  echo "mutant-proofs: $*" >&2
  echo "MUTANT PROOFS FAIL"
  exit 1
}

# OPTIONS
# --only NAME[,NAME] runs some cases. --control-patch FILE runs the symbol path's control with FILE in place
# of its mutation, to see the run fail when the control is equivalent. --seconds sets the time of
# pdr, and --jobs the number of cases run at once.
only=
control_patch=
pdr_seconds=900
jobs=1
command_line="$0 $*"
while [ $# -gt 0 ]; do
  case $1 in
    --only|--control-patch|--seconds|--jobs)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --only) only=$2 ;;
        --control-patch) control_patch=$2 ;;
        --seconds) pdr_seconds=$2 ;;
        --jobs) jobs=$2 ;;
      esac
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done
[[ $pdr_seconds =~ ^[1-9][0-9]*$ ]] || fail "--seconds needs a whole number above 0"
[[ $jobs =~ ^[1-3]$ ]] || fail "--jobs takes 1 to 3"

for tool in yosys yosys-abc patch timeout diff; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

if [ -n "$control_patch" ]; then
  [ -f "$control_patch" ] || fail "$control_patch is missing"
  control_patch=$(realpath "$control_patch")
fi

# TIME-OUTS
# Yosys builds each miter within its own limit. pdr stops after pdr_seconds and ABC as a whole is
# killed five minutes later, so that a proof that runs out of time ends as undecided.
yosys_seconds=600
abc_seconds=$((pdr_seconds + 300))

# CASES
# Modules that a case cuts out, each for the mutants that lie outside them.
around_sequencer="cx_pair_store cx_pair_history cx_pair_select cx_pair_half cx_pair_update cx_pair_accumulate"
around_array="cx_pair_store cx_pair_history cx_pair_select cx_pair_accumulate cx_pair_lane_sum"
around_symbols="cx_pair_store cx_pair_accumulate cx_pair_lane_sum"

# Survivor, case, harness, patch applied to the gate side's copy of rtl/, parameters of the gold and
# the gate side, modules cut out, and the result that the case needs. A survivor's proof holds in
# the modes and resets that the specification allows. The cases that need a counterexample take one
# of these limits away and show that the harness sees the mutant once it can act. The controls are
# real mutations that the proofs of top 17 must tell from the design.
cases=(
  "partition 9, top 112|scan_en_stuck|pair|partition-9-top-112.patch|TEST_MODES=1|TEST_MODES=1||proved"
  "top 21|half_gate_test_enable|replica|top-21.patch||||proved"
  "top 21|half_gate_capture|replica|top-21.patch|TEST_MODES=1|TEST_MODES=1||counterexample"
  "partition 1|copy_gate_inverted|pair|partition-1.patch|COPY_VIEW=1|COPY_VIEW=1|$around_array|proved"
  "partition 1|copy_gate_capture|pair|partition-1.patch|COPY_VIEW=1 TEST_MODES=1|COPY_VIEW=1 TEST_MODES=1|$around_array|counterexample"
  "partition 18|s1_mu_no_reset|pair|partition-18.patch|||$around_sequencer|proved"
  "partition 18|s1_mu_pin_reset|pair|partition-18.patch|RESET_FROM_PIN=1|RESET_FROM_PIN=1|$around_sequencer|counterexample"
  "partition 26|s2_valid_no_reset|pair|partition-26.patch|COPY_VIEW=1|COPY_VIEW=1|$around_array|proved"
  "partition 26|s2_valid_pin_reset|pair|partition-26.patch|COPY_VIEW=1 RESET_FROM_PIN=1|COPY_VIEW=1 RESET_FROM_PIN=1|$around_array|counterexample"
  "partition 90|coef_sat_no_reset|pair|partition-90.patch|||$around_sequencer|proved"
  "partition 90|coef_sat_pin_reset|pair|partition-90.patch|RESET_FROM_PIN=1|RESET_FROM_PIN=1|$around_sequencer|counterexample"
  "top 17|unused_code_path|path|top-17.patch||NORMALIZE=1||proved"
  "top 17|unused_code_pair|pair||COPY_VIEW=1 SYMBOL_VIEW=1 ZERO_CODE=3'b100|COPY_VIEW=1 SYMBOL_VIEW=1|$around_symbols|proved"
  "control|used_code_path|path|control-unused-001.patch||NORMALIZE=1||counterexample"
  "control|used_code_pair|pair||COPY_VIEW=1 ZERO_CODE=3'b001|COPY_VIEW=1|$around_symbols|counterexample"
)

pair_files="cx_pkg cx_pair cx_pair_accumulate cx_pair_half cx_pair_history cx_pair_lane_sum cx_pair_select
  cx_pair_sequencer cx_pair_store cx_pair_update cx_sram_2p64x32 cx_clock_gate cx_reset_sync cx_sync cx_pipe"
path_files="cx_pkg cx_symbol_input cx_symbol_counter cx_symbol_fifo cx_block_sequencer cx_sync cx_pipe"
replica_files="cx_pkg cx_replica_align cx_clock_gate cx_sync"

# ONE PROOF
# Both sides read the harness around a copy of rtl/, the gate side with the mutant's patch. The
# miter's only output rises when any output of the harness differs, from a start of zeros.
run_proof() {
  local name=$1 harness=$2 patch_file=$3 gold_parameters=$4 gate_parameters=$5 cut=$6
  local dir=$out/$name
  local top files side parameters list file parameter module blackboxes cells status stats properties

  rm -rf "$dir"
  mkdir -p "$dir/gold/rtl" "$dir/gate/rtl"
  cp rtl/*.sv "$dir/gold/rtl/"
  cp rtl/*.sv "$dir/gate/rtl/"
  if [ -n "$patch_file" ]; then
    patch -s -p1 -F0 --no-backup-if-mismatch -d "$dir/gate" < "$patch_file" > "$dir/patch.log" 2>&1 \
      || { cat "$dir/patch.log"; echo "error: the patch does not apply"; return; }
    if diff -rq "$dir/gold/rtl" "$dir/gate/rtl" > /dev/null; then
      echo "error: the patch leaves rtl/ unchanged"
      return
    fi
  elif [ "$gold_parameters" = "$gate_parameters" ]; then
    echo "error: the two sides have neither a patch nor parameters that differ"
    return
  fi

  case $harness in
    pair)
      top=pair_context
      files=$pair_files
      ;;
    path)
      top=symbol_path
      files=$path_files
      ;;
    replica)
      top=replica_context
      files=$replica_files
      ;;
  esac

  # A module that is cut out leaves its inputs as outputs of the harness, which the miter compares,
  # and its outputs as inputs, which both sides share. The cut thus allows every behaviour of the
  # module, and the proof holds for the module as it is. The column sums are the exception: their
  # inputs are compared only as the half sums load them (copy_view of the harness), because the
  # group copies may differ at other times.
  blackboxes=
  cells=
  for module in $cut; do
    blackboxes="$blackboxes --blackboxed-module $module"
    cells="$cells $top/t:$module"
  done

  {
    for side in gold gate; do
      parameters=$gold_parameters
      [ $side = gate ] && parameters=$gate_parameters
      list=
      for file in $files; do
        list="$list $side/rtl/$file.sv"
      done
      for parameter in $parameters; do
        list="-G $parameter $list"
      done
      echo "read_verilog -formal $ROOT/$here/models/formal_clock.v"
      echo "read_slang --ignore-assertions$blackboxes --top $top $list \\"
      echo "  $ROOT/$here/models/sg13g2_slgcp_1.sv $ROOT/$here/models/RM_IHPSG13_2P_64x32_c2.sv $ROOT/$here/harness/$top.sv"
      echo "hierarchy -top $top"
      echo "proc"
      echo "flatten"
      [ -n "$cells" ] && echo "expose -evert$cells"
      [[ " $cut " == *" cx_pair_lane_sum "* ]] && echo "delete -output $top/o:*.u_lane_sum.coef $top/o:*.u_lane_sum.symbol"
      echo "tee -q -o $side.outputs select -list $top/o:*"
      echo "rename $top $side"
      echo "design -stash $side"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten gold gate miter"
    echo "hierarchy -top miter"
    echo "memory_map"
    echo "opt_clean"
    echo "setundef -zero"
    echo "setundef -zero -init"
    echo "clk2fflogic"
    echo "setundef -zero"
    echo "setundef -zero -init"
    echo "opt -fast"
    echo "techmap"
    echo "opt -fast"
    echo "aigmap"
    echo "setundef -zero"
    echo "opt_clean"
    echo "stat"
    echo "write_aiger -zinit -map miter.map miter.aig"
  } > "$dir/miter.ys"

  (cd "$dir" && timeout $yosys_seconds yosys -q -l yosys.log miter.ys > /dev/null 2>&1)
  status=$?
  if [ $status -eq 124 ]; then
    echo "undecided: Yosys timed out after $yosys_seconds s"
    return
  elif [ $status -ne 0 ] || [ ! -s "$dir/miter.aig" ]; then
    grep -m 3 ERROR "$dir/yosys.log"
    echo "error: Yosys ended with status $status (log $dir/yosys.log)"
    return
  fi
  if grep 'Treating undriven bit' "$dir/yosys.log" | grep -qv 'miter\.\\in_'; then
    echo "error: the miter has undriven bits besides its inputs (log $dir/yosys.log)"
    return
  fi

  # Both sides must show the same outputs, so that the miter compares each of them.
  if ! diff <(sed 's/^[^/]*\///' "$dir/gold.outputs") <(sed 's/^[^/]*\///' "$dir/gate.outputs") > /dev/null \
    || [ ! -s "$dir/gold.outputs" ]; then
    echo "error: the two sides have different outputs ($dir/gold.outputs, $dir/gate.outputs)"
    return
  fi

  # Signal correspondence merges the registers that are equal in both sides, then pdr proves the
  # output zero or finds a counterexample.
  (cd "$dir" && timeout $abc_seconds yosys-abc \
    -c "read_aiger miter.aig; strash; print_stats; &get; &scorr; &put; print_stats; pdr -a -v -T $pdr_seconds" \
    > abc.log 2>&1)
  status=$?
  stats=$(grep -a -E 'i/o = ' "$dir/abc.log" | sed -E 's/\x1b\[[0-9;]*m//g; s/.*lat = *([0-9]+).*/\1/' | paste -sd '>')
  properties=$(grep -a -E '^Properties: ' "$dir/abc.log" | tail -n 1)
  time=$(echo "$properties" | sed -n -E 's/.*Time = *([0-9.]+) sec.*/\1/p')
  if [ $status -eq 124 ]; then
    echo "undecided: ABC killed after $abc_seconds s (flops $stats)"
  elif [ $status -ne 0 ]; then
    echo "error: ABC ended with status $status (log $dir/abc.log)"
  elif [[ $properties =~ All\ =\ 1\.\ Proved\ =\ 1\.\ Disproved\ =\ 0\.\ Undecided\ =\ 0\. ]]; then
    echo "proved, pdr $time s (flops $stats)"
  elif [[ $properties =~ All\ =\ 1\.\ Proved\ =\ 0\.\ Disproved\ =\ 1\.\ Undecided\ =\ 0\. ]]; then
    echo "counterexample, $(grep -a -m 1 -o -E 'asserted in frame +[0-9]+' "$dir/abc.log"), pdr $time s (flops $stats)"
  elif [ -n "$properties" ]; then
    echo "undecided: pdr stopped after $pdr_seconds s, $(echo "$properties" | sed 's/ \+/ /g') (flops $stats)"
  else
    echo "error: no verdict in $dir/abc.log"
  fi
}

# ONE CASE
# The case's line goes to its own file, so that cases can run side by side.
run_case() {
  local entry=$1
  local case_name name harness patch_name gold_parameters gate_parameters cut wanted
  local patch_file start verdict seconds result outcome
  IFS='|' read -r case_name name harness patch_name gold_parameters gate_parameters cut wanted <<< "$entry"
  patch_file=
  [ -n "$patch_name" ] && patch_file=$ROOT/$here/mutants/$patch_name
  [ "$case_name" = control ] && [ "$harness" = path ] && [ -n "$control_patch" ] && patch_file=$control_patch

  start=$SECONDS
  if [ -n "$patch_file" ] && [ ! -f "$patch_file" ]; then
    verdict="error: $patch_file is missing"
  else
    verdict=$(run_proof "$name" "$harness" "$patch_file" "$gold_parameters" "$gate_parameters" "$cut" | tail -n 1)
  fi
  seconds=$((SECONDS - start))
  result=${verdict%%[ :,]*}
  outcome=FAIL
  [ "$result" = "$wanted" ] && outcome=PASS
  printf '%-4s %-20s %-22s needs %-14s %5d s  %s\n' "$outcome" "$case_name" "$name" "$wanted" "$seconds" "$verdict" \
    > "$out/$name.line"
}

# RUN
mkdir -p "$out"
selected=()
for entry in "${cases[@]}"; do
  IFS='|' read -r case_name name _ <<< "$entry"
  [ -n "$only" ] && [[ ",$only," != *",$name,"* ]] && continue
  # The control's parameter case has no patch to replace, so it is left out with --control-patch.
  [ -n "$control_patch" ] && [ "$case_name" = control ] && [ "$name" != used_code_path ] && continue
  selected+=("$entry")
done
[ ${#selected[@]} -gt 0 ] || fail "no case matches --only $only"

summary=$out/summary.txt
{
  echo "command: $command_line"
  echo "date: $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "commit: $(git rev-parse --short HEAD 2>/dev/null || echo none)$(git diff --quiet HEAD -- rtl verif 2>/dev/null || echo ', rtl/ or verif/ changed')"
  echo "engines: $(yosys -V | cut -d' ' -f1-2), ABC's &scorr then pdr (yosys-abc), pdr limit $pdr_seconds s"
} > "$summary"
cat "$summary"

for entry in "${selected[@]}"; do
  IFS='|' read -r _ name _ <<< "$entry"
  rm -f "$out/$name.line"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "$entry" &
done
wait

failures=0
for entry in "${selected[@]}"; do
  IFS='|' read -r _ name _ <<< "$entry"
  if [ -s "$out/$name.line" ]; then
    line=$(cat "$out/$name.line")
  else
    line="FAIL $name: the case left no result"
  fi
  [[ $line == PASS* ]] || failures=$((failures + 1))
  echo "$line"
  echo "$line" >> "$summary"
done

if [ $failures -gt 0 ]; then
  echo "mutant-proofs: $failures of ${#selected[@]} cases without the result that they need" | tee -a "$summary"
  echo "MUTANT PROOFS FAIL" | tee -a "$summary"
  exit 1
fi
echo "mutant-proofs: ${#selected[@]} cases as needed" | tee -a "$summary"
echo "MUTANT PROOFS PASS" | tee -a "$summary"
