#!/bin/sh
# ----------------------------------------------------------------------------
# tile_run.sh : build and run the tile smoke testbench
# ----------------------------------------------------------------------------
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_tile
mkdir -p "$build"

# Factor store model: the project's overwrite model where it exists
store=$root/tb/models/fakeram_256x128.v
if [ ! -f "$store" ]; then
    store=$root/tests/unit/tile_fakeram_256x128.sv
fi

for groups in 2 3; do
    verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
        -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-UNUSEDSIGNAL \
        --top-module tile_tb -GCONTEXT_GROUPS=$groups \
        -Mdir "$build/obj_cg$groups" -o tile_tb \
        "$root"/rtl/tile/*.sv "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$store" \
        "$root/tests/unit/tile_tb.sv" > "$build/build_cg$groups.log" 2>&1 \
        || { cat "$build/build_cg$groups.log"; exit 1; }
done

# With the argument "model" the elements and readout words are also compared
# with the reference model, bit for bit.
compare=
if [ "$1" = model ]; then
    compare=+model
fi

status=0
run() {
    groups=$1 tile=$2 seed=$3 gate=$4 pattern=${5:-random}
    vectors=$build/vectors_t${tile}_s${seed}_$pattern
    python3 "$root/tests/unit/tile_vectors.py" --tile "$tile" --seed "$seed" --pattern "$pattern" \
        --out "$vectors" > /dev/null
    log=$build/run_cg${groups}_t${tile}_s${seed}_g${gate}_$pattern.log
    if "$build/obj_cg$groups/tile_tb" +tile="$tile" +vectors="$vectors" +gate="$gate" $compare > "$log" 2>&1 \
        && grep -q '^PASS' "$log"; then
        echo "pass  groups $groups tile $tile seed $seed gate $gate $pattern"
    else
        echo "FAIL  groups $groups tile $tile seed $seed gate $gate $pattern ($log)"
        status=1
    fi
}

for tile in 0 1 3 4 6 7; do
    run 2 $tile 1 1
done
run 2 0 2 0
run 2 7 3 1
run 3 0 1 1
run 3 4 2 1
run 3 7 1 0
for tile in 0 3 4 7; do
    run 2 $tile 4 1 dense
done
run 3 0 5 1 dense
# Four-state runs
iverilog -g2012 -o "$build/tile_tb.vvp" -s tile_tb \
    "$root"/rtl/tile/*.sv "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$store" \
    "$root/tests/unit/tile_tb.sv" > "$build/build_icarus.log" 2>&1 \
    || { cat "$build/build_icarus.log"; exit 1; }
for vectors in t0_s4_dense t7_s1_random; do
    tile=$(echo $vectors | sed 's/t\([0-9]\).*/\1/')
    log=$build/run_icarus_$vectors.log
    if vvp -n "$build/tile_tb.vvp" +tile="$tile" +vectors="$build/vectors_$vectors" $compare > "$log" 2>&1 \
        && grep -q '^PASS' "$log"; then
        echo "pass  four-state tile $tile $vectors"
    else
        echo "FAIL  four-state tile $tile $vectors ($log)"
        status=1
    fi
done
exit $status
