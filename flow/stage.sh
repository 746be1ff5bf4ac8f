#!/usr/bin/env bash
set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 1 ]] || { echo "stage $name: no command given" >&2; exit 1; }
shift

# An input written @LIST stands for the files named in LIST, which the
# command itself may write (synthesis records the sources that it read). A
# listed file that has gone changes the hash instead of stopping the stage.
digest() {
  local input listed
  {
    printf '%s\n' "$*"
    for input in "${inputs[@]}"; do
      if [[ $input == @* ]]; then
        [[ -f ${input#@} ]] || continue
        while read -r listed; do
          if [[ -f $listed ]]; then
            sha256sum "$listed"
          else
            echo "missing $listed"
          fi
        done < "${input#@}"
      else
        sha256sum "$input"
      fi
    done
    env | grep '^FLOW_' | LC_ALL=C sort || true
  } | sha256sum | cut -d' ' -f1
}

for input in "${inputs[@]}"; do
  [[ $input == @* || -f $input ]] || { echo "stage $name: missing input $input" >&2; exit 1; }
done

# CONTENT HASH
# The stamp covers the command, the content of every input and the FLOW_
# variables, so a touched file with the same content reruns nothing.
stamp=$output.sha256
before=$(digest "$@")

if [[ -f $output && -f $stamp && $(cat "$stamp") == "$before" ]]; then
  echo "$name: up to date"
  exit 0
fi

# RUN
logs=$(dirname "$output")/logs
mkdir -p "$logs"
rm -f "$stamp" "$output"
echo "$name: running, log in $logs/$name.log"
if ! "$@" > "$logs/$name.log" 2>&1; then
  tail -n 30 "$logs/$name.log" >&2
  echo "$name: failed, see $logs/$name.log" >&2
  exit 1
fi
[[ -f $output ]] || { echo "$name: $output was not written" >&2; exit 1; }
digest "$@" > "$stamp"
echo "$name: done"
