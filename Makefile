# Build of the mshr block

TOP := mshr

# Revision: base, final, or final_eco, whose sources are copies with patches of eco/ applied in turn
VARIANT ?= base
BUILD_DIR := build/$(VARIANT)
FINAL_PATCHES := eco/merge_rtl.patch eco/merge_bench.patch
FINAL_ECO_PATCHES := $(FINAL_PATCHES) eco/merge_on_rtl.patch eco/merge_on_bench.patch
ifneq ($(filter final final_eco,$(VARIANT)),)
SOURCE_DIR := $(BUILD_DIR)/src
DESIGN_JSON := $(BUILD_DIR)/design.json
SIGNOFF_CONFIG := signoff/$(TOP)_$(VARIANT).toml

# Cells barred from the final revision
# The mapper fills a two-input term of these three-input-term cells with a repeated pin, which the router's timer
# reads as two inputs switching together. The base keeps them, so that its netlist and layout stay as released.
BARRED_CELLS := AO32x*_ASAP7* AO33x*_ASAP7* AO331x*_ASAP7* AO332x*_ASAP7* OA33x*_ASAP7* OA331x*_ASAP7* OA332x*_ASAP7*
else
DESIGN_JSON := design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
endif
SYNTH_DIR := $(BUILD_DIR)/synth
EQUIV_DIR := $(BUILD_DIR)/equiv
FLOW_DIR := $(BUILD_DIR)/flow
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

# Thread counts, pinned
SYNTH_THREADS := 4
EQUIV_THREADS := 4

empty :=
space := $(empty) $(empty)
comma := ,
quote = $(subst ','\'',$(1))

.PHONY: all ci rtl-lint synth sdc-check sdc-check-selftest equiv signoff signoff-quick signoff-function signoff-early versions \
	check-sources FORCE
all: synth sdc-check equiv

# Continuous integration: each check is a target, run in turn; the layout stages and tests add theirs
CI_CHECKS := signoff-function rtl-lint synth sdc-check sdc-check-selftest

include tools/tools.mk

# Copy and patch the final revision's sources
# Make reads the list of copies as a makefile, so it makes the copy first and starts again whenever a patch or
# a base source changes. A patch that does not apply stops every target.
ifneq ($(filter final final_eco,$(VARIANT)),)
ECO_PATCHES := $(if $(filter final,$(VARIANT)),$(FINAL_PATCHES),$(FINAL_ECO_PATCHES))
ECO_NAMED := $(shell sed -n -E 's,^(---|\+\+\+) [ab]/([^[:space:]]+).*,\2,p' $(ECO_PATCHES) /dev/null)
ECO_FOLDERS := $(foreach path,$(ECO_NAMED),$(if $(findstring /,$(path)),$(firstword $(subst /, ,$(path)))))
ECO_SOURCES := $(sort $(shell find $(wildcard rtl tb model tests $(ECO_FOLDERS)) -type f) design.json $(wildcard $(ECO_NAMED)))

$(BUILD_DIR)/sources.sha: FORCE
	@mkdir -p $(@D)
	@scripts/content_stamp $@ 'scripts/eco_sources --out $(BUILD_DIR) $(ECO_PATCHES)' \
		scripts/eco_sources $(ECO_PATCHES) $(ECO_SOURCES)

$(BUILD_DIR)/sources.mk: $(BUILD_DIR)/sources.sha
	@scripts/eco_sources --out $(BUILD_DIR) $(ECO_PATCHES)

include $(BUILD_DIR)/sources.mk
endif

# Take a source from the revision's copy where it has one
source = $(if $(filter $(1),$(SOURCE_COPIES)),$(SOURCE_DIR)/$(1),$(1))

# Sources, as the design description lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
CONSTRAINTS_DIR := $(patsubst %/,%,$(dir $(call source,constraints/func.sdc)))
FUNC_SDC := $(CONSTRAINTS_DIR)/func.sdc
SHIFT_SDC := $(CONSTRAINTS_DIR)/shift.sdc
SDC_FILES := $(CONSTRAINTS_DIR)/common.sdc $(FUNC_SDC) $(SHIFT_SDC)
MACRO_MODELS := $(foreach model,$(sort $(wildcard tb/macros/*.sv) $(filter tb/macros/%.sv,$(SOURCE_COPIES))),\
	$(call source,$(model)))

# Kit views at the slow corner, LVT first and the SRAM macros last
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_64x256 fakeram_32x46 fakeram7_64x28
SS_LVT_LIBS := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(foreach kind,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(kind)_LVT_SS_nldm_211120.lib.gz)
SS_OTHER_VT_LIBS := $(foreach vt,RVT SLVT,$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach kind,SIMPLE AO OA,$(KIT_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
SYNTH_LIBS := $(SS_LVT_LIBS) $(SS_OTHER_VT_LIBS) $(MACRO_LIBS)
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Stop every stage on an empty source list
check-sources:
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }

$(SYNTH_DIR) $(EQUIV_DIR):
	@mkdir -p $@

# Lint
rtl-lint: check-sources
	@echo "lint: $(words $(RTL_FILES)) files"
	@$(LINT_RUN)

# Synthesis
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cell_counts.txt

$(SYNTH_DIR)/inputs.sha: FORCE check-sources | $(SYNTH_DIR)
	@scripts/content_stamp $@ '$(call quote,$(SYNTH_RUN))' $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(KIT_LEFS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(TOP) on $(SYNTH_THREADS) threads, log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)/stages $@
	@$(SYNTH_RUN) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_LOG_CHECK) || { echo "synthesis could not apply every constraint"; rm -f $@; exit 1; }
	@cat $(SYNTH_DIR)/results.txt

$(SYNTH_DIR)/cell_counts.txt: $(SYNTH_NETLIST) scripts/cell_counts.py
	@python3 scripts/cell_counts.py --top $(TOP) $(foreach macro,$(MACROS),--macro $(macro)) $< > $@
	@cat $@

# Constraints of each mode, read on the synthesized netlist
sdc-check: $(SYNTH_DIR)/sdc_func.pass $(SYNTH_DIR)/sdc_shift.pass

.PRECIOUS: $(SYNTH_DIR)/sdc_%.sha
$(SYNTH_DIR)/sdc_%.sha: FORCE | $(SYNTH_NETLIST)
	@scripts/content_stamp $@ '$(call quote,$(call SDC_CHECK_RUN,constraints/$*.sdc,$(SYNTH_DIR)/sdc_$*.log))' \
		$(SDC_FILES) $(SYNTH_NETLIST) tools/sdc_check.tcl

$(SYNTH_DIR)/sdc_%.pass: $(SYNTH_DIR)/sdc_%.sha
	@echo "constraints: $* mode on the synthesized netlist"
	@rm -f $@
	@$(call SDC_CHECK_RUN,constraints/$*.sdc,$(SYNTH_DIR)/sdc_$*.log) \
		|| { echo "constraint check failed: $(SYNTH_DIR)/sdc_$*.log"; exit 1; }
	@touch $@

# Show that the constraint check fails on a constraint that matches nothing
sdc-check-selftest: $(SYNTH_NETLIST)
	@rm -rf $(SYNTH_DIR)/sdc_damaged
	@cp -r constraints $(SYNTH_DIR)/sdc_damaged
	@echo 'set_load 4 [get_ports no_such_port]' >> $(SYNTH_DIR)/sdc_damaged/func.sdc
	@if $(call SDC_CHECK_RUN,$(SYNTH_DIR)/sdc_damaged/func.sdc,$(SYNTH_DIR)/sdc_damaged/check.log) > /dev/null; then \
		echo "constraint check passed a damaged file"; exit 1; \
	else \
		echo "constraint check failed on a damaged file, as it must"; \
	fi

versions:
	@$(TOOL_VERSIONS)

FORCE:

-include flow/flow.mk
-include flow/views.mk
-include model/murphi/model.mk

# The layout stages name their last DEF or netlist in LAST_NETLIST; the synthesized netlist stands until then.
LAST_NETLIST ?= $(SYNTH_NETLIST)

# Equivalence of the last netlist with the RTL
EQUIV_SOURCE ?= $(LAST_NETLIST)
EQUIV_REMOVED_PORTS := scan_out

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/inputs.sha: FORCE check-sources | $(EQUIV_DIR) $(EQUIV_SOURCE) $(SYNTH_NETLIST)
	@scripts/content_stamp $@ '$(call quote,$(REF_RUN) $(EQUIV_NETLIST_RUN) $(EQUIV_JOB_RUN) $(EQUIV_RUN))' \
		$(RTL_FILES) $(EQUIV_SOURCE) \
		$(SYNTH_NETLIST) $(EQUIV_JOB) tools/equiv_netlist.tcl $(SYNTH_LIBS)

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha
	@echo "equivalence: $(EQUIV_SOURCE) against the RTL, log in $(EQUIV_DIR)/equiv.log"
	@rm -rf $(EQUIV_DIR)/in $@
	@mkdir -p $(EQUIV_DIR)/in
	@$(REF_RUN) || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@$(EQUIV_NETLIST_RUN) || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@$(EQUIV_JOB_RUN)
	@$(EQUIV_RUN) || { tail -20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@$(EQUIV_VERDICT)
	@touch $@

# Sign-off
# The final revision and its ECO have configurations of their own, with no variables.
SIGNOFF_VARS := $(if $(filter final final_eco,$(VARIANT)),,-D variant=$(VARIANT))
SIGNOFF_RUN = signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS)
# Options of the whole sign-off runs of make signoff: make release sets --release
SIGNOFF_FLAGS :=

signoff-quick:
	$(SIGNOFF_RUN) --only lock,design,bench

# The function checks that CI runs: bench, mutants and coverage
signoff-function:
	$(SIGNOFF_RUN) --only lock,design,bench,mutants,coverage --out build/signoff/function

signoff-early: $(LAST_NETLIST)
	$(SIGNOFF_RUN) --early $(LAST_NETLIST)

# Sign off one revision, after its layout, views and own checks
signoff-revision: all own-checks
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS)

# Sign off the three revisions and compare their layouts
# Each step runs even when one before it fails, and the count of failures comes last.
.PHONY: signoff-revision signoff-base signoff-final signoff-final-eco signoff-final-bench signoff-final-eco-bench \
	bench-base-cases revision-benches compare-layouts compare-layouts-fails release
signoff:
	@scripts/run_checks signoff-base signoff-final signoff-final-eco compare-layouts compare-layouts-fails

# The release: the same, with the sign-off command's release bars (every check, nothing open, the main figures
# within 2% of runs/signoff.csv)
release:
	@$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

signoff-base:
	@$(MAKE) --no-print-directory VARIANT=base signoff-revision

# The final's frozen check starts from the base's placed DEF, which the final's own layout does not need.
signoff-final:
	@$(MAKE) --no-print-directory VARIANT=base detail-place
	@$(MAKE) --no-print-directory VARIANT=final signoff-revision

# The ECO's frozen check starts from the final's routed DEF, which its own stage also starts from.
signoff-final-eco:
	@$(MAKE) --no-print-directory VARIANT=final route
	@$(MAKE) --no-print-directory VARIANT=final_eco signoff-revision

# Run the final revision's bench on its patched sources, on a pinned core count
SIGNOFF_JOBS := 4
signoff-final-bench:
	@$(MAKE) --no-print-directory VARIANT=final check-sources
	signoff run signoff/$(TOP)_final.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/final_bench

# Run the merge-on revision's bench on its patched sources, on a pinned core count
signoff-final-eco-bench:
	@$(MAKE) --no-print-directory VARIANT=final_eco check-sources
	signoff run signoff/$(TOP)_final_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
		--out build/signoff/final_eco_bench

# Run every case of the base bench on the merge-on revision's RTL
# The copy takes the RTL patches of final_eco and the base bench, whose model learns CONFIG bit 7 from a patch of
# its own. The simulator builds it with sign-off's options (BENCH_BUILD).
BASE_CASES_DIR := build/final_eco/base_cases
BASE_CASES_PATCHES := eco/merge_rtl.patch eco/merge_on_rtl.patch eco/merge_on_base_bench.patch

bench-base-cases:
	@scripts/eco_sources --out $(BASE_CASES_DIR) $(BASE_CASES_PATCHES)
	@scripts/bench_runs --design $(BASE_CASES_DIR)/design.json --work $(BASE_CASES_DIR)/bench \
		--models $(wildcard tb/macros/*.sv) --jobs $(SIGNOFF_JOBS) --build '$(BENCH_BUILD)'

# Run the benches of the patched revisions side by side
# Each takes two to three minutes on its own four threads, most of it in the C++ build, so the three share
# twelve threads rather than run in turn.
revision-benches:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target signoff-final-bench signoff-final-eco-bench \
		bench-base-cases

# Compare the pins and macros of the revisions with the base's
# The routed layouts are compared. The check is also shown to fail on a copy of the final's placed DEF in which
# one SRAM is moved east by one site.
COMPARE_LAYOUTS = scripts/compare_layouts $(foreach lef,$(KIT_LEFS),--lef $(lef))
compare-layouts:
	@$(MAKE) --no-print-directory VARIANT=base route
	@$(MAKE) --no-print-directory VARIANT=final route
	@$(MAKE) --no-print-directory VARIANT=final_eco route
	@$(COMPARE_LAYOUTS) build/base/flow/final.def build/final/flow/final.def
	@$(COMPARE_LAYOUTS) build/base/flow/final.def build/final_eco/flow/final.def

compare-layouts-fails:
	@$(MAKE) --no-print-directory VARIANT=base detail-place
	@$(MAKE) --no-print-directory VARIANT=final detail-place
	@$(COMPARE_LAYOUTS) build/base/flow/6_detail_place.def build/final/flow/6_detail_place.def
	@awk '!moved && $$1 == "-" && $$3 ~ /^fakeram/ && $$0 ~ /\+ (FIXED|PLACED) \(/ { \
		for (at = 1; at < NF; at++) if ($$at == "(") { $$(at + 1) += 54; moved = 1; break } } { print }' \
		build/final/flow/6_detail_place.def > build/final/flow/moved_sram.def
	@! cmp -s build/final/flow/6_detail_place.def build/final/flow/moved_sram.def \
		|| { echo "compare_layouts: no SRAM found to move"; exit 1; }
	@if $(COMPARE_LAYOUTS) --pending /dev/null build/base/flow/6_detail_place.def build/final/flow/moved_sram.def \
		> build/final/flow/logs/moved_sram.log 2>&1; then \
		echo "compare_layouts passed a moved SRAM"; exit 1; fi
	@grep -q '^  differs: macro .* fakeram' build/final/flow/logs/moved_sram.log && grep -q '^FAIL compare_layouts ' \
		build/final/flow/logs/moved_sram.log \
		|| { echo "compare_layouts failed the moved SRAM for another reason"; cat build/final/flow/logs/moved_sram.log; exit 1; }
	@grep -E '^(  differs|FAIL)' build/final/flow/logs/moved_sram.log
	@echo "compare_layouts: the moved SRAM fails as expected"


# Scan-shift and four-state reset simulations
-include tests/tests.mk

CI_CHECKS += equiv signoff-early revision-benches

ci:
	@scripts/run_checks $(CI_CHECKS)
