# Clock tree, routing and finishing stages

ROUTE_THREADS := 4
ROUTE_TIMED := $(FLOW_TIMED) flow/corners.tcl $(LAYOUT_HOOKS)
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_PYTHON ?= python3
export ROUTE_THREADS

all: route

.PHONY: cts global-route detail-route finish gds route

ifeq ($(VARIANT),final_eco)
$(eval $(call flow_stage,eco_merge_on,9_detail_route.odb,$(ROUTE_TIMED) $(FLOW_NETLIST) $(ECO_START)))
else
$(eval $(call flow_stage,cts,7_cts.odb,$(ROUTE_TIMED) $(FLOW_DIR)/6_detail_place.odb))
$(eval $(call flow_stage,global_route,8_global_route.odb,$(ROUTE_TIMED) $(FLOW_DIR)/7_cts.odb))
$(eval $(call flow_stage,detail_route,9_detail_route.odb,$(ROUTE_TIMED) $(FLOW_DIR)/8_global_route.odb))
endif
$(eval $(call flow_stage,finish,final.odb final.def final.v,$(ROUTE_TIMED) $(FLOW_DIR)/9_detail_route.odb))

# Run these stages on their own thread count
# Every output of the finish stage carries the setting, because make runs the stage for whichever it needs first.
$(foreach stage,7_cts 8_global_route 9_detail_route final,$(FLOW_DIR)/$(stage).odb) $(FINAL_DEF) $(FLOW_DIR)/final.v: \
	private PNR_THREADS := $(ROUTE_THREADS)

# Merge the cells' GDS into the routed block
# The SRAMs have no GDS in the kit and stay empty, as black boxes.
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@echo "layout: GDS merge, log in $(FLOW_DIR)/logs/gds.log"
	@$(STREAM_PYTHON) flow/gds.py --def $(FINAL_DEF) --top $(TOP) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(KIT_LEFS) --gds $(CELL_GDS) --black-box 'fakeram.*' --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/gds.log

cts: $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_global_route.odb
detail-route: $(FLOW_DIR)/9_detail_route.odb
finish: $(FLOW_DIR)/final.odb
gds: $(FINAL_GDS)
route: finish gds
