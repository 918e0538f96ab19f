# Metal-only change of the final revision

# Start from the final's routed database
# The final's own build makes it, and the change is one stage that rewires spare cells and routes the touched
# nets again. Placement and the clock tree are the final's, so their stages do not run here.
ECO_START := build/final/flow/final.odb
FLOW_ENV += ECO_START=$(ECO_START) SPARE_CELLS=1

$(ECO_START): FORCE
	@$(MAKE) --no-print-directory VARIANT=final finish

.PHONY: eco place
eco: $(FLOW_DIR)/9_detail_route.odb
place:
	@echo "layout: the ECO revision keeps the final's placement; make VARIANT=final place draws it"

# Take the final's scan chains
# The change leaves every chain as it is, and its spare flops are on none.
SCAN_CHAINS := $(dir $(ECO_START))scan_chains.txt
$(SCAN_CHAINS): $(ECO_START) ;

# Draw the change
# The picture marks the spares in use and keeps only the wires of their nets.
.PHONY: eco-picture
eco-picture: $(FLOW_DIR)/eco_small.png
$(FLOW_DIR)/eco.png: $(FLOW_DIR)/final.def flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.2 \
		$(VIEWER) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	@grep '^picture: ' $(FLOW_DIR)/logs/picture.log
$(FLOW_DIR)/eco_small.png: $(FLOW_DIR)/eco.png scripts/shrink_png.py
	python3 scripts/shrink_png.py $< $@
