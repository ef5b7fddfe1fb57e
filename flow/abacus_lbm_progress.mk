# Run-progress ECO on the top (release 1.3)

progress_DIR := $(BUILD)/abacus_lbm_progress
progress_SRC := $(progress_DIR)/src
progress_PATCHES := eco/progress/rtl.patch eco/progress/bench.patch
progress_BASE_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	$(wildcard rtl/macro/*.sv) design.json

# Patched sources: a copy of the RTL, the bench and the design's JSON with the
# patches applied, whose JSON names the copy
$(progress_DIR)/stamps/sources.hash: STAMP_FILES = $(progress_BASE_FILES) $(progress_PATCHES)
$(progress_DIR)/stamps/sources.hash: STAMP_WORDS = $(progress_SRC)
$(progress_SRC)/design.json: $(progress_DIR)/stamps/sources.hash
	rm -rf $(progress_SRC)
	mkdir -p $(progress_SRC)
	cp -r rtl tb model design.json $(progress_SRC)/
	for patch in $(progress_PATCHES); do patch -p1 -s -d $(progress_SRC) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(progress_SRC)/\1/#g' $(progress_SRC)/design.json
	python3 -c "import json; json.load(open('$@'))"

.PHONY: progress-sources
progress-sources: $(progress_SRC)/design.json

# Patched top, synthesized by the base's script as the netlist that the ECO's
# layout must equal
progress_RTL = $(addprefix $(progress_SRC)/,$(abacus_lbm_RTL))
$(progress_DIR)/stamps/synth.hash: STAMP_FILES = $(progress_RTL) tools/synthesis.tcl \
	$(abacus_lbm_SDC) $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib
$(progress_DIR)/stamps/synth.hash: STAMP_WORDS = $(abacus_lbm_WORDS) $(abacus_lbm_SYNTH_DONT_USE) \
	$(abacus_lbm_RTL) $(abacus_lbm_SYNTH_EFFORT) $(abacus_lbm_FAST_VT) $(abacus_lbm_FAST_VT_LIMIT)
$(progress_DIR)/stamps/synth.hash: $(progress_SRC)/design.json $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib
$(progress_DIR)/1_synth.v: $(progress_DIR)/stamps/synth.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	@mkdir -p $(progress_DIR)/logs
	printf '%s\n' $(progress_RTL) > $(progress_DIR)/1_synth.f
	SYNTH_TOP=abacus_lbm SYNTH_FILE_LIST=$(progress_DIR)/1_synth.f SYNTH_SDC=$(abacus_lbm_SDC) \
	SYNTH_LIBERTY="$(call kit_liberty,SS,$(abacus_lbm_VTS)) $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib $(abacus_lbm_MACRO_LIB)" \
	SYNTH_LEF="$(call kit_lef,$(abacus_lbm_VTS)) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef" \
	SYNTH_DONT_USE="$(abacus_lbm_DONT_USE) $(abacus_lbm_SYNTH_DONT_USE)" SYNTH_EFFORT=$(abacus_lbm_SYNTH_EFFORT) \
	SYNTH_FAST_VT="$(abacus_lbm_FAST_VT)" SYNTH_FAST_VT_LIMIT=$(abacus_lbm_FAST_VT_LIMIT) SYNTH_LEAK_PRICE= \
	SYNTH_THREADS=$(THREADS) SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(progress_DIR)/reports/synth \
	$(SYNTHESIZE) > $(progress_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(progress_DIR)/logs/1_synth.log; exit 1; }
	grep -h "^Cells" $(progress_DIR)/logs/1_synth.log

# The ECO's new logic alone, in the top's slower threshold, whose cells the ECO
# stage adds to the routed top
progress_ECO_RTL := rtl/synchronizer.sv eco/progress/progress_eco.sv
progress_ECO_SDC := flow/abacus_lbm_progress/progress_eco.sdc
progress_ECO_VTS := LVT
$(progress_DIR)/stamps/eco_logic.hash: STAMP_FILES = $(progress_ECO_RTL) $(progress_ECO_SDC) tools/synthesis.tcl
$(progress_DIR)/stamps/eco_logic.hash: STAMP_WORDS = $(TOOL_VERSIONS) threads $(THREADS) $(progress_ECO_VTS) $(abacus_lbm_DONT_USE) $(abacus_lbm_SYNTH_DONT_USE)
$(progress_DIR)/eco_logic.v: $(progress_DIR)/stamps/eco_logic.hash | $(call kit_liberty,SS,$(progress_ECO_VTS))
	@mkdir -p $(progress_DIR)/logs
	printf '%s\n' $(progress_ECO_RTL) > $(progress_DIR)/eco_logic.f
	SYNTH_TOP=progress_eco SYNTH_FILE_LIST=$(progress_DIR)/eco_logic.f SYNTH_SDC=$(progress_ECO_SDC) \
	SYNTH_LIBERTY="$(call kit_liberty,SS,$(progress_ECO_VTS))" SYNTH_LEF="$(call kit_lef,$(progress_ECO_VTS))" \
	SYNTH_DONT_USE="$(abacus_lbm_DONT_USE) $(abacus_lbm_SYNTH_DONT_USE)" SYNTH_EFFORT=$(abacus_lbm_SYNTH_EFFORT) \
	SYNTH_FAST_VT="$(abacus_lbm_FAST_VT)" SYNTH_FAST_VT_LIMIT=$(abacus_lbm_FAST_VT_LIMIT) SYNTH_LEAK_PRICE= \
	SYNTH_THREADS=$(THREADS) SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(progress_DIR)/reports/eco_logic \
	$(SYNTHESIZE) > $(progress_DIR)/logs/eco_logic.log 2>&1 || { tail -20 $(progress_DIR)/logs/eco_logic.log; exit 1; }
	grep -h "^Cells" $(progress_DIR)/logs/eco_logic.log

.PHONY: progress-synth progress-eco-logic
progress-synth: $(progress_DIR)/1_synth.v
progress-eco-logic: $(progress_DIR)/eco_logic.v

# ECO stages on the rebuilt base top: new cells, placement and scan; timing
# repair; detailed route; then the base's final stage, reports and GDS
progress_ENV = $(abacus_lbm_ENV) FLOW_BUILD=$(progress_DIR)
progress_START := $(abacus_lbm_DIR)/6_final.odb
$(progress_DIR)/eco_cells.tcl: $(progress_DIR)/eco_logic.v flow/abacus_lbm_progress/eco_cells.py
	python3 flow/abacus_lbm_progress/eco_cells.py $< $@

$(progress_DIR)/stamps/5_4_eco_place.hash: STAMP_FILES = $(progress_START) $(progress_DIR)/eco_cells.tcl $(progress_DIR)/1_synth.v \
	$(abacus_lbm_SETUP) flow/abacus_lbm/corners.tcl $(abacus_lbm_SDC) $(abacus_lbm_TILE_FILES) $(abacus_lbm_TILE_FAST) \
	flow/abacus_lbm_progress/eco_place.tcl flow/abacus_lbm_progress/eco_scan.tcl flow/abacus_lbm_progress/eco_common.tcl
$(progress_DIR)/stamps/5_4_eco_place.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(progress_DIR)/stamps/5_4_eco_place.hash: $(progress_START) $(progress_DIR)/eco_cells.tcl $(progress_DIR)/1_synth.v
$(progress_DIR)/5_4_eco_place.odb: $(progress_DIR)/stamps/5_4_eco_place.hash | $(foreach corner,$(KIT_CORNERS),$(call kit_liberty,$(corner),$(abacus_lbm_VTS)))
	@mkdir -p $(progress_DIR)/logs
	$(progress_ENV) FLOW_INPUT=$(progress_START) ECO_CELLS=$(progress_DIR)/eco_cells.tcl PATCHED_NETLIST=$(progress_DIR)/1_synth.v \
	$(LAYOUT) flow/abacus_lbm_progress/eco_place.tcl > $(progress_DIR)/logs/5_4_eco_place.log 2>&1 || { tail -30 $(progress_DIR)/logs/5_4_eco_place.log; exit 1; }
	grep -h "^stage \|^eco\|^scan eco" $(progress_DIR)/logs/5_4_eco_place.log || true
$(progress_DIR)/5_4_eco_place.def: $(progress_DIR)/5_4_eco_place.odb
	@test -f $@

.PHONY: progress-place
progress-place: $(progress_DIR)/5_4_eco_place.odb

# Later ECO stages: $(1) stage, $(2) script, $(3) input in the ECO's folder
define progress_stage

$(progress_DIR)/stamps/$(1).hash: STAMP_FILES = $(progress_DIR)/$(3) $(abacus_lbm_SETUP) flow/abacus_lbm/corners.tcl \
	$(abacus_lbm_SDC) $(abacus_lbm_SHIFT_SDC) $(abacus_lbm_TILE_FILES) $(abacus_lbm_TILE_FAST) \
	flow/abacus_lbm_progress/$(2).tcl flow/abacus_lbm_progress/eco_common.tcl
$(progress_DIR)/stamps/$(1).hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(progress_DIR)/stamps/$(1).hash: $(progress_DIR)/$(3)
$(progress_DIR)/$(1).odb: $(progress_DIR)/stamps/$(1).hash | $(foreach corner,$(KIT_CORNERS),$(call kit_liberty,$(corner),$(abacus_lbm_VTS)))
	$(progress_ENV) FLOW_INPUT=$(progress_DIR)/$(3) FLOW_STAGE=$(1) \
	$(LAYOUT) flow/abacus_lbm_progress/$(2).tcl > $(progress_DIR)/logs/$(1).log 2>&1 || { tail -30 $(progress_DIR)/logs/$(1).log; exit 1; }
	grep -h "^stage \|^eco\|^route \|^clock " $(progress_DIR)/logs/$(1).log || true

endef

$(eval $(call progress_stage,5_5_eco_route,eco_route,5_4_eco_place.odb))
$(eval $(call progress_stage,5_6_eco_repair,eco_repair,5_5_eco_route.odb))

.PHONY: progress-route progress-repair
progress-route: $(progress_DIR)/5_5_eco_route.odb
progress-repair: $(progress_DIR)/5_6_eco_repair.odb

# Final database, netlist and DEF by the base's final stage
$(progress_DIR)/stamps/6_final.hash: STAMP_FILES = $(progress_DIR)/5_6_eco_repair.odb $(abacus_lbm_SETUP) flow/abacus_lbm/finish.tcl \
	$(abacus_lbm_SDC) $(abacus_lbm_TILE_FILES)
$(progress_DIR)/stamps/6_final.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(progress_DIR)/stamps/6_final.hash: $(progress_DIR)/5_6_eco_repair.odb
$(progress_DIR)/6_final.odb: $(progress_DIR)/stamps/6_final.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	$(progress_ENV) FLOW_INPUT=$(progress_DIR)/5_6_eco_repair.odb FLOW_STAGE=6_final \
	$(LAYOUT) flow/abacus_lbm/finish.tcl > $(progress_DIR)/logs/6_final.log 2>&1 || { tail -30 $(progress_DIR)/logs/6_final.log; exit 1; }
	grep -h "^stage \|^finish" $(progress_DIR)/logs/6_final.log || true
$(progress_DIR)/6_final.def $(progress_DIR)/6_final.v: $(progress_DIR)/6_final.odb
	@test -f $@

# Extracted wires and timing at every corner, by the base's report script
$(progress_DIR)/6_final.spef: $(progress_DIR)/6_final.odb flow/abacus_lbm/final_report.tcl flow/abacus_lbm/corners.tcl
	$(progress_ENV) FLOW_INPUT=$< \
	$(LAYOUT) flow/abacus_lbm/final_report.tcl > $(progress_DIR)/logs/6_report.log 2>&1 || { tail -20 $(progress_DIR)/logs/6_report.log; exit 1; }
	grep -h "^stage " $(progress_DIR)/logs/6_report.log

# GDS by the base's merge
$(progress_DIR)/stamps/gds.hash: STAMP_FILES = $(progress_DIR)/6_final.def flow/abacus_lbm/gds.py \
	$(abacus_lbm_TILE_LAYOUT)/6_final.gds $(abacus_lbm_TILE_VIEWS)/collide_tile.lef
$(progress_DIR)/stamps/gds.hash: STAMP_WORDS = $(KLAYOUT_VERSION) $(call kit_lef,$(abacus_lbm_VTS)) $(call kit_gds,$(abacus_lbm_VTS))
$(progress_DIR)/stamps/gds.hash: $(progress_DIR)/6_final.def
$(progress_DIR)/6_final.gds: $(progress_DIR)/stamps/gds.hash
	DEF=$(progress_DIR)/6_final.def GDS=$@ TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEF="$(call kit_lef,$(abacus_lbm_VTS)) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef" \
	CELL_GDS="$(call kit_gds,$(abacus_lbm_VTS))" BLOCK_GDS=$(abacus_lbm_TILE_LAYOUT)/6_final.gds EMPTY_CELLS=fakeregfile_128x64 \
	$(STREAM) flow/abacus_lbm/gds.py > $(progress_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(progress_DIR)/logs/6_gds.log; exit 1; }
	tail -3 $(progress_DIR)/logs/6_gds.log

.PHONY: progress-final progress-report progress-gds
progress-final: $(progress_DIR)/6_final.odb
progress-report: $(progress_DIR)/6_final.spef
progress-gds: $(progress_DIR)/6_final.gds

# Cells that the ECO added, removed, moved and resized, class by class, against
# its own targets; and the same count on a copy with one start cell moved,
# which must fail
progress-cells: $(abacus_lbm_DIR)/6_final.def $(progress_DIR)/6_final.def
	@mkdir -p $(progress_DIR)/reports
	python3 scripts/eco_cells.py --start $(abacus_lbm_DIR)/6_final.def --final $(progress_DIR)/6_final.def \
		--max-added 1000 --max-removed 100 | tee $(progress_DIR)/reports/eco_cells.txt

progress-cells-fault: $(abacus_lbm_DIR)/6_final.def $(progress_DIR)/6_final.def
	@mkdir -p $(progress_DIR)/faults
	perl -pe 's/^(\s*- u_run_control\.busy\S* \S+ \+ PLACED \( )(\d+)/$$1 . ($$2 + 540)/e' $(progress_DIR)/6_final.def \
		> $(progress_DIR)/faults/moved_cell.def
	test $$(diff $(progress_DIR)/6_final.def $(progress_DIR)/faults/moved_cell.def | grep -c '^>') -eq 1
	! python3 scripts/eco_cells.py --start $(abacus_lbm_DIR)/6_final.def --final $(progress_DIR)/faults/moved_cell.def \
		--max-added 1000 --max-removed 100 > $(progress_DIR)/faults/moved_cell.log
	grep "check eco_cells miss start cells moved, fill aside: 1 " $(progress_DIR)/faults/moved_cell.log

.PHONY: progress-cells progress-cells-fault

# Pictures of the ECO top: routed, and the middle pockets with the new cells marked
doc/images/abacus_lbm_progress_routed.png: $(progress_DIR)/6_final.def flow/abacus_lbm/routed_image.tcl
	@mkdir -p $(@D)
	$(progress_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ IMAGE_WIDTH=1600 \
	$(VIEWER_WINDOW) flow/abacus_lbm/routed_image.tcl > $(progress_DIR)/logs/routed_image.log 2>&1 || { tail -20 $(progress_DIR)/logs/routed_image.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

doc/images/abacus_lbm_progress_cells.png: $(progress_DIR)/6_final.def $(abacus_lbm_DIR)/6_final.def flow/abacus_lbm_progress/eco_image.tcl
	@mkdir -p $(@D)
	$(progress_ENV) FLOW_DEF=$< START_DEF=$(abacus_lbm_DIR)/6_final.def FLOW_IMAGE=$@ IMAGE_WIDTH=800 \
	$(VIEWER_WINDOW) flow/abacus_lbm_progress/eco_image.tcl > $(progress_DIR)/logs/cells_image.log 2>&1 || { tail -20 $(progress_DIR)/logs/cells_image.log; exit 1; }
	grep -h "^picture" $(progress_DIR)/logs/cells_image.log
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: progress-images
progress-images: doc/images/abacus_lbm_progress_routed.png doc/images/abacus_lbm_progress_cells.png

# The frozen check alone on the first placed ECO database, before any timing
# work: the configuration with the placed DEF in place of the final one
$(progress_DIR)/signoff_placed.toml: signoff/abacus_lbm_progress.toml
	@mkdir -p $(@D)
	sed 's|^def = "build/abacus_lbm_progress/6_final.def"|def = "$(progress_DIR)/5_4_eco_place.def"|' $< > $@
	grep -q '^def = "$(progress_DIR)/5_4_eco_place.def"' $@

progress-frozen-placed: $(progress_DIR)/signoff_placed.toml $(progress_DIR)/5_4_eco_place.def
	signoff run $< --only frozen -v --out $(BUILD)/signoff/abacus_lbm_progress_placed 2>&1 | tee $(progress_DIR)/reports/frozen_placed.log
	@tail -n 1 $(progress_DIR)/reports/frozen_placed.log | grep -q '^SIGNOFF PARTIAL'
	@grep -q '^PASS  frozen' $(progress_DIR)/reports/frozen_placed.log

.PHONY: progress-frozen-placed

# The patched bench under its probe, which watches the handshake inside the
# design: the held word static from each load until the fabric side's copy, and
# every read against the core's values. One run for each entry of the patched
# design's runs; each must end with BENCH PASS.
progress_PROBE_WORK ?= $(BUILD)/own_checks/progress/probe
progress_PROBE_SRC ?= $(progress_SRC)
progress_PROBE_RUNS ?=
progress-probe: $(progress_SRC)/design.json
	@rm -rf $(progress_PROBE_WORK)
	@mkdir -p $(progress_PROBE_WORK)
	python3 -c "import json; d = json.load(open('$(progress_PROBE_SRC)/design.json')); \
		print('\n'.join(['$(progress_PROBE_SRC)/rtl/macro/fakeregfile_128x64.sv', 'tests/sim/asap7_icg_model.sv'] \
		+ [f.replace('$(progress_SRC)/', '$(progress_PROBE_SRC)/') for f in d['files'] + d['bench']['files']] \
		+ ['$(progress_PROBE_SRC)/tb/abacus_lbm_progress_tb.sv']))" > $(progress_PROBE_WORK)/files.f
	$(if $(progress_PROBE_RUNS),printf '%s\n' $(progress_PROBE_RUNS),python3 -c "import json; print('\n'.join(json.load(open('$(progress_PROBE_SRC)/design.json'))['bench']['plusargs']))") \
		> $(progress_PROBE_WORK)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/^+test=//'); \
		$(call SIMULATE,$(progress_PROBE_WORK)/files.f,abacus_lbm_progress_tb) $$run > "$(progress_PROBE_WORK)/$$name.log" 2>&1; \
		if grep -qx "BENCH PASS" "$(progress_PROBE_WORK)/$$name.log" && ! grep -q "BENCH FAIL" "$(progress_PROBE_WORK)/$$name.log"; then \
			passed=$$((passed + 1)); echo "pass  $$name"; \
		else \
			failed=$$((failed + 1)); echo "MISS  $$name: see $(progress_PROBE_WORK)/$$name.log"; \
		fi; \
	done < $(progress_PROBE_WORK)/runs.txt; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then echo "check progress_probe pass $$passed runs under the probe"; \
	else echo "check progress_probe miss $$failed of $$((passed + failed)) runs under the probe failed"; exit 1; fi

# The probe on a copy whose core loads its held word in every cycle, which
# must fail
progress_PROBE_FAULT = $(BUILD)/own_checks/progress/probe_fault
progress-probe-fault: $(progress_SRC)/design.json
	rm -rf $(progress_PROBE_FAULT)
	mkdir -p $(progress_PROBE_FAULT)
	cp -r $(progress_SRC) $(progress_PROBE_FAULT)/src
	sed -i 's/^    if (progress_request_sync != progress_acknowledge) begin$$/    if (1'"'"'b1) begin/' $(progress_PROBE_FAULT)/src/rtl/run_control.sv
	! cmp -s $(progress_SRC)/rtl/run_control.sv $(progress_PROBE_FAULT)/src/rtl/run_control.sv
	! $(MAKE) --no-print-directory progress-probe progress_PROBE_SRC=$(progress_PROBE_FAULT)/src \
		progress_PROBE_WORK=$(progress_PROBE_FAULT)/work progress_PROBE_RUNS=+test=core_reset,handshake_reset \
		> $(progress_PROBE_FAULT)/check.log 2>&1
	grep "check progress_probe miss 1 of 1 runs" $(progress_PROBE_FAULT)/check.log
	grep -m3 "BENCH FAIL\|rror" $(progress_PROBE_FAULT)/work/*.log

.PHONY: progress-probe progress-probe-fault
