# Continuous integration

# Every check, as CI runs it
.PHONY: ci ci-equivalence
ci:
	scripts/run_ci.sh

# Tile through detailed placement, with the checks of the placed tile
ci-flow: collide_tile-place $(collide_tile_DIR)/reports/check_global.rpt

# Checks of the placed tile
$(collide_tile_DIR)/logs/check_global.log: $(collide_tile_DIR)/3_place.odb flow/common/check_global.tcl $(collide_tile_SETUP) \
		$(collide_tile_SDC) | $(call kit_liberty,SS,$(collide_tile_VTS))
	@mkdir -p $(@D)
	$(collide_tile_ENV) FLOW_INPUT=$< $(LAYOUT) flow/common/check_global.tcl > $@ 2>&1 || { tail -30 $@; exit 1; }

# Netlist of the checked tile
$(collide_tile_DIR)/3_place.v: $(collide_tile_DIR)/logs/check_global.log
	@test -f $@

# Read the check's log line by line, since the constraint reader and check_setup
# only warn. Between the markers every line must be a known note of the layout tool,
# every count of faults must be zero, and an unread line, a missing count or a
# missing end fails.
$(collide_tile_DIR)/reports/check_global.rpt: $(collide_tile_DIR)/logs/check_global.log
	@mkdir -p $(@D)
	@NOTES='$(LAYOUT_NOTES)' awk ' \
		/^check: .* begin$$/ { if (section != "") unread++; section = substr($$0, 8, length($$0) - 13); seen[section] = 1; next } \
		/^check: .* end$$/ { if (section == "") unread++; section = ""; next } \
		section != "" { if ($$0 !~ ENVIRON["NOTES"]) { print "fault in " section ": " $$0; faults++ }; next } \
		/^check: fault / { print; faults++; next } \
		/^check: (macros|supply pins|supply nets) [0-9]+$$/ { print; total[$$2 " " $$3] = $$NF; next } \
		/^check: (macros (unplaced|outside the core|off the grid|overlapping)|supply pins on no net|power grid [^ ]+ faults) [0-9]+$$/ { \
			print; counts++; if ($$NF != 0) faults++; if ($$3 == "grid") grids++; next } \
		/^check: done$$/ { done = 1; next } \
		/^check: / { print "unread: " $$0; unread++ } \
		END { \
			if (!seen["sdc"] || !seen["setup"] || section != "" || !done) { print "incomplete: the check ended early"; unread++ } \
			if (total["supply pins"] == 0 || total["supply nets"] == 0 || grids != total["supply nets"] || counts != grids + 5) { \
				print "incomplete: counts missing"; unread++ } \
			print (faults || unread) ? "FAIL: " faults + 0 " faults, " unread + 0 " lines unread" : "PASS: placed tile checks"; \
			exit (faults || unread) ? 1 : 0 }' $< | tee $@.partial
	mv $@.partial $@

# Equivalence of the placed tile with its RTL, scan held off
$(eval $(call equivalence_check,collide_tile,$(collide_tile_DIR)/3_place.v,core_clk,scan_en,scan_out))
ci-equivalence: $(collide_tile_EQUIVALENCE)/verdict.txt
