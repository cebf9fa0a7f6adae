#!/bin/bash
# four-state reset check of the synthesized partition in Icarus
# usage: scripts/four_state.sh NETLIST WORKDIR [PLUSARGS_FILE]
set -euo pipefail

netlist=$1
work=$2
plusargs=""
if [ $# -ge 3 ]; then
  plusargs=$(grep -v '^#' "$3" | tr '\n' ' ')
fi
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$work"

# the kit has behavioural models of the R flavour only, which the L and SL cells share
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"

iverilog -g2012 -o "$work/reset_x.vvp" -s rcm_port_reset_x_tb \
  tb/rcm_port_reset_x_tb.v "$work/netlist.v" \
  "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  models/fakeregfile_64x64.sv \
  models/fakeregfile_128x64.sv > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; exit 1; }

vvp -n "$work/reset_x.vvp" $plusargs | tee "$work/run.log"
grep -qx "FOUR-STATE PASS" "$work/run.log"
