#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : scan shift simulation of the tile netlist
# ----------------------------------------------------------------------------
# The first argument names the netlist (default: the final one). The cell
# models are read from the kit's Liberty by Yosys, which leaves the clock
# gate out, so the project's own model of it stands in.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath "${1:-$root/build/kitale_tile/6_final.v}")
build="$root/build/scan"
lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
mkdir -p "$build"

[ -f "$netlist" ] || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }

# Cell models of each flavour in the netlist
libraries=""
for tag in $(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
  for file in "$lib_dir"/asap7sc7p5t_*_${tag}VT_TT_nldm_*.lib*; do
    case "$file" in
      *.gz) gunzip -c "$file" > "$build/$(basename "$file" .gz)"; libraries="$libraries $build/$(basename "$file" .gz)" ;;
      *)    libraries="$libraries $file" ;;
    esac
  done
done
[ -n "$libraries" ] || { echo "SCAN FAIL: no cell library found"; exit 1; }
commands=""
for file in $libraries; do
  commands="$commands read_liberty -ignore_miss_func $file;"
done
yosys -q -p "$commands write_verilog -noattr $build/cells.v" > "$build/yosys.log" 2>&1 \
  || { tail -n 20 "$build/yosys.log"; echo "SCAN FAIL: cell models"; exit 1; }

# Two chains of equal length over every scan flop
flops=$(grep -c '^ *SDFH' "$netlist" || true)
if [ "$flops" -eq 0 ] || [ $((flops % 2)) -ne 0 ]; then
  echo "SCAN FAIL: $flops scan flops do not make two chains of equal length"
  exit 1
fi
length=$((flops / 2))

# Verilator, since the event-driven simulators need too much memory for a
# netlist of this size. Memory is capped, so a runaway fails the check.
ulimit -v 24000000
rm -rf "$build/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift \
  "$root/tests/scan/scan_shift_tb.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
  "$build/cells.v" "$netlist" > "$build/verilator.log" 2>&1 \
  || { tail -n 20 "$build/verilator.log"; echo "SCAN FAIL: compile"; exit 1; }

"$build/obj/scan_shift" +chain_length=$length > "$build/scan.log" 2>&1 || true
grep "^SCAN" "$build/scan.log" | tail -n 12 | grep . || { tail -n 5 "$build/scan.log"; echo "SCAN FAIL: no verdict"; exit 1; }
grep -q "^SCAN PASS" "$build/scan.log"
