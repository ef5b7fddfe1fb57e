# Project sign-off

OWN_CHECKS := $(BUILD)/own_checks
SIGNOFF_VERDICTS := $(OWN_CHECKS)/verdicts
SIGNOFF_STEP := bash scripts/signoff_step.sh $(SIGNOFF_VERDICTS)
OWN_LIBERTY = $(call kit_liberty,SS,LVT SLVT)
OWN_LEF = $(call kit_lef,LVT SLVT) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef

# Inputs of the checks; a copy elsewhere may be named on the command line
TILE_FINAL_NETLIST ?= $(collide_tile_DIR)/6_final.v
TILE_FINAL_DEF ?= $(collide_tile_DIR)/6_final.def
TILE_FINAL_SPEF ?= $(collide_tile_DIR)/6_final.spef
TILE_PLACED_DEF ?= $(collide_tile_DIR)/3_place.def
TOP_FINAL_NETLIST ?= $(abacus_lbm_DIR)/6_final.v
TOP_FINAL_DEF ?= $(abacus_lbm_DIR)/6_final.def
TOP_FINAL_SPEF ?= $(abacus_lbm_DIR)/6_final.spef
TOP_PLACED_DEF ?= $(abacus_lbm_DIR)/3_place.def
PIN_OFFSETS_DOC ?= doc/pin_offsets.rst
FOUR_STATE_RTL_DIR ?= rtl
TILE_SLEW_SDC ?= $(collide_tile_SDC) $(collide_tile_SHIFT_SDC)
TOP_SLEW_SDC ?= $(abacus_lbm_SDC) $(abacus_lbm_SHIFT_SDC)

own_empty :=
own_space := $(own_empty) $(own_empty)
own_comma := ,
join_comma = $(subst $(own_space),$(own_comma),$(strip $(1)))

.PHONY: signoff signoff-collide_tile signoff-abacus_lbm signoff-abacus_lbm_metal scan-shift-tile scan-shift-top \
	four-state four-state-gates pin-offsets check-targets clock-slew physical-check-faults power-split

# Rebuild every level, run each whole sign-off in turn, then the project's own
# checks. Each step leaves a verdict and exits 0, so that a failed step stops
# none after it; the summary fails if any step failed. Release 1.5 rebuilds
# release 1.4's layouts, holds them to their committed digests, makes the
# metal-only change on the top, and signs off the tile and the changed top.
# Release 1.6 then builds and signs off the 1.2 GHz grade (flow/fast_grade.mk),
# and release 1.7 the six-tile derivative on the same tile and its sign-off
# (flow/abacus_lbm_n6.mk).
METAL_TOP_FILES = TOP_FINAL_NETLIST=$(BUILD)/abacus_lbm_metal/6_final.v TOP_FINAL_DEF=$(BUILD)/abacus_lbm_metal/6_final.def \
	TOP_FINAL_SPEF=$(BUILD)/abacus_lbm_metal/6_final.spef abacus_lbm_FLAT_TOP_NETLIST=$(BUILD)/abacus_lbm_metal/6_final.v \
	abacus_lbm_FLAT_TOP_SPEF=$(BUILD)/abacus_lbm_metal/6_final.spef
signoff:
	@rm -rf $(SIGNOFF_VERDICTS)
	@mkdir -p $(SIGNOFF_VERDICTS)
	@$(SIGNOFF_STEP) tile_gds $(MAKE) --no-print-directory collide_tile-gds collide_tile-abstract
	@$(SIGNOFF_STEP) base_gds $(MAKE) --no-print-directory abacus_lbm-gds abacus_lbm-report signoff/abacus_lbm_power.toml
	@$(SIGNOFF_STEP) base_digests $(MAKE) --no-print-directory metal-base-check
	@$(SIGNOFF_STEP) metal_gds $(MAKE) --no-print-directory metal-synth metal-gds metal-report
	@$(SIGNOFF_STEP) tile_signoff $(MAKE) --no-print-directory signoff-collide_tile
	@$(SIGNOFF_STEP) metal_signoff $(MAKE) --no-print-directory signoff-abacus_lbm_metal
	@$(SIGNOFF_STEP) tile_scan_shift $(MAKE) --no-print-directory scan-shift-tile
	@$(SIGNOFF_STEP) top_scan_shift $(MAKE) --no-print-directory scan-shift-top $(METAL_TOP_FILES)
	@$(SIGNOFF_STEP) four_state $(MAKE) --no-print-directory four-state FOUR_STATE_RTL_DIR=$(BUILD)/abacus_lbm_metal/src/rtl
	@$(SIGNOFF_STEP) four_state_gates $(MAKE) --no-print-directory four-state-gates $(METAL_TOP_FILES)
	@$(SIGNOFF_STEP) pin_offsets $(MAKE) --no-print-directory pin-offsets $(METAL_TOP_FILES)
	@$(SIGNOFF_STEP) targets $(MAKE) --no-print-directory check-targets $(METAL_TOP_FILES)
	@$(SIGNOFF_STEP) clock_slew $(MAKE) --no-print-directory clock-slew $(METAL_TOP_FILES)
	@$(SIGNOFF_STEP) flat_timing $(MAKE) --no-print-directory abacus_lbm-flat $(METAL_TOP_FILES)
	@$(SIGNOFF_STEP) clock_skew $(MAKE) --no-print-directory abacus_lbm-skew $(METAL_TOP_FILES)
	@$(SIGNOFF_STEP) spare_check $(MAKE) --no-print-directory metal-spare-check
	@$(SIGNOFF_STEP) list_check $(MAKE) --no-print-directory metal-list-check
	@$(SIGNOFF_STEP) masks $(MAKE) --no-print-directory metal-masks
	@$(SIGNOFF_STEP) views $(MAKE) --no-print-directory metal-views
	@$(SIGNOFF_STEP) bench_short $(MAKE) --no-print-directory metal-bench-short
	@$(SIGNOFF_STEP) probe $(MAKE) --no-print-directory metal-probe
	@$(SIGNOFF_STEP) top_views $(MAKE) --no-print-directory $(foreach corner,ss tt ff,$(HANDOFF)/abacus_lbm/abacus_lbm_$(corner).lib) top-ahb-views
	$(fast_signoff_steps)
	$(n6_signoff_steps)
	@bash scripts/signoff_step.sh --summary $(SIGNOFF_VERDICTS)

# Workload power of both sign-off runs, by level and by cell class
power-split:
	python3 scripts/power_split.py --tile $(BUILD)/signoff/collide_tile --top $(BUILD)/signoff/abacus_lbm

# Run a level's whole sign-off; only a pass, or misses on the pending list, pass.
# A release run gives SIGNOFF_FLAGS=--record, which writes its figures to
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-collide_tile signoff-abacus_lbm signoff-abacus_lbm_metal: signoff-%:
	@mkdir -p $(OWN_CHECKS)
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(OWN_CHECKS)/signoff_$*.log
	@tail -n 1 $(OWN_CHECKS)/signoff_$*.log | grep -Eq '^SIGNOFF (PASS|OPEN)'

include flow/simulation_checks.mk

# Compare the tile's east pins with their west partners, at both levels
pin-offsets:
	@mkdir -p $(dir $(PIN_OFFSETS_DOC))
	python3 scripts/pin_offsets.py --tile-def $(TILE_FINAL_DEF) --top-def $(TOP_FINAL_DEF) \
		--tile-lef $(abacus_lbm_TILE_VIEWS)/collide_tile.lef --output $(PIN_OFFSETS_DOC)

# Check threshold mix, utilization, channels and bus latency
check-targets: | $(OWN_LIBERTY)
	python3 scripts/check_targets.py --tile-def $(TILE_FINAL_DEF) --tile-placed-def $(TILE_PLACED_DEF) \
		--tile-netlist $(TILE_FINAL_NETLIST) --top-def $(TOP_FINAL_DEF) --top-placed-def $(TOP_PLACED_DEF) \
		--top-netlist $(TOP_FINAL_NETLIST) $(addprefix --lef ,$(OWN_LEF)) --liberty $(KIT_LIB) \
		--macro-liberty $(abacus_lbm_MACRO_LIB)

# Measure clock-path slew at every corner and mode, where the constraints limit it
CLOCK_SLEW_LEVELS ?= collide_tile abacus_lbm
CLOCK_SLEW_WORK ?= $(OWN_CHECKS)/clock_slew
clock_slew_collide_tile = 'collide_tile:$(TILE_FINAL_DEF):$(TILE_FINAL_SPEF):$(call join_comma,$(TILE_SLEW_SDC)):$(call join_comma,$(call kit_lef,LVT SLVT)):'
clock_slew_abacus_lbm = 'abacus_lbm:$(TOP_FINAL_DEF):$(TOP_FINAL_SPEF):$(call join_comma,$(TOP_SLEW_SDC)):$(call join_comma,$(OWN_LEF)):$(abacus_lbm_TILE_VIEWS)/collide_tile_{corner}.lib,$(abacus_lbm_MACRO_LIB)'
clock-slew: | $(foreach corner,$(KIT_CORNERS),$(call kit_liberty,$(corner),LVT SLVT))
	LAYOUT_SESSION='timeout 1800 $(LAYOUT)' python3 scripts/clock_slew.py --liberty $(KIT_LIB) --work $(CLOCK_SLEW_WORK) \
		$(foreach level,$(CLOCK_SLEW_LEVELS),--level $(clock_slew_$(level)))

# Fault runs
# Each check runs on a copy of a final file with one fault put in, and must fail
# on it with a miss that names the fault. The copies stay in the build folder.
FAULTS := $(OWN_CHECKS)/faults
FAULT_INPUTS := $(FAULTS)/inputs
# A root buffer of 300 ps makes tile 3's clock about 280 ps late, near three times
# the skew limit and more than the hold slack between neighbours
FAULT_LATENCY := 300

# Run a check that must fail: $(1) name, $(2) pattern of the miss, $(3) command
define expect_miss
	@echo "=== fault $(1): $(3)"
	@$(3) > $(FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "^check .* miss |MISS|^flat timing: .* miss$$|^clock skew: latest" $(FAULTS)/$(1).log | head -8; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(FAULTS)/results.txt; \
	fi
endef

physical-check-faults: | $(foreach corner,$(KIT_CORNERS),$(call kit_liberty,$(corner),LVT SLVT))
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULT_INPUTS)

	@echo "Making the bad inputs in $(FAULT_INPUTS)"
	@# Move the tile's east pin result_bus_out[100] up by two M4 tracks
	@perl -pe 'if (/^\s*- result_bus_out\[100\] /) { $$pin = 1 } if ($$pin && s/\+ FIXED \( (-?\d+) (-?\d+) \)/"+ FIXED ( $$1 " . ($$2 + 96) . " )"/e) { $$pin = 0 }' \
		$(TILE_FINAL_DEF) > $(FAULT_INPUTS)/collide_tile_pin_moved.def
	@# Lift tile 3 of the top by one row
	@perl -pe 's/^(\s*- g_tile\\\[3\\\]\.u_tile collide_tile \+ FIXED \( -?\d+ )(-?\d+)/$$1 . ($$2 + 270)/e' \
		$(TOP_FINAL_DEF) > $(FAULT_INPUTS)/abacus_lbm_tile_lifted.def
	@# Move tile 7 of the top 12 um east
	@perl -pe 's/^(\s*- g_tile\\\[7\\\]\.u_tile collide_tile \+ FIXED \( )(-?\d+)/$$1 . ($$2 + 12000)/e' \
		$(TOP_FINAL_DEF) > $(FAULT_INPUTS)/abacus_lbm_wide_channel.def
	@# Turn every other LVT logic cell of the tile into its SLVT twin; the flow reads its flops from LVT alone
	@awk '/^ [A-Za-z0-9]+_ASAP7_75t_L / && !/^ (DFF|SDF|DLL|DHL|ICG)/ && count++ % 2 == 0 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' \
		$(TILE_FINAL_NETLIST) > $(FAULT_INPUTS)/collide_tile_slvt.v
	@# Replace the tile's bus input buffers by flops, a second bus register in every tile
	@perl -0pe 's/BUF\w+ (input\d+) \(\.A\((result_bus_in\[\d+\])\),\s*\.Y\(/DFFHQNx2_ASAP7_75t_L $$1 (.CLK(core_clk),\n    .D($$2),\n    .QN(/g' \
		$(TILE_FINAL_NETLIST) > $(FAULT_INPUTS)/collide_tile_bus_register.v
	@# Limit the tile's clock-path slew to 40 ps, below its worst pins of 61 to 77 ps
	@for sdc in $(TILE_SLEW_SDC); do \
		{ cat $$sdc; echo "set_max_transition -clock_path 40 [get_clocks core_clk]"; } > $(FAULT_INPUTS)/$$(basename $$sdc); \
	done
	@# Delay the clock of tile 3 at its root buffer
	@{ cat $(abacus_lbm_SDC); \
		echo 'set_assigned_delay -cell -from [get_pins {g_tile\[3\].u_tile/clkbuf_0_core_clk/A}] -to [get_pins {g_tile\[3\].u_tile/clkbuf_0_core_clk/Y}] $(FAULT_LATENCY)'; \
	} > $(FAULT_INPUTS)/abacus_lbm_late_tile.sdc

	@# Check that each copy differs from its source where meant
	@test $$(diff $(TILE_FINAL_DEF) $(FAULT_INPUTS)/collide_tile_pin_moved.def | grep -c '^>') -eq 1
	@test $$(diff $(TOP_FINAL_DEF) $(FAULT_INPUTS)/abacus_lbm_tile_lifted.def | grep -c '^>') -eq 1
	@test $$(diff $(TOP_FINAL_DEF) $(FAULT_INPUTS)/abacus_lbm_wide_channel.def | grep -c '^>') -eq 1
	@test $$(grep -c '^ DFFHQNx2_ASAP7_75t_L input' $(FAULT_INPUTS)/collide_tile_bus_register.v) -eq 265
	@echo "Bad inputs made"

	$(call expect_miss,pin_offsets_tile,result_bus_out\[100\] against result_bus_in\[100\]: offset,\
		$(MAKE) --no-print-directory pin-offsets TILE_FINAL_DEF=$(FAULT_INPUTS)/collide_tile_pin_moved.def PIN_OFFSETS_DOC=$(FAULTS)/pin_offsets_tile.rst)
	$(call expect_miss,pin_offsets_top,g_tile\[2\]\.u_tile -> g_tile\[3\]\.u_tile: 417 pairs.* 417 differ,\
		$(MAKE) --no-print-directory pin-offsets TOP_FINAL_DEF=$(FAULT_INPUTS)/abacus_lbm_tile_lifted.def PIN_OFFSETS_DOC=$(FAULTS)/pin_offsets_top.rst)
	$(call expect_miss,targets_slvt,^check tile_slvt miss,\
		$(MAKE) --no-print-directory check-targets TILE_FINAL_NETLIST=$(FAULT_INPUTS)/collide_tile_slvt.v)
	$(call expect_miss,targets_bus_latency,^check bus_latency miss 16 to 16 registers,\
		$(MAKE) --no-print-directory check-targets TILE_FINAL_NETLIST=$(FAULT_INPUTS)/collide_tile_bus_register.v)
	$(call expect_miss,targets_channels,^check channels miss 7 channels of 2.052 to 14.052 um,\
		$(MAKE) --no-print-directory check-targets TOP_FINAL_DEF=$(FAULT_INPUTS)/abacus_lbm_wide_channel.def)
	$(call expect_miss,clock_slew,^ +over core_clk .* limit 40.0 ps,\
		$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_LEVELS=collide_tile CLOCK_SLEW_WORK=$(FAULTS)/clock_slew \
			TILE_SLEW_SDC="$(addprefix $(FAULT_INPUTS)/,$(notdir $(TILE_SLEW_SDC)))")
	$(call expect_miss,flat_timing,^flat timing: tile 2 +tile 3 .* miss$$,\
		$(MAKE) --no-print-directory abacus_lbm-flat abacus_lbm_FLAT_CORNERS=SS abacus_lbm_FLAT_DIR=$(FAULTS)/flat \
			abacus_lbm_FLAT_SDC=$(FAULT_INPUTS)/abacus_lbm_late_tile.sdc)
	$(call expect_miss,clock_skew,^clock skew: latest .* at g_tile\[3\]\.u_tile/,\
		$(MAKE) --no-print-directory abacus_lbm-skew abacus_lbm_FLAT_CORNERS=SS abacus_lbm_FLAT_DIR=$(FAULTS)/flat \
			abacus_lbm_FLAT_SDC=$(FAULT_INPUTS)/abacus_lbm_late_tile.sdc)

	@echo "=== fault summary"
	@cat $(FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(FAULTS)/results.txt); missed=$$(grep -c '^missed' $(FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq 8 ] && [ $$missed -eq 0 ]
