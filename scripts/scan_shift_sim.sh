#!/usr/bin/env bash
# usage: scripts/scan_shift_sim.sh NETLIST TOP CHAINS [CLOCK ...]
set -euo pipefail

netlist=$1
top=$2
chains=$3
shift 3
clocks=("${@:-core_clk}")
out=${SCAN_DIR:-build/checks/scan}/$top
max_chain=2000
cycles=$((max_chain + 300))
mkdir -p "$out"
if [[ ! -f $netlist ]]; then
  echo "FAIL missing file $netlist"
  exit 1
fi

# cell models from the kit's typical Liberty, read where they are
libs=(build/platform/lib/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib)
script=""
for lib in "${libs[@]}"; do
  [[ $lib == *250407* ]] && continue
  script+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null

# tap cells have no function
for flavour in L R SL; do
  echo "module TAPCELL_ASAP7_75t_$flavour; endmodule"
done >> "$out/cells.v"

# bench generated for this netlist
{
  echo '`timescale 1ns/1ps'
  echo "module scan_shift_tb;"
  echo "  localparam int CHAINS = $chains;"
  echo "  localparam int CYCLES = $cycles;"
  echo "  localparam int MAX_CHAIN = $max_chain;"
  echo "  logic clock = 1'b0;"
  echo "  logic [CHAINS-1:0] scan_in;"
  echo "  wire [CHAINS-1:0] scan_out;"
  echo "  logic [CHAINS-1:0] sent [CYCLES];"
  echo "  logic [CHAINS-1:0] seen [CYCLES];"
  echo "  always #5 clock = ~clock;"
  echo "  $top dut ("
  for clock in "${clocks[@]}"; do
    echo "    .$clock(clock),"
  done
  echo "    .scan_en(1'b1),"
  echo "    .test_mode(1'b1),"
  echo "    .scan_in(scan_in),"
  echo "    .scan_out(scan_out)"
  echo "  );"
  cat tb/fpe_scan_tb.svh
  echo "endmodule"
} > "$out/scan_shift_tb.sv"

iverilog -g2012 -o "$out/scan.vvp" -s scan_shift_tb "$out/scan_shift_tb.sv" "$netlist" "$out/cells.v" \
  rtl/macros/*.sv tb/ICGx1_ASAP7_75t_R.sv > "$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; echo "FAIL compile"; exit 1; }

# The top's forty chains took 1,699 s on an idle machine (release run 2) and
# ran past 1,800 s beside two top sign-off runs (release run 3), so the
# limit is three times the idle time.
status=0
timeout 5400 vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [[ $status -ne 0 ]]; then
  echo "FAIL simulation stopped with status $status"
  exit 1
fi
grep -q '^SCAN SHIFT PASS$' "$out/run.log"
