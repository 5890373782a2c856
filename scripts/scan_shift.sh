#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_shift.sh  Scan shift simulation of a flow database
# ------------------------------------------------------------------

# Usage: scripts/scan_shift.sh [database]. SCAN_CHAINS names another
# chain list, SCAN_SEED another pattern and start state, and
# SCAN_SIM=icarus selects the four-state simulator. SCAN_RESULTS names
# another results folder (the derivative's).

set -euo pipefail

root=$(realpath "$(dirname "$0")/..")
results=${SCAN_RESULTS:-$root/build/flow/results/asap7/noctule_wcp/base}
odb=$(realpath -ms "${1:-$results/3_place.odb}")
chains=$(realpath -ms "${SCAN_CHAINS:-$results/scan_chains.txt}")
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
seed=${SCAN_SEED:-1}
simulator=${SCAN_SIM:-verilator}

cd $root
out=build/scan
mkdir -p $out
rm -f $out/scan_shift.log

# A tool that stops is a failed check.
step=start
trap 'grep -qs "^SCAN FAIL" $out/scan_shift.log || echo "SCAN FAIL at step: $step"' ERR

# ==================================================================
# Netlist and stage probes
# ==================================================================

step=netlist
SCAN_ODB=$odb SCAN_CHAINS=$chains SCAN_DIR=$out \
  openroad -no_splash -no_init -threads 1 -exit scripts/scan_shift.tcl

# ==================================================================
# Cell models
# ==================================================================

# The clock gate has no function in Liberty, so models/ holds its own.
step=cells
libraries=""
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    for file in $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*; do
      libraries+="read_liberty -ignore_miss_func $file; "
    done
  done
done
yosys -q -p "$libraries write_verilog -noattr $out/cells.v"

# ==================================================================
# Build
# ==================================================================

sources=(
  $out/cells.v
  models/ICGx2_ASAP7_75t_R.v models/fakeram_256x64.v models/fakeram7_64x256.v
  $out/noctule_wcp.v
  tests/scan/noctule_wcp_scan_tb.sv
)

# Verilator has two states, so every register starts at a random value,
# and a stage or output that keeps it breaks the pattern. Icarus runs the
# same testbench in four states, but takes minutes where Verilator takes
# a second.
step=build
case $simulator in
  verilator)
    # The run takes a second, so the C++ is built without optimization.
    # The clock tree's dummy loads leave their outputs open.
    verilator --binary -j 2 --timescale 1ns/1ps \
      --top-module noctule_wcp_scan_tb \
      --x-assign unique --x-initial unique -Wno-PINMISSING \
      -MAKEFLAGS OPT_FAST=-O0 \
      -I$out -Mdir $out/obj -o scan_sim "${sources[@]}"
    run=($out/obj/scan_sim +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed)
    ;;
  icarus)
    iverilog -g2012 -s noctule_wcp_scan_tb -I$out -o $out/scan_shift.vvp "${sources[@]}"
    run=(vvp -n $out/scan_shift.vvp +seed=$seed)
    ;;
  *)
    echo "No simulator $simulator"
    false
    ;;
esac

# ==================================================================
# Shift
# ==================================================================

step=simulation
timeout 1800 "${run[@]}" | tee $out/scan_shift.log
grep -q '^SCAN PASS' $out/scan_shift.log
