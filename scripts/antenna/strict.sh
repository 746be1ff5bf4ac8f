#!/usr/bin/env bash
set -euo pipefail

usage="usage: strict.sh --gds FILE --top CELL --out DIR [--odb FILE] [--block MASTER=FILE]... [--threads N] [--timeout SECONDS] [--list-only]"

fail() {
  echo "antenna_strict: FAIL $*" >&2
  exit 1
}

# OPTIONS
# --odb maps each flagged gate to its cell, pin and net. At the top, a
# gate inside a hardened block is looked up in that block's own database,
# given by --block. --list-only is for the flow's antenna round: a gate
# over the limit then only goes into the list, and the script fails only
# when the deck or its report could not be read.
gds=
top=
out=
odb=
blocks=()
threads=3
timeout=7200
list_only=0
while [[ $# -gt 0 ]]; do
  if [[ $1 == --list-only ]]; then
    list_only=1
    shift
    continue
  fi
  [[ $# -ge 2 ]] || fail "$1 needs a value ($usage)"
  case $1 in
    --gds) gds=$2 ;;
    --top) top=$2 ;;
    --out) out=$2 ;;
    --odb) odb=$2 ;;
    --block) blocks+=(--block "$2") ;;
    --threads) threads=$2 ;;
    --timeout) timeout=$2 ;;
    *) fail "unknown option $1 ($usage)" ;;
  esac
  shift 2
done
[[ -n $gds && -n $top && -n $out ]] || fail "$usage"

here=$(cd "$(dirname "$0")" && pwd)
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for tool in klayout python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -z $odb ]] || command -v openroad > /dev/null || fail "openroad is not installed"
for file in "$gds" "$deck_dir/antenna.drc" "$deck_dir/sg13g2_tech_default.json" ${odb:+"$odb"}; do
  [[ -s $file ]] || fail "missing $file"
done

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/{strict.drc,antenna.lyrdb,klayout.log,flagged.txt,gates.txt}

# STRICTER DECK
# The kit's deck counts a diode on the whole net, so a driver that only a
# higher metal joins protects the gate at every lower layer. The copy counts
# a diode on a layer's ratio only where that layer's connectivity reaches
# it. Each substitution is checked, so that a changed kit deck stops here.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
grep -q "put('has_diode', 0)" "$out/strict.drc" || fail "the diode flag was not replaced in the deck"
grep -q '{ "d" => diode, var =>' "$out/strict.drc" || fail "the layer ratios do not read the diode"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || fail "the layer ratios do not skip protected gates"
grep -q "^script_dir = '$deck_dir'" "$out/strict.drc" || fail "the deck's folder was not set"

# RUN
started=$(date +%s)
echo "antenna_strict: $gds ($top), log in $out/klayout.log"
status=0
timeout --kill-after=60 "$timeout" klayout -b -r "$out/strict.drc" \
  -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" -rd threads="$threads" \
  > "$out/klayout.log" 2>&1 || status=$?
minutes=$(( ($(date +%s) - started + 30) / 60 ))
if [[ $status -eq 124 || $status -eq 137 ]]; then
  fail "klayout did not finish within $timeout s"
elif [[ $status -ne 0 ]]; then
  tail -n 20 "$out/klayout.log" >&2
  fail "klayout stopped with status $status after $minutes min"
fi
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule"
[[ -s $out/antenna.lyrdb ]] || fail "klayout wrote no $out/antenna.lyrdb"
echo "antenna_strict: deck finished in $minutes min"

# REPORT
# The report is read inside OpenROAD's Python, which has the database
# reader, when a database is given.
report=(--lyrdb "$out/antenna.lyrdb" --top "$top" --table "$out/flagged.txt" --gates "$out/gates.txt"
  --cells "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
  --cells "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_64x32_c2.gds")
status=0
if [[ -n $odb ]]; then
  openroad -python -no_init -exit "$here/strict_report.py" --odb "$odb" "${blocks[@]}" "${report[@]}" || status=$?
else
  python3 "$here/strict_report.py" "${report[@]}" || status=$?
fi
if [[ $list_only -eq 1 ]]; then
  grep -q "gate shapes flagged" "$out/flagged.txt" 2> /dev/null || fail "the report was not read, see above"
  [[ -f $out/gates.txt ]] || fail "no list of gates was written"
  echo "antenna_strict: $(wc -l < "$out/gates.txt") gate pins listed in $out/gates.txt"
  exit 0
fi
exit $status
