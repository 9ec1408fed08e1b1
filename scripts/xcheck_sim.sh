#!/usr/bin/env bash
# usage: scripts/xcheck_sim.sh [plusarg ...]
set -euo pipefail

out=${XCHECK_DIR:-build/checks/xcheck}
mkdir -p "$out"
mapfile -t rtl < <(jq -r '.files[]' designs/fpe_top.json)

# Icarus 13 cannot elaborate these modules (struct member part selects,
# variable indices into two-dimensional packed arrays, a packed array
# parameter in the hash). Each is elaborated by slang on its own and written
# back as plain Verilog, which keeps its flops and clock gates. The mux trees
# of that form pass an unknown select on as unknown, so the check stays at
# least as strict there.
translated=(fpe_lane fpe_arbiter fpe_verdict_return)
for module in "${translated[@]}"; do
  yosys -q -l "$out/$module.yosys.log" -p "read_slang --ignore-assertions --top $module \
    --blackboxed-module ICGx1_ASAP7_75t_R ${rtl[*]} tb/ICGx1_ASAP7_75t_R.sv; proc; \
    write_verilog -noattr $out/$module.v" > /dev/null
done

sources=()
for file in "${rtl[@]}"; do
  case $(basename "$file" .sv) in
    fpe_lane|fpe_arbiter|fpe_verdict_return|fpe_hash) ;;
    *) sources+=("$file") ;;
  esac
done
for module in "${translated[@]}"; do
  sources+=("$out/$module.v")
done

iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s fpe_xcheck_tb \
  "${sources[@]}" rtl/macros/*.sv tb/ICGx1_ASAP7_75t_R.sv tb/fpe_xcheck_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FAIL compile"; exit 1; }

# a run that ends without its verdict line fails
status=0
timeout 1200 vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [[ $status -ne 0 ]]; then
  echo "FAIL simulation stopped with status $status"
  exit 1
fi
grep -q '^XCHECK PASS$' "$out/run.log"
