# Abacus-LBM physical design

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

THREADS := 4
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# Kit libraries
# The Liberty files are unpacked into the build folder for every tool to read.
KIT_LIB := $(BUILD)/asap7/lib
KIT_GROUPS := AO INVBUF OA SIMPLE SEQ
KIT_VTS := LVT SLVT RVT
KIT_CORNERS := SS TT FF
KIT_SOURCES := $(foreach group,$(KIT_GROUPS),$(foreach vt,$(KIT_VTS),$(foreach corner,$(KIT_CORNERS),\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*))))
KIT_LIBERTY := $(patsubst %.gz,%,$(addprefix $(KIT_LIB)/,$(notdir $(KIT_SOURCES))))
kit_liberty = $(filter %_SEQ_$(firstword $(2))_$(1)_nldm_220123.lib $(foreach vt,$(2),$(foreach group,$(filter-out SEQ,$(KIT_GROUPS)),%_$(group)_$(vt)_$(1)_nldm_211120.lib %_$(group)_$(vt)_$(1)_nldm_220122.lib)),$(KIT_LIBERTY))
kit_lef = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
kit_gds = $(foreach vt,$(1),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

# GDS merge
STREAM = klayout -zz -r
KLAYOUT_VERSION := $(shell klayout -v 2>&1 | head -1)

$(KIT_LIB)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_LIB)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Input stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date alone.
.PHONY: FORCE
FORCE:

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@hash=$$( { cat $(STAMP_FILES) && echo '$(STAMP_WORDS)'; } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo $$hash > $@; echo "$* inputs changed"; fi

# Stages of a level
# $(1) is the block. A level sets <block>_RTL, _SDC, _SHIFT_SDC, _VTS, _DONT_USE
# and _SYNTH_DONT_USE before it calls this, and keeps its settings and floorplan
# in flow/<block>/.
define block_flow

$(1)_DIR := $(BUILD)/$(1)
$(1)_SETUP := flow/common/setup.tcl flow/$(1)/setup.tcl
$(1)_ENV := FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_DIR) FLOW_LIB=$$(or $$($(1)_LIB),$(KIT_LIB)) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_VTS="$$($(1)_VTS)" FLOW_DONT_USE="$$($(1)_DONT_USE) $$($(1)_LAYOUT_DONT_USE)" FLOW_SDC=$$($(1)_SDC) FLOW_CORNERS=SS \
	FLOW_SHIFT_SDC=$$($(1)_SHIFT_SDC) FLOW_HOOKS="$(LAYOUT_HOOKS)" $$($(1)_EXTRA_ENV)
$(1)_STAGE_WORDS := $$(TOOL_VERSIONS) threads $(THREADS) vts $$($(1)_VTS) dont_use $$($(1)_DONT_USE) $$($(1)_LAYOUT_DONT_USE)

# Synthesis
$$($(1)_DIR)/stamps/synth.hash: STAMP_FILES = $$($(1)_RTL) tools/synthesis.tcl $$($(1)_SDC)
$$($(1)_DIR)/stamps/synth.hash: STAMP_WORDS = $$(TOOL_VERSIONS) threads $(THREADS) vts $$($(1)_VTS) dont_use $$($(1)_DONT_USE) $$($(1)_SYNTH_DONT_USE) $$($(1)_RTL) \
	$$($(1)_SYNTH_EFFORT) $$($(1)_SYNTH_LEAK_PRICE) $$($(1)_SYNTH_MARGIN) $$($(1)_FAST_VT) $$($(1)_FAST_VT_LIMIT)
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth.hash | $$(call kit_liberty,SS,$$($(1)_VTS))
	@mkdir -p $$($(1)_DIR)/logs
	printf '%s\n' $$($(1)_RTL) > $$($(1)_DIR)/1_synth.f
	SYNTH_TOP=$(1) SYNTH_FILE_LIST=$$($(1)_DIR)/1_synth.f SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_LIBERTY="$$(call kit_liberty,SS,$$($(1)_VTS))" SYNTH_LEF="$$(call kit_lef,$$($(1)_VTS))" \
	SYNTH_DONT_USE="$$($(1)_DONT_USE) $$($(1)_SYNTH_DONT_USE)" SYNTH_EFFORT=$$($(1)_SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$$($(1)_SYNTH_LEAK_PRICE) SYNTH_MARGIN=$$($(1)_SYNTH_MARGIN) SYNTH_FAST_VT="$$($(1)_FAST_VT)" SYNTH_FAST_VT_LIMIT=$$($(1)_FAST_VT_LIMIT) \
	SYNTH_THREADS=$(THREADS) SYNTH_OUTPUT=$$@ SYNTH_REPORTS=$$($(1)_DIR)/reports/synth \
	$$(SYNTHESIZE) > $$($(1)_DIR)/logs/1_synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/1_synth.log; exit 1; }
	grep -h "^Cells" $$($(1)_DIR)/logs/1_synth.log

# Layout stages: name, script, input, other scripts that the stage reads
$$(eval $$(call layout_stage,$(1),2_floorplan,floorplan,1_synth.v,flow/common/scan_swap.tcl flow/common/port_flops.tcl flow/common/spare_cells.tcl flow/$(1)/floorplan.tcl $$($(1)_FLOORPLAN_FILES)))
$$(eval $$(call layout_stage,$(1),3_1_global,global_place,2_floorplan.odb))
$$(eval $$(call layout_stage,$(1),3_2_scan,scan_stitch,3_1_global.odb))
$$(eval $$(call layout_stage,$(1),3_3_repair,repair,3_2_scan.odb))
$$(eval $$(call layout_stage,$(1),3_place,detail_place,3_3_repair.odb))
$$(eval $$(call layout_stage,$(1),4_cts,cts,3_place.odb,flow/$(1)/clock.tcl $$($(1)_SHIFT_SDC) $(LAYOUT_HOOKS)))
$$(eval $$(call layout_stage,$(1),5_1_grt,global_route,4_cts.odb,$$($(1)_SHIFT_SDC)))
$$(eval $$(call layout_stage,$(1),5_2_route,detail_route,5_1_grt.odb))
$$(eval $$(call layout_stage,$(1),6_final,finish,$$($(1)_ROUTED),$$($(1)_SHIFT_SDC)))
$$($(1)_DIR)/6_final.def $$($(1)_DIR)/6_final.v: $$($(1)_DIR)/6_final.odb
	@test -f $$@

# GDS: the cells' layouts merged into the routed DEF
$$($(1)_DIR)/stamps/gds.hash: STAMP_FILES = $$($(1)_DIR)/6_final.def flow/common/gds.py
$$($(1)_DIR)/stamps/gds.hash: STAMP_WORDS = $$(KLAYOUT_VERSION) $$(call kit_lef,$$($(1)_VTS)) $$(call kit_gds,$$($(1)_VTS))
$$($(1)_DIR)/stamps/gds.hash: $$($(1)_DIR)/6_final.def
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/stamps/gds.hash
	DEF=$$($(1)_DIR)/6_final.def GDS=$$@ TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEF="$$(call kit_lef,$$($(1)_VTS))" CELL_GDS="$$(call kit_gds,$$($(1)_VTS))" \
	$$(STREAM) flow/common/gds.py > $$($(1)_DIR)/logs/6_gds.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/6_gds.log; exit 1; }
	tail -1 $$($(1)_DIR)/logs/6_gds.log

# Pictures and floorplan check of the placed block
$$($(1)_DIR)/3_place.png: $$($(1)_DIR)/3_place.odb flow/common/image.tcl flow/common/port_flops.tcl
	$$($(1)_ENV) FLOW_DEF=$$($(1)_DIR)/3_place.def FLOW_IMAGE=$$@ \
	$$(VIEWER_WINDOW) flow/common/image.tcl > $$($(1)_DIR)/logs/3_place_image.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/3_place_image.log; exit 1; }

$$($(1)_DIR)/6_final.png: $$($(1)_DIR)/6_final.def flow/common/routed_image.tcl
	$$($(1)_ENV) FLOW_DEF=$$($(1)_DIR)/6_final.def FLOW_IMAGE=$$@ \
	$$(VIEWER_WINDOW) flow/common/routed_image.tcl > $$($(1)_DIR)/logs/6_final_image.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/6_final_image.log; exit 1; }

$$($(1)_DIR)/reports/check_floorplan.log: $$($(1)_DIR)/3_place.odb scripts/check_floorplan.tcl doc/interface.rst flow/$(1)/setup.tcl
	$$($(1)_ENV) FLOW_DEF=$$($(1)_DIR)/3_place.def \
	$$(VIEWER) scripts/check_floorplan.tcl 2>&1 | tee $$@.partial
	mv $$@.partial $$@

# Abstract of the routed block: one session for each corner, from constraints
# without driving cells
$$($(1)_DIR)/abstract/$(1)_view.sdc: $$($(1)_SDC)
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$$($(1)_DIR)/stamps/abstract.hash: STAMP_FILES = $$($(1)_DIR)/6_final.odb flow/common/abstract.tcl $$($(1)_SETUP) $$($(1)_DIR)/abstract/$(1)_view.sdc
$$($(1)_DIR)/stamps/abstract.hash: STAMP_WORDS = $$($(1)_STAGE_WORDS)
$$($(1)_DIR)/stamps/abstract.hash: $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/abstract/$(1)_view.sdc
$$($(1)_DIR)/abstract/$(1)_%.lib: $$($(1)_DIR)/stamps/abstract.hash | $$(foreach corner,$(KIT_CORNERS),$$(call kit_liberty,$$(corner),$$($(1)_VTS)))
	$$($(1)_ENV) FLOW_CORNERS=$$(shell echo $$* | tr a-z A-Z) FLOW_SDC=$$($(1)_DIR)/abstract/$(1)_view.sdc \
	FLOW_INPUT=$$($(1)_DIR)/6_final.odb FLOW_VIEW=$$@ \
	$$(LAYOUT) flow/common/abstract.tcl > $$($(1)_DIR)/logs/abstract_$$*.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/abstract_$$*.log; exit 1; }
$$($(1)_DIR)/abstract/$(1).lef: $$($(1)_DIR)/abstract/$(1)_ss.lib

# Targets of the level
.PHONY: $(1)-synth $(1)-floorplan $(1)-global $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds \
	$(1)-abstract $(1)-check $(1)-image
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-global: $$($(1)_DIR)/3_1_global.odb
$(1)-place: $$($(1)_DIR)/3_place.odb
$(1)-cts: $$($(1)_DIR)/4_cts.odb
$(1)-grt: $$($(1)_DIR)/5_1_grt.odb
$(1)-route: $$($(1)_DIR)/5_2_route.odb
$(1)-final: $$($(1)_DIR)/6_final.odb
$(1)-gds: $$($(1)_DIR)/6_final.gds
$(1)-image: $$($(1)_DIR)/3_place.png $$($(1)_DIR)/6_final.png
$(1)-check: $$($(1)_DIR)/reports/check_floorplan.log
$(1)-abstract: $$(foreach corner,ss tt ff,$$($(1)_DIR)/abstract/$(1)_$$(corner).lib)

endef

# One layout stage: $(1) block, $(2) stage name, $(3) script, $(4) input in the
# block's folder, $(5) other scripts that it reads. A grade may name a script of
# its own for a stage as <block>_SCRIPT_<script>.
define layout_stage

$$($(1)_DIR)/stamps/$(2).hash: STAMP_FILES = $$($(1)_DIR)/$(4) $$(or $$($(1)_SCRIPT_$(3)),flow/common/$(3).tcl) $$($(1)_SETUP) $(5) $$($(1)_SDC)
$$($(1)_DIR)/stamps/$(2).hash: STAMP_WORDS = $$($(1)_STAGE_WORDS)
$$($(1)_DIR)/stamps/$(2).hash: $$($(1)_DIR)/$(4)
$$($(1)_DIR)/$(2).odb: $$($(1)_DIR)/stamps/$(2).hash | $$(foreach corner,$(KIT_CORNERS),$$(call kit_liberty,$$(corner),$$($(1)_VTS)))
	@mkdir -p $$($(1)_DIR)/logs
	$$($(1)_ENV) FLOW_INPUT=$$($(1)_DIR)/$(4) FLOW_STAGE=$(2) \
	$$(LAYOUT) $$(or $$($(1)_SCRIPT_$(3)),flow/common/$(3).tcl) > $$($(1)_DIR)/logs/$(2).log 2>&1 || { tail -30 $$($(1)_DIR)/logs/$(2).log; exit 1; }
	grep -h "^stage " $$($(1)_DIR)/logs/$(2).log || true

endef

# Collide tile
collide_tile_RTL ?= rtl/lbm_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/collision_*.sv) $(wildcard rtl/tile_*.sv)) rtl/collide_tile.sv
collide_tile_SDC := constraints/collide_tile_func.sdc
collide_tile_SHIFT_SDC := constraints/collide_tile_shift.sdc
collide_tile_VTS := LVT SLVT
collide_tile_SYNTH_EFFORT := high
# Weak cells crowd the routing, and flops other than DFFHQN have no scan twin.
collide_tile_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx1* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
collide_tile_SYNTH_DONT_USE := SDF*
collide_tile_SYNTH_LEAK_PRICE := 0.2
# Paths between registers are built 10% short, for the wires of placement, so that
# the die, sized from this netlist, already holds most of what repair adds.
collide_tile_SYNTH_MARGIN := 0.10
collide_tile_FAST_VT := *_ASAP7_75t_SL
# Synthesis sets the threshold mix; layout repair adds no SLVT cells.
collide_tile_LAYOUT_DONT_USE := $(collide_tile_FAST_VT)
collide_tile_FAST_VT_LIMIT := 0.28
# The final stage reads the routed tile after its hold ECO
collide_tile_ROUTED := 5_3_eco.odb

BLOCKS := collide_tile
$(eval $(call block_flow,collide_tile))

# Hold ECO on the routed tile
$(collide_tile_DIR)/stamps/5_3_eco.hash: STAMP_FILES = $(collide_tile_DIR)/5_2_route.odb flow/collide_tile/eco.tcl \
	$(collide_tile_SETUP) $(collide_tile_SDC) $(collide_tile_SHIFT_SDC)
$(collide_tile_DIR)/stamps/5_3_eco.hash: STAMP_WORDS = $(collide_tile_STAGE_WORDS)
$(collide_tile_DIR)/stamps/5_3_eco.hash: $(collide_tile_DIR)/5_2_route.odb
$(collide_tile_DIR)/5_3_eco.odb: $(collide_tile_DIR)/stamps/5_3_eco.hash | $(foreach corner,$(KIT_CORNERS),$(call kit_liberty,$(corner),$(collide_tile_VTS)))
	$(collide_tile_ENV) FLOW_INPUT=$(collide_tile_DIR)/5_2_route.odb FLOW_STAGE=5_3_eco \
	$(LAYOUT) flow/collide_tile/eco.tcl > $(collide_tile_DIR)/logs/5_3_eco.log 2>&1 || { tail -30 $(collide_tile_DIR)/logs/5_3_eco.log; exit 1; }
	grep -h "^stage " $(collide_tile_DIR)/logs/5_3_eco.log || true

# The top's level
-include flow/abacus_lbm.mk
-include flow/ci.mk

# Every level
.PHONY: help synth floorplan place abstract ci-flow clean-%
synth: $(addsuffix -synth,$(BLOCKS))
floorplan: $(addsuffix -floorplan,$(BLOCKS))
place: $(addsuffix -place,$(BLOCKS))
abstract: $(addsuffix -abstract,$(BLOCKS))

# The tile through detailed placement, for continuous integration; flow/ci.mk
# adds the checks of the placed tile
ci-flow: collide_tile-place

# Tile pictures for the documentation
doc/images/collide_tile_placed.png: $(BUILD)/collide_tile/3_place.png
	@mkdir -p $(@D)
	cp $< $@

doc/images/collide_tile_routed.png: $(BUILD)/collide_tile/6_final.png
	@mkdir -p $(@D)
	cp $< $@

clean-%:
	rm -rf $(BUILD)/$*

help:
	@echo "make <block>-synth | -floorplan | -global | -place | -check | -image | -abstract"
	@echo "make <block>-cts | -grt | -route | -final | -gds                     after placement"
	@echo "make synth | floorplan | place | abstract      every level: $(BLOCKS)"
	@echo "make ci-flow                                    collide_tile through detailed placement, checked"
	@echo "make doc/images/collide_tile_placed.png         picture of the placed tile"
	@echo "make doc/images/collide_tile_routed.png         picture of the routed tile"
	@echo "make handoff | handoff-check | handoff-faults   hand-off views of both levels, their readback, its fault runs"
	@echo "make collide_tile_fast-<stage> | abacus_lbm_fast-<stage>   the 1.2 GHz grade's levels, stages as above"
	@echo "make signoff-fast | fast-own-checks | fast-slack-survey     the grade's sign-off, own checks and slack survey"
	@echo "make handoff-fast | handoff-fast-check | handoff-fast-faults  the grade's hand-off views and their readback"
	@echo "make abacus_lbm_n6-<stage> | signoff-n6      the six-tile derivative's top, stages as above, and its sign-off alone"
	@echo "make n6-own-checks | n6-check-faults | n6-probe                the derivative's own checks, their faults, the probe"
	@echo "make handoff-n6 | handoff-n6-check | handoff-n6-faults | n6-tile-reuse  its hand-off views, readback, tile reuse"
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/view_checks.mk
-include flow/spare_checks.mk
-include flow/abacus_lbm_metal.mk
-include flow/abacus_lbm_metal_sim.mk
-include flow/abacus_lbm_metal_checks.mk
-include flow/abacus_lbm_metal_views.mk
include flow/cells.mk
-include flow/slack_survey.mk
-include flow/fast_grade.mk
-include flow/fast_checks.mk
-include flow/fast_handoff.mk
-include flow/abacus_lbm_n6.mk
-include flow/abacus_lbm_n6_handoff.mk
-include flow/abacus_lbm_n6_checks.mk
