SIM_BUILD ?= build/sims
SCAN_NETLIST ?= build/mlfr_core/final.v
SCAN_CHAIN_REPORT ?= build/mlfr_core/reports/scan_chains.txt
FOUR_STATE_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-shift scan-shift-selftest four-state four-state-selftest four-state-gates four-state-gates-selftest \
	reorder-terms reorder-terms-selftest

# shift through every chain of the core netlist, in test mode
scan-shift:
	bash scripts/scan_shift/run.sh check $(SCAN_NETLIST) $(SIM_BUILD)/scan_shift $(SCAN_CHAIN_REPORT)

# edited copies of the same netlist, which the check must reject
scan-shift-selftest:
	bash scripts/scan_shift/run.sh selftest $(SCAN_NETLIST) $(SIM_BUILD)/scan_shift_selftest $(SCAN_CHAIN_REPORT)

# no control output unknown from reset on, on the chip's RTL
four-state:
	bash scripts/four_state/run.sh check $(SIM_BUILD)/four_state

four-state-selftest:
	bash scripts/four_state/run.sh selftest $(SIM_BUILD)/four_state_selftest

# the same bench with the core netlist inside the chip's RTL
four-state-gates:
	bash scripts/four_state/run.sh gates $(SIM_BUILD)/four_state_gates $(FOUR_STATE_NETLIST)

four-state-gates-selftest:
	bash scripts/four_state/run.sh gates-selftest $(SIM_BUILD)/four_state_gates_selftest $(FOUR_STATE_NETLIST)

# the reorder engine's row_changed and next_stored_any terms against the comparisons they stand for, for every
# register state and input
reorder-terms:
	bash scripts/reorder_terms/run.sh check $(SIM_BUILD)/reorder_terms

# copies with one term broken, which the proof must reject
reorder-terms-selftest:
	bash scripts/reorder_terms/run.sh selftest $(SIM_BUILD)/reorder_terms_selftest
