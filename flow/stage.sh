#!/usr/bin/env bash
# usage: flow/stage.sh OUTPUT INPUT... -- COMMAND...
set -euo pipefail

output=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "stage.sh: no command for $output" >&2; exit 2; }
shift

for input in "${inputs[@]}"; do
  [ -f "$input" ] || { echo "stage.sh: missing input $input for $output" >&2; exit 1; }
done

digest=$( {
  for input in "${inputs[@]}"; do
    printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
  done
  printf 'command %s\n' "$*"
  yosys -V
  openroad -version 2>/dev/null | head -n 1
} | sha256sum | cut -d' ' -f1)

# One make at a time works on an output: a second one waits here and then
# finds the stage up to date.
mkdir -p "$(dirname "$output")"
exec 9> "$output.lock"
flock 9

# the stage is redone when the content of its inputs, its command or a tool changes
stamp=$output.inputs
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "stage.sh: $output is up to date"
  exit 0
fi

mkdir -p "$(dirname "$output")"
rm -f "$stamp"
log=${output%.*}.log
# a GDS shares its stem with the database it streams
[[ $output == *.gds ]] && log=${output%.*}.stream.log
echo "stage.sh: making $output (log $log)"
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "stage.sh: $output failed, see $log" >&2
  exit 1
fi
[ -f "$output" ] || { echo "stage.sh: the command left no $output" >&2; exit 1; }
echo "$digest" > "$stamp"
