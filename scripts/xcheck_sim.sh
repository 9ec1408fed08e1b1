#!/usr/bin/env bash
# usage: scripts/xcheck_sim.sh [plusarg ...]
# XCHECK_NETLIST=FILE runs the bench on that gate-level top with its shards
set -euo pipefail

out=${XCHECK_DIR:-build/checks/xcheck}
netlist=${XCHECK_NETLIST:-}
mkdir -p "$out"
mapfile -t rtl < <(jq -r '.files[]' designs/fpe_top.json)
bench=tb/fpe_xcheck_tb.sv
seconds=1200

if [[ -n $netlist ]]; then
  if [[ ! -f $netlist ]]; then
    echo "FAIL missing file $netlist"
    exit 1
  fi
  for arg in "$@"; do
    if [[ $arg == +skip_clear ]]; then
      echo "FAIL +skip_clear forces RTL signals that the netlist does not keep"
      exit 1
    fi
  done

  # cell models from the kit's Verilog
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  models=("$kit"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v "$kit/empty.v")
  for model in "${models[@]}"; do
    if [[ ! -f $model ]]; then
      echo "FAIL missing file $model"
      exit 1
    fi
  done

  # The kit models the RVT cells only. The LVT and SLVT cells have the same
  # functions, so the models are read again under their names. The kit's
  # flops and latches switch in the same step as their clock, and a flop
  # behind a deeper branch of the zero-delay clock tree would then take its
  # neighbour's new value, so each of their outputs is given 10 ps. The
  # bench's own clock gate stands in for ICGx1_ASAP7_75t_R, as on the RTL.
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(Q\|QN\), /\1buf #0.01 (\2, /' "${models[@]}"
  done | awk '/^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} /^endmodule/{skip=0}' > "$out/cells.v"
  if ! grep -q 'buf #0.01 (QN, ' "$out/cells.v" || grep -q '^module ICGx1_ASAP7_75t_R ' "$out/cells.v"; then
    echo "FAIL the kit's flop models are not in the form this script edits"
    exit 1
  fi

  # the bench without its forces on RTL signals
  grep -v 'force dut\.' tb/fpe_xcheck_tb.sv > "$out/fpe_xcheck_tb.sv"
  if grep -q 'dut\.' "$out/fpe_xcheck_tb.sv"; then
    grep -n 'dut\.' "$out/fpe_xcheck_tb.sv"
    echo "FAIL the bench reaches into the RTL"
    exit 1
  fi
  bench=$out/fpe_xcheck_tb.sv
  sources=(rtl/fpe_pkg.sv "$netlist" "$out/cells.v")

  # Without the core reset, unknowns reach every net and the gate-level run
  # goes on to the bench's 4 us limit, which took 19 minutes on the base top.
  seconds=3600
else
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
fi

iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s fpe_xcheck_tb \
  "${sources[@]}" rtl/macros/*.sv tb/ICGx1_ASAP7_75t_R.sv "$bench" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FAIL compile"; exit 1; }

# a run that ends without its verdict line fails
status=0
timeout "$seconds" vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [[ $status -ne 0 ]]; then
  echo "FAIL simulation stopped with status $status"
  exit 1
fi
grep -q '^XCHECK PASS$' "$out/run.log"
