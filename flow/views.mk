# Hand-off views and the block's own checks

VIEWS_DIR := $(FLOW_DIR)/views
REPORTS_DIR := $(FLOW_DIR)/reports
VIEWS_THREADS := 4
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)

all: views

.PHONY: views own-checks utilization vt-share utilization-fails vt-share-fails cell-breakdown

views: $(VIEW_FILES)

$(VIEWS_DIR) $(REPORTS_DIR):
	@mkdir -p $@

# Run one view script in the router
# $(1) script, $(2) log name, $(3) settings beside the environment
define view_run
	@echo "views: $(1), log in $(FLOW_DIR)/logs/$(2).log"
	@mkdir -p $(FLOW_DIR)/logs
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(3) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
		|| { grep -E '^(Error|\[ERROR)' $(FLOW_DIR)/logs/$(2).log | head -20; tail -5 $(FLOW_DIR)/logs/$(2).log; exit 1; }; \
	grep '^views: ' $(FLOW_DIR)/logs/$(2).log; \
	echo "views: $(2) took $$(( $$(date +%s) - start )) s"
endef

# Copy the layout and netlist of the finish stage
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS) | $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(TOP).v: $(FLOW_DIR)/final.v | $(VIEWS_DIR)
	cp $< $@

# Write the LEF abstract
$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/final.odb flow/views_abstract.tcl $(FLOW_COMMON) | $(VIEWS_DIR)
	$(call view_run,views_abstract,views_abstract)

# Derive the constraints of the timing model
# The model takes the functional constraints without the outside driving cell, which would otherwise be counted
# into every arc of the model and again by the integrator's own driver.
MODEL_SDC_DIR := $(VIEWS_DIR)/model_sdc
MODEL_SDC := $(MODEL_SDC_DIR)/$(notdir $(FUNC_SDC))
$(MODEL_SDC): $(SDC_FILES) | $(VIEWS_DIR)
	@mkdir -p $(MODEL_SDC_DIR)
	@for sdc in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(MODEL_SDC_DIR)/$$(basename $$sdc); done
	@! grep -n 'set_driving_cell' $(MODEL_SDC_DIR)/*.sdc || { echo "views: a driving cell is left in the model's constraints"; exit 1; }
	@echo "views: model constraints in $(MODEL_SDC_DIR), without the driving cell lines:"
	@grep -h '^[[:space:]]*set_driving_cell' $(SDC_FILES) || echo "none"

# Extract the routed block in the open tool
# The extraction reads the routed DEF as sign-off does, so the model is timed on the parasitics that sign-off
# reads. The router's own extraction gave 8% more wire capacitance on the same rules.
VIEWS_SPEF := $(VIEWS_DIR)/parasitics/$(TOP).spef
$(VIEWS_SPEF): $(FINAL_DEF) flow/views_parasitics.tcl $(FLOW_COMMON) | $(VIEWS_DIR)
	@mkdir -p $(dir $@) $(FLOW_DIR)/logs
	@echo "views: views_parasitics, log in $(FLOW_DIR)/logs/views_parasitics.log"
	@$(VIEWS_ENV) DEF=$< SPEF=$@ $(VIEWER) flow/views_parasitics.tcl > $(FLOW_DIR)/logs/views_parasitics.log 2>&1 \
		|| { grep -E '^(Error|\[ERROR)' $(FLOW_DIR)/logs/views_parasitics.log | head -20; exit 1; }
	@grep '^views: ' $(FLOW_DIR)/logs/views_parasitics.log

# Write the timing model of each corner and its copy of the parasitics, one corner a session
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/final.odb $(VIEWS_SPEF) $(MODEL_SDC) flow/views_timing.tcl $(FLOW_TIMED)
	$(call view_run,views_timing,views_timing_$*,CORNER=$* SDC=$(MODEL_SDC) SPEF=$(VIEWS_SPEF))

# Write the constraints of each mode
$(VIEWS_DIR)/$(TOP)_%.sdc: $(FLOW_DIR)/final.odb $(CONSTRAINTS_DIR)/%.sdc flow/views_sdc.tcl $(FLOW_TIMED) | $(VIEWS_DIR)
	$(call view_run,views_sdc,views_sdc_$*,MODE=$* SDC=$(CONSTRAINTS_DIR)/$*.sdc)

# Run the view scripts on their own thread count
$(filter-out %.gds %.v,$(VIEW_FILES)): private PNR_THREADS := $(VIEWS_THREADS)

# Measure utilization and SLVT share on the routed DEF
UTILIZATION_LIMIT := $(if $(filter final final_eco,$(VARIANT)),56,50)
SLVT_LIMIT := 32
CELL_CHECK_LEFS := $(foreach lef,$(KIT_LEFS),--lef $(lef))

own-checks: utilization vt-share utilization-fails vt-share-fails cell-breakdown

utilization: $(FINAL_DEF) scripts/utilization scripts/layout_cells.py | $(REPORTS_DIR)
	@scripts/utilization --limit $(UTILIZATION_LIMIT) $(CELL_CHECK_LEFS) $< > $(REPORTS_DIR)/utilization.txt 2>&1; \
		status=$$?; cat $(REPORTS_DIR)/utilization.txt; exit $$status

vt-share: $(FINAL_DEF) scripts/vt_share scripts/layout_cells.py | $(REPORTS_DIR)
	@scripts/vt_share --limit $(SLVT_LIMIT) $(CELL_CHECK_LEFS) $< > $(REPORTS_DIR)/vt_share.txt 2>&1; \
		status=$$?; cat $(REPORTS_DIR)/vt_share.txt; exit $$status

# Show that both checks fail on a damaged DEF
# The first copy loses the rows of the upper half of the die, which halves the core. The second turns every RVT
# cell into its SLVT twin. Neither copy is written to disk.
utilization-fails: $(FINAL_DEF) scripts/utilization scripts/layout_cells.py | $(REPORTS_DIR)
	@if awk '/^DIEAREA/ { top = $$8 } $$1 == "ROW" && $$5 >= top / 2 { next } { print }' $< \
		| scripts/utilization --pending /dev/null --limit $(UTILIZATION_LIMIT) $(CELL_CHECK_LEFS) - \
		> $(REPORTS_DIR)/utilization_damaged.txt 2>&1; then \
		echo "utilization passed a damaged DEF"; exit 1; fi
	@grep '^FAIL utilization ' $(REPORTS_DIR)/utilization_damaged.txt \
		|| { echo "utilization failed the damaged DEF for another reason"; cat $(REPORTS_DIR)/utilization_damaged.txt; exit 1; }
	@echo "utilization: the damaged DEF fails as expected"

vt-share-fails: $(FINAL_DEF) scripts/vt_share scripts/layout_cells.py | $(REPORTS_DIR)
	@if sed -E '/^END COMPONENTS/,$$!s/_ASAP7_75t_R /_ASAP7_75t_SL /' $< \
		| scripts/vt_share --pending /dev/null --limit $(SLVT_LIMIT) $(CELL_CHECK_LEFS) - \
		> $(REPORTS_DIR)/vt_share_damaged.txt 2>&1; then \
		echo "vt_share passed a damaged DEF"; exit 1; fi
	@grep '^FAIL vt_share ' $(REPORTS_DIR)/vt_share_damaged.txt \
		|| { echo "vt_share failed the damaged DEF for another reason"; cat $(REPORTS_DIR)/vt_share_damaged.txt; exit 1; }
	@echo "vt_share: the damaged DEF fails as expected"

# Count the routed cells by origin
cell-breakdown: $(FINAL_DEF) $(SYNTH_NETLIST) scripts/cell_breakdown scripts/layout_cells.py | $(REPORTS_DIR)
	@scripts/cell_breakdown --netlist $(SYNTH_NETLIST) $(CELL_CHECK_LEFS) $< > $(REPORTS_DIR)/cell_breakdown.txt 2>&1; \
		status=$$?; cat $(REPORTS_DIR)/cell_breakdown.txt; exit $$status

# Count the gates with two or more inputs on one net
# TWIN_NETLIST can name the routed netlist of another build.
TWIN_NETLIST ?= $(FLOW_DIR)/final.v
TWIN_LEFS := $(CELL_CHECK_LEFS)

.PHONY: twin-inputs twin-inputs-fails

twin-inputs: $(TWIN_NETLIST) scripts/twin_inputs | $(REPORTS_DIR)
	@scripts/twin_inputs --list $(TWIN_LEFS) $< > $(REPORTS_DIR)/twin_inputs.txt; \
		status=$$?; grep -v '^  [^ ]* [^ ]*_ASAP7_75t_' $(REPORTS_DIR)/twin_inputs.txt; exit $$status

# Show that the count follows a damaged netlist and stops on a missing one
# The damaged copy gains one AO32x1 with A2 and A3 on one net and A1 and B1 on another, so the count must rise by one.
twin-inputs-fails: $(TWIN_NETLIST) scripts/twin_inputs | $(REPORTS_DIR)
	@scripts/twin_inputs $(TWIN_LEFS) $< | tail -1 | awk '{ print $$2 }' > $(REPORTS_DIR)/twin_inputs_count.txt
	@sed '$$!b; s/^endmodule/ AO32x1_ASAP7_75t_R twin_damage (.A1(scan_en), .A2(test_mode), .A3(test_mode), .B1(scan_en), .B2(scan_en), .Y(twin_damage_y));\nendmodule/' $< \
		| scripts/twin_inputs $(TWIN_LEFS) - | tail -1 | awk '{ print $$2 }' > $(REPORTS_DIR)/twin_inputs_damaged.txt
	@test $$(cat $(REPORTS_DIR)/twin_inputs_damaged.txt) -eq $$(( $$(cat $(REPORTS_DIR)/twin_inputs_count.txt) + 1 )) \
		|| { echo "twin_inputs missed the added gate"; exit 1; }
	@echo "twin_inputs: the damaged netlist counts $$(cat $(REPORTS_DIR)/twin_inputs_damaged.txt), one above $$(cat $(REPORTS_DIR)/twin_inputs_count.txt)"
	@if scripts/twin_inputs $(TWIN_LEFS) $(REPORTS_DIR)/no_such_netlist.v; then echo "twin_inputs passed a missing netlist"; exit 1; fi
	@echo "twin_inputs: the missing netlist stops the count as expected"

# Measure the margins of the clk and cfg_clk crossings, one corner a session
# The crossings are not arcs of the timing models, so they are timed on the model's constraints and parasitics,
# with an ideal edge at both clock pins, as the integrator's own driver will replace the constraints' one.
CROSSING_CORNERS := SS TT FF
CROSSING_REPORTS := $(foreach corner,$(CROSSING_CORNERS),$(REPORTS_DIR)/crossing_corner_$(corner).txt)
CROSSING_ENV = $(VIEWS_ENV) SPEF=$(VIEWS_SPEF)

# Run the crossing script at one corner
# $(1) corner, $(2) constraints, $(3) report, $(4) log name, $(5) settings beside the environment
define crossing_run
	@mkdir -p $(FLOW_DIR)/logs $(REPORTS_DIR)
	@echo "crossing: $(1) on $(2), log in $(FLOW_DIR)/logs/$(4).log"
	@start=$$(date +%s); \
	$(CROSSING_ENV) CORNER=$(1) SDC=$(2) REPORT=$(3) PATHS=$(basename $(3))_paths.txt $(5) \
		$(PNR) flow/crossing_margins.tcl > $(FLOW_DIR)/logs/$(4).log 2>&1 \
		|| { grep -E '^(Error|\[ERROR)|FAULT' $(FLOW_DIR)/logs/$(4).log | head -5; rm -f $(3); exit 1; }; \
	grep '^crossing: $(1) ' $(FLOW_DIR)/logs/$(4).log; \
	echo "crossing: $(4) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: crossing-margins crossing-shift crossing-margins-fails
$(CROSSING_REPORTS) crossing-shift crossing-margins-fails: private PNR_THREADS := $(VIEWS_THREADS)

$(REPORTS_DIR)/crossing_corner_%.txt: $(FLOW_DIR)/final.odb $(VIEWS_SPEF) $(MODEL_SDC) flow/crossing_margins.tcl $(FLOW_TIMED)
	$(call crossing_run,$*,$(MODEL_SDC),$@,crossing_$*)

crossing-margins: $(CROSSING_REPORTS) scripts/crossing_margins
	@scripts/crossing_margins $(CROSSING_REPORTS) > $(REPORTS_DIR)/crossing_margins.txt; \
		status=$$?; cat $(REPORTS_DIR)/crossing_margins.txt; exit $$status

# Move one clock at its source by a margin found, at one corner
# make crossing-shift SHIFT_CORNER=FF SHIFT_CLOCK=cfg_clk SHIFT_PS=1.7 delays cfg_clk, so that clk leads it by
# 1.7 ps at the pins. The bounding slack must then read about 0.
SHIFT_CORNER ?= FF
crossing-shift: $(FLOW_DIR)/final.odb $(VIEWS_SPEF) $(MODEL_SDC) flow/crossing_margins.tcl $(FLOW_TIMED)
	@test -n "$(SHIFT_CLOCK)" -a -n "$(SHIFT_PS)" || { echo "crossing: give SHIFT_CLOCK and SHIFT_PS"; exit 1; }
	$(call crossing_run,$(SHIFT_CORNER),$(MODEL_SDC),$(REPORTS_DIR)/crossing_shift.txt,crossing_shift,\
		SHIFT_CLOCK=$(SHIFT_CLOCK) SHIFT_PS=$(SHIFT_PS))

# Show that the step stops on bad input
# The first copy of the constraints has no cfg_clk, the second makes the two clocks asynchronous, so neither has a
# crossing to time. The third corner line is cut short, which the summary cannot read.
CROSSING_DAMAGED_DIR := $(FLOW_DIR)/crossing_damaged
crossing-margins-fails: $(FLOW_DIR)/final.odb $(VIEWS_SPEF) $(MODEL_SDC) $(REPORTS_DIR)/crossing_corner_SS.txt \
	flow/crossing_margins.tcl scripts/crossing_margins
	@rm -rf $(CROSSING_DAMAGED_DIR)
	@mkdir -p $(CROSSING_DAMAGED_DIR)/no_cfg_clk $(CROSSING_DAMAGED_DIR)/asynchronous
	@cp $(MODEL_SDC_DIR)/common.sdc $(CROSSING_DAMAGED_DIR)/no_cfg_clk/
	@cp $(MODEL_SDC_DIR)/common.sdc $(CROSSING_DAMAGED_DIR)/asynchronous/
	@sed '/cfg_clk\|cfg_outside/d' $(MODEL_SDC) > $(CROSSING_DAMAGED_DIR)/no_cfg_clk/func.sdc
	@{ cat $(MODEL_SDC); echo 'set_clock_groups -asynchronous -group clk -group cfg_clk'; } \
		> $(CROSSING_DAMAGED_DIR)/asynchronous/func.sdc
	@for damage in no_cfg_clk:'no clock cfg_clk' asynchronous:'no setup path from clk to cfg_clk'; do \
		name=$${damage%%:*}; fault=$${damage#*:}; \
		if $(CROSSING_ENV) CORNER=SS SDC=$(CROSSING_DAMAGED_DIR)/$$name/func.sdc \
			REPORT=$(CROSSING_DAMAGED_DIR)/$$name.txt PATHS=$(CROSSING_DAMAGED_DIR)/$${name}_paths.txt \
			$(PNR) flow/crossing_margins.tcl > $(CROSSING_DAMAGED_DIR)/$$name.log 2>&1; then \
			echo "crossing: passed the constraints $$name"; exit 1; fi; \
		grep -q "FAULT $$fault" $(CROSSING_DAMAGED_DIR)/$$name.log \
			|| { echo "crossing: the constraints $$name failed for another reason"; \
				tail -5 $(CROSSING_DAMAGED_DIR)/$$name.log; exit 1; }; \
		grep -h 'FAULT' $(CROSSING_DAMAGED_DIR)/$$name.log; \
	done
	@sed -E '1s/ [^ ]+$$//' $(REPORTS_DIR)/crossing_corner_SS.txt > $(CROSSING_DAMAGED_DIR)/cut_short.txt
	@if scripts/crossing_margins $(CROSSING_DAMAGED_DIR)/cut_short.txt > $(CROSSING_DAMAGED_DIR)/cut_short.log; then \
		echo "crossing_margins passed a line cut short"; exit 1; fi
	@grep '^FAIL crossing_margins: cannot read ' $(CROSSING_DAMAGED_DIR)/cut_short.log \
		|| { echo "crossing_margins failed the line cut short for another reason"; \
			cat $(CROSSING_DAMAGED_DIR)/cut_short.log; exit 1; }
	@echo "crossing: the damaged inputs stop the step as expected"
