#!/usr/bin/env bash
# Touch-up of the routed top after its post-route passes, in rounds: the
# wires extracted in a session of their own (flow/eco_clock_slew.tcl), the
# endpoints short of the margins listed in one session a mode and corner as
# sign-off times them (flow/touchup_list.tcl), and their edits made and
# routed as a post-route ECO pass (flow/eco.tcl, ECO_PASS=touch). The stage
# ends when a round lists nothing, or after touch_rounds rounds with the
# endpoints that are left in OUTPUT.residual.txt, for sign-off to judge.
#
# usage: flow/touchup.sh FROM TO (databases in $OUT_DIR, without .odb)
set -euo pipefail
from=$1
to=$2
out=$OUT_DIR
threads=${NUM_CORES:-8}
openroad_run() { openroad -threads "$1" -no_init -no_splash -exit "${@:2}"; }
rounds=$(sed -n 's/^set touch_rounds \([0-9]*\)$/\1/p' flow/touchup.settings.tcl)
[ -n "$rounds" ] || { echo "touchup.sh: no touch_rounds in flow/touchup.settings.tcl" >&2; exit 1; }
rm -f "$out/$to.residual.txt"

round=1
while :; do
  ECO_FROM=$from openroad_run "$threads" flow/eco_clock_slew.tcl > "$out/${to}_r${round}_extract.log" 2>&1
  lists=()
  pids=()
  for mode in func shift; do
    for corner in ss tt ff; do
      list=$out/${to}_r$round.$mode.$corner.txt
      lists+=("$list")
      TOUCH_FROM=$from TOUCH_SPEF=$out/5_route_eco.in.spef TOUCH_MODE=$mode TOUCH_CORNER=$corner TOUCH_LIST=$list \
        openroad_run 2 flow/touchup_list.tcl > "${list%.txt}.log" 2>&1 &
      pids+=($!)
    done
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || { echo "touchup.sh: a listing session failed in round $round (logs $out/${to}_r$round.*.log)" >&2; exit 1; }
  done
  for list in "${lists[@]}"; do
    grep -q '^# touch-up list:' "$list" || { echo "touchup.sh: $list has no header" >&2; exit 1; }
    grep -h '^touch-up list' "${list%.txt}.log"
  done
  if ! grep -h -E '^(hold|setup|slew|skew) ' "${lists[@]}" > "$out/${to}_r$round.short.txt"; then
    echo "touch-up: round $round lists nothing short of the margins"
    cp "$out/$from.odb" "$out/$to.odb"
    exit 0
  fi
  echo "touch-up: round $round lists $(wc -l < "$out/${to}_r$round.short.txt") endpoint readings short of the margins"
  if [ "$round" -gt "$rounds" ]; then
    cp "$out/${to}_r$round.short.txt" "$out/$to.residual.txt"
    echo "touch-up: left after $rounds rounds (see $out/$to.residual.txt):"
    cat "$out/$to.residual.txt"
    cp "$out/$from.odb" "$out/$to.odb"
    exit 0
  fi
  ECO_PASS=touch TOUCH_ROUND=$round TOUCH_LISTS="${lists[*]}" ECO_CORNERS=ff ECO_FROM=$from ECO_TO=${to}_r$round ECO_DRIVERS= \
    openroad_run "$threads" flow/eco.tcl > "$out/${to}_r$round.log" 2>&1 || { tail -n 30 "$out/${to}_r$round.log"; exit 1; }
  grep -h '^touch-up round' "$out/${to}_r$round.log"
  from=${to}_r$round
  round=$((round + 1))
done
