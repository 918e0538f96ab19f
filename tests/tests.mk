# Scan shift and reset checks on netlists

include tools/sim.mk

SCAN_DIR := $(BUILD_DIR)/scan
XPROP_DIR := $(SCAN_DIR)/xprop
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_CUT_CHAIN := 7

# Harnesses, from the revision's copy where it has one
SCAN_SHIFT_SCRIPT := $(call source,tests/scan/scan_shift.py)
SCAN_SHIFT_BENCH := $(call source,tests/scan/scan_shift_tb.sv)
NETLIST_SCRIPT := $(call source,tests/scan/write_netlist.tcl)
XPROP_BENCH := $(call source,tests/xprop/xprop_tb.sv)

# The placed design that the layout names last
SCAN_DEF = $(filter %.def,$(LAST_NETLIST))

.PHONY: scan-shift scan-shift-selftest scan-shift-routed xprop xprop-synth xprop-final xprop-routed xprop-selftest \
	check-scan-def

check-scan-def:
	@test -n "$(SCAN_DEF)" || { echo "no placed design: the layout names no DEF in LAST_NETLIST"; exit 1; }

# Cell models
# The kit models only the RVT cells, so the copy repeats each for LVT and SLVT.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(SCAN_DIR)/cells.v
NETLIST_MODELS = $(CELL_MODELS) $(filter tb/macros/fakeram% $(SOURCE_DIR)/tb/macros/fakeram%,$(MACRO_MODELS))

$(CELL_MODELS): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(filter %.v,$(KIT_CELL_MODELS))" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS); done > $@

# Netlist of the placed design
$(SCAN_DIR)/placed.v: $(SCAN_DEF) $(NETLIST_SCRIPT) | check-scan-def
	@mkdir -p $(@D)
	@echo "netlist: $< to $@"
	@NETLIST_LEFS="$(KIT_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ $(PNR_CHECK) $(NETLIST_SCRIPT) \
		> $(SCAN_DIR)/placed_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/placed_netlist.log; exit 1; }

# Netlist of the routed design, with the clock trees and the repair buffers
ROUTED_NETLIST := $(SCAN_DIR)/routed.v

$(ROUTED_NETLIST): $(FINAL_DEF) $(NETLIST_SCRIPT)
	@mkdir -p $(@D)
	@echo "netlist: $< to $@"
	@NETLIST_LEFS="$(KIT_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ $(PNR_CHECK) $(NETLIST_SCRIPT) \
		> $(SCAN_DIR)/routed_netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/routed_netlist.log; exit 1; }

# Scan shift through every chain: $(call SCAN_SHIFT,folder,netlist)
SCAN_SHIFT = $(SCAN_SHIFT_SCRIPT) --chains $(SCAN_CHAINS) --netlist $(if $(2),$(2),$(SCAN_DIR)/placed.v) \
	--models $(NETLIST_MODELS) --work $(1) --simulate '$(call SIM_NETLIST_RUN,$(1)/files.f,scan_shift_tb)'

scan-shift: $(SCAN_DIR)/shift.pass

$(SCAN_DIR)/shift.pass: $(SCAN_DIR)/placed.v $(SCAN_CHAINS) $(CELL_MODELS) $(SCAN_SHIFT_SCRIPT) \
		$(SCAN_SHIFT_BENCH)
	@rm -f $@
	@$(call SCAN_SHIFT,$(SCAN_DIR)/shift)
	@touch $@

scan-shift-routed: $(SCAN_DIR)/shift_routed.pass

$(SCAN_DIR)/shift_routed.pass: $(ROUTED_NETLIST) $(SCAN_CHAINS) $(CELL_MODELS) $(SCAN_SHIFT_SCRIPT) \
		$(SCAN_SHIFT_BENCH)
	@rm -f $@
	@$(call SCAN_SHIFT,$(SCAN_DIR)/shift_routed,$(ROUTED_NETLIST))
	@touch $@

# Show that a cut chain fails, and that the report names it
scan-shift-selftest: $(SCAN_DIR)/placed.v $(SCAN_CHAINS) $(CELL_MODELS)
	@if $(call SCAN_SHIFT,$(SCAN_DIR)/shift_cut) --cut $(SCAN_CUT_CHAIN); then \
		echo "scan shift passed a cut chain"; exit 1; \
	fi
	@grep -Eq '^scan shift: chain +$(SCAN_CUT_CHAIN),.*FAIL' $(SCAN_DIR)/shift_cut/sim.log \
		&& grep -q '^scan shift: 15 passed, 1 failed$$' $(SCAN_DIR)/shift_cut/sim.log \
		|| { echo "scan shift did not name chain $(SCAN_CUT_CHAIN) alone"; exit 1; }
	@echo "scan shift failed on chain $(SCAN_CUT_CHAIN) alone, as it must"

# Reset X check: $(call XPROP_RUN,netlist,folder)
XPROP_RUN = mkdir -p $(2) && printf '%s\n' $(NETLIST_MODELS) $(1) $(XPROP_BENCH) > $(2)/files.f \
	&& echo "xprop: $(1), log in $(2)/sim.log" \
	&& { $(call SIM_NETLIST_RUN,$(2)/files.f,xprop_tb) > $(2)/sim.log 2>&1; status=$$?; \
		grep '^xprop:' $(2)/sim.log; test $$status -eq 0 && grep -Eq '^xprop: .* 0 failed$$' $(2)/sim.log; }

xprop: xprop-synth xprop-final

xprop-synth: $(XPROP_DIR)/synth.pass

$(XPROP_DIR)/synth.pass: $(SYNTH_NETLIST) $(CELL_MODELS) $(XPROP_BENCH)
	@rm -f $@
	@$(call XPROP_RUN,$<,$(XPROP_DIR)/synth)
	@touch $@

xprop-final: $(XPROP_DIR)/final.pass

$(XPROP_DIR)/final.pass: $(SCAN_DIR)/placed.v $(CELL_MODELS) $(XPROP_BENCH)
	@rm -f $@
	@$(call XPROP_RUN,$<,$(XPROP_DIR)/final)
	@touch $@

xprop-routed: $(XPROP_DIR)/routed.pass

$(XPROP_DIR)/routed.pass: $(ROUTED_NETLIST) $(CELL_MODELS) $(XPROP_BENCH)
	@rm -f $@
	@$(call XPROP_RUN,$<,$(XPROP_DIR)/routed)
	@touch $@

# Show that the check fails on a copy whose clk-domain logic never sees rst_n
xprop-selftest: $(SYNTH_NETLIST) $(CELL_MODELS)
	@mkdir -p $(XPROP_DIR)/no_reset
	@sed "s/(rst_n)/(1'b1)/g" $< > $(XPROP_DIR)/no_reset/netlist.v
	@! cmp -s $< $(XPROP_DIR)/no_reset/netlist.v || { echo "no connection to rst_n found in $<"; exit 1; }
	@if $(call XPROP_RUN,$(XPROP_DIR)/no_reset/netlist.v,$(XPROP_DIR)/no_reset); then \
		echo "xprop passed a netlist without rst_n"; exit 1; \
	fi
	@echo "xprop failed on a netlist without rst_n, as it must"

CI_CHECKS += scan-shift scan-shift-selftest xprop xprop-selftest
signoff-revision: scan-shift xprop scan-shift-routed xprop-routed
