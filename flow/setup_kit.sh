#!/usr/bin/env bash
set -euo pipefail

# INPUTS
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram
kit=$root/build/kit
copy=$kit/ihp-sg13g2
stamp=$kit/ihp-sg13g2.sha256

macro=RM_IHPSG13_2P_64x32_c2
withdrawn=RM_IHPSG13_2P_256x32_c2_bm_bist

views=(
  "lef/$macro.lef"
  "gds/$macro.gds"
  "cdl/$macro.cdl"
  "lib/${macro}_slow_1p08V_125C.lib"
  "lib/${macro}_typ_1p20V_25C.lib"
  "lib/${macro}_fast_1p32V_m55C.lib"
  "verilog/$macro.v"
  "verilog/RM_IHPSG13_2P_core_behavioral_ideal.v"
)

for view in "${views[@]}"; do
  [[ -f $sram/$view ]] || { echo "setup_kit: missing $sram/$view" >&2; exit 1; }
done
[[ -f $platform/config.mk ]] || { echo "setup_kit: missing $platform/config.mk" >&2; exit 1; }

# CONTENT HASH
# The platform's maintenance script lists every kit macro, the withdrawn one
# too, and the flow never runs it, so it stays out of the copy.
kept_files() {
  (cd "$platform" && find . -type f ! -name "*$withdrawn*" ! -name sg13g2_update.py | LC_ALL=C sort)
}

digest=$(
  {
    sha256sum "$0"
    (cd "$platform" && kept_files | xargs -d '\n' sha256sum)
    find "$platform" -type l -printf '%P -> %l\n' | LC_ALL=C sort
    (cd "$sram" && sha256sum "${views[@]}")
  } | sha256sum | cut -d' ' -f1
)

if [[ -f $stamp && -d $copy && $(cat "$stamp") == "$digest" ]]; then
  echo "setup_kit: $copy is up to date"
  exit 0
fi

# COPY
mkdir -p "$kit"
staging=$(mktemp -d "$kit/.ihp-sg13g2.XXXXXX")
trap 'rm -rf "$staging"' EXIT

(cd "$platform" && kept_files | xargs -d '\n' cp --parents -p -t "$staging")
(cd "$platform" && find . -type l -exec cp -P --parents -t "$staging" {} +)

for view in "${views[@]}"; do
  cp -p "$sram/$view" "$staging/$view"
done

# WITHDRAWN MACRO
# A name or a mention anywhere in the copy stops the set-up before the copy
# replaces the previous one.
found=$( (find "$staging" -iname "*$withdrawn*"; grep -rl -- "$withdrawn" "$staging" || true) | sort -u)
if [[ -n $found ]]; then
  echo "setup_kit: $withdrawn is still present in the copy:" >&2
  echo "$found" >&2
  exit 1
fi

for view in "${views[@]}"; do
  [[ -s $staging/$view ]] || { echo "setup_kit: $view was not copied" >&2; exit 1; }
done

rm -rf "$copy" "$stamp"
mv "$staging" "$copy"
trap - EXIT
echo "$digest" > "$stamp"
echo "setup_kit: built $copy"
