# Own checks of the 1.2 GHz grade

# Folders
# The second make is given OWN_CHECKS, so that the work of every release check,
# its fault runs included, lands under FAST_OWN.
FAST_OWN := $(OWN_CHECKS)/fast
FAST_VERDICTS := $(OWN_CHECKS)/fast_verdicts
FAST_STEP := bash scripts/signoff_step.sh $(FAST_VERDICTS)
FAST_CHECK = $(MAKE) --no-print-directory $(FAST_TILE_VARS) $(FAST_TOP_VARS) OWN_CHECKS=$(FAST_OWN)
FAST_PIN_OFFSETS_DOC := $(OWN_CHECKS)/fast_pin_offsets.rst
FAST_SPARE_MAP := $(OWN_CHECKS)/fast_spare_map.rst
fast_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(FAST_TOP_VARS)))
FAST_FLAT_DIR = $(call fast_setting,abacus_lbm_FLAT_DIR)
FAST_TOP_SDC = $(call fast_setting,abacus_lbm_SDC)

# Release 1.5's views and layouts that the grade must equal in outline and pins
FAST_RELEASE_TILE_LEF := $(BUILD)/collide_tile/abstract/collide_tile.lef
FAST_RELEASE_TOP_DEF := $(BUILD)/abacus_lbm_metal/6_final.def
FAST_TILE_LEF := $(FAST_TILE_DIR)/abstract/collide_tile.lef
FAST_TOP_DEF := $(FAST_TOP_DIR)/6_final.def
COMPARE_ABSTRACTS := python3 scripts/compare_abstracts.py

# The grade's period and clock-path slew limit, 10% of the period
FAST_PERIOD := 833
FAST_SLEW_LIMIT := 83

.PHONY: fast-own-checks fast-compare-tile fast-compare-top fast-clock-slew fast-flat fast-skew fast-spare-map \
	fast-abstract-fault fast-log-check-faults fast-physical-check-faults

# Run every check of release 1.5 on the grade, each as a step with its verdict.
# The RTL's four-state run is made in this make with the grade's sources. The
# second make names those sources by their copies' paths, which the run's file
# list does not map, so it would read lbm_pkg twice.
# The steps take the step runner as $(1), so that make signoff can run them
# among its own steps, each with its verdict, rather than as one step.
define fast_own_check_steps
	@$(1) fast_tile_scan_shift $(FAST_CHECK) scan-shift-tile
	@$(1) fast_top_scan_shift $(FAST_CHECK) scan-shift-top
	@$(1) fast_four_state $(MAKE) --no-print-directory four-state FOUR_STATE_RTL_DIR=$(FAST_SRC)/rtl FOUR_STATE_WORK=$(FAST_OWN)
	@$(1) fast_four_state_gates $(FAST_CHECK) four-state-gates
	@$(1) fast_pin_offsets $(FAST_CHECK) pin-offsets PIN_OFFSETS_DOC=$(FAST_PIN_OFFSETS_DOC)
	@$(1) fast_targets $(FAST_CHECK) check-targets
	@$(1) fast_clock_slew $(MAKE) --no-print-directory fast-clock-slew
	@$(1) fast_flat_timing $(MAKE) --no-print-directory fast-flat
	@$(1) fast_clock_skew $(MAKE) --no-print-directory fast-skew
	@$(1) fast_spare_check $(FAST_CHECK) spare-check
	@$(1) fast_spare_map $(MAKE) --no-print-directory fast-spare-map
	@$(1) fast_tile_abstract $(MAKE) --no-print-directory fast-compare-tile
	@$(1) fast_top_outline $(MAKE) --no-print-directory fast-compare-top
endef

fast-own-checks: fast-sources
	@rm -rf $(FAST_VERDICTS)
	@mkdir -p $(FAST_VERDICTS)
	$(call fast_own_check_steps,$(FAST_STEP))
	@bash scripts/signoff_step.sh --summary $(FAST_VERDICTS)

# Outline and pins against release 1.5
fast-compare-tile: $(FAST_RELEASE_TILE_LEF)
	$(COMPARE_ABSTRACTS) lef $(FAST_RELEASE_TILE_LEF) $(FAST_TILE_LEF)

fast-compare-top: $(FAST_RELEASE_TOP_DEF)
	$(COMPARE_ABSTRACTS) def $(FAST_RELEASE_TOP_DEF) $(FAST_TOP_DEF)

# Checks of a check's log
# Each judges what the check read, and runs even when the check has failed.

# Check that every level and mode limits its clock paths to the grade's limit
# from the grade's constraints: $(1) the log of clock-slew
define fast_slew_limits
	@limits=$$(grep -E '^(collide_tile|abacus_lbm) (func|shift): ' $(1)); \
	expected='^[a-z_]+ (func|shift): \* at most $(FAST_SLEW_LIMIT) ps in constraints/[a-z_]+_fast_(func|shift)\.sdc$$'; \
	echo "$$limits" | grep -Ev "$$expected" | sed 's/^/  MISS  /'; \
	read=$$(echo "$$limits" | grep -c ' at most '); \
	right=$$(echo "$$limits" | grep -Ec "$$expected"); \
	if [ $$read -eq 4 ] && [ $$right -eq 4 ]; then \
		echo "check clock_slew_limit pass 4 constraint files of both levels and modes limit clock paths to $(FAST_SLEW_LIMIT) ps"; \
	else \
		echo "check clock_slew_limit miss $$right of 4 levels and modes read $(FAST_SLEW_LIMIT) ps from the grade's constraints ($$read limits read)"; \
		exit 1; \
	fi
endef

# Check that every corner's session read the grade's constraints and that
# those clock core_clk at the grade's period: $(1) key, $(2) the sessions' logs
define fast_flat_constraints
	@read=0; \
	for log in $(2); do \
		if grep -qx 'flat: read $(FAST_TOP_SDC)' $$log 2>/dev/null; then read=$$((read + 1)); \
		else echo "  MISS  $$log does not read $(FAST_TOP_SDC)"; fi; \
	done; \
	period=$$(sed -n 's/^create_clock -name core_clk -period \([0-9.]*\) .*/\1/p' $(FAST_TOP_SDC)); \
	if [ $$read -eq $(words $(2)) ] && [ "$$period" = "$(FAST_PERIOD)" ]; then \
		echo "check $(1) pass $$read sessions read $(FAST_TOP_SDC), core_clk at $$period ps"; \
	else \
		echo "check $(1) miss $$read of $(words $(2)) sessions read $(FAST_TOP_SDC), core_clk at '$$period' ps against $(FAST_PERIOD)"; \
		exit 1; \
	fi
endef

# Check that every spare cluster of both levels is free: $(1) the log of spare-map
define fast_spare_free
	@counts=$$(grep -E '^  (collide_tile|abacus_lbm): [0-9]+ clusters, [0-9]+ not free$$' $(1)); \
	echo "$$counts" | grep -Ev ': [1-9][0-9]* clusters, 0 not free$$' | sed 's/^ */  MISS  /'; \
	free=$$(echo "$$counts" | grep -Ec ': [1-9][0-9]* clusters, 0 not free$$'); \
	if [ $$free -eq 2 ] && [ $$(echo "$$counts" | wc -l) -eq 2 ]; then \
		echo "check spare_map_free pass every cluster of both levels is free"; \
	else \
		echo "check spare_map_free miss $$free of 2 levels have clusters and all free, see $(1)"; \
		exit 1; \
	fi
endef

# Measure clock-path slew and confirm the limit
FAST_SLEW_LOG ?= $(FAST_OWN)/clock_slew.log
fast-clock-slew:
	@mkdir -p $(dir $(FAST_SLEW_LOG))
	@status=0; $(FAST_CHECK) clock-slew 2>&1 | tee $(FAST_SLEW_LOG) || status=1; \
	$(MAKE) --no-print-directory fast-log-slew || status=1; \
	exit $$status

# Flat timing and clock skew at SS and FF, from the grade's constraints
# The old logs are removed first, so that a session that never ran cannot pass
# the constraints check on a stale log.
FAST_FLAT_LOGS = $(foreach corner,SS FF,$(FAST_FLAT_DIR)/$(1)_$(corner).log)
fast-flat:
	@rm -f $(call FAST_FLAT_LOGS,flat_timing)
	@status=0; $(FAST_CHECK) abacus_lbm-flat || status=1; \
	$(MAKE) --no-print-directory fast-flat-constraints FAST_FLAT_KEY=flat_constraints \
		'FAST_FLAT_READ=$(call FAST_FLAT_LOGS,flat_timing)' || status=1; \
	exit $$status

fast-skew:
	@rm -f $(call FAST_FLAT_LOGS,clock_skew)
	@status=0; $(FAST_CHECK) abacus_lbm-skew || status=1; \
	$(MAKE) --no-print-directory fast-flat-constraints FAST_FLAT_KEY=skew_constraints \
		'FAST_FLAT_READ=$(call FAST_FLAT_LOGS,clock_skew)' || status=1; \
	exit $$status

.PHONY: fast-flat-constraints
fast-flat-constraints:
	$(call fast_flat_constraints,$(FAST_FLAT_KEY),$(FAST_FLAT_READ))

# Write the spare map of both levels, which have no metal change
FAST_SPARE_LOG ?= $(FAST_OWN)/spare_map.log
fast-spare-map:
	@mkdir -p $(dir $(FAST_SPARE_LOG))
	@status=0; $(FAST_CHECK) spare-map SPARE_MAP=$(FAST_SPARE_MAP) 2>&1 | tee $(FAST_SPARE_LOG) || status=1; \
	$(MAKE) --no-print-directory fast-log-spare || status=1; \
	exit $$status

# Fault runs
# Each target gives FAULTS a folder of its own and uses release 1.5's expect_miss.

# The comparison on a copy of the grade's abstract with one pin moved by one
# M4 track, and on a copy of the grade's top with one macro moved by 1 um
FAST_RECT := ^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;
FAST_RECT_UP := sprintf("%s%s %.3f %s %.3f ;", $$1, $$2, $$3 + 0.048, $$4, $$5 + 0.048)
fast-abstract-fault: FAULTS = $(FAST_OWN)/abstract_faults
fast-abstract-fault:
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULTS)

	@echo "Making the bad copies in $(FAULTS)"
	@# Move result_bus_out[100] of the tile's abstract up by 0.048 um
	@perl -pe '$$pin = 1 if /^\s*PIN result_bus_out\[100\]$$/; $$pin = 0 if $$pin && s/$(FAST_RECT)/$(FAST_RECT_UP)/e' \
		$(FAST_TILE_LEF) > $(FAULTS)/collide_tile_pin_moved.lef
	@# Move macro g_buffer[2] of tile 5 1 um east
	@perl -pe 's/^(\s*- g_tile\\\[5\\\]\.g_buffer\\\[2\\\]\.u_buffer\.u_macro fakeregfile_128x64 \+ FIXED \( )(-?\d+)/$$1 . ($$2 + 1000)/e' \
		$(FAST_TOP_DEF) > $(FAULTS)/abacus_lbm_macro_moved.def
	@test $$(diff $(FAST_TILE_LEF) $(FAULTS)/collide_tile_pin_moved.lef | grep -c '^>') -eq 1
	@test $$(diff $(FAST_TOP_DEF) $(FAULTS)/abacus_lbm_macro_moved.def | grep -c '^>') -eq 1
	@echo "Bad copies made"

	$(call expect_miss,tile_pin_moved,^  MISS  result_bus_out\[100\]: M4 .* 48\.288 .* in the release. M4 .* 48\.336 .* in the grade,\
		$(COMPARE_ABSTRACTS) lef $(FAST_RELEASE_TILE_LEF) $(FAULTS)/collide_tile_pin_moved.lef)
	$(call expect_miss,top_macro_moved,^  MISS  g_tile\[5\]\.g_buffer\[2\]\.u_buffer\.u_macro at .* in the grade,\
		$(COMPARE_ABSTRACTS) def $(FAST_RELEASE_TOP_DEF) $(FAULTS)/abacus_lbm_macro_moved.def)

	@echo "=== fault summary"
	@cat $(FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(FAULTS)/results.txt); missed=$$(grep -c '^missed' $(FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq 2 ] && [ $$missed -eq 0 ]

# The log checks on copies of the good logs with one fault each: a limit of
# release 1.5's 94 ps, a flat session that read release 1.5's constraints, and
# a top cluster in use
fast-log-check-faults: FAULTS = $(FAST_OWN)/log_faults
fast-log-check-faults:
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULTS)

	@echo "Making the bad copies in $(FAULTS)"
	@sed '0,/^abacus_lbm func: \* at most $(FAST_SLEW_LIMIT) ps in constraints\/abacus_lbm_fast_func\.sdc$$/s//abacus_lbm func: * at most 94 ps in constraints\/abacus_lbm_func.sdc/' \
		$(FAST_SLEW_LOG) > $(FAULTS)/clock_slew.log
	@sed 's#^flat: read $(FAST_TOP_SDC)$$#flat: read constraints/abacus_lbm_func.sdc#' \
		$(FAST_FLAT_DIR)/flat_timing_FF.log > $(FAULTS)/flat_timing_FF.log
	@sed -E 's/^(  abacus_lbm: [0-9]+ clusters, )0 not free$$/\11 not free/' $(FAST_SPARE_LOG) > $(FAULTS)/spare_map.log
	@test $$(diff $(FAST_SLEW_LOG) $(FAULTS)/clock_slew.log | grep -c '^>') -eq 1
	@test $$(diff $(FAST_FLAT_DIR)/flat_timing_FF.log $(FAULTS)/flat_timing_FF.log | grep -c '^>') -eq 1
	@test $$(diff $(FAST_SPARE_LOG) $(FAULTS)/spare_map.log | grep -c '^>') -eq 1
	@echo "Bad copies made"

	$(call expect_miss,slew_limit,^check clock_slew_limit miss 3 of 4,\
		$(MAKE) --no-print-directory fast-log-slew FAST_SLEW_LOG=$(FAULTS)/clock_slew.log)
	$(call expect_miss,flat_constraints,^  MISS  $(FAULTS)/flat_timing_FF.log does not read,\
		$(MAKE) --no-print-directory fast-flat-constraints FAST_FLAT_KEY=flat_constraints \
			'FAST_FLAT_READ=$(FAST_FLAT_DIR)/flat_timing_SS.log $(FAULTS)/flat_timing_FF.log')
	$(call expect_miss,spare_used,^check spare_map_free miss 1 of 2,\
		$(MAKE) --no-print-directory fast-log-spare FAST_SPARE_LOG=$(FAULTS)/spare_map.log)

	@echo "=== fault summary"
	@cat $(FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(FAULTS)/results.txt); missed=$$(grep -c '^missed' $(FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq 3 ] && [ $$missed -eq 0 ]

.PHONY: fast-log-slew fast-log-spare
fast-log-slew:
	$(call fast_slew_limits,$(FAST_SLEW_LOG))

fast-log-spare:
	$(call fast_spare_free,$(FAST_SPARE_LOG))

# Release 1.5's physical fault runs on the grade's final files
fast-physical-check-faults:
	$(FAST_CHECK) physical-check-faults
