#!/bin/bash
set -eo pipefail

mode=$1
netlist=$2
work=$3
stitch_report=$4
here=$(dirname "$0")
started=$(date +%s)

fail() {
    echo "scan-shift: FAIL $*"
    exit 1
}

for tool in python3 yosys verilator; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macro_libs=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist; do
    macro_libs="$macro_libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
for file in "$netlist" $cell_lib $macro_libs ${stitch_report:+"$stitch_report"}; do
    [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work/models"

# cell models from Liberty; the macros are empty shells, because shift never reads them
yosys -q -l "$work/models.log" -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $work/models/cells.v; design -reset; read_liberty -lib $macro_libs; write_verilog -noattr -blackboxes $work/models/macros.v" > /dev/null \
    || fail "yosys could not read the Liberty views, see $work/models.log"
models="$work/models/cells.v $work/models/macros.v $here/clock_gates.v"

analyse() {
    python3 "$here/netlist.py" analyse --netlist "$1" --models $models ${stitch_report:+--stitch-report "$stitch_report"} --params "$2/scan_shift_params.svh" --report "$2/chains.txt" --simulated "$2/simulated.v"
}

# the bench reads the copy that analyse wrote, without the cells that have no outputs
simulate() {
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH -Wno-MULTIDRIVEN -fno-dfg \
        --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --output-split 5000 \
        --top-module scan_shift_tb -I"$1" --Mdir "$1/obj" -o simv "$here/scan_shift_tb.sv" "$1/simulated.v" $models > "$1/verilate.log" 2>&1 \
        || { grep -m 5 "%Error" "$1/verilate.log"; fail "verilator could not build the bench, see $1/verilate.log"; }
    set +e
    "$1/obj/simv" +verilator+rand+reset+2 +verilator+seed+1 > "$1/sim.log" 2>&1
    status=$?
    set -e
    grep "^scan-shift:" "$1/sim.log" || true
    return $status
}

if [ "$mode" = check ]; then
    analyse "$netlist" "$work"
    simulate "$work" || fail "the shift simulation failed (exit $status), see $work/sim.log"
    grep -q "^scan-shift: PASS " "$work/sim.log" || fail "no result line in $work/sim.log"
    echo "scan-shift: done in $(( $(date +%s) - started )) s, chains in $work/chains.txt"
    exit 0
fi

# selftest: each bad netlist must be rejected, and for the reason its edit implies
[ "$mode" = selftest ] || fail "unknown mode $mode"
mkdir -p "$work/swap" "$work/edits"
python3 "$here/netlist.py" mutate --netlist "$netlist" --models $models --mutation swap --output "$work/swap/netlist.v"
if analyse "$work/swap/netlist.v" "$work/swap" > "$work/swap/analyse.log" 2>&1; then
    fail "selftest: the netlist with two SCD pins swapped was accepted"
fi
cat "$work/swap/analyse.log"
grep -q "scan-shift: FAIL .*\(stops\|loop\|on no chain\|lengths\)" "$work/swap/analyse.log" || fail "selftest: the swapped netlist failed for another reason"

python3 "$here/netlist.py" mutate --netlist "$netlist" --models $models --mutation cut reset hold --output "$work/edits/netlist.v"
analyse "$work/edits/netlist.v" "$work/edits" || fail "selftest: the edited netlist should trace, the simulation has to find its faults"
if simulate "$work/edits"; then
    fail "selftest: the edited netlist passed the shift simulation"
fi
for expected in "FAIL chain 1: [0-9]* of [0-9]* bits differ" "FAIL reset pin net .* went low during the shift" "FAIL reset control flop .* never took 1"; do
    grep -q "scan-shift: $expected" "$work/edits/sim.log" || fail "selftest: no '$expected' in $work/edits/sim.log"
done
echo "scan-shift-selftest: PASS, every bad netlist was rejected, done in $(( $(date +%s) - started )) s"
