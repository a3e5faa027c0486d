#!/usr/bin/env bash
# Proof that the reorder engine's row_changed and next_stored_any terms equal the comparisons that they stand
# for (next_row != s4_row and next_stored != 0), for every register state and every input: the registers are
# cut open into free inputs and SAT proves the kept wire terms_equal, which the RTL declares only under
# MLFR_REORDER_TERMS.
#   run.sh check WORK      prove it on rtl/mlfr_reorder.v
#   run.sh selftest WORK   the proof must fail on copies with one term of each changed
set -euo pipefail
mode=$1
work=$2
mkdir -p "$work"

prove() {
    local rtl=$1 log=$2
    cat > "$work/prove.ys" <<YS
read_verilog -sv -DMLFR_REORDER_TERMS $rtl
read_verilog -sv -lib rtl/mlfr_sram_64x64.v rtl/mlfr_sram_512x16.v
hierarchy -top mlfr_reorder
proc
chformal -remove
delete mlfr_reorder/u_window_odd mlfr_reorder/u_window_even mlfr_reorder/u_state
expose -evert-dff
opt_clean
select -assert-none t:\$dff t:\$adff t:\$sdff t:\$dffe t:\$adffe t:\$sdffe t:\$aldff t:\$mem* t:\$dlatch
select -assert-count 1 w:terms_equal
sat -verify -prove terms_equal 1 -set-def-inputs mlfr_reorder
YS
    yosys -q -l "$log" -s "$work/prove.ys" > /dev/null 2>&1
}

case $mode in
check)
    if prove rtl/mlfr_reorder.v "$work/prove.log" \
        && grep -q "SAT proof finished - no model found: SUCCESS" "$work/prove.log"; then
        echo "reorder terms: proved equal (row_changed, next_stored_any), see $work/prove.log"
    else
        echo "reorder terms: FAIL, the proof did not pass, see $work/prove.log"
        exit 1
    fi
    ;;
selftest)
    # each edit breaks one term; the proof must find a counterexample for each
    edits=(
        "s/|| (event_drop \&\& !row_drop_pending)/|| (event_drop)/"
        "s/(event_store || any_stored);/(any_stored);/"
    )
    failed=0
    for i in "${!edits[@]}"; do
        sed -e "${edits[$i]}" rtl/mlfr_reorder.v > "$work/broken_$i.v"
        if cmp -s rtl/mlfr_reorder.v "$work/broken_$i.v"; then
            echo "reorder terms self-test: FAIL, edit $i changed nothing"
            failed=1
        elif prove "$work/broken_$i.v" "$work/broken_$i.log"; then
            echo "reorder terms self-test: FAIL, the proof passed on broken copy $i"
            failed=1
        elif grep -q "SAT proof finished - model found: FAIL" "$work/broken_$i.log"; then
            echo "reorder terms self-test: broken copy $i rejected with a counterexample"
        else
            echo "reorder terms self-test: FAIL, copy $i stopped without a counterexample, see $work/broken_$i.log"
            failed=1
        fi
    done
    exit $failed
    ;;
*)
    echo "run.sh: mode $mode is not check or selftest"
    exit 2
    ;;
esac
