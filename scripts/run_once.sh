#!/usr/bin/env bash
# usage: scripts/run_once.sh NAME RECORD INPUT... -- COMMAND...
# Runs COMMAND into RECORD/NAME.log and keeps its exit status in
# RECORD/NAME.status. A finished run is kept, and not run again, while the
# content of its inputs and the command stay the same, so that make can
# resume after an interruption. A sign-off run (COMMAND starting with
# "signoff run") also counts every file that its report lists as read.
set -euo pipefail

name=$1
record=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "${1:-}" = "--" ] || { echo "run_once.sh: no command for $name" >&2; exit 2; }
shift

report=""
if [ "${1:-}" = signoff ] && [ "${2:-}" = run ]; then
  report=build/signoff/$(basename "$3" .toml)/report.json
fi

digest() {
  {
    for input in "${inputs[@]}"; do
      [ -f "$input" ] || { echo "missing $input"; continue; }
      printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
    done
    if [ -n "$report" ]; then
      [ -f "$report" ] || echo "no report"
      { jq -r '.inputs // {} | keys[]' "$report" 2>/dev/null || echo "unread report"; } | while read -r path; do
        if [ -f "$path" ]; then
          printf '%s %s\n' "$(sha256sum < "$path" | cut -d' ' -f1)" "$path"
        else
          echo "missing $path"
        fi
      done
    fi
    printf 'command %s\n' "$*"
  } | sha256sum | cut -d' ' -f1
}

mkdir -p "$record"
exec 9> "$record/$name.lock"
flock 9
stamp=$record/$name.inputs
if [ -f "$stamp" ] && [ -f "$record/$name.status" ] && [ "$(cat "$stamp")" = "$(digest "$@")" ]; then
  echo "run_once.sh: $name is up to date (status $(cat "$record/$name.status"))"
  exit 0
fi

rm -f "$stamp" "$record/$name.status"
status=0
"$@" > "$record/$name.log" 2>&1 || status=$?
echo "$status" > "$record/$name.status"
digest "$@" > "$stamp"
