# Layout stages

FLOW_DIR ?= $(BUILD_DIR)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl $(if $(filter final final_eco,$(VARIANT)),flow/spare_cells.tcl)
FLOW_TIMED := $(FLOW_COMMON) flow/timing.tcl $(SDC_FILES)
FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) \
	SDC=$(FUNC_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
VIEWER := openroad -no_splash -exit
PLACED_DEF := $(FLOW_DIR)/6_detail_place.def
LAST_NETLIST := $(if $(filter final_eco,$(VARIANT)),$(FLOW_DIR)/final.def,$(PLACED_DEF))

all: $(if $(filter final_eco,$(VARIANT)),route,place)
CI_CHECKS += global-place global-place-fails check-floorplan check-floorplan-fails check-commands check-commands-fails

.PHONY: floorplan power-grid scan-swap global-place scan-stitch spares spares-fails repair detail-place congestion ir-estimate place placement-picture \
	global-place-fails check-floorplan check-floorplan-fails check-commands check-commands-fails

# Run one stage in the router
# $(1) stage, $(2) every file that the stage writes, database first, $(3) input files beside the scripts
# The outputs form one grouped target, so that make knows that one run of the stage renews all of them.
define flow_stage
$(FLOW_DIR)/$(1).sha: FORCE $(3) | $(FLOW_DIR)/logs
	@scripts/content_stamp $$@ '$$(FLOW_ENV)' flow/$(1).tcl $(3)

$(addprefix $(FLOW_DIR)/,$(2)) &: $(FLOW_DIR)/$(1).sha
	@echo "layout: $(1), log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$$$(date +%s); \
	$$(FLOW_ENV) $$(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
		|| { grep -E '^(Error|.*FAULT)' $(FLOW_DIR)/logs/$(1).log | head -20; tail -5 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_DIR)/logs/$(1).time
endef

$(FLOW_DIR)/logs:
	mkdir -p $@

ifeq ($(VARIANT),final_eco)
include flow/eco.mk
else
ifeq ($(VARIANT),final)
# Start the final revision from the base's floorplan and grid
# The base keeps its own stages, so its pins, SRAM places and straps are read from its grid database and never
# placed again here. The stages from the scan swap on are the same for both revisions.
BASE_FLOW_DIR := build/base/flow
FLOW_ENV += BASE_FLOW_DIR=$(BASE_FLOW_DIR)

# Keep repair off the cells that synthesis was barred from
FLOW_ENV += BARRED_CELLS="$(BARRED_CELLS)"

# Add spare cells between scan stitching and repair
# The clock tree stage hangs the spare flops on the trees, and the finish stage counts the spares.
FLOW_ENV += SPARE_CELLS=1
REPAIR_INPUT := $(FLOW_DIR)/4_2_spares.odb

$(BASE_FLOW_DIR)/2_power_grid.odb: FORCE
	@$(MAKE) --no-print-directory VARIANT=base power-grid

$(eval $(call flow_stage,base_floorplan,0_base_floorplan.def,$(FLOW_COMMON) $(BASE_FLOW_DIR)/2_power_grid.odb))
$(eval $(call flow_stage,eco_floorplan,2_power_grid.odb,$(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_DIR)/0_base_floorplan.def))
floorplan: $(FLOW_DIR)/0_base_floorplan.def
else
$(eval $(call flow_stage,floorplan,1_floorplan.odb,$(FLOW_COMMON) $(FLOW_NETLIST)))
$(eval $(call flow_stage,power_grid,2_power_grid.odb,$(FLOW_COMMON) $(FLOW_DIR)/1_floorplan.odb))
floorplan: $(FLOW_DIR)/1_floorplan.odb
endif
$(eval $(call flow_stage,scan_swap,3_scan_swap.odb,$(FLOW_COMMON) $(FLOW_DIR)/2_power_grid.odb))
$(eval $(call flow_stage,global_place,4_global_place.odb,$(FLOW_TIMED) $(FLOW_DIR)/3_scan_swap.odb $(FLOW_DIR)/shift.constraints))
$(eval $(call flow_stage,scan_stitch,4_1_scan_stitch.odb scan_chains.txt,$(FLOW_COMMON) $(FLOW_DIR)/4_global_place.odb))
ifeq ($(VARIANT),final)
$(eval $(call flow_stage,spares,4_2_spares.odb,$(FLOW_COMMON) $(FLOW_DIR)/4_1_scan_stitch.odb))
endif
REPAIR_INPUT ?= $(FLOW_DIR)/4_1_scan_stitch.odb
$(eval $(call flow_stage,repair,5_repair.odb,$(FLOW_TIMED) $(REPAIR_INPUT)))
$(eval $(call flow_stage,detail_place,6_detail_place.odb 6_detail_place.def,$(FLOW_TIMED) $(FLOW_DIR)/5_repair.odb))

# Check the shift constraints before placement
# Placement times the functional mode, so the other mode's SDC is checked on its own for names that match nothing
# and for gaps.
$(FLOW_DIR)/shift.constraints: $(FLOW_DIR)/3_scan_swap.odb $(FLOW_TIMED) flow/check_constraints.tcl
	@echo "layout: constraint check of $(SHIFT_SDC)"
	@$(FLOW_ENV) DB=$< SDC=$(SHIFT_SDC) $(PNR) flow/check_constraints.tcl > $(FLOW_DIR)/logs/shift_constraints.log 2>&1 \
		|| { grep -E '^Error' $(FLOW_DIR)/logs/shift_constraints.log; exit 1; }
	@touch $@

# Estimate the congestion of the placement
$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/6_detail_place.odb flow/congestion.tcl $(FLOW_TIMED)
	@echo "layout: congestion, log in $(FLOW_DIR)/logs/congestion.log"
	@$(FLOW_ENV) $(PNR) flow/congestion.tcl > $(FLOW_DIR)/logs/congestion.log 2>&1 \
		|| { grep -E '^Error' $(FLOW_DIR)/logs/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_DIR)/logs/congestion.log

power-grid: $(FLOW_DIR)/2_power_grid.odb
scan-swap: $(FLOW_DIR)/3_scan_swap.odb
global-place: $(FLOW_DIR)/4_global_place.odb
scan-stitch: $(FLOW_DIR)/4_1_scan_stitch.odb
spares: $(FLOW_DIR)/4_2_spares.odb
repair: $(FLOW_DIR)/5_repair.odb
detail-place: $(FLOW_DIR)/6_detail_place.odb
congestion: $(FLOW_DIR)/reports/congestion.rpt
place: detail-place congestion ir-estimate placement-picture check-floorplan

# Estimate the static drop
# The figures rest on the timer's default activity at the slow corner and on the SRAM powers of the
# specification, so they are estimates. Sign-off judges the drop with the workload's activity.
ir-estimate: $(FLOW_DIR)/reports/power.txt
$(FLOW_DIR)/reports/power.txt: $(FLOW_DIR)/6_detail_place.odb flow/ir_estimate.tcl $(FLOW_TIMED)
	@echo "layout: drop estimate, log in $(FLOW_DIR)/logs/ir_estimate.log"
	@$(FLOW_ENV) $(PNR) flow/ir_estimate.tcl > $(FLOW_DIR)/logs/ir_estimate.log 2>&1 \
		|| { grep -E '^Error' $(FLOW_DIR)/logs/ir_estimate.log; exit 1; }
	@grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop)' $(FLOW_DIR)/logs/ir_estimate.log

# Draw the placement
# The viewer draws cells only at a fifth of a micron a pixel or finer, so the picture is drawn large and a
# small copy is made for the records.
placement-picture: $(FLOW_DIR)/placement_small.png
$(FLOW_DIR)/placement.png: $(PLACED_DEF) flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.2 \
		$(VIEWER) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
$(FLOW_DIR)/placement_small.png: $(FLOW_DIR)/placement.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@

# Show that global placement stops on bad input
# The first copy of the functional SDC names a port that does not exist, and the second leaves the fill outputs
# without a delay. The damaged database holds an SRAM turned to MX, two SRAMs on one spot and a cell off VDD.
DAMAGED_DIR := $(FLOW_DIR)/damaged
global-place-fails: $(FLOW_DIR)/3_scan_swap.odb flow/damage.tcl flow/global_place.tcl
	@mkdir -p $(DAMAGED_DIR)
	@$(FLOW_ENV) DAMAGED_DIR=$(DAMAGED_DIR) $(PNR) flow/damage.tcl > $(DAMAGED_DIR)/damage.log 2>&1 \
		|| { tail -5 $(DAMAGED_DIR)/damage.log; exit 1; }
	@cp $(CONSTRAINTS_DIR)/common.sdc $(DAMAGED_DIR)/common.sdc
	@{ cat $(FUNC_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } > $(DAMAGED_DIR)/unmatched.sdc
	@grep -v 'set_output_delay.*south_outputs' $(FUNC_SDC) > $(DAMAGED_DIR)/gaps.sdc
	@if $(FLOW_ENV) FLOW_DIR=$(FLOW_DIR) SDC=$(DAMAGED_DIR)/unmatched.sdc $(PNR) flow/global_place.tcl \
		> $(DAMAGED_DIR)/unmatched.log 2>&1; then echo "global placement passed an SDC that names nothing"; exit 1; fi
	@grep -q "not found" $(DAMAGED_DIR)/unmatched.log || { echo "global placement failed for another reason"; exit 1; }
	@if $(FLOW_ENV) FLOW_DIR=$(DAMAGED_DIR) SDC=$(DAMAGED_DIR)/gaps.sdc $(PNR) flow/global_place.tcl \
		> $(DAMAGED_DIR)/faults.log 2>&1; then echo "global placement passed a damaged design"; exit 1; fi
	@for fault in 'unconstrained endpoints' 'orientation MX' 'overlaps' 'not on their net'; do \
		grep -q "FAULT.*$$fault" $(DAMAGED_DIR)/faults.log || { echo "global placement missed: $$fault"; exit 1; }; done
	@grep -E 'not found|FAULT' $(DAMAGED_DIR)/unmatched.log $(DAMAGED_DIR)/faults.log | cut -c1-160
	@echo "global placement: the damaged inputs stop it as expected"

# Show that the spare cell stage stops where clusters are missing
# Removing the grid's middle column leaves part of the centre channel beyond the reach setting.
spares-fails: $(FLOW_DIR)/4_1_scan_stitch.odb flow/spares.tcl $(FLOW_COMMON)
	@if $(FLOW_ENV) SPARE_DROP='grid4_*' $(PNR) flow/spares.tcl > $(FLOW_DIR)/logs/spares_dropped.log 2>&1; then \
		echo "the spare cell stage passed with clusters removed"; exit 1; fi
	@grep -q 'FAULT.*from the nearest cluster' $(FLOW_DIR)/logs/spares_dropped.log \
		|| { echo "the spare cell stage failed for another reason"; tail -5 $(FLOW_DIR)/logs/spares_dropped.log; exit 1; }
	@grep -E '^spares: (clusters|FAULT)' $(FLOW_DIR)/logs/spares_dropped.log
	@echo "spares: the stage stops with clusters removed, as expected"

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	PLATFORM_DIR=$(PLATFORM_DIR) VARIANT=$(VARIANT) scripts/check_floorplan $<

# Show that the check fails on a damaged copy
# The copy turns every line SRAM to R0, so the odd banks face their pins away from their logic.
check-floorplan-fails: $(PLACED_DEF)
	@sed -E '/ fakeram7_64x256 /s/ FN ;/ N ;/' $< > $(FLOW_DIR)/damaged.def
	@if PLATFORM_DIR=$(PLATFORM_DIR) VARIANT=$(VARIANT) scripts/check_floorplan $(FLOW_DIR)/damaged.def > $(FLOW_DIR)/logs/damaged.log 2>&1; then \
		echo "check_floorplan passed a damaged DEF"; exit 1; fi
	@grep -q '^FAIL macros ' $(FLOW_DIR)/logs/damaged.log \
		|| { echo "check_floorplan failed the damaged DEF for another reason"; cat $(FLOW_DIR)/logs/damaged.log; exit 1; }
	@grep '^FAIL macros ' $(FLOW_DIR)/logs/damaged.log
	@echo "check_floorplan: the damaged DEF fails as expected"

# Hold the layout scripts and constraints to OpenROAD's commands and options
# The router's own commands stand in LAYOUT_HOOKS, and the constraints call the sign-off helper, so the procs of
# both count as known.
LAYOUT_SCRIPTS := $(wildcard flow/*.tcl) scripts/check_floorplan.tcl $(SDC_FILES)
CHECK_COMMANDS = scripts/check_commands --define /opt/signoff/sdc.tcl --define $(LAYOUT_HOOKS)
check-commands:
	@$(CHECK_COMMANDS) $(LAYOUT_SCRIPTS)

# Show that the check fails on a damaged copy
# The copy builds the clock trees with the skew bound written out, as the router alone takes it.
check-commands-fails: | $(FLOW_DIR)/logs
	@sed -E 's/^build_clock_trees ([^ ]+) (.*)$$/clock_tree_synthesis \2 -max_skew \1/' flow/cts.tcl > $(FLOW_DIR)/damaged_cts.tcl
	@! cmp -s flow/cts.tcl $(FLOW_DIR)/damaged_cts.tcl || { echo "check_commands: no clock tree command found to damage"; exit 1; }
	@if $(CHECK_COMMANDS) --define flow/corners.tcl $(FLOW_DIR)/damaged_cts.tcl > $(FLOW_DIR)/logs/damaged_commands.log 2>&1; then \
		echo "check_commands passed a damaged script"; exit 1; fi
	@grep -q 'unknown: .*clock_tree_synthesis -max_skew' $(FLOW_DIR)/logs/damaged_commands.log \
		|| { echo "check_commands failed the damaged script for another reason"; cat $(FLOW_DIR)/logs/damaged_commands.log; exit 1; }
	@grep -E '^(  unknown|FAIL)' $(FLOW_DIR)/logs/damaged_commands.log
	@echo "check_commands: the damaged script fails as expected"

endif

# Stages after placement
-include flow/route.mk
