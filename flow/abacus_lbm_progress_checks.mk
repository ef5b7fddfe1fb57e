# Checks of the run-progress ECO

# The project's own checks on the ECO's layout. Each runs the base's target with
# its inputs and work folder moved to the ECO, so that both results stand. Like
# the base's checks, they read the final files and never remake them. A copy of
# the ECO's folder may be named in progress_FINAL_DIR.
progress_FINAL_DIR ?= $(progress_DIR)
progress_CHECKS = $(OWN_CHECKS)/progress
progress_TOP_FILES = TOP_FINAL_NETLIST=$(progress_FINAL_DIR)/6_final.v TOP_FINAL_DEF=$(progress_FINAL_DIR)/6_final.def \
	TOP_FINAL_SPEF=$(progress_FINAL_DIR)/6_final.spef TOP_PLACED_DEF=$(progress_FINAL_DIR)/5_4_eco_place.def
progress_FLAT_FILES = abacus_lbm_FLAT_TOP_NETLIST=$(progress_FINAL_DIR)/6_final.v abacus_lbm_FLAT_TOP_SPEF=$(progress_FINAL_DIR)/6_final.spef \
	abacus_lbm_FLAT_DIR=$(progress_CHECKS)/flat

.PHONY: progress-scan-shift progress-four-state progress-four-state-gates progress-pin-offsets progress-targets \
	progress-clock-slew progress-flat progress-skew

progress-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top $(progress_TOP_FILES) SCAN_SHIFT_WORK=$(progress_CHECKS)/scan_shift

progress-four-state: $(progress_SRC)/design.json
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL_DIR=$(progress_SRC)/rtl FOUR_STATE_WORK=$(progress_CHECKS)

progress-four-state-gates:
	$(MAKE) --no-print-directory four-state-gates $(progress_TOP_FILES) FOUR_STATE_WORK=$(progress_CHECKS)

# Release 1.3 is release 1.2 with the ECO, so its table is the one in doc/
progress-pin-offsets:
	$(MAKE) --no-print-directory pin-offsets $(progress_TOP_FILES) PIN_OFFSETS_DOC=doc/pin_offsets.rst

progress-targets:
	$(MAKE) --no-print-directory check-targets $(progress_TOP_FILES)

# The tile is release 1.2's, so the top alone is measured again
progress-clock-slew:
	$(MAKE) --no-print-directory clock-slew $(progress_TOP_FILES) CLOCK_SLEW_LEVELS=abacus_lbm CLOCK_SLEW_WORK=$(progress_CHECKS)/clock_slew

progress-flat:
	$(MAKE) --no-print-directory abacus_lbm-flat $(progress_FLAT_FILES)

progress-skew:
	$(MAKE) --no-print-directory abacus_lbm-skew $(progress_FLAT_FILES)

# Views against release 1.2
# The tile's GDS, LEF and Liberty views must be those of release 1.2, by their
# content checksums. The top's hand-off abstract must keep release 1.2's pins and
# outline, and every arc of its timing views must stay within
# progress_LIBERTY_LIMIT of release 1.2's, which the hand-off's scripts build again
# from the base top into progress_BASE_VIEWS.
progress_TILE_LIST := scripts/tile_views_release_1_2.sha256
progress_LIBERTY_LIMIT ?= 5
progress_VIEWS = $(progress_CHECKS)/views
progress_BASE_VIEWS = $(progress_CHECKS)/release_1_2
progress_ECO_VIEWS = $(HANDOFF)/abacus_lbm

# Arguments naming the tile's views: $(1) the folder of its GDS, $(2) the folder of its abstract
progress_tile_views = --view collide_tile.gds=$(1)/6_final.gds --view collide_tile.lef=$(2)/collide_tile.lef \
	$(foreach corner,ss tt ff,--view collide_tile_$(corner).lib=$(2)/collide_tile_$(corner).lib)

# Check commands: $(1) the tile's views, or the reference and $(2) the view or folder under test
progress_tile_check = python3 scripts/view_checksums.py --key progress_tile_views --list $(progress_TILE_LIST) $(1)
progress_lef_check = python3 scripts/compare_views.py lef --key progress_top_lef --base $(1) --view $(2)
progress_liberty_check = python3 scripts/compare_views.py liberty --key progress_top_liberty --limit $(progress_LIBERTY_LIMIT) \
	$(foreach corner,ss tt ff,--corner $(corner) $(1)/abacus_lbm_$(corner).lib $(2)/abacus_lbm_$(corner).lib)

# Top views that the comparison reads, in the hand-off folder $(1)
progress_view_files = $(addprefix $(1)/abacus_lbm/abacus_lbm,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: progress-view-files progress-views progress-views-faults progress-tile-list

# Build the ECO top's hand-off views, then the base top's by the same rules
progress-view-files:
	$(MAKE) --no-print-directory $(call progress_view_files,$(HANDOFF))
	$(MAKE) --no-print-directory $(call progress_view_files,$(progress_BASE_VIEWS)) \
		HANDOFF=$(progress_BASE_VIEWS) HANDOFF_WORK=$(progress_BASE_VIEWS)_work abacus_lbm_HANDOFF_DIR=$(abacus_lbm_DIR)

# Compare the views, each check with its own log
progress-views: progress-view-files
	@mkdir -p $(progress_VIEWS)
	@status=0; \
	echo "Tile views against $(progress_TILE_LIST)"; \
	$(call progress_tile_check,$(call progress_tile_views,$(abacus_lbm_TILE_LAYOUT),$(abacus_lbm_TILE_VIEWS))) \
		2>&1 | tee $(progress_VIEWS)/tile.log || status=1; \
	echo "Top abstract against release 1.2's"; \
	$(call progress_lef_check,$(progress_BASE_VIEWS)/abacus_lbm/abacus_lbm.lef,$(progress_ECO_VIEWS)/abacus_lbm.lef) \
		2>&1 | tee $(progress_VIEWS)/lef.log || status=1; \
	echo "Top timing views against release 1.2's"; \
	$(call progress_liberty_check,$(progress_BASE_VIEWS)/abacus_lbm,$(progress_ECO_VIEWS)) 2>&1 | tee $(progress_VIEWS)/liberty.log || status=1; \
	exit $$status

# Write the list of release 1.2's tile views from the build folder of its release
# run, named by RELEASE_1_2_BUILD
progress-tile-list:
	@test -n "$(RELEASE_1_2_BUILD)" || { echo "name release 1.2's build folder in RELEASE_1_2_BUILD"; exit 1; }
	python3 scripts/view_checksums.py --write --list $(progress_TILE_LIST) --title "Release 1.2's tile views" \
		--command "make progress-tile-list RELEASE_1_2_BUILD=<build folder of release 1.2's release run>" \
		$(call progress_tile_views,$(RELEASE_1_2_BUILD)/collide_tile,$(RELEASE_1_2_BUILD)/collide_tile/abstract)

# Fault runs of the view checks
# Each check reads a copy with one fault put in, and must fail on it with a miss
# that names the fault. The top's copies are compared with the good ECO views
# rather than release 1.2's, so that the fault is their only difference even
# where the ECO itself fails. A tile GDS with new dates alone must still pass.
progress_FAULTS = $(progress_CHECKS)/views_faults
progress_FAULT_NAMES := tile_gds_point tile_liberty_value top_lef_pin top_lef_size top_liberty_arc

# Run a check that must fail: $(1) name, $(2) pattern of the miss, $(3) command
define progress_fault
	@echo "=== fault $(1)"
	@$(3) > $(progress_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "MISS|^check .* miss " $(progress_FAULTS)/$(1).log | head -4; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(progress_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(progress_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(progress_FAULTS)/results.txt; \
	fi
endef

progress_fault_tile = $(progress_FAULTS)/tile
progress_fault_top = $(progress_FAULTS)/abacus_lbm

progress-views-faults: progress-view-files
	@rm -rf $(progress_FAULTS)
	@mkdir -p $(progress_fault_tile) $(progress_fault_top)

	@echo "Making the bad views in $(progress_FAULTS)"
	@# Give the tile's GDS new dates, and in another copy move one point of the tile's own cell by one unit
	@python3 scripts/gds_fault.py restamp $(abacus_lbm_TILE_LAYOUT)/6_final.gds $(progress_fault_tile)/restamped.gds
	@python3 scripts/gds_fault.py move --cell collide_tile $(abacus_lbm_TILE_LAYOUT)/6_final.gds $(progress_fault_tile)/moved.gds
	@# Add 1 ps to the first table value of the tile's typical view
	@perl -pe 'if (!$$done && s/values\("(-?[\d.]+)/"values(\"" . ($$1 + 1)/e) { $$done = 1 }' \
		$(abacus_lbm_TILE_VIEWS)/collide_tile_tt.lib > $(progress_fault_tile)/collide_tile_tt.lib
	@# Raise the top's east pin result_bus_out[100] by one M4 track
	@perl -pe 'if (/^  PIN result_bus_out\[100\]$$/) { $$pin = 1 } if ($$pin && s/RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT  %s %.3f %s %.3f", $$1, $$2 + 0.096, $$3, $$4 + 0.096)/e) { $$pin = 0 }' \
		$(progress_ECO_VIEWS)/abacus_lbm.lef > $(progress_fault_top)/pin_moved.lef
	@# Widen the top's outline by one placement site
	@perl -pe 's/^(  SIZE )([\d.]+)( BY )/sprintf("%s%.3f%s", $$1, $$2 + 0.054, $$3)/e' \
		$(progress_ECO_VIEWS)/abacus_lbm.lef > $(progress_fault_top)/wider.lef
	@# Slow the fabric clock's first arc to ahb_readyout by 6 ps at every point of its slow-corner rise table
	@mkdir -p $(progress_fault_top)/slow_arc
	@ln -s $(abspath $(progress_ECO_VIEWS))/abacus_lbm_tt.lib $(abspath $(progress_ECO_VIEWS))/abacus_lbm_ff.lib $(progress_fault_top)/slow_arc/
	@perl -pe 'if (/^\s*pin\("ahb_readyout"\)/) { $$pin = 1 } if ($$pin == 1 && /^\s*cell_rise\(/) { $$pin = 2 }' \
		-e 'if ($$pin == 2 && /^\s*values\(/) { $$table = 1 } if ($$table) { s/(-?\d+(?:\.\d+)?)/$$1 + 6/ge; if (/\);/) { $$table = 0; $$pin = 3 } }' \
		$(progress_ECO_VIEWS)/abacus_lbm_ss.lib > $(progress_fault_top)/slow_arc/abacus_lbm_ss.lib

	@# Check that each copy differs from its source where meant
	@test $$(cmp -l $(abacus_lbm_TILE_LAYOUT)/6_final.gds $(progress_fault_tile)/moved.gds | wc -l) -ge 1
	@test $$(diff $(abacus_lbm_TILE_VIEWS)/collide_tile_tt.lib $(progress_fault_tile)/collide_tile_tt.lib | grep -c '^>') -eq 1
	@test $$(diff $(progress_ECO_VIEWS)/abacus_lbm.lef $(progress_fault_top)/pin_moved.lef | grep -c '^>') -eq 1
	@test $$(diff $(progress_ECO_VIEWS)/abacus_lbm.lef $(progress_fault_top)/wider.lef | grep -c '^>') -eq 1
	@test $$(diff $(progress_ECO_VIEWS)/abacus_lbm_ss.lib $(progress_fault_top)/slow_arc/abacus_lbm_ss.lib | grep -c '^>') -ge 1
	@echo "Bad views made"

	@# Pass a tile GDS whose dates alone differ
	@echo "=== control tile_gds_restamped"
	@$(call progress_tile_check,$(call progress_tile_views,$(abacus_lbm_TILE_LAYOUT),$(abacus_lbm_TILE_VIEWS)) \
		--view collide_tile.gds=$(progress_fault_tile)/restamped.gds) > $(progress_FAULTS)/tile_gds_restamped.log 2>&1; code=$$?; \
	tail -1 $(progress_FAULTS)/tile_gds_restamped.log; \
	if [ $$code -eq 0 ]; then echo "passed  tile_gds_restamped" | tee -a $(progress_FAULTS)/results.txt; \
	else echo "failed  tile_gds_restamped: exit $$code on dates alone" | tee -a $(progress_FAULTS)/results.txt; fi
	$(call progress_fault,tile_gds_point,MISS  collide_tile.gds: differs,\
		$(call progress_tile_check,$(call progress_tile_views,$(abacus_lbm_TILE_LAYOUT),$(abacus_lbm_TILE_VIEWS)) \
			--view collide_tile.gds=$(progress_fault_tile)/moved.gds))
	$(call progress_fault,tile_liberty_value,MISS  collide_tile_tt.lib: differs,\
		$(call progress_tile_check,$(call progress_tile_views,$(abacus_lbm_TILE_LAYOUT),$(abacus_lbm_TILE_VIEWS)) \
			--view collide_tile_tt.lib=$(progress_fault_tile)/collide_tile_tt.lib))
	$(call progress_fault,top_lef_pin,MISS  pin result_bus_out\[100\] changed,\
		$(call progress_lef_check,$(progress_ECO_VIEWS)/abacus_lbm.lef,$(progress_fault_top)/pin_moved.lef))
	$(call progress_fault,top_lef_size,MISS  outline SIZE,\
		$(call progress_lef_check,$(progress_ECO_VIEWS)/abacus_lbm.lef,$(progress_fault_top)/wider.lef))
	$(call progress_fault,top_liberty_arc,MISS  SS fabric_clk -> ahb_readyout rising_edge cell_rise( early)?: \+6\.00 ps,\
		$(call progress_liberty_check,$(progress_ECO_VIEWS),$(progress_fault_top)/slow_arc))

	@echo "=== fault summary"
	@cat $(progress_FAULTS)/results.txt
	@caught=$$(grep -c '^caught\|^passed' $(progress_FAULTS)/results.txt); failed=$$(grep -c '^missed\|^failed' $(progress_FAULTS)/results.txt); \
	echo "$$caught passed, $$failed failed"; \
	[ $$caught -eq $$(( $(words $(progress_FAULT_NAMES)) + 1 )) ] && [ $$failed -eq 0 ]
