# Team tools and their command lines

SYNTH := gatesyn
PNR_TOOL := laypnr
SIM := poppy
EQUIV := eqcheck

# Router, as the layout stages run it, and as the checks here run it on their own threads
PNR_THREADS ?= 8
PNR = $(PNR_TOOL) -no_splash -threads $(PNR_THREADS) -exit
PNR_CHECK = $(PNR_TOOL) -no_splash -threads $(SYNTH_THREADS) -exit

# Router's own commands and options, which the layout stages call as procs
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
# The barred cells are passed only where the revision names some, so that the base's command stays as released.
SYNTH_BARRED = $(if $(BARRED_CELLS),$(space)SYNTH_BARRED_CELLS="$(BARRED_CELLS)")
SYNTH_RUN = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" \
	SYNTH_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR)$(SYNTH_BARRED) \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1

# A constraint that synthesis could not apply is only a warning there, so the log is searched for one.
SYNTH_LOG_CHECK = ! grep -E 'Warning: \[SDC-' $(SYNTH_DIR)/synth.log

# Lint
LINT_RUN = $(SYNTH) lint --top $(TOP) --rules chip --portable $(foreach model,$(MACRO_MODELS),--ours $(model)) \
	$(RTL_FILES)

# Constraints on the synthesized netlist: $(call SDC_CHECK_RUN,sdc,log)
PNR_WARNINGS := ^Warning|^Error|\[WARNING|\[ERROR
SDC_CHECK_RUN = CHECK_LEFS="$(KIT_LEFS)" CHECK_LIBS="$(SYNTH_LIBS)" CHECK_NETLIST=$(SYNTH_NETLIST) CHECK_TOP=$(TOP) \
	CHECK_SDC=$(1) $(PNR_CHECK) tools/sdc_check.tcl > $(2) 2>&1 && ! grep -E '$(PNR_WARNINGS)' $(2)

# Reference for equivalence
REF_RUN = $(SYNTH) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	$(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
	--findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1

# Netlist for equivalence, from a netlist or a placed DEF, with the scan outputs taken off
# The merge-on revision's stage lists the spare flops that hold its new registers, which get their names here.
EQUIV_REGISTER_NAMES = $(if $(filter final_eco,$(VARIANT)),REGISTER_NAMES=$(FLOW_DIR)/eco_registers.txt \
	SYNTH_NETLIST=$(SYNTH_NETLIST) )
EQUIV_NETLIST_RUN = NETLIST_IN=$(EQUIV_SOURCE) NETLIST_OUT=$(EQUIV_DIR)/in/net.v NETLIST_TOP=$(TOP) \
	NETLIST_LEFS="$(KIT_LEFS)" NETLIST_LIBS="$(SYNTH_LIBS)" REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" \
	$(EQUIV_REGISTER_NAMES)$(PNR_CHECK) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1

# Equivalence, run in its real folder with its inputs one folder below
EQUIV_JOB = tools/equiv_job.yaml
EQUIV_JOB_RUN = sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	-e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
EQUIV_RUN = (cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > equiv.log 2>&1)
EQUIV_VERDICT = grep Verdict $(EQUIV_DIR)/equiv.log

# Versions
TOOL_VERSIONS = $(SYNTH) --version; $(PNR_TOOL) -version; $(SIM) --version; $(EQUIV) --version

# Bench built from a design description's file list: {top}, {obj} and {files} stand for the top, folder and list
# The simulator takes Verilator's options and writes a Verilator make file. The C++ is built at -O0, because at -O1
# the build of the bench's longest initial block had not finished after 30 minutes, and the runs are short.
BENCH_BUILD = $(SIM) verilate --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench \
	--top-module {top} --Mdir {obj} -o bench -f {files} \
	&& $(MAKE) -s -C {obj} -f Vbench.mk -j $(SIGNOFF_JOBS) OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=
