#!/bin/sh
# ----------------------------------------------------------------------------
# func_scan_in.sh : proof that func mode reads no scan input
# ----------------------------------------------------------------------------
# The top's functional constraints give paths from the scan_in ports a
# second period for setup. They may, because in func mode scan_enable and
# test_mode are 0 and then no register takes a value from scan_in. This
# script shows it on the final netlists of both levels:
#
#   1. kitale_tile: its netlist, with every cell replaced by the function
#      that the kit's Liberty gives it (flip-flops and latches included),
#      scan_enable and test_mode tied to 0, and the logic folded by Yosys's
#      constant propagation and then reduced by ABC (the scan flop's
#      next state, (!D & !SE) | (!D & !SI) | (SE & !SI), still names SI
#      after constant propagation alone). No cell may still read scan_in.
#   2. kitale_ice: the same with the tiles and SRAMs as black boxes. scan_in
#      may then reach only the tiles' scan_in pins, and every tile's
#      scan_enable and test_mode pin must have folded to 0, so that step 1
#      holds inside each tile.
#
# Folding and ABC's reduction are sound (each replaces logic by logic of the
# same function),
# so a clean result is a proof. A cell left reading scan_in fails the check
# even where a finer proof might clear it.
#
# The first argument names the top netlist and the second the tile netlist
# (default: the final ones). FUNC_SCAN_IN_BUILD moves the work folder.

set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
top=$(realpath -m "${1:-$root/build/kitale_ice/6_final.v}")
tile=$(realpath -m "${2:-$root/build/kitale_tile/6_final.v}")
build=$(realpath -m "${FUNC_SCAN_IN_BUILD:-$root/build/func_scan_in}")
lib_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM"
mkdir -p "$build"

for file in "$top" "$tile" "$root/tb/models/fakeram_256x128.v"; do
  [ -f "$file" ] || { echo "FUNC SCAN_IN FAIL: no file $file"; exit 1; }
done
cp "$top" "$build/kitale_ice.v"
cp "$tile" "$build/kitale_tile.v"
echo "top netlist  $top"
echo "tile netlist $tile"

# Cell functions from the kit's typical Liberty, for each Vt the netlists use
libraries=""
for tag in $(cat "$build/kitale_ice.v" "$build/kitale_tile.v" | grep -o '_ASAP7_75t_[A-Z]*\b' | sort -u | sed 's/_ASAP7_75t_//'); do
  for file in "$lib_dir"/asap7sc7p5t_*_${tag}VT_TT_nldm_*.lib*; do
    case "$file" in
      *.gz) gunzip -c "$file" > "$build/$(basename "$file" .gz)"; libraries="$libraries $build/$(basename "$file" .gz)" ;;
      *)    libraries="$libraries $file" ;;
    esac
  done
done
[ -n "$libraries" ] || { echo "FUNC SCAN_IN FAIL: no cell library found"; exit 1; }
liberty=""
for file in $libraries; do
  liberty="$liberty read_liberty -ignore_miss_func $file;"
done

# A cell whose Liberty gives no function would leave its outputs undriven
# and could hide a path: 'check -assert' after flattening fails on any
# undriven wire that a cell reads.
#
# The clock gate has no function in Liberty: it stands as a black box with
# its ports, which pass only clocks.
printf '(* blackbox *)\nmodule ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' \
  > "$build/clock_gate_ports.v"

# Ties scan_enable and test_mode to 0, folds constants and writes the result.
fold="delete -port w:scan_enable w:test_mode; \
  connect -nounset -set scan_enable 1'b0; connect -nounset -set test_mode 1'b0; \
  opt -full -purge; abc; opt -full -purge; opt_clean -purge"

status=0

# ----------------------------------------------------------------------------
# 1. kitale_tile
# ----------------------------------------------------------------------------

# Cells without a function (the clock gate) fail hierarchy as missing
# modules unless the black box comes first.
yosys -q -p "read_verilog -lib $build/clock_gate_ports.v; $liberty \
  read_verilog $build/kitale_tile.v; hierarchy -top kitale_tile; flatten; \
  check -assert; $fold; write_json $build/tile_folded.json; stat" > "$build/yosys_tile.log" 2>&1 \
  || { tail -n 20 "$build/yosys_tile.log"; echo "FUNC SCAN_IN FAIL: tile netlist not folded"; exit 1; }

# ----------------------------------------------------------------------------
# 2. kitale_ice
# ----------------------------------------------------------------------------

yosys -q -p "read_verilog -lib $build/clock_gate_ports.v; $liberty \
  read_verilog -lib $root/tb/models/fakeram_256x128.v; \
  read_verilog -lib $build/kitale_tile.v; \
  read_verilog $build/kitale_ice.v; hierarchy -top kitale_ice; flatten; \
  check -assert; $fold; write_json $build/top_folded.json; stat" > "$build/yosys_top.log" 2>&1 \
  || { tail -n 20 "$build/yosys_top.log"; echo "FUNC SCAN_IN FAIL: top netlist not folded"; exit 1; }

python3 "$root/tests/scan/func_scan_in.py" "$build/tile_folded.json" "$build/top_folded.json" || status=1
rm -f "$build"/*.json
exit $status
