# Abacus-LBM top level

abacus_lbm_DIR := $(BUILD)/abacus_lbm
abacus_lbm_RTL ?= rtl/lbm_pkg.sv rtl/clock_gate.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv \
	rtl/config_registers.sv rtl/run_control.sv rtl/credit_counter.sv rtl/stream_unpacker.sv rtl/input_feeder.sv \
	rtl/stream_packer.sv rtl/output_writer.sv rtl/row_buffer_ram.sv rtl/abacus_lbm.sv
abacus_lbm_SDC := constraints/abacus_lbm_func.sdc
abacus_lbm_SHIFT_SDC := constraints/abacus_lbm_shift.sdc
abacus_lbm_VTS := LVT SLVT
abacus_lbm_SYNTH_EFFORT := high
abacus_lbm_DONT_USE := $(collide_tile_DONT_USE)
abacus_lbm_SYNTH_DONT_USE := SDF*
abacus_lbm_FAST_VT := *_ASAP7_75t_SL
abacus_lbm_FAST_VT_LIMIT := 0.28

# The tile's abstract; a stand-in folder with the same files may be named instead
abacus_lbm_TILE_VIEWS ?= $(BUILD)/collide_tile/abstract
abacus_lbm_TILE_FILES := $(addprefix $(abacus_lbm_TILE_VIEWS)/,collide_tile.lef collide_tile_ss.lib collide_tile_tt.lib)
abacus_lbm_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
abacus_lbm_MACRO_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

abacus_lbm_ENV := FLOW_BLOCK=abacus_lbm FLOW_BUILD=$(abacus_lbm_DIR) FLOW_LIB=$(KIT_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_VTS="$(abacus_lbm_VTS)" FLOW_DONT_USE="$(abacus_lbm_DONT_USE)" FLOW_SDC=$(abacus_lbm_SDC) \
	FLOW_CORNERS=SS TILE_VIEWS=$(abacus_lbm_TILE_VIEWS) FLOW_SHIFT_SDC=$(abacus_lbm_SHIFT_SDC) \
	FLOW_HOOKS="$(LAYOUT_HOOKS)"
abacus_lbm_WORDS := $(TOOL_VERSIONS) threads $(THREADS) vts $(abacus_lbm_VTS) dont_use $(abacus_lbm_DONT_USE) \
	tile_views $(abacus_lbm_TILE_VIEWS)
abacus_lbm_SETUP := flow/common/setup.tcl flow/abacus_lbm/setup.tcl

# Synthesis, with the tile and the macros as cells of their Liberty; the macros'
# view comes last, since the first file sets the units
$(abacus_lbm_DIR)/stamps/synth.hash: STAMP_FILES = $(abacus_lbm_RTL) tools/synthesis.tcl $(abacus_lbm_SDC) \
	$(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib
$(abacus_lbm_DIR)/stamps/synth.hash: STAMP_WORDS = $(abacus_lbm_WORDS) $(abacus_lbm_SYNTH_DONT_USE) \
	$(abacus_lbm_RTL) $(abacus_lbm_SYNTH_EFFORT) $(abacus_lbm_FAST_VT) $(abacus_lbm_FAST_VT_LIMIT)
$(abacus_lbm_DIR)/stamps/synth.hash: $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib
$(abacus_lbm_DIR)/1_synth.v: $(abacus_lbm_DIR)/stamps/synth.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	@mkdir -p $(abacus_lbm_DIR)/logs
	printf '%s\n' $(abacus_lbm_RTL) > $(abacus_lbm_DIR)/1_synth.f
	SYNTH_TOP=abacus_lbm SYNTH_FILE_LIST=$(abacus_lbm_DIR)/1_synth.f SYNTH_SDC=$(abacus_lbm_SDC) \
	SYNTH_LIBERTY="$(call kit_liberty,SS,$(abacus_lbm_VTS)) $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib $(abacus_lbm_MACRO_LIB)" \
	SYNTH_LEF="$(call kit_lef,$(abacus_lbm_VTS)) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef" \
	SYNTH_DONT_USE="$(abacus_lbm_DONT_USE) $(abacus_lbm_SYNTH_DONT_USE)" SYNTH_EFFORT=$(abacus_lbm_SYNTH_EFFORT) \
	SYNTH_FAST_VT="$(abacus_lbm_FAST_VT)" SYNTH_FAST_VT_LIMIT=$(abacus_lbm_FAST_VT_LIMIT) SYNTH_LEAK_PRICE= \
	SYNTH_THREADS=$(THREADS) SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(abacus_lbm_DIR)/reports/synth \
	$(SYNTHESIZE) > $(abacus_lbm_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(abacus_lbm_DIR)/logs/1_synth.log; exit 1; }
	grep -h "FLOW-040\|^Cells" $(abacus_lbm_DIR)/logs/1_synth.log || true

# Power of the tile's and the top's netlists at the typical corner, for the mesh
abacus_lbm_NETLIST_collide_tile := $(BUILD)/collide_tile/1_synth.v
abacus_lbm_NETLIST_abacus_lbm := $(abacus_lbm_DIR)/1_synth.v
$(abacus_lbm_DIR)/stamps/power_collide_tile.hash: STAMP_FILES = $(abacus_lbm_NETLIST_collide_tile) \
	flow/abacus_lbm/power_estimate.tcl $(abacus_lbm_SETUP)
$(abacus_lbm_DIR)/stamps/power_abacus_lbm.hash: STAMP_FILES = $(abacus_lbm_NETLIST_abacus_lbm) \
	flow/abacus_lbm/power_estimate.tcl $(abacus_lbm_SETUP) $(abacus_lbm_TILE_FILES)
$(abacus_lbm_DIR)/stamps/power_collide_tile.hash $(abacus_lbm_DIR)/stamps/power_abacus_lbm.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(abacus_lbm_DIR)/stamps/power_collide_tile.hash: $(abacus_lbm_NETLIST_collide_tile)
$(abacus_lbm_DIR)/stamps/power_abacus_lbm.hash: $(abacus_lbm_NETLIST_abacus_lbm) $(abacus_lbm_TILE_FILES)
$(abacus_lbm_DIR)/reports/power_%.txt: $(abacus_lbm_DIR)/stamps/power_%.hash | $(call kit_liberty,TT,$(abacus_lbm_VTS))
	@mkdir -p $(abacus_lbm_DIR)/logs $(@D)
	$(abacus_lbm_ENV) FLOW_CORNERS=TT POWER_TOP=$* POWER_NETLIST=$(abacus_lbm_NETLIST_$*) POWER_REPORT=$@ \
	$(LAYOUT) flow/abacus_lbm/power_estimate.tcl > $(abacus_lbm_DIR)/logs/power_$*.log 2>&1 || { tail -20 $(abacus_lbm_DIR)/logs/power_$*.log; exit 1; }
	tail -1 $(abacus_lbm_DIR)/logs/power_$*.log

# Floorplan: outline, tiles, macros, halos, pins, mesh and scan flops
abacus_lbm_FLOORPLAN_INPUTS := $(abacus_lbm_DIR)/1_synth.v $(abacus_lbm_DIR)/reports/power_collide_tile.txt \
	$(abacus_lbm_DIR)/reports/power_abacus_lbm.txt
$(abacus_lbm_DIR)/stamps/floorplan.hash: STAMP_FILES = $(abacus_lbm_FLOORPLAN_INPUTS) $(abacus_lbm_SETUP) \
	flow/abacus_lbm/floorplan.tcl flow/abacus_lbm/mesh_estimate.py flow/common/scan_swap.tcl flow/common/spare_cells.tcl \
	$(abacus_lbm_SDC) $(abacus_lbm_TILE_FILES)
$(abacus_lbm_DIR)/stamps/floorplan.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(abacus_lbm_DIR)/stamps/floorplan.hash: $(abacus_lbm_FLOORPLAN_INPUTS)
$(abacus_lbm_DIR)/2_floorplan.odb: $(abacus_lbm_DIR)/stamps/floorplan.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	@mkdir -p $(abacus_lbm_DIR)/logs
	$(abacus_lbm_ENV) FLOW_INPUT=$(abacus_lbm_DIR)/1_synth.v \
	$(LAYOUT) flow/abacus_lbm/floorplan.tcl > $(abacus_lbm_DIR)/logs/2_floorplan.log 2>&1 || { tail -30 $(abacus_lbm_DIR)/logs/2_floorplan.log; exit 1; }
	grep -h "^Die\|^Free\|^Note\|^chosen\|^stage " $(abacus_lbm_DIR)/logs/2_floorplan.log

# Feed points for sign-off: the floorplan writes them beside its mesh, and the
# committed copy must follow every floorplan that moves them
signoff/abacus_lbm_power.toml: $(abacus_lbm_DIR)/2_floorplan.odb
	{ echo "# Feed points of the top's supply mesh, generated by flow/abacus_lbm/mesh_estimate.py"; \
	  echo "# through make signoff/abacus_lbm_power.toml; do not edit."; \
	  echo "[power]"; grep '^sources' $(abacus_lbm_DIR)/reports/power_sources.toml; } > $@.partial
	if cmp -s $@.partial $@; then rm $@.partial; touch $@; else mv $@.partial $@; echo "$@ rewritten: commit it"; fi

# Placement: global, scan stitch, repair, legalization
$(abacus_lbm_DIR)/stamps/place.hash: STAMP_FILES = $(abacus_lbm_DIR)/2_floorplan.odb $(abacus_lbm_SETUP) \
	$(or $(abacus_lbm_SCRIPT_place),flow/abacus_lbm/place.tcl) flow/abacus_lbm/scan_stitch.tcl $(abacus_lbm_SDC) $(abacus_lbm_TILE_FILES) \
	$(abacus_lbm_STAGE_FILES_place)
$(abacus_lbm_DIR)/stamps/place.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(abacus_lbm_DIR)/stamps/place.hash: $(abacus_lbm_DIR)/2_floorplan.odb
$(abacus_lbm_DIR)/3_place.odb $(abacus_lbm_DIR)/3_place.def &: $(abacus_lbm_DIR)/stamps/place.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	$(abacus_lbm_ENV) FLOW_INPUT=$(abacus_lbm_DIR)/2_floorplan.odb \
	$(LAYOUT) $(or $(abacus_lbm_SCRIPT_place),flow/abacus_lbm/place.tcl) > $(abacus_lbm_DIR)/logs/3_place.log 2>&1 || { tail -30 $(abacus_lbm_DIR)/logs/3_place.log; exit 1; }
	grep -h "^stage " $(abacus_lbm_DIR)/logs/3_place.log

# Floorplan check of the placed top
# The tile and macro counts are release 1.5's unless a derivative names its own
TOP_TILE_COUNT ?= 8
TOP_MACRO_COUNT ?= 27
$(abacus_lbm_DIR)/reports/check_top_floorplan.log: $(abacus_lbm_DIR)/3_place.def scripts/check_top_floorplan.tcl \
	flow/abacus_lbm/setup.tcl
	$(abacus_lbm_ENV) FLOW_DEF=$(abacus_lbm_DIR)/3_place.def TOP_TILE_COUNT=$(TOP_TILE_COUNT) TOP_MACRO_COUNT=$(TOP_MACRO_COUNT) \
	$(VIEWER) scripts/check_top_floorplan.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

# Cell classes of the placed and the final top against the synthesized netlist
$(abacus_lbm_DIR)/reports/cell_classes.txt: $(abacus_lbm_DIR)/1_synth.v $(abacus_lbm_DIR)/3_place.def \
	$(abacus_lbm_DIR)/6_final.def scripts/cell_classes.tcl
	@mkdir -p $(@D)
	for layout in 3_place 6_final; do \
		$(abacus_lbm_ENV) CELLS_LAYOUT=$(abacus_lbm_DIR)/$$layout.def CELLS_NETLIST=$(abacus_lbm_DIR)/1_synth.v \
		$(VIEWER) scripts/cell_classes.tcl || exit 1; \
	done 2>&1 | tee $@.partial
	mv $@.partial $@

# Hold buffers of the placed and the final top by cause: scan steps across and
# within clock-gate branches, port paths and the tiles' outputs
$(abacus_lbm_DIR)/reports/hold_causes.txt: $(abacus_lbm_DIR)/3_place.def $(abacus_lbm_DIR)/6_final.def \
	scripts/hold_causes.tcl
	@mkdir -p $(@D)
	for layout in 3_place 6_final; do \
		$(abacus_lbm_ENV) CELLS_LAYOUT=$(abacus_lbm_DIR)/$$layout.def \
		$(VIEWER) scripts/hold_causes.tcl || exit 1; \
	done 2>&1 | tee $@.partial
	mv $@.partial $@

.PHONY: abacus_lbm-cells
abacus_lbm-cells: $(abacus_lbm_DIR)/reports/cell_classes.txt $(abacus_lbm_DIR)/reports/hold_causes.txt

# Picture of the placed top
doc/images/abacus_lbm_placed.png: $(abacus_lbm_DIR)/3_place.def flow/abacus_lbm/image.tcl
	@mkdir -p $(@D)
	$(abacus_lbm_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ IMAGE_RESOLUTION=0.25 \
	$(VIEWER) flow/abacus_lbm/image.tcl > $(abacus_lbm_DIR)/logs/image.log 2>&1 || { tail -20 $(abacus_lbm_DIR)/logs/image.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

# Stages after placement: $(1) stage, $(2) script, $(3) input in the top's
# folder, $(4) other files that the stage reads. They time both corners. A grade
# may name a script of its own for a stage as abacus_lbm_SCRIPT_<script>.
abacus_lbm_TILE_FAST := $(abacus_lbm_TILE_VIEWS)/collide_tile_ff.lib
# The routed database that the final stage reads; an ECO stage may stand in between
abacus_lbm_ROUTED := 5_3_eco.odb
define abacus_lbm_stage

$(abacus_lbm_DIR)/stamps/$(1).hash: STAMP_FILES = $(abacus_lbm_DIR)/$(3) $(abacus_lbm_SETUP) $$(or $$(abacus_lbm_SCRIPT_$(2)),flow/abacus_lbm/$(2).tcl) \
	flow/abacus_lbm/corners.tcl $(abacus_lbm_SDC) $(abacus_lbm_SHIFT_SDC) $(abacus_lbm_TILE_FILES) $(abacus_lbm_TILE_FAST) $(4) \
	$$(abacus_lbm_STAGE_FILES_$(2))
$(abacus_lbm_DIR)/stamps/$(1).hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(abacus_lbm_DIR)/stamps/$(1).hash: $(abacus_lbm_DIR)/$(3) $(abacus_lbm_TILE_FILES) $(abacus_lbm_TILE_FAST)
$(abacus_lbm_DIR)/$(1).odb: $(abacus_lbm_DIR)/stamps/$(1).hash | $(foreach corner,$(KIT_CORNERS),$(call kit_liberty,$(corner),$(abacus_lbm_VTS)))
	$(abacus_lbm_ENV) FLOW_INPUT=$(abacus_lbm_DIR)/$(3) FLOW_STAGE=$(1) \
	$(LAYOUT) $$(or $$(abacus_lbm_SCRIPT_$(2)),flow/abacus_lbm/$(2).tcl) > $(abacus_lbm_DIR)/logs/$(1).log 2>&1 || { tail -30 $(abacus_lbm_DIR)/logs/$(1).log; exit 1; }
	grep -h "^stage \|^clock \|^route " $(abacus_lbm_DIR)/logs/$(1).log || true

endef

$(eval $(call abacus_lbm_stage,4_cts,clock,3_place.odb,$(LAYOUT_HOOKS)))
$(eval $(call abacus_lbm_stage,5_1_grt,global_route,4_cts.odb))
$(eval $(call abacus_lbm_stage,5_2_route,detail_route,5_1_grt.odb))
$(eval $(call abacus_lbm_stage,5_3_eco,eco,5_2_route.odb))
$(eval $(call abacus_lbm_stage,6_final,finish,$(abacus_lbm_ROUTED)))
$(abacus_lbm_DIR)/6_final.def $(abacus_lbm_DIR)/6_final.v: $(abacus_lbm_DIR)/6_final.odb
	@test -f $@

# Extracted wires and timing of the final layout at every corner
$(abacus_lbm_DIR)/6_final.spef: $(abacus_lbm_DIR)/6_final.odb flow/abacus_lbm/final_report.tcl flow/abacus_lbm/corners.tcl
	$(abacus_lbm_ENV) FLOW_INPUT=$< \
	$(LAYOUT) flow/abacus_lbm/final_report.tcl > $(abacus_lbm_DIR)/logs/6_report.log 2>&1 || { tail -20 $(abacus_lbm_DIR)/logs/6_report.log; exit 1; }
	grep -h "^stage " $(abacus_lbm_DIR)/logs/6_report.log

# GDS: the cells' and the tiles' layouts merged into the routed DEF. The
# row-buffer macros have no layout and stay empty cells.
abacus_lbm_TILE_LAYOUT ?= $(BUILD)/collide_tile
$(abacus_lbm_DIR)/stamps/gds.hash: STAMP_FILES = $(abacus_lbm_DIR)/6_final.def flow/abacus_lbm/gds.py \
	$(abacus_lbm_TILE_LAYOUT)/6_final.gds $(abacus_lbm_TILE_VIEWS)/collide_tile.lef
$(abacus_lbm_DIR)/stamps/gds.hash: STAMP_WORDS = $(KLAYOUT_VERSION) $(call kit_lef,$(abacus_lbm_VTS)) $(call kit_gds,$(abacus_lbm_VTS))
$(abacus_lbm_DIR)/stamps/gds.hash: $(abacus_lbm_DIR)/6_final.def
$(abacus_lbm_DIR)/6_final.gds: $(abacus_lbm_DIR)/stamps/gds.hash
	DEF=$(abacus_lbm_DIR)/6_final.def GDS=$@ TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEF="$(call kit_lef,$(abacus_lbm_VTS)) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef" \
	CELL_GDS="$(call kit_gds,$(abacus_lbm_VTS))" BLOCK_GDS=$(abacus_lbm_TILE_LAYOUT)/6_final.gds EMPTY_CELLS=fakeregfile_128x64 \
	$(STREAM) flow/abacus_lbm/gds.py > $(abacus_lbm_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(abacus_lbm_DIR)/logs/6_gds.log; exit 1; }
	tail -3 $(abacus_lbm_DIR)/logs/6_gds.log

# Picture of the routed top
doc/images/abacus_lbm_routed.png: $(abacus_lbm_DIR)/6_final.def flow/abacus_lbm/routed_image.tcl
	@mkdir -p $(@D)
	$(abacus_lbm_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ IMAGE_WIDTH=1600 \
	$(VIEWER_WINDOW) flow/abacus_lbm/routed_image.tcl > $(abacus_lbm_DIR)/logs/routed_image.log 2>&1 || { tail -20 $(abacus_lbm_DIR)/logs/routed_image.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

# Flat timing and clock skew across the hierarchy, from each level's final
# netlist and parasitics, one corner a session. They read the files alone and
# never remake them, so a stale or missing file fails the check.
abacus_lbm_FLAT_DIR ?= $(BUILD)/own_checks/flat
abacus_lbm_FLAT_CORNERS ?= SS FF
abacus_lbm_FLAT_TOP_NETLIST ?= $(abacus_lbm_DIR)/6_final.v
abacus_lbm_FLAT_TOP_SPEF ?= $(abacus_lbm_DIR)/6_final.spef
abacus_lbm_FLAT_TILE_NETLIST ?= $(abacus_lbm_TILE_LAYOUT)/6_final.v
abacus_lbm_FLAT_TILE_SPEF ?= $(abacus_lbm_TILE_LAYOUT)/6_final.spef
abacus_lbm_FLAT_SDC ?= $(abacus_lbm_SDC)
# The flat design that both scripts source; a derivative names its own
abacus_lbm_FLAT_DESIGN ?= flow/abacus_lbm/flat_design.tcl
abacus_lbm_SKEW_LIMIT ?= 100
# Spread of the tiles' clock pins; empty leaves it unchecked
abacus_lbm_LEAF_LIMIT ?=
abacus_lbm_FLAT_TIMEOUT ?= 1800
abacus_lbm_FLAT_ENV = $(abacus_lbm_ENV) TOP_NETLIST=$(abacus_lbm_FLAT_TOP_NETLIST) TOP_SPEF=$(abacus_lbm_FLAT_TOP_SPEF) \
	TILE_NETLIST=$(abacus_lbm_FLAT_TILE_NETLIST) TILE_SPEF=$(abacus_lbm_FLAT_TILE_SPEF) FLAT_SDC=$(abacus_lbm_FLAT_SDC) \
	FLAT_DESIGN=$(abacus_lbm_FLAT_DESIGN)

# Run a script at each corner in turn: $(1) the script, $(2) more environment.
# Every corner runs, and a session that ends without its verdict is a miss.
define abacus_lbm_flat_sessions
	@mkdir -p $(abacus_lbm_FLAT_DIR)
	@status=0; \
	for corner in $(abacus_lbm_FLAT_CORNERS); do \
		log=$(abacus_lbm_FLAT_DIR)/$(1)_$$corner.log; \
		echo "$(1) at $$corner from $(abacus_lbm_FLAT_SDC), log $$log"; \
		$(abacus_lbm_FLAT_ENV) FLAT_CORNER=$$corner FLAT_REPORT=$(abacus_lbm_FLAT_DIR)/$(1)_$$corner.txt $(2) \
			timeout $(abacus_lbm_FLAT_TIMEOUT) $(LAYOUT) scripts/$(1).tcl > $$log 2>&1; \
		code=$$?; \
		grep -E "^(flat: (read|parasitics)|flat timing:|clock skew:|check )" $$log; \
		if [ $$code -ne 0 ]; then \
			status=1; \
			grep -q "^check " $$log || { tail -3 $$log; echo "check $(1)_$$corner miss session ended with $$code, see $$log"; }; \
		fi; \
	done; \
	exit $$status
endef

.PHONY: abacus_lbm-synth abacus_lbm-power abacus_lbm-floorplan abacus_lbm-place abacus_lbm-cts abacus_lbm-grt abacus_lbm-route \
	abacus_lbm-final abacus_lbm-report abacus_lbm-gds abacus_lbm-routed-image abacus_lbm-flat abacus_lbm-skew abacus_lbm-check abacus_lbm-image
abacus_lbm-synth: $(abacus_lbm_DIR)/1_synth.v
abacus_lbm-power: $(abacus_lbm_DIR)/reports/power_collide_tile.txt $(abacus_lbm_DIR)/reports/power_abacus_lbm.txt
abacus_lbm-floorplan: $(abacus_lbm_DIR)/2_floorplan.odb
abacus_lbm-place: $(abacus_lbm_DIR)/3_place.odb
abacus_lbm-cts: $(abacus_lbm_DIR)/4_cts.odb
abacus_lbm-grt: $(abacus_lbm_DIR)/5_1_grt.odb
abacus_lbm-route: $(abacus_lbm_DIR)/5_2_route.odb
abacus_lbm-final: $(abacus_lbm_DIR)/6_final.odb
abacus_lbm-gds: $(abacus_lbm_DIR)/6_final.gds
abacus_lbm-report: $(abacus_lbm_DIR)/6_final.spef
abacus_lbm-routed-image: doc/images/abacus_lbm_routed.png
abacus_lbm-flat: | $(foreach corner,SS TT FF,$(call kit_liberty,$(corner),$(abacus_lbm_VTS)))
	$(call abacus_lbm_flat_sessions,flat_timing)
abacus_lbm-skew: | $(foreach corner,SS TT FF,$(call kit_liberty,$(corner),$(abacus_lbm_VTS)))
	$(call abacus_lbm_flat_sessions,clock_skew,SKEW_LIMIT=$(abacus_lbm_SKEW_LIMIT) LEAF_LIMIT=$(abacus_lbm_LEAF_LIMIT))
abacus_lbm-check: $(abacus_lbm_DIR)/reports/check_top_floorplan.log
abacus_lbm-image: doc/images/abacus_lbm_placed.png
