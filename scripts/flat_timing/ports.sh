#!/usr/bin/env bash
# Slack at each port of the top to each clock, timed flat (the top and
# partition netlists) and through the top's timing view of the mode, in
# every sign-off mode: setup at the slow corner, hold at the fast one. The
# two must agree within the limit (ns), and a check that is found flat
# must be in the view.
set -u
cd "$(dirname "$0")/../.."

top=build/signoff/ceroxylon
pair=build/signoff/cx_pair
views=handoff/ceroxylon
out=build/port_agreement
kit=build/kit/ihp-sg13g2
sdc=constraints/ceroxylon.sdc
modes="func shift"
limit=0.020

fail() {
  echo "FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --top|--pair|--views|--out|--limit)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --top) top=$2 ;;
        --pair) pair=$2 ;;
        --views) views=$2 ;;
        --out) out=$2 ;;
        --limit) limit=$2 ;;
      esac
      shift 2
      ;;
    *) fail "unknown option $1 (use --top DIR, --pair DIR, --views DIR, --out DIR, --limit NS)" ;;
  esac
done

spef_name() {
  case $1 in
    slow) echo slow_1p08V_125C.spef ;;
    fast) echo fast_1p32V_m40C.spef ;;
  esac
}

command -v sta >/dev/null || fail "sta is not on PATH"
for file in "$top/layout/final.v" "$pair/layout/final.v" "$sdc" \
    "$top/parasitics/$(spef_name slow)" "$top/parasitics/$(spef_name fast)" \
    "$pair/parasitics/$(spef_name slow)" "$pair/parasitics/$(spef_name fast)"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
for mode in $modes; do
  for corner in slow fast; do
    [ -s "$views/ceroxylon_${mode}_$corner.lib" ] || fail "$views/ceroxylon_${mode}_$corner.lib is missing or empty"
  done
done
mkdir -p "$out"

# FLAT
# One session a mode and corner, side by side. Each also writes the port
# delays as times from the clock's edge, which the view's session applies.
session() {
  local kind=$1 mode=$2 corner=$3
  local log=$out/$kind.$mode.$corner.log
  rm -f "$out/$kind.$mode.$corner.txt"
  if [ "$kind" = flat ]; then
    env FLAT_TOP_NETLIST="$top/layout/final.v" FLAT_PAIR_NETLIST="$pair/layout/final.v" \
      FLAT_TOP_SPEF="$top/parasitics/$(spef_name "$corner")" FLAT_PAIR_SPEF="$pair/parasitics/$(spef_name "$corner")" \
      FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_KIT=$kit FLAT_SDC=$sdc \
      FLAT_PORTS="$out/$kind.$mode.$corner.txt" FLAT_PORT_DELAYS="$out/delays.$mode.$corner.txt" \
      timeout 3600 sta -no_init -threads 1 -exit scripts/flat_timing/ports.tcl > "$log" 2>&1
  else
    env FLAT_TOP_LIBERTY="$views/ceroxylon_${mode}_$corner.lib" FLAT_SHELL_DIR="$out/shell" \
      FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_KIT=$kit FLAT_SDC=$sdc \
      FLAT_PORTS="$out/$kind.$mode.$corner.txt" FLAT_PORT_DELAYS="$out/delays.$mode.$corner.txt" \
      timeout 600 sta -no_init -threads 1 -exit scripts/flat_timing/ports.tcl > "$log" 2>&1
  fi
}

pids=()
for mode in $modes; do
  for corner in slow fast; do
    session flat "$mode" "$corner" &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  grep -h -m 3 -E '^(FAIL|Error)' "$out"/flat.*.log
  fail "a flat sta session ended with an error (logs in $out)"
fi

# VIEWS
for mode in $modes; do
  for corner in slow fast; do
    if ! session view "$mode" "$corner"; then
      grep -h -m 3 -E '^(FAIL|Error)' "$out/view.$mode.$corner.log"
      fail "the view's sta session of $mode at $corner ended with an error (log $out/view.$mode.$corner.log)"
    fi
  done
done

scripts/flat_timing/ports_compare.py --tables "$out" --modes $modes --limit "$limit" | tee "$out/ports.rpt"
exit "${PIPESTATUS[0]}"
