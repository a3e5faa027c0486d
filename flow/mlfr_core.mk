CORE_BUILD ?= build/mlfr_core
CORE_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mlfr_core.json"))["files"]))')
CORE_FLOW := flow/mlfr_core
CORE_SCRIPTS := flow/common/kit.tcl flow/common/open.tcl $(CORE_FLOW)/settings.tcl
CORE_SDC := constraints/mlfr_core.func.sdc constraints/mlfr_core.shift.sdc
CORE_ENV = CORE_BUILD=$(CORE_BUILD) CORE_RTL_FILES="$(CORE_RTL_FILES)"

# a stage's log stays under build/; on a failure its reasons are printed
define core_run
	@mkdir -p $(CORE_BUILD)/logs
	@echo "mlfr_core: $(1)"
	@$(CORE_ENV) $(2) > $(CORE_BUILD)/logs/$(1).log 2>&1 || \
		{ grep -h "FLOW FAIL\|ERROR\|^Error\|^MISS" $(CORE_BUILD)/logs/$(1).log; \
		  echo "mlfr_core: $(1) failed, see $(CORE_BUILD)/logs/$(1).log"; exit 1; }
	@grep -h "^FLOW\|^synth:\|^stitch:\|^check_setup:\|^floorplan:\|^parasitics:" $(CORE_BUILD)/logs/$(1).log || true
endef

.PHONY: core-synth core-scan core-floorplan core-pdn core-gpl core-place core-cts core-hold core-grt core-route core-eco core-eco2 core-eco3 core-final core-parasitics core-gds core-check core-budgets core-clean

core-synth: $(CORE_BUILD)/synth.v
core-scan: $(CORE_BUILD)/scan.odb
core-floorplan: $(CORE_BUILD)/floorplan.odb
core-pdn: $(CORE_BUILD)/pdn.odb
core-gpl: $(CORE_BUILD)/gpl.checked
core-place: $(CORE_BUILD)/place.odb
core-cts: $(CORE_BUILD)/cts.odb
core-hold: $(CORE_BUILD)/hold.odb
core-grt: $(CORE_BUILD)/grt.odb
core-route: $(CORE_BUILD)/route.odb
core-final: $(CORE_BUILD)/final.odb
core-gds: $(CORE_BUILD)/final.gds

$(CORE_BUILD)/synth.v: $(CORE_RTL_FILES) $(CORE_FLOW)/synth.tcl $(CORE_SCRIPTS)
	$(call core_run,synth,yosys -c $(CORE_FLOW)/synth.tcl)

$(CORE_BUILD)/scan.odb: $(CORE_BUILD)/synth.v $(CORE_FLOW)/scan.tcl
	$(call core_run,scan,openroad -no_init -exit $(CORE_FLOW)/scan.tcl)

$(CORE_BUILD)/floorplan.odb: $(CORE_BUILD)/scan.odb $(CORE_FLOW)/floorplan.tcl $(CORE_FLOW)/macros.tcl $(CORE_FLOW)/pins.tcl $(CORE_SDC)
	$(call core_run,floorplan,openroad -no_init -exit $(CORE_FLOW)/floorplan.tcl)

$(CORE_BUILD)/pdn.odb: $(CORE_BUILD)/floorplan.odb $(CORE_FLOW)/pdn.tcl
	$(call core_run,pdn,openroad -no_init -exit $(CORE_FLOW)/pdn.tcl)

$(CORE_BUILD)/gpl.odb: $(CORE_BUILD)/pdn.odb $(CORE_FLOW)/gpl.tcl $(CORE_FLOW)/stitch.tcl
	$(call core_run,gpl,openroad -no_init -exit $(CORE_FLOW)/gpl.tcl)

# both modes' constraints, as sign-off reads them, on the placed and stitched design
$(CORE_BUILD)/gpl.checked: $(CORE_BUILD)/gpl.odb $(CORE_FLOW)/check_sdc.tcl $(CORE_SDC)
	$(call core_run,check_sdc_func,CORE_MODE=func CORE_CHECKPOINT=$(CORE_BUILD)/gpl.odb openroad -no_init -exit $(CORE_FLOW)/check_sdc.tcl)
	$(call core_run,check_sdc_shift,CORE_MODE=shift CORE_CHECKPOINT=$(CORE_BUILD)/gpl.odb openroad -no_init -exit $(CORE_FLOW)/check_sdc.tcl)
	@touch $@

$(CORE_BUILD)/place.odb: $(CORE_BUILD)/gpl.checked $(CORE_FLOW)/place.tcl
	$(call core_run,place,openroad -no_init -exit $(CORE_FLOW)/place.tcl)

$(CORE_BUILD)/cts.odb: $(CORE_BUILD)/place.odb $(CORE_FLOW)/cts.tcl $(CORE_FLOW)/rebuffer_chains.tcl $(CORE_FLOW)/clock_tree.tcl $(CORE_FLOW)/clock_balance.tcl $(CORE_FLOW)/settings_route.tcl
	$(call core_run,cts,openroad -no_init -exit $(CORE_FLOW)/cts.tcl)

# hold at the fast corner, then at the slow one, each mode in a session of its own
define core_hold
$(CORE_BUILD)/$(4): $(CORE_BUILD)/$(3) $(CORE_FLOW)/hold.tcl $(CORE_FLOW)/settings_route.tcl
	$$(call core_run,hold_$(1)_$(2),HOLD_CORNER=$(1) HOLD_MODE=$(2) HOLD_INPUT=$(3) HOLD_OUTPUT=$(4) openroad -no_init -exit $(CORE_FLOW)/hold.tcl)
endef
$(eval $(call core_hold,fast,func,cts.odb,hold_fast_func.odb))
$(eval $(call core_hold,fast,shift,hold_fast_func.odb,hold_fast_shift.odb))
$(eval $(call core_hold,slow,func,hold_fast_shift.odb,hold_slow_func.odb))
$(eval $(call core_hold,slow,shift,hold_slow_func.odb,hold.odb))

$(CORE_BUILD)/grt.odb: $(CORE_BUILD)/hold.odb $(CORE_FLOW)/grt.tcl $(CORE_FLOW)/clock_balance.tcl $(CORE_FLOW)/settings_route.tcl
	$(call core_run,grt,openroad -no_init -exit $(CORE_FLOW)/grt.tcl)

$(CORE_BUILD)/route.odb: $(CORE_BUILD)/grt.odb $(CORE_FLOW)/drt.tcl $(CORE_FLOW)/settings_route.tcl
	$(call core_run,drt,openroad -no_init -exit $(CORE_FLOW)/drt.tcl)

# routed ECO: the routed block extracted once per corner, repair sessions of one corner and one mode that edit,
# legalise and route globally, then one detailed routing pass and a report per corner and mode
define core_eco_spef
$(CORE_BUILD)/route_$(1).spef: $(CORE_BUILD)/route.odb $(CORE_FLOW)/eco_repair.tcl $(CORE_FLOW)/settings_route.tcl $(CORE_FLOW)/settings_eco.tcl
	$$(call core_run,eco_route_$(1),ECO_REPAIR=report ECO_CORNER=$(1) ECO_MODE=func ECO_INPUT=route.odb openroad -no_init -exit $(CORE_FLOW)/eco_repair.tcl)
endef
$(eval $(call core_eco_spef,slow))
$(eval $(call core_eco_spef,fast))

define core_eco
$(CORE_BUILD)/$(5): $(CORE_BUILD)/$(4) $(CORE_BUILD)/route_$(2).spef $(CORE_FLOW)/eco_repair.tcl $(CORE_FLOW)/eco_second.tcl $(CORE_FLOW)/settings_route.tcl $(CORE_FLOW)/settings_eco.tcl
	$$(call core_run,eco_$(1)_$(2)_$(3),ECO_REPAIR=$(1) ECO_CORNER=$(2) ECO_MODE=$(3) ECO_INPUT=$(4) ECO_OUTPUT=$(5) openroad -no_init -exit $(CORE_FLOW)/eco_repair.tcl)
endef
$(eval $(call core_eco,setup,slow,func,route.odb,eco_setup.odb))
$(eval $(call core_eco,hold,slow,func,eco_setup.odb,eco_hold_slow_func.odb))
$(eval $(call core_eco,hold,slow,shift,eco_hold_slow_func.odb,eco_hold_slow_shift.odb))
$(eval $(call core_eco,hold,fast,func,eco_hold_slow_shift.odb,eco_hold_fast_func.odb))
$(eval $(call core_eco,hold,fast,shift,eco_hold_fast_func.odb,eco_hold_fast_shift.odb))
$(eval $(call core_eco,sizing,slow,func,eco_hold_fast_shift.odb,eco_hold.odb))

$(CORE_BUILD)/eco.odb: $(CORE_BUILD)/eco_hold.odb $(CORE_FLOW)/eco.tcl $(CORE_FLOW)/route_changed.tcl $(CORE_FLOW)/settings_route.tcl $(CORE_FLOW)/settings_eco.tcl
	$(call core_run,eco,openroad -no_init -exit $(CORE_FLOW)/eco.tcl)

# a buffer in front of each SRAM pin of a net that the routed ECO left with violations, and a route of those
# nets alone; the final stage takes it with CORE_ROUTED=eco_pins.odb
$(CORE_BUILD)/eco_pins.odb: $(CORE_BUILD)/eco.odb $(CORE_FLOW)/eco_pins.tcl $(CORE_FLOW)/route_changed.tcl $(CORE_FLOW)/settings_route.tcl $(CORE_FLOW)/settings_eco.tcl
	$(call core_run,eco_pins,openroad -no_init -exit $(CORE_FLOW)/eco_pins.tcl)

# reports of a round's database, each a target of its own, so that a failed report leaves the database in place;
# the func report of each corner also writes the database's SPEF, which the next round's sessions read
define core_eco_report
$(CORE_BUILD)/reports/$(3)_timing_$(1)_$(2).txt: $(CORE_BUILD)/$(3).odb $(CORE_FLOW)/eco_repair.tcl $(if $(filter shift,$(2)),$(CORE_BUILD)/reports/$(3)_timing_$(1)_func.txt)
	$$(call core_run,$(3)_report_$(1)_$(2),ECO_REPAIR=report ECO_CORNER=$(1) ECO_MODE=$(2) ECO_INPUT=$(3).odb openroad -no_init -exit $(CORE_FLOW)/eco_repair.tcl)
endef
CORE_ECO_REPORTS := slow_func slow_shift fast_func fast_shift
$(foreach db,eco eco2 eco3,$(foreach run,$(CORE_ECO_REPORTS),$(eval $(call core_eco_report,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(db)))))
core-eco: $(foreach run,$(CORE_ECO_REPORTS),$(CORE_BUILD)/reports/eco_timing_$(run).txt)

# later rounds, each on the database of the round before with that database's extracted wires: the round's own
# edits and sizing (eco_second.tcl), hold at each corner and mode as in the first round, sizing with useful skew,
# and one detailed routing pass. $(1) is the round, $(2) the database it starts from.
define core_eco_session
$(CORE_BUILD)/$(7): $(CORE_BUILD)/$(6) $(CORE_BUILD)/reports/$(2)_timing_$(4)_func.txt $(CORE_FLOW)/eco_repair.tcl $(CORE_FLOW)/eco_second.tcl $(CORE_FLOW)/settings_route.tcl $(CORE_FLOW)/settings_eco.tcl
	$$(call core_run,$(1)_$(3)_$(4)_$(5),ECO_ROUND=$(1) ECO_SPEF_BASE=$(2) ECO_SLACK=$(1)_hold_slow_func.slack ECO_REPAIR=$(3) ECO_CORNER=$(4) ECO_MODE=$(5) ECO_INPUT=$(6) ECO_OUTPUT=$(7) openroad -no_init -exit $(CORE_FLOW)/eco_repair.tcl)
endef
define core_eco_round
$(eval $(call core_eco_session,$(1),$(2),second,slow,func,$(2).odb,$(1)_second.odb))
$(eval $(call core_eco_session,$(1),$(2),hold,slow,func,$(1)_second.odb,$(1)_hold_slow_func.odb))
$(eval $(call core_eco_session,$(1),$(2),hold,slow,shift,$(1)_hold_slow_func.odb,$(1)_hold_slow_shift.odb))
$(eval $(call core_eco_session,$(1),$(2),hold,fast,func,$(1)_hold_slow_shift.odb,$(1)_hold_fast_func.odb))
$(eval $(call core_eco_session,$(1),$(2),hold,fast,shift,$(1)_hold_fast_func.odb,$(1)_hold_fast_shift.odb))
$(eval $(call core_eco_session,$(1),$(2),sizing,slow,func,$(1)_hold_fast_shift.odb,$(1)_hold.odb))
$(CORE_BUILD)/$(1).odb: $(CORE_BUILD)/$(1)_hold.odb $(CORE_FLOW)/eco.tcl $(CORE_FLOW)/route_changed.tcl $(CORE_FLOW)/settings_route.tcl $(CORE_FLOW)/settings_eco.tcl
	$$(call core_run,$(1),ECO_ROUND=$(1) ECO_PREVIOUS=$(2) openroad -no_init -exit $(CORE_FLOW)/eco.tcl)
core-$(1): $(foreach run,$(CORE_ECO_REPORTS),$(CORE_BUILD)/reports/$(1)_timing_$(run).txt)
endef
$(eval $(call core_eco_round,eco2,eco))
$(eval $(call core_eco_round,eco3,eco2))

# the routed database that the final stage takes: the third round's, or another with CORE_ROUTED=eco2.odb and so on
CORE_ROUTED ?= eco3.odb

# one session writes the database, its DEF and netlists, so that a parallel make finds a rule for each
CORE_FINAL_FILES := $(addprefix $(CORE_BUILD)/,final.odb final.def final.v final_power.v)

$(CORE_FINAL_FILES) &: $(CORE_BUILD)/$(CORE_ROUTED) $(CORE_FLOW)/final.tcl $(CORE_FLOW)/fill.json $(CORE_FLOW)/settings_route.tcl
	$(call core_run,final,CORE_ROUTED=$(CORE_ROUTED) openroad -no_init -exit $(CORE_FLOW)/final.tcl)

# the final database's parasitics at each corner with sign-off's RC, one session a corner; the chip's rules take the
# same corners and script
PARASITICS_CORNERS := slow typical fast
PARASITICS_SCRIPTS := flow/common/parasitics.tcl flow/common/open.tcl flow/common/kit.tcl

define core_parasitics
$(CORE_BUILD)/final_$(1).spef: $(CORE_BUILD)/final.odb $(PARASITICS_SCRIPTS)
	$$(call core_run,parasitics_$(1),PARASITICS_CORNER=$(1) PARASITICS_ODB=$(CORE_BUILD)/final.odb PARASITICS_SPEF=$$@ openroad -no_init -exit flow/common/parasitics.tcl)
endef
$(foreach corner,$(PARASITICS_CORNERS),$(eval $(call core_parasitics,$(corner))))

core-parasitics: $(foreach corner,$(PARASITICS_CORNERS),$(CORE_BUILD)/final_$(corner).spef)

# gDS streamed by the flow's KLayout script from the final DEF, with the cells' and SRAMs' layouts merged in
CORE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CORE_SRAM_NAMES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
CORE_SRAM_LEFS := $(foreach m,$(CORE_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
# the kit's SRAM layouts hold 16 empty bit-cell placeholders, which the merge would count as missing cells
CORE_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_.*
CORE_SRAM_GDS := $(foreach m,$(CORE_SRAM_NAMES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)

$(CORE_BUILD)/klayout.lyt: $(CORE_PLATFORM)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CORE_PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(CORE_PLATFORM)/lef/sg13g2_tech.lef $(CORE_PLATFORM)/lef/sg13g2_stdcell.lef $(CORE_SRAM_LEFS) \
	  --reference-dir $(CORE_BUILD) --map-files $(CORE_PLATFORM)/sg13g2.map > $(CORE_BUILD)/logs/klayout_tech.log 2>&1

$(CORE_BUILD)/final.gds: $(CORE_BUILD)/final.odb $(CORE_BUILD)/klayout.lyt
	@echo "mlfr_core: gds"
	@GDS_ALLOW_EMPTY='$(CORE_EMPTY_CELLS)' klayout -zz -rd design_name=mlfr_core -rd in_def=$(CORE_BUILD)/final.def \
	  -rd in_files="$(CORE_PLATFORM)/gds/sg13g2_stdcell.gds $(CORE_SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(CORE_BUILD)/klayout.lyt -rd layer_map=$(CORE_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(CORE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(CORE_BUILD)/logs/gds.log; exit 1; }
	@grep -i "warn\|error" $(CORE_BUILD)/logs/gds.log | head -20 || true

# floorplan and scan targets on the latest placement (CORE_CHECK_ODB=... for another)
CORE_CHECK_ODB ?= $(CORE_BUILD)/gpl.odb
core-check: $(CORE_CHECK_ODB)
	$(call core_run,check_floorplan,CORE_CHECKPOINT=$(CORE_CHECK_ODB) openroad -no_init -exit scripts/check_floorplan.tcl)

core-budgets: $(CORE_FLOW)/pad_budgets.tcl
	$(call core_run,budgets,sta -no_init -exit $(CORE_FLOW)/pad_budgets.tcl)
	@cat $(CORE_BUILD)/budgets/budgets.txt

core-clean:
	rm -rf $(CORE_BUILD)
