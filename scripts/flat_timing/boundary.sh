#!/usr/bin/env bash
# Slack through each pin of the four partitions, timed once with the
# partitions' netlists (flat) and once with their timing views, as the top's
# sign-off times them: setup at the slow corner, hold at the fast one. The
# two must agree within the limit (ns) at every pin.
set -u
cd "$(dirname "$0")/../.."

top=build/signoff/ceroxylon
pair=build/signoff/cx_pair
views=build/flow/cx_pair/views
out=build/boundary
kit=build/kit/ihp-sg13g2
sdc=constraints/ceroxylon.sdc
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
for file in "$top/layout/final.v" "$pair/layout/final.v" "$sdc" "$views/cx_pair_slow.lib" "$views/cx_pair_fast.lib" \
    "$top/parasitics/$(spef_name slow)" "$top/parasitics/$(spef_name fast)" \
    "$pair/parasitics/$(spef_name slow)" "$pair/parasitics/$(spef_name fast)"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$out"

# Four sessions side by side, one corner and one kind of partition each.
pids=()
for corner in slow fast; do
  for kind in flat views; do
    table=$out/$kind.$corner.txt
    rm -f "$table"
    liberty=""
    [ $kind = views ] && liberty=$views/cx_pair_$corner.lib
    FLAT_CORNER=$corner FLAT_KIT=$kit FLAT_SDC=$sdc FLAT_BOUNDARY=$table \
    FLAT_TOP_NETLIST=$top/layout/final.v FLAT_PAIR_NETLIST=$pair/layout/final.v \
    FLAT_TOP_SPEF=$top/parasitics/$(spef_name $corner) FLAT_PAIR_SPEF=$pair/parasitics/$(spef_name $corner) \
    FLAT_PAIR_LIBERTY=$liberty \
      timeout 3600 sta -no_init -threads 1 -exit scripts/flat_timing/boundary.tcl > "$out/$kind.$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  grep -h -m 3 -E '^(FAIL|Error)' "$out"/*.log
  fail "an sta session ended with an error (logs in $out)"
fi

scripts/flat_timing/pin_loads.py --tables "$out" > "$out/pin_loads.rpt" || fail "$(cat "$out/pin_loads.rpt")"
scripts/flat_timing/boundary_compare.py --tables "$out" --limit "$limit" | tee "$out/boundary.rpt"
exit "${PIPESTATUS[0]}"
