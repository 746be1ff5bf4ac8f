#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=build/fourstate
mkdir -p "$out"
rm -f "$out"/compile.log "$out"/sim.log "$out"/fourstate.vvp

fail() {
  echo "fourstate: $*" >&2
  echo "fourstate: 0 passed, 1 failed"
  exit 1
}

# OPTIONS
# --replace MODULE=FILE compiles FILE in place of rtl/MODULE.sv.
replacements=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace)
      [ $# -ge 2 ] || fail "--replace needs MODULE=FILE"
      replacements+=("$2")
      shift 2
      ;;
    --replace=*)
      replacements+=("${1#--replace=}")
      shift
      ;;
    *)
      fail "unknown option $1 (use --replace MODULE=FILE)"
      ;;
  esac
done

# TOOLS AND KIT FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven, which breaks the
# clock-gate cell model.
version=$(iverilog -V 2>/dev/null | sed -n '1s/^Icarus Verilog version \([0-9][0-9]*\).*/\1/p')
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "iverilog 13 or later is needed, found: $(iverilog -V 2>&1 | head -n 1)"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram_dir/RM_IHPSG13_2P_64x32_c2.v"
  "$sram_dir/RM_IHPSG13_2P_core_behavioral_ideal.v"
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v"
)
bench=scripts/fourstate/fourstate_tb.sv

# SOURCES
# The file list is the design's own, in its order, with cx_pkg first.
[ -f design.json ] || fail "design.json is missing"
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
[ ${#sources[@]} -gt 0 ] || fail "design.json lists no files"
[ "${sources[0]}" = rtl/cx_pkg.sv ] || fail "design.json does not list rtl/cx_pkg.sv first"

for replacement in "${replacements[@]}"; do
  module=${replacement%%=*}
  file=${replacement#*=}
  [ "$module" != "$replacement" ] && [ -n "$module" ] && [ -n "$file" ] || fail "--replace $replacement is not MODULE=FILE"
  [ -f "$file" ] || fail "replacement $file is missing"
  grep -Eq "^[[:space:]]*module[[:space:]]+$module\b" "$file" || fail "$file does not define module $module"
  found=0
  for i in "${!sources[@]}"; do
    if [ "${sources[$i]}" = "rtl/$module.sv" ]; then
      sources[$i]=$file
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "rtl/$module.sv is not in the design's file list"
  echo "fourstate: rtl/$module.sv replaced by $file"
done

for file in "${sources[@]}" "${models[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

# COMPILE
# Icarus has no concurrent assertions, and -gsupported-assertions drops them. The RTL holds no
# delays, so the time unit that its modules inherit does not matter and that warning is off.
echo "fourstate: $(iverilog -V 2>/dev/null | head -n 1)"
timeout 60 iverilog -g2012 -gsupported-assertions -Wall -Wno-timescale -DFUNCTIONAL \
  -s fourstate_tb -o "$out/fourstate.vvp" \
  "${sources[@]}" "${models[@]}" "$bench" >"$out/compile.log" 2>&1
status=$?

# Two limits of Icarus are reported on every build and are harmless here: a process in an
# always_comb is made sensitive to a whole vector, and ifnone paths in the kit's specify blocks are
# skipped. Any other message fails the run, because it may hide a construct that was not modelled.
known='constant selects in always_\* processes are not fully supported|ifnone with an edge-sensitive path is not supported'
unexpected=$(grep -E 'sorry|warning|error' "$out/compile.log" | grep -Ev "$known")
if [ $status -ne 0 ]; then
  grep -Ev "$known" "$out/compile.log" | head -n 20
  [ $status -eq 124 ] && fail "compile timed out after 60 s"
  fail "compile failed with status $status (log $out/compile.log)"
fi
if [ -n "$unexpected" ]; then
  echo "$unexpected" | head -n 20
  fail "compile reported messages other than the known Icarus limits (log $out/compile.log)"
fi

# SIMULATE
timeout 60 vvp -n "$out/fourstate.vvp" >"$out/sim.log" 2>&1
status=$?
grep -E '^(UNKNOWN|FAIL|ERROR|replica_|reg_|ID|ERR_MAG|STATUS|checking|FOURSTATE)' "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after 60 s (log $out/sim.log)"
[ $status -eq 0 ] || fail "simulation ended with status $status (log $out/sim.log)"

verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/sim.log" | tail -n 1)
if [ "$verdict" = "FOURSTATE PASS" ] && ! grep -Eq '^(FAIL|UNKNOWN|ERROR)' "$out/sim.log"; then
  echo "fourstate: 1 passed, 0 failed"
  exit 0
fi
[ -n "$verdict" ] || echo "fourstate: the bench printed no verdict (log $out/sim.log)" >&2
echo "fourstate: 0 passed, 1 failed"
exit 1
