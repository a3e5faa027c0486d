#!/bin/bash
set -eo pipefail

mode=$1
work=$2
netlist=$3
here=$(dirname "$0")
started=$(date +%s)

fail() {
    echo "four-state: FAIL $*"
    exit 1
}

for tool in python3 iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
[ -f design.json ] || fail "design.json is missing; run from the repository's root"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json has no file list"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v"
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    models="$models $sram/$macro.v"
done
for file in $rtl $cells $models "$here/four_state_tb.v" ${netlist:+"$netlist"}; do
    [ -f "$file" ] || fail "$file is missing"
done
case $mode in
    gates|gates-selftest) [ -n "$netlist" ] || fail "$mode needs a netlist" ;;
esac
rm -rf "$work"
mkdir -p "$work"
echo "four-state: $(iverilog -V 2>&1 | head -1)"

# the kit's SRAM views need FUNCTIONAL in a simulator without timing checks
simulate() {
    local name=$1
    shift
    iverilog -g2012 -DFUNCTIONAL "$@" -s four_state_tb -o "$work/$name.vvp" "$here/four_state_tb.v" $sources $cells $models > "$work/$name.compile.log" 2>&1 \
        || { grep -v "sorry: ifnone" "$work/$name.compile.log" | head -5; fail "iverilog could not compile $name, see $work/$name.compile.log"; }
    set +e
    vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
    status=$?
    set -e
    grep "^four-state:" "$work/$name.log" || true
    return $status
}

# the chip's RTL around the core netlist; flop outputs get 0.1 ns, because with zero-delay clock buffers a flop
# behind a deeper buffer would otherwise sample the new value of its neighbour
gates() {
    sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
        -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$work/cells.v"
    [ "$(grep -c 'buf #0.1 (Q, int_fwire_IQ)' "$work/cells.v")" -gt 10 ] || fail "the flop outputs of the kit's cell models were not found"
    cells=$work/cells.v
    sources="rtl/mlfr_chip.v $1"
}

case $mode in
check)
    sources=$rtl
    simulate chip || fail "the chip simulation failed (exit $status), see $work/chip.log"
    grep -q "^four-state: PASS " "$work/chip.log" || fail "no result line in $work/chip.log"
    ;;

# a copy of the RTL whose eg_clk toggle keeps its value in reset, so that it never leaves X
selftest)
    mkdir -p "$work/rtl"
    cp $rtl "$work/rtl/"
    python3 - "$work/rtl/mlfr_clocks.v" <<'EDIT'
import sys
path = sys.argv[1]
text = open(path).read()
reset = "            forward_toggle <= 1'b1;\n"
if text.count(reset) != 1:
    sys.exit("four-state: FAIL the reset of forward_toggle was not found in mlfr_clocks.v")
held = "`ifdef FOUR_STATE_NO_RESET\n            forward_toggle <= forward_toggle;\n`else\n" + reset + "`endif\n"
open(path, "w").write(text.replace(reset, held))
EDIT
    sources=$(for file in $rtl; do echo "$work/rtl/$(basename $file)"; done)
    simulate unedited || fail "selftest: the copy without the define failed, see $work/unedited.log"
    if simulate no_reset -DFOUR_STATE_NO_RESET; then
        fail "selftest: the build whose eg_clk register has no reset passed"
    fi
    grep -q "^four-state: FAIL eg_clk bit 0 is x" "$work/no_reset.log" || fail "selftest: the build without the reset failed for another reason, see $work/no_reset.log"
    echo "four-state-selftest: PASS, the build without the eg_clk reset was rejected"
    ;;

gates)
    gates "$netlist"
    simulate netlist -DFOUR_STATE_GATES -Pfour_state_tb.CHECK_SCAN_OUT=0 || fail "the netlist simulation failed (exit $status), see $work/netlist.log"
    grep -q "^four-state: PASS " "$work/netlist.log" || fail "no result line in $work/netlist.log"
    ;;

# the netlist with the RESET_B of the flop behind eg_clk tied high
gates-selftest)
    command -v yosys > /dev/null || fail "yosys is not installed"
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/liberty_cells.v" > "$work/yosys.log" 2>&1 \
        || fail "yosys could not read the cell Liberty, see $work/yosys.log"
    python3 "$here/../scan_shift/netlist.py" mutate --netlist "$netlist" --models "$work/liberty_cells.v" $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v "$here/../scan_shift/clock_gates.v" \
        --mutation unreset --output "$work/unreset.v" || fail "selftest: the netlist could not be edited"
    gates "$work/unreset.v"
    if simulate unreset -DFOUR_STATE_GATES -Pfour_state_tb.CHECK_SCAN_OUT=0; then
        fail "selftest: the netlist whose eg_clk flop has no reset passed"
    fi
    grep -q "^four-state: FAIL eg_clk bit 0 is x" "$work/unreset.log" || fail "selftest: the netlist without the reset failed for another reason, see $work/unreset.log"
    echo "four-state-selftest: PASS, the netlist without the eg_clk reset was rejected"
    ;;

*)
    fail "unknown mode $mode"
    ;;
esac
echo "four-state: done in $(( $(date +%s) - started )) s"
