# Cell classes and hold causes of the tile

collide_tile_CELLS_NETLIST := $(collide_tile_DIR)/1_synth.v
# The placement stage writes 3_place.def beside its database
collide_tile_CELLS_LAYOUTS := $(collide_tile_DIR)/3_place.odb $(collide_tile_DIR)/6_final.def

$(collide_tile_DIR)/reports/cell_classes.txt: $(collide_tile_CELLS_NETLIST) $(collide_tile_CELLS_LAYOUTS) \
	scripts/cell_classes.tcl
	@mkdir -p $(@D)
	for layout in 3_place 6_final; do \
		$(collide_tile_ENV) CELLS_LAYOUT=$(collide_tile_DIR)/$$layout.def CELLS_NETLIST=$(collide_tile_CELLS_NETLIST) \
		$(VIEWER) scripts/cell_classes.tcl || exit 1; \
	done 2>&1 | tee $@.partial
	mv $@.partial $@

$(collide_tile_DIR)/reports/hold_causes.txt: $(collide_tile_CELLS_LAYOUTS) scripts/hold_causes.tcl
	@mkdir -p $(@D)
	for layout in 3_place 6_final; do \
		$(collide_tile_ENV) CELLS_LAYOUT=$(collide_tile_DIR)/$$layout.def \
		$(VIEWER) scripts/hold_causes.tcl || exit 1; \
	done 2>&1 | tee $@.partial
	mv $@.partial $@

.PHONY: collide_tile-cells
collide_tile-cells: $(collide_tile_DIR)/reports/cell_classes.txt $(collide_tile_DIR)/reports/hold_causes.txt
