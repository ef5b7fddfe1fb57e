# Release 1.5 views against release 1.4

# Views and folders
# The tile's GDS, LEF and Liberty views must be release 1.4's, by content
# checksum. The changed top's abstract must keep release 1.4's pins and outline.
# Every arc of its timing views, and the fabric clock's minimum period, must
# stay within metal_views_LIMIT of release 1.4's, which the hand-off's rules build
# again from the base top. The setup and hold arcs of the inputs in
# metal_views_EXCEPTIONS are held to their port budgets in metal_views_BUDGETS instead.
metal_views_LAYOUT ?= $(BUILD)/abacus_lbm_metal
metal_views_BASE_LAYOUT ?= $(abacus_lbm_DIR)
metal_views_WORK ?= $(OWN_CHECKS)/metal_views
metal_views_HANDOFF ?= $(metal_views_WORK)/release_1_5
metal_views_BASE_HANDOFF ?= $(metal_views_WORK)/release_1_4
metal_views_TOP ?= $(metal_views_HANDOFF)/abacus_lbm
metal_views_BASE ?= $(metal_views_BASE_HANDOFF)/abacus_lbm
metal_views_TILE_LAYOUT ?= $(abacus_lbm_TILE_LAYOUT)
metal_views_TILE_VIEWS ?= $(abacus_lbm_TILE_VIEWS)
metal_views_TILE_LIST := scripts/tile_views_release_1_4.sha256
metal_views_EXCEPTIONS := scripts/abacus_lbm_metal_exceptions.txt
metal_views_BUDGETS ?= $(abacus_lbm_SDC)
metal_views_LIMIT ?= 5
metal_views_TABLE := runs/abacus_lbm_metal_arcs.csv

# Views are built before every comparison. Clear metal_views_FILES to read the
# named folders as they stand, for example another run's views or copies.
metal_views_FILES ?= metal-view-files

# Arguments naming the tile's views: $(1) the folder of its GDS, $(2) the folder of its abstract
metal_views_tile_files = --view collide_tile.gds=$(1)/6_final.gds --view collide_tile.lef=$(2)/collide_tile.lef \
	$(foreach corner,ss tt ff,--view collide_tile_$(corner).lib=$(2)/collide_tile_$(corner).lib)

# Check commands: $(1) the tile's views, or the base and $(2) the view or folder under test
metal_views_tile_check = python3 scripts/view_checksums.py --key metal_tile_views --list $(metal_views_TILE_LIST) $(1)
metal_views_lef_check = python3 scripts/compare_views.py lef --key metal_top_lef --base $(1) --view $(2)
metal_views_liberty_check = python3 scripts/compare_views.py liberty --key metal_top_liberty --limit $(metal_views_LIMIT) \
	--period fabric_clk --exceptions $(metal_views_EXCEPTIONS) --budgets $(metal_views_BUDGETS) \
	$(foreach corner,ss tt ff,--corner $(corner) $(1)/abacus_lbm_$(corner).lib $(2)/abacus_lbm_$(corner).lib)

# Top views that the comparison reads, in the hand-off folder $(1)
metal_views_top_files = $(addprefix $(1)/abacus_lbm/abacus_lbm,.lef _ss.lib _tt.lib _ff.lib)

.PHONY: metal-view-files metal-views metal-arcs-table metal-tile-list metal-views-faults

# Build the changed top's views, then the base top's by the same rules. Each
# goes to a folder of its own, so that neither is taken for the other by date.
metal-view-files:
	$(MAKE) --no-print-directory $(call metal_views_top_files,$(metal_views_HANDOFF)) \
		HANDOFF=$(metal_views_HANDOFF) HANDOFF_WORK=$(metal_views_HANDOFF)_work abacus_lbm_HANDOFF_DIR=$(metal_views_LAYOUT)
	$(MAKE) --no-print-directory $(call metal_views_top_files,$(metal_views_BASE_HANDOFF)) \
		HANDOFF=$(metal_views_BASE_HANDOFF) HANDOFF_WORK=$(metal_views_BASE_HANDOFF)_work abacus_lbm_HANDOFF_DIR=$(metal_views_BASE_LAYOUT)

# Compare the views, each check with its own log
metal_views_LOGS = $(metal_views_WORK)/views
metal-views: $(metal_views_FILES)
	@mkdir -p $(metal_views_LOGS)
	@status=0; \
	echo "Tile views against $(metal_views_TILE_LIST)"; \
	$(call metal_views_tile_check,$(call metal_views_tile_files,$(metal_views_TILE_LAYOUT),$(metal_views_TILE_VIEWS))) \
		2>&1 | tee $(metal_views_LOGS)/tile.log || status=1; \
	echo "Top abstract against release 1.4's"; \
	$(call metal_views_lef_check,$(metal_views_BASE)/abacus_lbm.lef,$(metal_views_TOP)/abacus_lbm.lef) \
		2>&1 | tee $(metal_views_LOGS)/lef.log || status=1; \
	echo "Top timing views against release 1.4's, with the excepted inputs against their budgets"; \
	$(call metal_views_liberty_check,$(metal_views_BASE),$(metal_views_TOP)) --table $(metal_views_LOGS)/excepted_arcs.csv \
		2>&1 | tee $(metal_views_LOGS)/liberty.log || status=1; \
	cat $(addprefix $(metal_views_LOGS)/,tile.log lef.log liberty.log) > $(metal_views_LOGS)/checks.log; \
	echo "$$(grep -c '^check .* pass ' $(metal_views_LOGS)/checks.log) passed, $$(grep -c '^check .* miss ' $(metal_views_LOGS)/checks.log) failed"; \
	exit $$status

# Write the table of the excepted arcs. It is written whenever all three
# corners are read, and the target still fails on any miss of the comparison.
metal-arcs-table: $(metal_views_FILES)
	$(call metal_views_liberty_check,$(metal_views_BASE),$(metal_views_TOP)) \
		--table $(metal_views_TABLE) --table-command "make metal-arcs-table"

# Write the list of release 1.4's tile views from the build folder of its
# release run, named by RELEASE_1_4_BUILD
metal-tile-list:
	@test -n "$(RELEASE_1_4_BUILD)" || { echo "name release 1.4's build folder in RELEASE_1_4_BUILD"; exit 1; }
	python3 scripts/view_checksums.py --write --list $(metal_views_TILE_LIST) --title "Release 1.4's tile views" \
		--command "make metal-tile-list RELEASE_1_4_BUILD=<build folder of release 1.4's release run>" \
		$(call metal_views_tile_files,$(RELEASE_1_4_BUILD)/collide_tile,$(RELEASE_1_4_BUILD)/collide_tile/abstract)

# Fault runs
# Each check reads a copy with one fault put in, and must fail on it with a miss
# that names the fault. The top's copies are compared with the good changed
# views rather than release 1.4's, so that the fault is their only difference
# even where the change itself fails. The controls must pass: the good views,
# a tile GDS with new dates alone, and an excepted arc moved within its budget.
metal_views_FAULTS = $(metal_views_WORK)/views_faults
metal_views_FAULT_NAMES := tile_gds_point tile_liberty_value top_lef_pin top_lef_size top_liberty_arc held_input_arc \
	fabric_period excepted_over_budget
metal_views_CONTROL_NAMES := good_tile good_abstract good_timing tile_gds_restamped excepted_within_budget

# Run a check that must fail: $(1) name, $(2) pattern of the miss, $(3) command
define metal_views_fault
	@echo "=== fault $(1)"
	@$(3) > $(metal_views_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "MISS|^check .* miss " $(metal_views_FAULTS)/$(1).log | head -4; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(metal_views_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(metal_views_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(metal_views_FAULTS)/results.txt; \
	fi
endef

# Run a check that must pass: $(1) name, $(2) pattern that its log must hold, $(3) command
define metal_views_control
	@echo "=== control $(1)"
	@$(3) > $(metal_views_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "^check " $(metal_views_FAULTS)/$(1).log | cut -c1-160; \
	if [ $$code -eq 0 ] && grep -Eq '$(2)' $(metal_views_FAULTS)/$(1).log; then \
		echo "passed  $(1)" | tee -a $(metal_views_FAULTS)/results.txt; \
	else \
		echo "failed  $(1): exit $$code or no line matches '$(2)'" | tee -a $(metal_views_FAULTS)/results.txt; \
	fi
endef

# Copy a timing view with every value of one timing group's tables raised:
# $(1) pin, $(2) timing type, $(3) tables (a Perl pattern), $(4) ps, $(5) view, $(6) copy
metal_views_raise = PIN="$(1)" TYPE="$(2)" TABLES="$(3)" AMOUNT="$(4)" perl -pe \
	'if (/^\s*(pin|bus|timing)\(/) { $$done = 1 if $$state >= 2; $$state = 0 if $$state >= 2 || !/^\s*timing/; \
		$$state = 1 if !$$done && /^\s*pin\("\Q$$ENV{PIN}\E"\)/ } \
	elsif ($$state == 1 && /^\s*timing_type : \Q$$ENV{TYPE}\E;/) { $$state = 2 } \
	elsif ($$state == 2 && /^\s*(?:$$ENV{TABLES})\(/) { $$state = 3 } \
	if ($$state == 3 && /values\(|^\s*"/) { s/(-?\d+(?:\.\d+)?)/$$1 + $$ENV{AMOUNT}/ge; $$state = 2 if /\);/ }' \
	$(5) > $(6)

# A folder of the good top views with one corner's view replaced: $(1) folder, $(2) corner
define metal_views_fault_copy
	@mkdir -p $(1)
	@for corner in $(filter-out $(2),ss tt ff); do ln -sfn $(abspath $(metal_views_TOP))/abacus_lbm_$$corner.lib $(1)/; done
endef

metal_views_fault_tile = $(metal_views_FAULTS)/tile
metal_views_fault_top = $(metal_views_FAULTS)/abacus_lbm
metal_views_good_tile = $(call metal_views_tile_files,$(metal_views_TILE_LAYOUT),$(metal_views_TILE_VIEWS))
# Changed lines between a view and its copy
metal_views_changed = $$(diff $(1) $(2) | grep -c '^>')

metal-views-faults: $(metal_views_FILES)
	@rm -rf $(metal_views_FAULTS)
	@mkdir -p $(metal_views_fault_tile) $(metal_views_fault_top)

	@# Pass the good views, and keep their excepted arcs' slack for the budget fault
	$(call metal_views_control,good_tile,^check metal_tile_views pass,\
		$(call metal_views_tile_check,$(metal_views_good_tile)))
	$(call metal_views_control,good_abstract,^check metal_top_lef pass,\
		$(call metal_views_lef_check,$(metal_views_TOP)/abacus_lbm.lef,$(metal_views_TOP)/abacus_lbm.lef))
	$(call metal_views_control,good_timing,^check metal_top_liberty_ff_exceptions pass,\
		$(call metal_views_liberty_check,$(metal_views_TOP),$(metal_views_TOP)) --table $(metal_views_FAULTS)/good_arcs.csv)

	@echo "Making the bad views in $(metal_views_FAULTS)"
	@# Give the tile's GDS new dates, and in another copy move one point of the tile's own cell by one unit
	@python3 scripts/gds_fault.py restamp $(metal_views_TILE_LAYOUT)/6_final.gds $(metal_views_fault_tile)/restamped.gds
	@python3 scripts/gds_fault.py move --cell collide_tile $(metal_views_TILE_LAYOUT)/6_final.gds $(metal_views_fault_tile)/moved.gds
	@# Add 1 ps to the first table value of the tile's typical view
	@perl -pe 'if (!$$done && s/values\("(-?[\d.]+)/"values(\"" . ($$1 + 1)/e) { $$done = 1 }' \
		$(metal_views_TILE_VIEWS)/collide_tile_tt.lib > $(metal_views_fault_tile)/collide_tile_tt.lib
	@# Raise the top's east pin result_bus_out[100] by one M4 track
	@perl -pe 'if (/^  PIN result_bus_out\[100\]$$/) { $$pin = 1 } if ($$pin && s/RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT  %s %.3f %s %.3f", $$1, $$2 + 0.096, $$3, $$4 + 0.096)/e) { $$pin = 0 }' \
		$(metal_views_TOP)/abacus_lbm.lef > $(metal_views_fault_top)/pin_moved.lef
	@# Widen the top's outline by one placement site
	@perl -pe 's/^(  SIZE )([\d.]+)( BY )/sprintf("%s%.3f%s", $$1, $$2 + 0.054, $$3)/e' \
		$(metal_views_TOP)/abacus_lbm.lef > $(metal_views_fault_top)/wider.lef
	@# Slow the fabric clock's first arc to ahb_readyout by 6 ps at every point of its slow-corner rise table
	$(call metal_views_fault_copy,$(metal_views_fault_top)/slow_arc,ss)
	@$(call metal_views_raise,ahb_readyout,rising_edge,cell_rise,6,$(metal_views_TOP)/abacus_lbm_ss.lib,$(metal_views_fault_top)/slow_arc/abacus_lbm_ss.lib)
	@# Raise the typical setup tables of ahb_sel, an AHB-Lite input that is not excepted, by 6 ps
	$(call metal_views_fault_copy,$(metal_views_fault_top)/held_input,tt)
	@$(call metal_views_raise,ahb_sel,setup_rising,rise_constraint|fall_constraint,6,$(metal_views_TOP)/abacus_lbm_tt.lib,$(metal_views_fault_top)/held_input/abacus_lbm_tt.lib)
	@# Lengthen the fabric clock's fast-corner minimum period by 6 ps
	$(call metal_views_fault_copy,$(metal_views_fault_top)/period,ff)
	@$(call metal_views_raise,fabric_clk,minimum_period,rise_constraint|fall_constraint,6,$(metal_views_TOP)/abacus_lbm_ff.lib,$(metal_views_fault_top)/period/abacus_lbm_ff.lib)
	@# Raise the slow-corner setup tables of ahb_write by 20 ps, within its budget
	$(call metal_views_fault_copy,$(metal_views_fault_top)/within_budget,ss)
	@$(call metal_views_raise,ahb_write,setup_rising,rise_constraint|fall_constraint,20,$(metal_views_TOP)/abacus_lbm_ss.lib,$(metal_views_fault_top)/within_budget/abacus_lbm_ss.lib)
	@# Raise the fast-corner hold tables of ahb_write by their budget slack and 5 ps
	$(call metal_views_fault_copy,$(metal_views_fault_top)/over_budget,ff)
	@amount=$$(awk -F, '/^port,/ { for (field = 1; field <= NF; field++) column[$$field] = field } \
		$$1 == "ahb_write" && $$2 == "hold" { printf "%.3f", $$column["slack_ff_ps"] + 5 }' $(metal_views_FAULTS)/good_arcs.csv); \
	test -n "$$amount" || { echo "no FF hold slack of ahb_write in $(metal_views_FAULTS)/good_arcs.csv"; exit 1; }; \
	echo "ahb_write FF hold tables raised by $$amount ps"; \
	$(call metal_views_raise,ahb_write,hold_rising,rise_constraint|fall_constraint,$$amount,$(metal_views_TOP)/abacus_lbm_ff.lib,$(metal_views_fault_top)/over_budget/abacus_lbm_ff.lib)

	@# Check that each copy differs from its view where meant
	@test $$(cmp -l $(metal_views_TILE_LAYOUT)/6_final.gds $(metal_views_fault_tile)/moved.gds | wc -l) -ge 1
	@test $(call metal_views_changed,$(metal_views_TILE_VIEWS)/collide_tile_tt.lib,$(metal_views_fault_tile)/collide_tile_tt.lib) -eq 1
	@test $(call metal_views_changed,$(metal_views_TOP)/abacus_lbm.lef,$(metal_views_fault_top)/pin_moved.lef) -eq 1
	@test $(call metal_views_changed,$(metal_views_TOP)/abacus_lbm.lef,$(metal_views_fault_top)/wider.lef) -eq 1
	@test $(call metal_views_changed,$(metal_views_TOP)/abacus_lbm_ss.lib,$(metal_views_fault_top)/slow_arc/abacus_lbm_ss.lib) -ge 1
	@test $(call metal_views_changed,$(metal_views_TOP)/abacus_lbm_tt.lib,$(metal_views_fault_top)/held_input/abacus_lbm_tt.lib) -ge 2
	@test $(call metal_views_changed,$(metal_views_TOP)/abacus_lbm_ff.lib,$(metal_views_fault_top)/period/abacus_lbm_ff.lib) -eq 2
	@test $(call metal_views_changed,$(metal_views_TOP)/abacus_lbm_ss.lib,$(metal_views_fault_top)/within_budget/abacus_lbm_ss.lib) -ge 2
	@test $(call metal_views_changed,$(metal_views_TOP)/abacus_lbm_ff.lib,$(metal_views_fault_top)/over_budget/abacus_lbm_ff.lib) -ge 2
	@echo "Bad views made"

	$(call metal_views_control,tile_gds_restamped,^check metal_tile_views pass,\
		$(call metal_views_tile_check,$(metal_views_good_tile) --view collide_tile.gds=$(metal_views_fault_tile)/restamped.gds))
	$(call metal_views_control,excepted_within_budget,except +SS ahb_write setup: .* shift \+20\.00 ps,\
		$(call metal_views_liberty_check,$(metal_views_TOP),$(metal_views_fault_top)/within_budget))
	$(call metal_views_fault,tile_gds_point,MISS  collide_tile.gds: differs,\
		$(call metal_views_tile_check,$(metal_views_good_tile) --view collide_tile.gds=$(metal_views_fault_tile)/moved.gds))
	$(call metal_views_fault,tile_liberty_value,MISS  collide_tile_tt.lib: differs,\
		$(call metal_views_tile_check,$(metal_views_good_tile) --view collide_tile_tt.lib=$(metal_views_fault_tile)/collide_tile_tt.lib))
	$(call metal_views_fault,top_lef_pin,MISS  pin result_bus_out\[100\] changed,\
		$(call metal_views_lef_check,$(metal_views_TOP)/abacus_lbm.lef,$(metal_views_fault_top)/pin_moved.lef))
	$(call metal_views_fault,top_lef_size,MISS  outline SIZE,\
		$(call metal_views_lef_check,$(metal_views_TOP)/abacus_lbm.lef,$(metal_views_fault_top)/wider.lef))
	$(call metal_views_fault,top_liberty_arc,MISS  SS fabric_clk -> ahb_readyout rising_edge cell_rise( early)?: \+6\.00 ps,\
		$(call metal_views_liberty_check,$(metal_views_TOP),$(metal_views_fault_top)/slow_arc))
	$(call metal_views_fault,held_input_arc,MISS  TT fabric_clk -> ahb_sel setup_rising (rise|fall)_constraint: \+6\.00 ps,\
		$(call metal_views_liberty_check,$(metal_views_TOP),$(metal_views_fault_top)/held_input))
	$(call metal_views_fault,fabric_period,MISS  FF fabric_clk minimum period \+6\.00 ps,\
		$(call metal_views_liberty_check,$(metal_views_TOP),$(metal_views_fault_top)/period))
	$(call metal_views_fault,excepted_over_budget,MISS +FF ahb_write hold: budget slack -5\.00 ps,\
		$(call metal_views_liberty_check,$(metal_views_TOP),$(metal_views_fault_top)/over_budget))

	@echo "=== fault summary"
	@cat $(metal_views_FAULTS)/results.txt
	@passed=$$(grep -c '^caught\|^passed' $(metal_views_FAULTS)/results.txt); failed=$$(grep -c '^missed\|^failed' $(metal_views_FAULTS)/results.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -eq $(words $(metal_views_FAULT_NAMES) $(metal_views_CONTROL_NAMES)) ] && [ $$failed -eq 0 ]
