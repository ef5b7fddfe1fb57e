# Metal-only change on the release 1.4 top (release 1.5)

metal_DIR := $(BUILD)/abacus_lbm_metal
metal_SRC := $(metal_DIR)/src
metal_PATCHES := eco/metal/rtl.patch eco/metal/bench.patch
metal_BASE_FILES := $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	$(wildcard rtl/macro/*.sv) $(wildcard tb/*.sv) design.json

# Patched sources: a copy of the RTL, benches, model and design JSON with both
# patches applied, whose JSON names the copy
$(metal_DIR)/stamps/sources.hash: STAMP_FILES = $(metal_BASE_FILES) $(metal_PATCHES)
$(metal_DIR)/stamps/sources.hash: STAMP_WORDS = $(metal_SRC)
$(metal_SRC)/design.json: $(metal_DIR)/stamps/sources.hash
	rm -rf $(metal_SRC)
	mkdir -p $(metal_SRC)
	cp -r rtl tb model tests design.json $(metal_SRC)/
	for patch in $(metal_PATCHES); do patch -p1 -s -d $(metal_SRC) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|model\|tests\)/#"$(metal_SRC)/\1/#g' $(metal_SRC)/design.json
	python3 -c "import json; json.load(open('$@'))"

.PHONY: metal-sources
metal-sources: $(metal_SRC)/design.json

# Patched top, synthesized by the base's script, as the netlist that the
# changed layout must equal
metal_RTL = $(addprefix $(metal_SRC)/,$(abacus_lbm_RTL))
$(metal_DIR)/stamps/synth.hash: STAMP_FILES = $(metal_SRC)/design.json $(metal_RTL) tools/synthesis.tcl \
	$(abacus_lbm_SDC) $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib
$(metal_DIR)/stamps/synth.hash: STAMP_WORDS = $(abacus_lbm_WORDS) $(abacus_lbm_SYNTH_DONT_USE) \
	$(abacus_lbm_RTL) $(abacus_lbm_SYNTH_EFFORT) $(abacus_lbm_FAST_VT) $(abacus_lbm_FAST_VT_LIMIT)
$(metal_DIR)/stamps/synth.hash: $(metal_SRC)/design.json $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib
$(metal_DIR)/1_synth.v: $(metal_DIR)/stamps/synth.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	@mkdir -p $(metal_DIR)/logs
	printf '%s\n' $(metal_RTL) > $(metal_DIR)/1_synth.f
	SYNTH_TOP=abacus_lbm SYNTH_FILE_LIST=$(metal_DIR)/1_synth.f SYNTH_SDC=$(abacus_lbm_SDC) \
	SYNTH_LIBERTY="$(call kit_liberty,SS,$(abacus_lbm_VTS)) $(abacus_lbm_TILE_VIEWS)/collide_tile_ss.lib $(abacus_lbm_MACRO_LIB)" \
	SYNTH_LEF="$(call kit_lef,$(abacus_lbm_VTS)) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef" \
	SYNTH_DONT_USE="$(abacus_lbm_DONT_USE) $(abacus_lbm_SYNTH_DONT_USE)" SYNTH_EFFORT=$(abacus_lbm_SYNTH_EFFORT) \
	SYNTH_FAST_VT="$(abacus_lbm_FAST_VT)" SYNTH_FAST_VT_LIMIT=$(abacus_lbm_FAST_VT_LIMIT) SYNTH_LEAK_PRICE= \
	SYNTH_THREADS=$(THREADS) SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(metal_DIR)/reports/synth \
	$(SYNTHESIZE) > $(metal_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(metal_DIR)/logs/1_synth.log; exit 1; }
	grep -h "^Cells" $(metal_DIR)/logs/1_synth.log || true

.PHONY: metal-synth
metal-synth: $(metal_DIR)/1_synth.v

# Base digests
# Every rebuild of release 1.4's layouts must equal the committed digests,
# since the spare map is written again from the changed top
METAL_BASE_LIST := eco/metal/base_digests.sha256
METAL_TILE_DIR ?= $(collide_tile_DIR)
METAL_BASE_DIR ?= $(abacus_lbm_DIR)
metal_base_files = $(foreach level,collide_tile abacus_lbm,$(foreach kind,def odb,--file $(level)/6_final.$(kind)=$(if $(filter collide_tile,$(level)),$(METAL_TILE_DIR),$(METAL_BASE_DIR))/6_final.$(kind)))

.PHONY: metal-base-check metal-base-digests metal-base-check-fault
metal-base-check:
	python3 scripts/base_digests.py check --list $(METAL_BASE_LIST) $(metal_base_files)

metal-base-digests:
	python3 scripts/base_digests.py write --list $(METAL_BASE_LIST) --spare-map doc/spare_map.rst $(metal_base_files)

# The check on a copy of the top's final DEF with one via moved must fail
METAL_BASE_FAULT = $(BUILD)/own_checks/metal_base_fault
metal-base-check-fault:
	@rm -rf $(METAL_BASE_FAULT)
	@mkdir -p $(METAL_BASE_FAULT)/abacus_lbm
	ln -s $(abspath $(METAL_BASE_DIR))/6_final.odb $(METAL_BASE_FAULT)/abacus_lbm/6_final.odb
	perl -pe 'if (!$$done && s/^(\s+NEW M2 \( )(\d+)/$$1 . ($$2 + 36)/e) { $$done = 1 }' \
		$(METAL_BASE_DIR)/6_final.def > $(METAL_BASE_FAULT)/abacus_lbm/6_final.def
	@test $$(diff $(METAL_BASE_DIR)/6_final.def $(METAL_BASE_FAULT)/abacus_lbm/6_final.def | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory metal-base-check METAL_BASE_DIR=$(METAL_BASE_FAULT)/abacus_lbm \
		> $(METAL_BASE_FAULT)/check.log 2>&1
	grep -E "^MISS  abacus_lbm/6_final.def differs" $(METAL_BASE_FAULT)/check.log
	@echo "caught  base_def_changed"

# Layout stages of the change
# 6_1 rewires the routed base by the list, 6_2 routes the changed nets with
# every other net held, and 6_final reads the spliced DEF into a new database
metal_ENV = $(abacus_lbm_ENV) FLOW_BUILD=$(metal_DIR)
METAL_CONNECTIONS := eco/metal/connections.txt
metal_STAGE_FILES := $(abacus_lbm_SETUP) $(abacus_lbm_SDC) $(abacus_lbm_TILE_FILES)

$(metal_DIR)/stamps/6_1_connect.hash: STAMP_FILES = $(abacus_lbm_DIR)/6_final.odb $(METAL_CONNECTIONS) \
	flow/abacus_lbm_metal/connect.tcl $(metal_STAGE_FILES)
$(metal_DIR)/stamps/6_1_connect.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(metal_DIR)/stamps/6_1_connect.hash: $(abacus_lbm_DIR)/6_final.odb
$(metal_DIR)/6_1_connect.odb: $(metal_DIR)/stamps/6_1_connect.hash $(collide_tile_DIR)/6_final.odb | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	@mkdir -p $(metal_DIR)/logs
	$(MAKE) --no-print-directory metal-base-check
	$(metal_ENV) FLOW_INPUT=$(abacus_lbm_DIR)/6_final.odb METAL_CONNECTIONS=$(METAL_CONNECTIONS) \
	$(LAYOUT) flow/abacus_lbm_metal/connect.tcl > $(metal_DIR)/logs/6_1_connect.log 2>&1 || { tail -30 $(metal_DIR)/logs/6_1_connect.log; exit 1; }
	grep -h "^stage \|^connections: " $(metal_DIR)/logs/6_1_connect.log

$(metal_DIR)/stamps/6_2_route.hash: STAMP_FILES = $(metal_DIR)/6_1_connect.odb $(abacus_lbm_DIR)/6_final.def \
	flow/abacus_lbm_metal/route.tcl flow/abacus_lbm_metal/splice_def.py $(metal_STAGE_FILES)
$(metal_DIR)/stamps/6_2_route.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(metal_DIR)/stamps/6_2_route.hash: $(metal_DIR)/6_1_connect.odb
$(metal_DIR)/6_2_route.def: $(metal_DIR)/stamps/6_2_route.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	$(metal_ENV) $(LAYOUT) flow/abacus_lbm_metal/route.tcl > $(metal_DIR)/logs/6_2_route.log 2>&1 || { tail -30 $(metal_DIR)/logs/6_2_route.log; exit 1; }
	grep -h "^route: \|Number of violations\|^Total wire length = " $(metal_DIR)/logs/6_2_route.log | tail -4
	@test $$(grep -c "violation type:" $(metal_DIR)/reports/6_2_route_drc.rpt) -eq 0 \
		|| { echo "the route left violations, see $(metal_DIR)/reports/6_2_route_drc.rpt"; exit 1; }
	python3 flow/abacus_lbm_metal/splice_def.py --base $(abacus_lbm_DIR)/6_final.def \
		--routed $(metal_DIR)/6_2_route_scratch.def --nets $(metal_DIR)/metal_nets.txt --output $@

$(metal_DIR)/stamps/6_final.hash: STAMP_FILES = $(metal_DIR)/6_2_route.def flow/abacus_lbm_metal/finish.tcl $(metal_STAGE_FILES)
$(metal_DIR)/stamps/6_final.hash: STAMP_WORDS = $(abacus_lbm_WORDS)
$(metal_DIR)/stamps/6_final.hash: $(metal_DIR)/6_2_route.def
$(metal_DIR)/6_final.odb: $(metal_DIR)/stamps/6_final.hash | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	$(metal_ENV) $(LAYOUT) flow/abacus_lbm_metal/finish.tcl > $(metal_DIR)/logs/6_final.log 2>&1 || { tail -30 $(metal_DIR)/logs/6_final.log; exit 1; }
	cp $(metal_DIR)/6_2_route.def $(metal_DIR)/6_final.def
	grep -h "^stage " $(metal_DIR)/logs/6_final.log
$(metal_DIR)/6_final.def $(metal_DIR)/6_final.v: $(metal_DIR)/6_final.odb
	@test -f $@

# Extracted wires and timing at every corner, by the base's report script
$(metal_DIR)/6_final.spef: $(metal_DIR)/6_final.odb flow/abacus_lbm/final_report.tcl flow/abacus_lbm/corners.tcl
	$(metal_ENV) FLOW_INPUT=$< \
	$(LAYOUT) flow/abacus_lbm/final_report.tcl > $(metal_DIR)/logs/6_report.log 2>&1 || { tail -20 $(metal_DIR)/logs/6_report.log; exit 1; }
	grep -h "^stage " $(metal_DIR)/logs/6_report.log

# GDS by the base's merge
$(metal_DIR)/stamps/gds.hash: STAMP_FILES = $(metal_DIR)/6_final.def flow/abacus_lbm/gds.py \
	$(abacus_lbm_TILE_LAYOUT)/6_final.gds $(abacus_lbm_TILE_VIEWS)/collide_tile.lef
$(metal_DIR)/stamps/gds.hash: STAMP_WORDS = $(KLAYOUT_VERSION) $(call kit_lef,$(abacus_lbm_VTS)) $(call kit_gds,$(abacus_lbm_VTS))
$(metal_DIR)/stamps/gds.hash: $(metal_DIR)/6_final.def
$(metal_DIR)/6_final.gds: $(metal_DIR)/stamps/gds.hash
	DEF=$(metal_DIR)/6_final.def GDS=$@ TECHNOLOGY=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	LEF="$(call kit_lef,$(abacus_lbm_VTS)) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef" \
	CELL_GDS="$(call kit_gds,$(abacus_lbm_VTS))" BLOCK_GDS=$(abacus_lbm_TILE_LAYOUT)/6_final.gds EMPTY_CELLS=fakeregfile_128x64 \
	$(STREAM) flow/abacus_lbm/gds.py > $(metal_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(metal_DIR)/logs/6_gds.log; exit 1; }
	tail -3 $(metal_DIR)/logs/6_gds.log

.PHONY: metal-connect metal-route metal-final metal-report metal-gds
metal-connect: $(metal_DIR)/6_1_connect.odb
metal-route: $(metal_DIR)/6_2_route.def
metal-final: $(metal_DIR)/6_final.odb
metal-report: $(metal_DIR)/6_final.spef
metal-gds: $(metal_DIR)/6_final.gds

# Pictures: the changed area with its nets and cells marked, and the routed top
doc/images/abacus_lbm_metal_change.png: $(metal_DIR)/6_final.def $(METAL_CONNECTIONS) flow/abacus_lbm_metal/change_image.tcl
	@mkdir -p $(@D)
	$(metal_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ IMAGE_WIDTH=1400 METAL_CONNECTIONS=$(METAL_CONNECTIONS) \
	$(VIEWER_WINDOW) flow/abacus_lbm_metal/change_image.tcl > $(metal_DIR)/logs/change_image.log 2>&1 || { tail -20 $(metal_DIR)/logs/change_image.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

doc/images/abacus_lbm_metal_routed.png: $(metal_DIR)/6_final.def flow/abacus_lbm/routed_image.tcl
	@mkdir -p $(@D)
	$(metal_ENV) FLOW_DEF=$< FLOW_IMAGE=$@ IMAGE_WIDTH=1600 \
	$(VIEWER_WINDOW) flow/abacus_lbm/routed_image.tcl > $(metal_DIR)/logs/routed_image.log 2>&1 || { tail -20 $(metal_DIR)/logs/routed_image.log; exit 1; }
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: metal-images
metal-images: doc/images/abacus_lbm_metal_change.png doc/images/abacus_lbm_metal_routed.png

# The frozen check on a copy of the changed top in which one net outside the
# list, _10177_ of the read decode, was routed again, must fail on that net
METAL_FROZEN_FAULT = $(BUILD)/own_checks/metal_frozen_fault
METAL_FROZEN_NET := _10177_
metal-frozen-fault: $(metal_DIR)/6_final.def
	@rm -rf $(METAL_FROZEN_FAULT)
	@mkdir -p $(METAL_FROZEN_FAULT)/reports
	echo $(METAL_FROZEN_NET) > $(METAL_FROZEN_FAULT)/nets.txt
	$(metal_ENV) FLOW_BUILD=$(METAL_FROZEN_FAULT) METAL_ROUTE_DEF=$(metal_DIR)/6_final.def METAL_ROUTE_NETS=$(METAL_FROZEN_FAULT)/nets.txt \
	METAL_ROUTE_OUTPUT=$(METAL_FROZEN_FAULT)/routed.def $(LAYOUT) flow/abacus_lbm_metal/route.tcl > $(METAL_FROZEN_FAULT)/route.log 2>&1 \
		|| { tail -20 $(METAL_FROZEN_FAULT)/route.log; exit 1; }
	python3 flow/abacus_lbm_metal/splice_def.py --base $(metal_DIR)/6_final.def --routed $(METAL_FROZEN_FAULT)/routed.def \
		--nets $(METAL_FROZEN_FAULT)/nets.txt --output $(METAL_FROZEN_FAULT)/6_final.def
	@! cmp -s $(metal_DIR)/6_final.def $(METAL_FROZEN_FAULT)/6_final.def || { echo "the route drew $(METAL_FROZEN_NET) as before"; exit 1; }
	sed 's#^def = .*#def = "$(METAL_FROZEN_FAULT)/6_final.def"#' signoff/abacus_lbm_metal.toml > $(METAL_FROZEN_FAULT)/abacus_lbm_metal.toml
	-signoff run $(METAL_FROZEN_FAULT)/abacus_lbm_metal.toml --only frozen -v --out $(METAL_FROZEN_FAULT)/signoff \
		> $(METAL_FROZEN_FAULT)/signoff.log 2>&1
	grep -E "^(PASS|FAIL)  frozen" $(METAL_FROZEN_FAULT)/signoff.log
	grep -E "^FAIL  frozen" $(METAL_FROZEN_FAULT)/signoff.log > /dev/null
	grep -E "$(METAL_FROZEN_NET)" $(METAL_FROZEN_FAULT)/signoff.log | head -4
	@echo "caught  frozen_rerouted_net: $(METAL_FROZEN_NET)"
.PHONY: metal-frozen-fault
