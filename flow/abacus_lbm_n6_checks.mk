# Own checks of the six-tile derivative

# Folders
# The second make is given OWN_CHECKS, so that the work of every release check,
# its fault runs included, lands under N6_OWN and none of release 1.5's or the
# grade's results moves.
N6_OWN := $(OWN_CHECKS)/n6
N6_VERDICTS := $(OWN_CHECKS)/n6_verdicts
N6_STEP := bash scripts/signoff_step.sh $(N6_VERDICTS)
N6_CHECK = $(MAKE) --no-print-directory $(N6_VARS) OWN_CHECKS=$(N6_OWN) N6_OWN=$(N6_OWN)
N6_PIN_OFFSETS_DOC := $(N6_OWN)/pin_offsets.rst
N6_SPARE_MAP := $(N6_OWN)/spare_map.rst
n6_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(N6_VARS)))

# Tiles, limits and utilization key of the derivative
N6_TILE_INDICES := 0 1 2 3 4 5
N6_LEAF_LIMIT := 5
N6_SLEW_LIMIT := 94
N6_UTILIZATION_KEY := n6_top_utilization

# Logs that the log checks read
N6_SCAN_LOG ?= $(N6_OWN)/scan_shift_top.log
N6_PIN_LOG ?= $(N6_OWN)/pin_offsets.log
N6_SLEW_LOG ?= $(N6_OWN)/clock_slew.log
N6_SPARE_LOG ?= $(N6_OWN)/spare_map.log
N6_FLOORPLAN_LOG ?= $(N6_OWN)/check_top_floorplan.log

.PHONY: n6-own-checks n6-scan-shift n6-pin-offsets n6-clock-slew n6-targets n6-spare-map n6-floorplan-check \
	n6-log-scan n6-log-pins n6-log-slew n6-log-spare n6-check-faults

# Run release 1.5's checks of the top on the derivative, each as a step with
# its verdict. The tile is release 1.5's, and its own checks stay with release
# 1.5's steps.
# The RTL's four-state run is made in this make: the second make names the
# sources by their copies' paths, which the run's file list does not map, and
# it would read lbm_pkg twice.
# The steps take the step runner as $(1), so that a sign-off can run them among
# its own steps.
define n6_own_check_steps
	@$(1) n6_top_scan_shift $(MAKE) --no-print-directory n6-scan-shift
	@$(1) n6_four_state $(MAKE) --no-print-directory four-state FOUR_STATE_RTL_DIR=$(N6_SRC)/rtl FOUR_STATE_WORK=$(N6_OWN)
	@$(1) n6_four_state_gates $(N6_CHECK) four-state-gates
	@$(1) n6_flat_timing $(N6_CHECK) abacus_lbm-flat
	@$(1) n6_clock_skew $(N6_CHECK) abacus_lbm-skew abacus_lbm_LEAF_LIMIT=$(N6_LEAF_LIMIT)
	@$(1) n6_clock_slew $(MAKE) --no-print-directory n6-clock-slew
	@$(1) n6_targets $(N6_CHECK) n6-targets
	@$(1) n6_pin_offsets $(MAKE) --no-print-directory n6-pin-offsets
	@$(1) n6_spare_check $(N6_CHECK) spare-check
	@$(1) n6_spare_map $(MAKE) --no-print-directory n6-spare-map
	@$(1) n6_top_floorplan $(N6_CHECK) n6-floorplan-check
endef

n6-own-checks:
	@rm -rf $(N6_VERDICTS)
	@mkdir -p $(N6_VERDICTS) $(N6_OWN)
	$(call n6_own_check_steps,$(N6_STEP))
	@bash scripts/signoff_step.sh --summary $(N6_VERDICTS)

# Checks of a check's log
# Each judges what the check read, and runs even when the check has failed.

# Check that the lines of a log that list the tiles in cascade order name the
# six tiles, g_tile[0] first, and no other: $(1) key, $(2) the log, $(3) how
# many such lines it must hold, $(4) what they are
N6_CASCADE := $(foreach index,$(N6_TILE_INDICES),g_tile\[$(index)\]\.u_tile)
define n6_cascade
	@lines=$$(sed 's/\\//g' $(2) | grep -E '(in cascade order:|, through) g_tile'); \
	echo "$$lines" | grep -Ev ' $(N6_CASCADE)$$' | grep . | sed 's/^ */  MISS  /'; \
	read=$$(echo "$$lines" | grep -c .); \
	right=$$(echo "$$lines" | grep -Ec '(in cascade order:|, through) $(N6_CASCADE)$$'); \
	if [ $$read -eq $(3) ] && [ $$right -eq $(3) ]; then \
		echo "check $(1) pass $(4) run through g_tile[0] to g_tile[$(lastword $(N6_TILE_INDICES))] in cascade order"; \
	else \
		echo "check $(1) miss $$right of $(3) lines name the $(words $(N6_TILE_INDICES)) tiles in cascade order ($$read read), see $(2)"; \
		exit 1; \
	fi
endef

# Check that both modes of the top limit its clock paths to release 1.5's
# limit from release 1.5's constraints: $(1) the log of clock-slew
define n6_slew_limits
	@limits=$$(grep -E '^abacus_lbm (func|shift): ' $(1)); \
	expected='^abacus_lbm (func|shift): \* at most $(N6_SLEW_LIMIT) ps in constraints/abacus_lbm_\1\.sdc$$'; \
	echo "$$limits" | grep -Ev "$$expected" | grep . | sed 's/^/  MISS  /'; \
	read=$$(echo "$$limits" | grep -c ' at most '); \
	right=$$(echo "$$limits" | grep -Ec "$$expected"); \
	if [ $$read -eq 2 ] && [ $$right -eq 2 ]; then \
		echo "check n6_clock_slew_limit pass both modes of the top limit clock paths to $(N6_SLEW_LIMIT) ps"; \
	else \
		echo "check n6_clock_slew_limit miss $$right of 2 modes read $(N6_SLEW_LIMIT) ps from the top's constraints ($$read limits read)"; \
		exit 1; \
	fi
endef

# Shift through the top's chains and confirm that each runs through the six tiles
n6-scan-shift:
	@mkdir -p $(dir $(N6_SCAN_LOG))
	@status=0; $(N6_CHECK) scan-shift-top 2>&1 | tee $(N6_SCAN_LOG) || status=1; \
	$(MAKE) --no-print-directory n6-log-scan || status=1; \
	exit $$status

# Compare the pins across the five tile boundaries and confirm the cascade
n6-pin-offsets:
	@mkdir -p $(dir $(N6_PIN_LOG))
	@status=0; $(N6_CHECK) pin-offsets PIN_OFFSETS_DOC=$(N6_PIN_OFFSETS_DOC) 2>&1 | tee $(N6_PIN_LOG) || status=1; \
	$(MAKE) --no-print-directory n6-log-pins || status=1; \
	exit $$status

# Measure clock-path slew of the top at every corner and mode, and confirm the limit
n6-clock-slew:
	@mkdir -p $(dir $(N6_SLEW_LOG))
	@status=0; $(N6_CHECK) clock-slew CLOCK_SLEW_LEVELS=abacus_lbm 2>&1 | tee $(N6_SLEW_LOG) || status=1; \
	$(MAKE) --no-print-directory n6-log-slew || status=1; \
	exit $$status

# Check the targets as check-targets does, with the top's utilization under a
# key of its own; run in the second make
n6-targets: | $(OWN_LIBERTY)
	python3 scripts/check_targets.py --tile-def $(TILE_FINAL_DEF) --tile-placed-def $(TILE_PLACED_DEF) \
		--tile-netlist $(TILE_FINAL_NETLIST) --top-def $(TOP_FINAL_DEF) --top-placed-def $(TOP_PLACED_DEF) \
		--top-netlist $(TOP_FINAL_NETLIST) $(addprefix --lef ,$(OWN_LEF)) --liberty $(KIT_LIB) \
		--macro-liberty $(abacus_lbm_MACRO_LIB) --top-utilization-key $(N6_UTILIZATION_KEY)

# Write the spare map of the tile and the derivative's top, which has no metal change
n6-spare-map:
	@mkdir -p $(dir $(N6_SPARE_LOG))
	@status=0; $(N6_CHECK) spare-map SPARE_MAP=$(N6_SPARE_MAP) 2>&1 | tee $(N6_SPARE_LOG) || status=1; \
	$(MAKE) --no-print-directory n6-log-spare || status=1; \
	exit $$status

# Check the placed top's floorplan with the counts of the second make
# The script runs here rather than through abacus_lbm-check, whose report lands
# in the layout's folder and whose rule reaches back to the placement's stamps.
n6-floorplan-check:
	@mkdir -p $(dir $(N6_FLOORPLAN_LOG))
	$(abacus_lbm_ENV) FLOW_DEF=$(TOP_PLACED_DEF) TOP_TILE_COUNT=$(TOP_TILE_COUNT) TOP_MACRO_COUNT=$(TOP_MACRO_COUNT) \
	$(VIEWER) scripts/check_top_floorplan.tcl 2>&1 | tee $(N6_FLOORPLAN_LOG)

n6-log-scan:
	$(call n6_cascade,n6_scan_tiles,$(N6_SCAN_LOG),9,the cascade and 8 chains)

n6-log-pins:
	$(call n6_cascade,n6_pin_tiles,$(N6_PIN_LOG),1,the tile boundaries)

n6-log-slew:
	$(call n6_slew_limits,$(N6_SLEW_LOG))

n6-log-spare:
	$(call fast_spare_free,$(N6_SPARE_LOG))

# Fault runs
# Each check whose code serves the derivative runs on a bad copy of an input,
# and must fail with a miss and a line that names the fault. The runs at six
# tiles read the final files, and the log checks the logs of n6-own-checks.
N6_FAULTS := $(N6_OWN)/faults
N6_FAULT_INPUTS := $(N6_FAULTS)/inputs
N6_PLACED_DEF := $(N6_DIR)/3_place.def
# The leaf buffer takes about 26 ps at SS; at 40 ps tile 1's clock comes some
# 13 ps late, over twice the leaves' limit. The run lifts the skew limit, which
# the late leaf also breaks, so that the leaves alone fail the session.
N6_LEAF_FAULT_DELAY := 40
N6_FAULT_NAMES := flat_timing clock_skew tile_leaves floorplan_counts floorplan_tile_lifted flat_design_count \
	utilization_key utilization_default_key scan_tiles pin_tiles slew_limit spare_used

# Run a check that must fail: $(1) name, $(2) pattern of the miss, $(3) pattern
# of the line that names the fault, $(4) command
define n6_expect_miss
	@echo "=== fault $(1): $(4)"
	@start=$$(date +%s); \
	$(4) > $(N6_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "^check .* miss |MISS|tiles, not|^clock skew: (latest|leaves)|^flat timing: .* miss$$" $(N6_FAULTS)/$(1).log | head -8; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(N6_FAULTS)/$(1).log && grep -Eq '$(3)' $(N6_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code after $$(( $$(date +%s) - start )) s" | tee -a $(N6_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)' or none '$(3)'" | tee -a $(N6_FAULTS)/results.txt; \
	fi
endef

n6-check-faults: | $(foreach corner,$(KIT_CORNERS),$(call kit_liberty,$(corner),LVT SLVT))
	@rm -rf $(N6_FAULTS)
	@mkdir -p $(N6_FAULT_INPUTS)

	@echo "Making the bad inputs in $(N6_FAULT_INPUTS)"
	@# Delay the clock of tile 3 at its root buffer
	@{ cat $(abacus_lbm_SDC); \
		echo 'set_assigned_delay -cell -from [get_pins {g_tile\[3\].u_tile/clkbuf_0_core_clk/A}] -to [get_pins {g_tile\[3\].u_tile/clkbuf_0_core_clk/Y}] $(FAULT_LATENCY)'; \
	} > $(N6_FAULT_INPUTS)/abacus_lbm_late_tile.sdc
	@# Delay tile 1's leaf buffer on the top
	@{ cat $(abacus_lbm_SDC); \
		echo 'set_assigned_delay -cell -from [get_pins clock_tile_1/A] -to [get_pins clock_tile_1/Y] $(N6_LEAF_FAULT_DELAY)'; \
	} > $(N6_FAULT_INPUTS)/abacus_lbm_late_leaf.sdc
	@# Lift tile 5 of the placed top by one row
	@perl -pe 's/^(\s*- g_tile\\\[5\\\]\.u_tile collide_tile \+ FIXED \( -?\d+ )(-?\d+)/$$1 . ($$2 + 270)/e' \
		$(N6_PLACED_DEF) > $(N6_FAULT_INPUTS)/abacus_lbm_tile_lifted.def
	@# Drop tile 5 from chain 3 in the scan trace
	@sed -E '/^  chain 3: .*, through /s/ \\g_tile\[5\]\.u_tile$$//' $(N6_SCAN_LOG) > $(N6_FAULT_INPUTS)/scan_shift_top.log
	@# Add a seventh tile to the cascade of the pin offsets
	@sed -E 's/^(  [0-9]+ tiles in cascade order: .*)$$/\1 g_tile[6].u_tile/' $(N6_PIN_LOG) > $(N6_FAULT_INPUTS)/pin_offsets.log
	@# Give the top's shift mode the grade's limit of 83 ps
	@sed -E 's#^abacus_lbm shift: \* at most $(N6_SLEW_LIMIT) ps in constraints/abacus_lbm_shift\.sdc$$#abacus_lbm shift: * at most 83 ps in constraints/abacus_lbm_fast_shift.sdc#' \
		$(N6_SLEW_LOG) > $(N6_FAULT_INPUTS)/clock_slew.log
	@# Take one of the tile's spare clusters into use
	@sed -E 's/^(  collide_tile: [0-9]+ clusters, )0 not free$$/\11 not free/' $(N6_SPARE_LOG) > $(N6_FAULT_INPUTS)/spare_map.log

	@# Check that each copy differs from its source where meant
	@test $$(diff $(N6_PLACED_DEF) $(N6_FAULT_INPUTS)/abacus_lbm_tile_lifted.def | grep -c '^>') -eq 1
	@test $$(diff $(N6_SCAN_LOG) $(N6_FAULT_INPUTS)/scan_shift_top.log | grep -c '^>') -eq 1
	@test $$(diff $(N6_PIN_LOG) $(N6_FAULT_INPUTS)/pin_offsets.log | grep -c '^>') -eq 1
	@test $$(diff $(N6_SLEW_LOG) $(N6_FAULT_INPUTS)/clock_slew.log | grep -c '^>') -eq 1
	@test $$(diff $(N6_SPARE_LOG) $(N6_FAULT_INPUTS)/spare_map.log | grep -c '^>') -eq 1
	@echo "Bad inputs made"

	$(call n6_expect_miss,flat_timing,^check flat_timing_SS miss,^flat timing: tile 2 +tile 3 .* miss$$,\
		$(N6_CHECK) abacus_lbm-flat abacus_lbm_FLAT_CORNERS=SS abacus_lbm_FLAT_DIR=$(N6_FAULTS)/flat \
			abacus_lbm_FLAT_SDC=$(N6_FAULT_INPUTS)/abacus_lbm_late_tile.sdc)
	$(call n6_expect_miss,clock_skew,^check clock_skew_SS miss,^clock skew: latest .* at g_tile\[3\]\.u_tile/,\
		$(N6_CHECK) abacus_lbm-skew abacus_lbm_FLAT_CORNERS=SS abacus_lbm_FLAT_DIR=$(N6_FAULTS)/flat \
			abacus_lbm_FLAT_SDC=$(N6_FAULT_INPUTS)/abacus_lbm_late_tile.sdc)
	$(call n6_expect_miss,tile_leaves,^check tile_leaves_SS miss .* over 6 tile clock pins,^clock skew: leaves earliest .* latest [0-9.]+ ps at tile 1$$,\
		$(N6_CHECK) abacus_lbm-skew abacus_lbm_FLAT_CORNERS=SS abacus_lbm_FLAT_DIR=$(N6_FAULTS)/leaves \
			abacus_lbm_FLAT_SDC=$(N6_FAULT_INPUTS)/abacus_lbm_late_leaf.sdc abacus_lbm_LEAF_LIMIT=$(N6_LEAF_LIMIT) \
			abacus_lbm_SKEW_LIMIT=1000)
	$(call n6_expect_miss,floorplan_counts,^  MISS  6 tiles. 8 expected$$,^  MISS  21 row-buffer macros. 27 expected$$,\
		$(N6_CHECK) n6-floorplan-check TOP_TILE_COUNT=8 TOP_MACRO_COUNT=27 N6_FLOORPLAN_LOG=$(N6_FAULTS)/floorplan_counts/check.log)
	$(call n6_expect_miss,floorplan_tile_lifted,^FAIL: ,^  MISS  tiles in one row at y = 4.32 um,\
		$(N6_CHECK) n6-floorplan-check TOP_PLACED_DEF=$(N6_FAULT_INPUTS)/abacus_lbm_tile_lifted.def \
			N6_FLOORPLAN_LOG=$(N6_FAULTS)/floorplan_tile_lifted/check.log)
	@# The derivative's flat design on release 1.5's eight tiles
	$(call n6_expect_miss,flat_design_count,^check flat_timing_SS miss session ended,found 8 tiles. not 6,\
		$(MAKE) --no-print-directory abacus_lbm-flat $(METAL_TOP_FILES) abacus_lbm_FLAT_CORNERS=SS \
			abacus_lbm_FLAT_DESIGN=$(call n6_setting,abacus_lbm_FLAT_DESIGN) abacus_lbm_FLAT_DIR=$(N6_FAULTS)/flat_release)
	@# The derivative's top is sparse against 52%; the miss must stand under its own key
	$(call n6_expect_miss,utilization_key,^check $(N6_UTILIZATION_KEY) miss .* at least 52%$$,missed: $(N6_UTILIZATION_KEY)$$,\
		$(N6_CHECK) n6-targets)
	$(call n6_expect_miss,utilization_default_key,^check top_utilization miss .* at least 52%$$,missed: top_utilization$$,\
		$(N6_CHECK) check-targets)
	$(call n6_expect_miss,scan_tiles,^check n6_scan_tiles miss 8 of 9,^  MISS  chain 3: .*through g_tile\[0\]\.u_tile .* g_tile\[4\]\.u_tile$$,\
		$(MAKE) --no-print-directory n6-log-scan N6_SCAN_LOG=$(N6_FAULT_INPUTS)/scan_shift_top.log)
	$(call n6_expect_miss,pin_tiles,^check n6_pin_tiles miss 0 of 1,^  MISS  .*in cascade order: .* g_tile\[6\]\.u_tile$$,\
		$(MAKE) --no-print-directory n6-log-pins N6_PIN_LOG=$(N6_FAULT_INPUTS)/pin_offsets.log)
	$(call n6_expect_miss,slew_limit,^check n6_clock_slew_limit miss 1 of 2,^  MISS  abacus_lbm shift: \* at most 83 ps,\
		$(MAKE) --no-print-directory n6-log-slew N6_SLEW_LOG=$(N6_FAULT_INPUTS)/clock_slew.log)
	$(call n6_expect_miss,spare_used,^check spare_map_free miss [01] of 2,^  MISS  collide_tile: [0-9]+ clusters. 1 not free$$,\
		$(MAKE) --no-print-directory n6-log-spare N6_SPARE_LOG=$(N6_FAULT_INPUTS)/spare_map.log)

	@echo "=== fault summary"
	@cat $(N6_FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(N6_FAULTS)/results.txt); missed=$$(grep -c '^missed' $(N6_FAULTS)/results.txt); \
	echo "$$caught caught of $(words $(N6_FAULT_NAMES)), $$missed missed"; \
	[ $$caught -eq $(words $(N6_FAULT_NAMES)) ] && [ $$missed -eq 0 ]
