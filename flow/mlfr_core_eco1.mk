ECO1_BUILD ?= build/mlfr_core_eco1
ECO1_FLOW := flow/mlfr_core_eco1
ECO1_START := $(CORE_BUILD)/final.odb
ECO1_ROUTE_SCRIPTS := $(CORE_FLOW)/route_changed.tcl $(CORE_FLOW)/settings_route.tcl $(CORE_FLOW)/settings_eco.tcl
ECO1_REPAIR_SCRIPTS := $(CORE_FLOW)/eco_repair.tcl $(CORE_FLOW)/eco_second.tcl $(ECO1_ROUTE_SCRIPTS)

# the rounds of the clock ECO, each with its edits in eco/mlfr_core_eco1_ROUND.clock; the final stage takes the
# last
ECO1_ROUNDS := clock1
ECO1_LAST := clock1

define eco1_run
	@mkdir -p $(ECO1_BUILD)/logs
	@echo "mlfr_core_eco1: $(1)"
	@CORE_BUILD=$(ECO1_BUILD) $(2) > $(ECO1_BUILD)/logs/$(1).log 2>&1 || \
		{ grep -h "FLOW FAIL\|ERROR\|^Error\|^MISS" $(ECO1_BUILD)/logs/$(1).log; \
		  echo "mlfr_core_eco1: $(1) failed, see $(ECO1_BUILD)/logs/$(1).log"; exit 1; }
	@grep -h "^FLOW\|^clock\|^clock1\|^wires" $(ECO1_BUILD)/logs/$(1).log || true
endef

.PHONY: core-eco1 core-eco1-start core-eco1-gds

# release 1.0's routed block, copied so that no session of the ECO writes 1.0's folder
$(ECO1_BUILD)/start.odb: $(ECO1_START)
	@mkdir -p $(ECO1_BUILD)
	cp $< $@

# reports of a database of the ECO, as release 1.0's rounds make them; the func report of each corner writes the
# database's SPEF with sign-off's RC scaling, which the next round's sessions and the clock analysis read
define eco1_report
$(ECO1_BUILD)/reports/$(3)_timing_$(1)_$(2).txt: $(ECO1_BUILD)/$(3).odb $(CORE_FLOW)/eco_repair.tcl $(if $(filter shift,$(2)),$(ECO1_BUILD)/reports/$(3)_timing_$(1)_func.txt)
	$$(call eco1_run,$(3)_report_$(1)_$(2),ECO_REPAIR=report ECO_CORNER=$(1) ECO_MODE=$(2) ECO_INPUT=$(3).odb openroad -no_init -exit $(CORE_FLOW)/eco_repair.tcl)
endef
ECO1_REPORTS := slow_func slow_shift fast_func fast_shift
$(foreach db,start $(ECO1_ROUNDS),$(foreach run,$(ECO1_REPORTS),$(eval $(call eco1_report,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(db)))))

core-eco1-start: $(foreach run,$(ECO1_REPORTS),$(ECO1_BUILD)/reports/start_timing_$(run).txt)

# a round: the clock edits on the database before it, then release 1.0's repair sessions of one corner and one mode
# on that database's extracted wires (setup at slow, then hold at each corner and mode), then one detailed route
# with every clock net that was not edited held. $(1) is the round, $(2) the database it starts from.
define eco1_session
$(ECO1_BUILD)/$(6): $(ECO1_BUILD)/$(5) $(ECO1_BUILD)/reports/$(2)_timing_$(4)_func.txt $(ECO1_REPAIR_SCRIPTS)
	$$(call eco1_run,$(1)_$(3)_$(4)_$(7),ECO_ROUND=$(1) ECO_SPEF_BASE=$(2) ECO_SLACK=$(1)_hold_slow_func.slack ECO_REPAIR=$(3) ECO_CORNER=$(4) ECO_MODE=$(7) ECO_INPUT=$(5) ECO_OUTPUT=$(6) openroad -no_init -exit $(CORE_FLOW)/eco_repair.tcl)
endef

define eco1_round
$(ECO1_BUILD)/$(1)_clock.odb: $(ECO1_BUILD)/$(2).odb $(ECO1_BUILD)/reports/$(2)_timing_slow_func.txt eco/mlfr_core_eco1_$(1).clock $(ECO1_FLOW)/clock_edit.tcl $(ECO1_ROUTE_SCRIPTS)
	$$(call eco1_run,$(1)_clock,ECO1_INPUT=$(ECO1_BUILD)/$(2).odb ECO1_EDITS=eco/mlfr_core_eco1_$(1).clock ECO1_OUTPUT=$(ECO1_BUILD)/$(1)_clock.odb ECO1_NETS=$(ECO1_BUILD)/$(1)_clock.nets openroad -no_init -exit $(ECO1_FLOW)/clock_edit.tcl)
$(eval $(call eco1_session,$(1),$(2),setup,slow,$(1)_clock.odb,$(1)_setup.odb,func))
$(eval $(call eco1_session,$(1),$(2),hold,slow,$(1)_setup.odb,$(1)_hold_slow_func.odb,func))
$(eval $(call eco1_session,$(1),$(2),hold,slow,$(1)_hold_slow_func.odb,$(1)_hold_slow_shift.odb,shift))
$(eval $(call eco1_session,$(1),$(2),hold,fast,$(1)_hold_slow_shift.odb,$(1)_hold_fast_func.odb,func))
$(eval $(call eco1_session,$(1),$(2),hold,fast,$(1)_hold_fast_func.odb,$(1)_hold.odb,shift))
$(ECO1_BUILD)/$(1).odb: $(ECO1_BUILD)/$(1)_hold.odb $(ECO1_FLOW)/route.tcl $(ECO1_ROUTE_SCRIPTS)
	$$(call eco1_run,$(1),ECO1_ROUND=$(1) openroad -no_init -exit $(ECO1_FLOW)/route.tcl)
# every clock net that the round did not change or remove keeps release 1.0's wire
$(ECO1_BUILD)/reports/$(1)_clock_wires.txt: $(ECO1_BUILD)/$(1).odb $(ECO1_BUILD)/start.odb $(ECO1_FLOW)/clock_wires.tcl
	cat $(ECO1_BUILD)/$(1)_hold.nets $(ECO1_BUILD)/$(1)_clock.removed > $(ECO1_BUILD)/$(1)_wires_free.txt
	$$(call eco1_run,$(1)_clock_wires,WIRES_REFERENCE=$(ECO1_BUILD)/start.odb WIRES_DATABASE=$(ECO1_BUILD)/$(1).odb WIRES_FREE=$(ECO1_BUILD)/$(1)_wires_free.txt WIRES_REPORT=$$@ openroad -no_init -exit $(ECO1_FLOW)/clock_wires.tcl)
core-eco1-$(1): $(foreach run,$(ECO1_REPORTS),$(ECO1_BUILD)/reports/$(1)_timing_$(run).txt) $(ECO1_BUILD)/reports/$(1)_clock_wires.txt
endef
$(eval $(call eco1_round,clock1,start))

# the final stage of release 1.0 on the last round's database, in the ECO's folder
ECO1_FINAL_FILES := $(addprefix $(ECO1_BUILD)/,final.odb final.def final.v final_power.v final.spef)

$(ECO1_FINAL_FILES) &: $(ECO1_BUILD)/$(ECO1_LAST).odb $(CORE_FLOW)/final.tcl $(CORE_FLOW)/fill.json $(CORE_FLOW)/settings_route.tcl
	$(call eco1_run,final,CORE_ROUTED=$(ECO1_LAST).odb openroad -no_init -exit $(CORE_FLOW)/final.tcl)

core-eco1: $(ECO1_BUILD)/final.odb

# gDS of the ECO'd block, streamed as release 1.0's
$(ECO1_BUILD)/klayout.lyt: $(CORE_PLATFORM)/sg13g2.lyt
	@mkdir -p $(ECO1_BUILD)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(CORE_PLATFORM)/sg13g2.lyt --output $@ \
	  --lef-files $(CORE_PLATFORM)/lef/sg13g2_tech.lef $(CORE_PLATFORM)/lef/sg13g2_stdcell.lef $(CORE_SRAM_LEFS) \
	  --reference-dir $(ECO1_BUILD) --map-files $(CORE_PLATFORM)/sg13g2.map > $(ECO1_BUILD)/logs/klayout_tech.log 2>&1

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(ECO1_BUILD)/klayout.lyt
	@echo "mlfr_core_eco1: gds"
	@GDS_ALLOW_EMPTY='$(CORE_EMPTY_CELLS)' klayout -zz -rd design_name=mlfr_core -rd in_def=$(ECO1_BUILD)/final.def \
	  -rd in_files="$(CORE_PLATFORM)/gds/sg13g2_stdcell.gds $(CORE_SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO1_BUILD)/klayout.lyt -rd layer_map=$(CORE_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/gds.log; exit 1; }

core-eco1-gds: $(ECO1_BUILD)/final.gds

# the ECO'd block's views, and the chip rebuilt on them in a folder of its own, by release 1.0's rules
CHIP_ECO1_BUILD ?= build/mlfr_chip_eco1
ECO1_VIEWS_VARIABLES = VIEWS_DIR=$(ECO1_BUILD)/views VIEWS_ODB=$(ECO1_BUILD)/final.odb VIEWS_SPEF=$(ECO1_BUILD)/final.spef \
	VIEWS_GDS=$(ECO1_BUILD)/final.gds
CHIP_ECO1_VARIABLES = $(ECO1_VIEWS_VARIABLES) CHIP_BUILD=$(CHIP_ECO1_BUILD) CHIP_CORE_LEF=$(ECO1_BUILD)/views/mlfr_core.lef \
	CHIP_CORE_GDS=$(ECO1_BUILD)/final.gds CHIP_CORE_ODB=$(ECO1_BUILD)/final.odb

.PHONY: core-eco1-views chip-eco1-gds

core-eco1-views: $(ECO1_BUILD)/final.gds
	@$(MAKE) --no-print-directory core-views $(ECO1_VIEWS_VARIABLES)

chip-eco1-gds: core-eco1-views
	@$(MAKE) --no-print-directory chip-gds $(CHIP_ECO1_VARIABLES)

CLOCK_OUT ?= build/mlfr_core_eco1/clock
CLOCK_CORNERS ?= slow fast
CLOCK_SPEF_SLOW ?= $(CLOCK_SPEF)
CLOCK_SPEF_FAST ?= $(CLOCK_SPEF)
CLOCK_LATE ?= 2.9
CLOCK_EARLY ?= 2.45
CLOCK_ANALYSIS_BAD_ODB ?= build/mlfr_core/gpl.odb
CLOCK_ANALYSIS = flow/mlfr_core_eco1/clock_analysis.tcl

.PHONY: clock-analysis clock-analysis-selftest

# clock sinks, leaf nets and taps, one corner per session; the group table is then compared with the clock report's
# on the same inputs, line by line after sorting, since the report lists the SRAMs in database order

clock_analysis_env = CORE_BUILD=$(CORE_BUILD) CLOCK_ODB=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$(3) CLOCK_OUT=$(4) \
	CLOCK_LATE=$(CLOCK_LATE) CLOCK_EARLY=$(CLOCK_EARLY)

clock-analysis:
	@failed=0; for corner in $(CLOCK_CORNERS); do \
		case $$corner in slow) spef="$(CLOCK_SPEF_SLOW)";; fast) spef="$(CLOCK_SPEF_FAST)";; *) spef="";; esac; \
		out=$(CLOCK_OUT)/$$corner; rm -rf $$out; mkdir -p $$out; \
		if ! $(call clock_analysis_env,$(CLOCK_ODB),"$$spef",$$corner,$$out) openroad -threads 2 -no_init -exit $(CLOCK_ANALYSIS) \
				> $$out/clock_analysis.log 2>&1; then \
			grep -h "^MISS" $$out/clock_analysis.log || echo "MISS clock-analysis $$corner: the analysis stopped, see $$out/clock_analysis.log"; \
			failed=1; continue; \
		fi; \
		sed '/^$$/q' $$out/summary.txt; grep "^leaf nets with" $$out/summary.txt; \
		CORE_BUILD=$(CORE_BUILD) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF="$$spef" CLOCK_CORNER=$$corner CLOCK_REPORT=$$out/clock_report.rpt \
			openroad -threads 2 -no_init -exit scripts/clock_report.tcl > $$out/clock_report.log 2>&1 || true; \
		if [ ! -s $$out/clock_report.rpt ]; then \
			echo "MISS clock-analysis $$corner: the clock report wrote no table, see $$out/clock_report.log"; failed=1; continue; \
		fi; \
		sed -n '/^group  *sinks /,/^sinks on/p' $$out/clock_report.rpt | sort > $$out/groups_report.txt; \
		sed -n '/^group  *sinks /,/^sinks on/p' $$out/summary.txt | sort > $$out/groups_analysis.txt; \
		if [ $$(wc -l < $$out/groups_report.txt) -lt 3 ] || ! diff $$out/groups_report.txt $$out/groups_analysis.txt; then \
			echo "MISS clock-analysis $$corner: the group table differs from the clock report's, see $$out"; failed=1; \
		else \
			echo "clock-analysis $$corner: group table equal to the clock report's ($$(wc -l < $$out/groups_report.txt) lines)"; \
		fi; \
	done; exit $$failed

# the database without a tree must still give its tables, so that a crash after the miss is not taken for the miss
clock-analysis-selftest: | $(CHECKS_OUT)
	@rm -rf $(CHECKS_OUT)/clock_analysis_placed
	$(call expect_miss,clock_analysis_selftest_placed,$(call clock_analysis_env,$(CLOCK_ANALYSIS_BAD_ODB),,slow,$(CHECKS_OUT)/clock_analysis_placed) \
		openroad -threads 2 -no_init -exit $(CLOCK_ANALYSIS),no clock tree built)
	@grep -q "^MISS .*no clock tree built" $(CHECKS_OUT)/clock_analysis_placed/summary.txt || \
		{ echo "MISS clock_analysis_selftest_placed: no summary with the miss, see $(CHECKS_OUT)/clock_analysis_selftest_placed.log"; exit 1; }
	$(call expect_miss,clock_analysis_selftest_missing,$(call clock_analysis_env,$(CHECKS_OUT)/no.odb,,fast,$(CHECKS_OUT)/clock_analysis_missing) \
		openroad -threads 2 -no_init -exit $(CLOCK_ANALYSIS),no file $(CHECKS_OUT)/no.odb)
	$(call expect_miss,clock_analysis_selftest_spef,$(call clock_analysis_env,$(CLOCK_ANALYSIS_BAD_ODB),$(CHECKS_OUT)/no.spef,slow,$(CHECKS_OUT)/clock_analysis_spef) \
		openroad -threads 2 -no_init -exit $(CLOCK_ANALYSIS),no file $(CHECKS_OUT)/no.spef)
	$(call expect_miss,clock_analysis_selftest_liberty,PDK_ROOT=$(CHECKS_OUT)/no_kit $(call clock_analysis_env,$(CLOCK_ANALYSIS_BAD_ODB),,fast,$(CHECKS_OUT)/clock_analysis_liberty) \
		openroad -threads 2 -no_init -exit $(CLOCK_ANALYSIS),no Liberty)

# the clock analysis of the start and of each round, on the database's own extraction at each corner
define eco1_analysis
.PHONY: core-eco1-analysis-$(1)
core-eco1-analysis-$(1): $(ECO1_BUILD)/reports/$(1)_timing_slow_func.txt $(ECO1_BUILD)/reports/$(1)_timing_fast_func.txt
	@$(MAKE) --no-print-directory clock-analysis CLOCK_ODB=$(ECO1_BUILD)/$(1).odb CLOCK_SPEF_SLOW=$(ECO1_BUILD)/$(1)_slow.spef \
		CLOCK_SPEF_FAST=$(ECO1_BUILD)/$(1)_fast.spef CLOCK_OUT=$(ECO1_BUILD)/clock_$(1)
endef
$(foreach db,start $(ECO1_ROUNDS),$(eval $(call eco1_analysis,$(db))))
