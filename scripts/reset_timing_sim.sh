#!/usr/bin/env bash
# usage: scripts/reset_timing_sim.sh [RTL_FOLDER]
# RESET_TIMING_DELAYS lists core:host distribution delays in ps, one run each
set -euo pipefail

source_rtl=${1:-rtl}
out=${RESET_TIMING_DIR:-build/checks/reset_timing}
delays=${RESET_TIMING_DELAYS:-20:20 615:980 1210:1960}
seconds=900
mkdir -p "$out"
rm -rf "$out/rtl"
cp -r "$source_rtl" "$out/rtl"
mapfile -t rtl < <(jq -r '.files[]' designs/fpe_top.json | sed "s#^rtl/#$out/rtl/#")
for file in "${rtl[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL missing file $file"
    exit 1
  fi
done

# The delay model: each synchronizer's register copy reaches the registers
# after delays that the bench sets per instance, one for the assertion and
# one for the release, so that a change lands where that path's constraint
# lets it land in the cycle.
sync=$out/rtl/fpe_reset_sync.sv
sed -i -e 's/^\(\s*\)assign reset_out_n = \(.*\);$/\1real assertion_delay = 0.0;\n\1real release_delay = 0.0;\n\1logic reset_register_n;\n\1assign reset_register_n = \2;\n\1always @(reset_register_n) reset_out_n <= #(reset_register_n ? release_delay : assertion_delay) reset_register_n;/' "$sync"
if [[ $(grep -c 'reset_out_n <= #(reset_register_n ? release_delay : assertion_delay)' "$sync") -ne 1 ]]; then
  echo "FAIL $sync does not have the one reset_out_n assignment that this script delays"
  exit 1
fi

# the modules that Icarus cannot elaborate, written back as plain Verilog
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

# the bench's probe of the shard hash needs fpe_hash itself
yosys -q -l "$out/fpe_hash.yosys.log" -p "read_slang --top fpe_hash ${rtl[*]}; proc; \
  write_verilog -noattr $out/fpe_hash.v" > /dev/null
sources+=("$out/fpe_hash.v")

# every module in nanoseconds, as the delays are
echo '`timescale 1ns/1ps' > "$out/timescale.v"
iverilog -g2012 -gno-assertions -o "$out/reset_timing.vvp" -s fpe_reset_timing_tb "$out/timescale.v" \
  "${sources[@]}" rtl/macros/*.sv tb/ICGx1_ASAP7_75t_R.sv tb/fpe_reset_timing_tb.sv \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FAIL compile"; exit 1; }

# one run per pair of delays, each ending in its verdict line
pids=()
for pair in $delays; do
  core=${pair%%:*}
  host=${pair##*:}
  timeout "$seconds" vvp -n "$out/reset_timing.vvp" +core_delay_ps="$core" +host_delay_ps="$host" \
    > "$out/run_${core}_${host}.log" 2>&1 &
  pids+=($!)
done
status=0
index=0
for pair in $delays; do
  core=${pair%%:*}
  host=${pair##*:}
  log=$out/run_${core}_${host}.log
  run=0
  wait "${pids[$index]}" || run=$?
  index=$((index + 1))
  grep -E '^(FAIL|SCENARIO|core delay)' "$log" || true
  if [[ $run -ne 0 ]]; then
    echo "FAIL run with delays $core and $host ps stopped with status $run"
    status=1
  elif ! grep -q '^RESET TIMING PASS$' "$log"; then
    echo "FAIL run with delays $core and $host ps"
    status=1
  fi
done
if [[ $status -eq 0 ]]; then
  echo "RESET TIMING PASS"
else
  echo "RESET TIMING FAIL"
fi
exit $status
