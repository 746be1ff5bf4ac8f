#!/usr/bin/env bash
set -euo pipefail

design=$1
threads=$2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flow/$design
orfs=$work/orfs
results=$orfs/results/ihp-sg13g2/$design/base

# ORFS SYNTHESIS
# The calling make's flags must not reach the flow's own make.
mkdir -p "$work/reports"
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL TMPDIR=/tmp \
  make -C "${FLOW_HOME:?FLOW_HOME is not set}" \
    DESIGN_CONFIG="$root/flow/$design/config.mk" \
    WORK_HOME="$orfs" \
    NUM_CORES="$threads" \
    do-yosys-canonicalize do-yosys

cp "$orfs/reports/ihp-sg13g2/$design/base/synth_stat.txt" "$work/reports/synth_stat.txt"
cp "$results/1_2_yosys.v" "$work/synth.v"

# SOURCES
# The files that synthesis read, so that a change elsewhere in rtl/ leaves
# this design's netlist alone.
config=(DESIGN_CONFIG="$root/flow/$design/config.mk" WORK_HOME="$orfs")
{
  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s -C "$FLOW_HOME" "${config[@]}" print-VERILOG_FILES |
    sed 's/^VERILOG_FILES: //' | tr ' ' '\n'
  grep -o 'src "[^:"]*' "$results/1_1_yosys_canonicalize.rtlil" | sed 's/^src "//' |
    while read -r path; do realpath -m "$FLOW_HOME/$path"; done
} | grep -v '^$' | sort -u > "$work/synth.files"
