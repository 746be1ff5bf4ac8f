#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

top=build/signoff/ceroxylon
pair=build/signoff/cx_pair
out=build/flat_timing
kit=build/kit/ihp-sg13g2
sdc=constraints/ceroxylon.sdc
threads=2
passed=0
failed=0

fail() {
  echo "FAIL $*"
  echo "flat_timing: $passed passed, $((failed + 1)) failed"
  exit 1
}

# OPTIONS
# --top and --pair name each level's sign-off folder. --replace NAME=FILE
# puts FILE in place of one input: top_netlist, pair_netlist, top_slow_spef,
# top_fast_spef, pair_slow_spef or pair_fast_spef.
declare -A replaced=()
while [ $# -gt 0 ]; do
  case $1 in
    --top|--pair|--out|--replace)
      [ $# -ge 2 ] || fail "$1 needs a value"
      case $1 in
        --top) top=$2 ;;
        --pair) pair=$2 ;;
        --out) out=$2 ;;
        --replace)
          name=${2%%=*}
          case $name in
            top_netlist|pair_netlist|top_slow_spef|top_fast_spef|pair_slow_spef|pair_fast_spef) ;;
            *) fail "--replace $2 does not name an input" ;;
          esac
          replaced[$name]=${2#*=}
          ;;
      esac
      shift 2
      ;;
    *)
      fail "unknown option $1 (use --top DIR, --pair DIR, --out DIR, --replace NAME=FILE)"
      ;;
  esac
done

input() {
  echo "${replaced[$1]:-$2}"
}

# The sign-off run names its parasitics by the corner's full name.
spef_name() {
  case $1 in
    slow) echo slow_1p08V_125C.spef ;;
    fast) echo fast_1p32V_m40C.spef ;;
  esac
}

# INPUTS
command -v sta >/dev/null || fail "sta is not on PATH"
top_netlist=$(input top_netlist "$top/layout/final.v")
pair_netlist=$(input pair_netlist "$pair/layout/final.v")
for file in "$top_netlist" "$pair_netlist" "$sdc" "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" "$kit/lib/RM_IHPSG13_2P_64x32_c2_slow_1p08V_125C.lib" \
    "$kit/lib/RM_IHPSG13_2P_64x32_c2_fast_1p32V_m55C.lib"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
for corner in slow fast; do
  for file in "$(input top_${corner}_spef "$top/parasitics/$(spef_name $corner)")" \
      "$(input pair_${corner}_spef "$pair/parasitics/$(spef_name $corner)")"; do
    [ -s "$file" ] || fail "$file is missing or empty"
  done
done
mkdir -p "$out"

# CORNERS
# Setup at the slow corner and hold at the fast one, each in a session of
# its own, so that no corner's delays reach the other's paths.
for corner in slow fast; do
  report=$out/$corner.rpt
  log=$out/$corner.log
  rm -f "$report" "$log"
  FLAT_CORNER=$corner FLAT_KIT=$kit FLAT_SDC=$sdc FLAT_REPORT=$report \
  FLAT_TOP_NETLIST=$top_netlist FLAT_PAIR_NETLIST=$pair_netlist \
  FLAT_TOP_SPEF=$(input top_${corner}_spef "$top/parasitics/$(spef_name $corner)") \
  FLAT_PAIR_SPEF=$(input pair_${corner}_spef "$pair/parasitics/$(spef_name $corner)") \
    timeout 3600 sta -no_init -threads $threads -exit scripts/flat_timing/flat_timing.tcl >"$log" 2>&1
  status=$?
  check=$(case $corner in slow) echo setup ;; fast) echo hold ;; esac)
  side=$(case $corner in slow) echo max ;; fast) echo min ;; esac)

  if [ $status -ne 0 ] || ! grep -q '^end of report' "$report" 2>/dev/null; then
    grep -m 5 -E '^(FAIL|Error)' "$log"
    [ $status -eq 124 ] && echo "FAIL $check $corner: sta timed out after an hour (log $log)"
    echo "FAIL $check $corner: sta ended with status $status and no whole report (log $log)"
    failed=$((failed + 1))
    continue
  fi

  slack=$(sed -n "s/^worst slack $side \([-+0-9.eE]*\)$/\1/p" "$report")
  total=$(sed -n "s/^tns $side \([-+0-9.eE]*\)$/\1/p" "$report")
  if ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ && $total =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL $check $corner: no worst slack or TNS in $report"
    failed=$((failed + 1))
    continue
  fi

  text="$check $corner: worst slack $slack ns, TNS $total ns (report $report)"
  if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
    echo "FAIL $text"
    failed=$((failed + 1))
  else
    echo "PASS $text"
    passed=$((passed + 1))
  fi
done

echo "flat_timing: $passed passed, $failed failed"
[ $failed -eq 0 ]
