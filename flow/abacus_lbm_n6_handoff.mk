# Hand-off of the six-tile derivative

N6_HANDOFF := $(BUILD)/handoff_n6
N6_HANDOFF_WORK := $(BUILD)/handoff_n6_work
N6_HANDOFF_GRADE := 1.06 GHz
N6_HANDOFF_PERIOD := 943
N6_HANDOFF_DEPTH := 6
N6_REUSE_SIGNOFF := signoff/abacus_lbm_n6.toml
N6_REUSE_LIST := scripts/tile_views_release_1_4.sha256

# Input budget of the read stream, read from the top's constraints so that the
# tight_budget fault always finds the number that it replaces
N6_HANDOFF_STREAM_BUDGET = $(shell sed -n 's/^set_input_delay .* -max \([0-9.]*\) \$$stream_inputs$$/\1/p' $(abacus_lbm_SDC))

# Final files of the tile and the top
N6_HANDOFF_INPUTS := $(addprefix $(collide_tile_HANDOFF_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds) \
	$(addprefix $(abacus_lbm_TILE_VIEWS)/,collide_tile.lef collide_tile_ss.lib collide_tile_tt.lib collide_tile_ff.lib) \
	$(addprefix $(N6_DIR)/,2_floorplan.odb reports/power_sources.toml 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)

# Views of the tile under the names of release 1.4's list: $(1) the folder of
# its GDS, $(2) the folder of its abstract
n6_handoff_tile_views = --tile-view collide_tile.gds=$(1)/6_final.gds --tile-view collide_tile.lef=$(2)/collide_tile.lef \
	$(foreach corner,$(HANDOFF_CORNERS),--tile-view collide_tile_$(corner).lib=$(2)/collide_tile_$(corner).lib)
N6_HANDOFF_MANIFEST_FLAGS = --grade "$(N6_HANDOFF_GRADE)" --period $(N6_HANDOFF_PERIOD) --cascade-depth $(N6_HANDOFF_DEPTH) \
	--tile-release 1.5 --tile-layout 1.4 --tile-list $(N6_REUSE_LIST) \
	$(call n6_handoff_tile_views,$(collide_tile_HANDOFF_DIR),$(abacus_lbm_TILE_VIEWS))

# The release's hand-off rules, run again with the derivative's folders. Its
# spare map has no connection list, so every spare stays free. The stamps count
# THREADS among their words, so hand off at the layouts' thread count (8).
N6_HANDOFF_MAKE = $(MAKE) --no-print-directory $(N6_VARS) \
	HANDOFF=$(N6_HANDOFF) HANDOFF_WORK=$(N6_HANDOFF_WORK) abacus_lbm_HANDOFF_DIR=$(N6_DIR) \
	'HANDOFF_MANIFEST_FLAGS=$(N6_HANDOFF_MANIFEST_FLAGS)' HANDOFF_STREAM_BUDGET=$(N6_HANDOFF_STREAM_BUDGET)

.PHONY: handoff-n6 handoff-n6-check handoff-n6-faults handoff-n6-layouts n6-tile-reuse n6-tile-reuse-fault

# Stop on a missing layout or budget
handoff-n6-layouts:
	@echo "Checking the derivative's layouts in $(N6_DIR) and the tile's in $(collide_tile_HANDOFF_DIR)"
	@missing=$$(for file in $(N6_HANDOFF_INPUTS); do test -s $$file || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "the derivative's layouts are not finished, missing:" $$missing; exit 1; fi
	@echo "$(words $(N6_HANDOFF_INPUTS)) final files present"
	@test $(words $(N6_HANDOFF_STREAM_BUDGET)) -eq 1 || \
		{ echo "$(abacus_lbm_SDC) sets the read stream's input budget $(words $(N6_HANDOFF_STREAM_BUDGET)) times"; exit 1; }

# Build the views and the manifest. The second make asks for the manifest, not
# for handoff, on which the grade's hand-off hangs its own.
handoff-n6: handoff-n6-layouts
	@echo "Hand-off of the six-tile derivative at $(N6_HANDOFF_PERIOD) ps, cascade depth $(N6_HANDOFF_DEPTH), into $(N6_HANDOFF)"
	+$(N6_HANDOFF_MAKE) $(N6_HANDOFF)/manifest.toml

# Read back the views
handoff-n6-check: handoff-n6
	+$(N6_HANDOFF_MAKE) handoff-check 2>&1 | tee $(N6_HANDOFF_WORK)/readback.log
	@echo "readback of the derivative: $$(grep -c '^check .* pass ' $(N6_HANDOFF_WORK)/readback.log) checks passed," \
		"$$(grep -c '^check .* miss ' $(N6_HANDOFF_WORK)/readback.log) missed"

# Release 1.5's hand-off builds the derivative's as well. The grade's and the
# derivative's second makes hand off into folders of their own and hook in nothing.
handoff: $(if $(filter $(BUILD)/handoff,$(HANDOFF)),handoff-n6)

# Fault runs
# Each bad view of the release's faults must differ from its good view, so that
# an edit which found nothing to change counts as a miss.
N6_HANDOFF_FAULTS := $(N6_HANDOFF_WORK)/n6_faults
N6_HANDOFF_FAULT_NAMES := release_depth changed_tile_view

# A GDS counts as changed only where its cells or their shape counts are, since
# every rewrite of the stream changes its bytes
n6_handoff_gds_changed = python3 -c 'import sys, klayout.db as db; \
	layouts = [db.Layout() for path in sys.argv[1:]]; [layout.read(path) for layout, path in zip(layouts, sys.argv[1:])]; \
	shapes = [{(cell.name, layout.get_info(layer).to_s()): cell.shapes(layer).size() \
		for cell in layout.each_cell() for layer in layout.layer_indexes()} for layout in layouts]; \
	sys.exit(shapes[0] == shapes[1])' $(1) $(2)

# Manifest of the views in $(1) with options $(2)
n6_handoff_fault_manifest = python3 scripts/handoff_manifest.py --handoff $(1) --work $(N6_HANDOFF_WORK) \
	--build $(N6_HANDOFF_WORK)/layouts --run fault --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) \
	--modes $(HANDOFF_MODES) --feed-points abacus_lbm $(N6_HANDOFF_MANIFEST_FLAGS) $(2)

define n6_handoff_fault
	@echo "=== fault $(1)"
	@$(3) > $(N6_HANDOFF_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "MISS|^check .* miss " $(N6_HANDOFF_FAULTS)/$(1).log | cut -c1-300 | head -4; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(N6_HANDOFF_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(N6_HANDOFF_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(N6_HANDOFF_FAULTS)/results.txt; \
	fi
endef

handoff-n6-faults: handoff-n6
	@rm -rf $(N6_HANDOFF_FAULTS)
	@mkdir -p $(addprefix $(N6_HANDOFF_FAULTS)/,$(N6_HANDOFF_FAULT_NAMES))

	@# Run the release's faults, and go on to their copies whatever the outcome
	+$(N6_HANDOFF_MAKE) handoff-faults || touch $(N6_HANDOFF_FAULTS)/release_faults_failed

	@# Compare the bad views with the good
	@echo "Comparing the release's bad views in $(N6_HANDOFF_WORK)/faults with the good ones"
	@for view in $(HANDOFF_FAULT_VIEWS); do \
		bad=$(N6_HANDOFF_WORK)/faults/$$view; good=$(N6_HANDOFF)/$${view#*/}; \
		if [ ! -f $$bad ] || [ -L $$bad ]; then \
			echo "same    $$view: no bad view of its own"; \
		elif case $$view in *.gds) $(call n6_handoff_gds_changed,$$good,$$bad);; *) cmp -s $$good $$bad; [ $$? -eq 1 ];; esac; then \
			echo "changed $$view"; \
		else \
			echo "same    $$view: equal to $$good"; \
		fi; \
	done | tee $(N6_HANDOFF_FAULTS)/copies.txt

	@echo "Making the derivative's bad copies in $(N6_HANDOFF_FAULTS)"
	@# Ask for release 1.5's eight tiles
	@for level in $(HANDOFF_LEVELS); do ln -s $(abspath $(N6_HANDOFF))/$$level $(N6_HANDOFF_FAULTS)/release_depth/; done
	@# Raise one value of the tile's typical view
	@for level in $(HANDOFF_LEVELS); do ln -s $(abspath $(N6_HANDOFF))/$$level $(N6_HANDOFF_FAULTS)/changed_tile_view/; done
	@perl -pe 'if (!$$done && s/values\("(-?[\d.]+)/"values(\"" . ($$1 + 1)/e) { $$done = 1 }' \
		$(abacus_lbm_TILE_VIEWS)/collide_tile_tt.lib > $(N6_HANDOFF_FAULTS)/changed_tile_view/collide_tile_tt.lib
	@test $$(diff $(abacus_lbm_TILE_VIEWS)/collide_tile_tt.lib $(N6_HANDOFF_FAULTS)/changed_tile_view/collide_tile_tt.lib | grep -c '^>') -eq 1
	@echo "Bad copies made"

	@# Run the derivative's faults
	$(call n6_handoff_fault,release_depth,MISS  cascade depth 8: abacus_lbm.v places $(N6_HANDOFF_DEPTH) collide_tile,\
		$(call n6_handoff_fault_manifest,$(N6_HANDOFF_FAULTS)/release_depth,--cascade-depth 8))
	$(call n6_handoff_fault,changed_tile_view,MISS  tile view collide_tile_tt.lib: $(N6_HANDOFF_FAULTS)/changed_tile_view/collide_tile_tt.lib differs,\
		$(call n6_handoff_fault_manifest,$(N6_HANDOFF_FAULTS)/changed_tile_view,--tile-view collide_tile_tt.lib=$(N6_HANDOFF_FAULTS)/changed_tile_view/collide_tile_tt.lib))

	@echo "=== fault summary"
	@release_caught=$$(grep -c '^caught' $(N6_HANDOFF_WORK)/faults/results.txt 2>/dev/null); \
	changed=$$(grep -c '^changed ' $(N6_HANDOFF_FAULTS)/copies.txt); \
	caught=$$(grep -c '^caught' $(N6_HANDOFF_FAULTS)/results.txt); \
	echo "release's faults caught $${release_caught:-0} of $(words $(HANDOFF_FAULT_NAMES)), their bad views changed" \
		"$$changed of $(words $(HANDOFF_FAULT_VIEWS)), the derivative's faults caught $$caught of $(words $(N6_HANDOFF_FAULT_NAMES))"; \
	[ ! -e $(N6_HANDOFF_FAULTS)/release_faults_failed ] && [ "$$release_caught" -eq $(words $(HANDOFF_FAULT_NAMES)) ] \
		&& [ $$changed -eq $(words $(HANDOFF_FAULT_VIEWS)) ] && [ $$caught -eq $(words $(N6_HANDOFF_FAULT_NAMES)) ]

# Tile reuse
# Release 1.5 rebuilt release 1.4's tile, so its checksums are those of release
# 1.4's lists. The hand-off writes its tile views from the tile's final layout,
# which is held to the base digests.
N6_REUSE := $(OWN_CHECKS)/n6_tile_reuse
N6_REUSE_FAULTS := $(OWN_CHECKS)/n6_tile_reuse_fault
N6_REUSE_FAULT_NAMES := signoff_liberty handoff_gds

# Tile views of a sign-off configuration
n6_reuse_signoff_views = python3 -c 'import sys, tomllib; \
	entries = [macro for macro in tomllib.load(open(sys.argv[1], "rb")).get("macro", []) if macro.get("name") == "collide_tile"]; \
	len(entries) == 1 or sys.exit(f"{sys.argv[1]}: {len(entries)} macro entries named collide_tile, expected 1"); \
	macro = entries[0]; \
	views = [("collide_tile.gds", macro["gds"]), ("collide_tile.lef", macro["lef"])] \
		+ [(f"collide_tile_{corner}.lib", macro["lib"][speed]) for corner, speed in (("ss", "slow"), ("tt", "typical"), ("ff", "fast"))]; \
	print(" ".join(f"--view {name}={path}" for name, path in views))' $(1)

# Tile views and layout of a manifest
n6_reuse_manifest_views = python3 -c 'import sys, tomllib; \
	views = tomllib.load(open(sys.argv[1], "rb"))["tile"]["view"]; \
	print(" ".join("--view " + view["name"] + "=" + view["path"] for view in views))' $(1)
n6_reuse_manifest_layout = python3 -c 'import os, sys, tomllib; \
	folder = os.path.dirname(tomllib.load(open(sys.argv[1], "rb"))["run"]["collide_tile"]["database"]); \
	print(" ".join(f"--file collide_tile/6_final.{kind}={folder}/6_final.{kind}" for kind in ("def", "odb")))' $(1)

# Compare the tile: $(1) sign-off configuration, $(2) manifest, $(3) log folder
define n6_reuse_check
	( status=0; mkdir -p $(3); \
	echo "Tile views of $(1) against $(N6_REUSE_LIST)"; \
	{ views=$$($(call n6_reuse_signoff_views,$(1))) && python3 scripts/view_checksums.py --key n6_tile_reuse_signoff \
		--list $(N6_REUSE_LIST) $$views; } > $(3)/signoff.log 2>&1 || status=1; \
	cat $(3)/signoff.log; \
	echo "Tile views of $(2) against $(N6_REUSE_LIST)"; \
	{ views=$$($(call n6_reuse_manifest_views,$(2))) && python3 scripts/view_checksums.py --key n6_tile_reuse_handoff \
		--list $(N6_REUSE_LIST) $$views; } > $(3)/handoff.log 2>&1 || status=1; \
	cat $(3)/handoff.log; \
	echo "Tile layout of $(2) against $(METAL_BASE_LIST)"; \
	{ files=$$($(call n6_reuse_manifest_layout,$(2))) && python3 scripts/base_digests.py check --key n6_tile_reuse_layout \
		--list $(METAL_BASE_LIST) --level collide_tile $$files; } > $(3)/layout.log 2>&1 || status=1; \
	cat $(3)/layout.log; \
	logs="$(3)/signoff.log $(3)/handoff.log $(3)/layout.log"; \
	count=$$(cat $$logs | grep -cE '^  [0-9a-f]+  |^collide_tile/6_final\.(def|odb): '); \
	differing=$$(awk '/^  [0-9a-f]+  / { path[FILENAME, $$2] = $$3 } \
		/^collide_tile\/6_final\.(def|odb): / { path[FILENAME, substr($$1, 1, length($$1) - 1)] = $$3 } \
		/^ *MISS  / { name = $$2; sub(/:$$/, "", name); print ((FILENAME, name) in path ? path[FILENAME, name] : name) }' $$logs \
		| tr -d '()' | paste -sd ' '); \
	if [ $$status -eq 0 ] && [ $$count -eq 12 ]; then \
		echo "check n6_tile_reuse pass $$count files equal release 1.5's tile: 5 views named by $(1), 5 by $(2), 2 of its layout"; \
	else \
		echo "check n6_tile_reuse miss $$count of 12 files read, differing: $${differing:-none}; logs in $(3)"; \
		status=1; \
	fi; \
	exit $$status )
endef

# Compare with release 1.5's tile
n6-tile-reuse: handoff-n6
	@$(call n6_reuse_check,$(N6_REUSE_SIGNOFF),$(N6_HANDOFF)/manifest.toml,$(N6_REUSE))

# Tile reuse faults
n6_reuse_fault_manifest = $(N6_REUSE_FAULTS)/handoff_gds/manifest.toml

define n6_reuse_fault
	@echo "=== fault $(1)"
	@$(call n6_reuse_check,$(2),$(3),$(N6_REUSE_FAULTS)/$(1)) > $(N6_REUSE_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "MISS|^check n6_tile_reuse " $(N6_REUSE_FAULTS)/$(1).log | cut -c1-300; \
	if [ $$code -ne 0 ] && grep -Eq '^check n6_tile_reuse miss .*differing: $(strip $(4)); ' $(N6_REUSE_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(N6_REUSE_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, the miss does not name $(strip $(4)) alone" | tee -a $(N6_REUSE_FAULTS)/results.txt; \
	fi
endef

n6-tile-reuse-fault: handoff-n6
	@rm -rf $(N6_REUSE_FAULTS)
	@mkdir -p $(addprefix $(N6_REUSE_FAULTS)/,$(N6_REUSE_FAULT_NAMES))
	@echo "Making the bad copies in $(N6_REUSE_FAULTS)"

	@# Raise one value of the sign-off's typical view
	@good=$$(python3 -c 'import sys, tomllib; print(next(macro["lib"]["typical"] for macro in \
		tomllib.load(open(sys.argv[1], "rb"))["macro"] if macro["name"] == "collide_tile"))' $(N6_REUSE_SIGNOFF)) || exit 1; \
	perl -pe 'if (!$$done && s/values\("(-?[\d.]+)/"values(\"" . ($$1 + 1)/e) { $$done = 1 }' \
		$$good > $(N6_REUSE_FAULTS)/signoff_liberty/collide_tile_tt.lib; \
	test $$(diff $$good $(N6_REUSE_FAULTS)/signoff_liberty/collide_tile_tt.lib | grep -c '^>') -eq 1
	@sed 's#typical = "[^"]*"#typical = "$(N6_REUSE_FAULTS)/signoff_liberty/collide_tile_tt.lib"#' \
		$(N6_REUSE_SIGNOFF) > $(N6_REUSE_FAULTS)/signoff_liberty/abacus_lbm_n6.toml
	@test $$(diff $(N6_REUSE_SIGNOFF) $(N6_REUSE_FAULTS)/signoff_liberty/abacus_lbm_n6.toml | grep -c '^>') -eq 1

	@# Move one point of the hand-off's tile GDS
	@good=$$(python3 -c 'import sys, tomllib; print(next(view["path"] for view in \
		tomllib.load(open(sys.argv[1], "rb"))["tile"]["view"] if view["name"] == "collide_tile.gds"))' $(N6_HANDOFF)/manifest.toml) || exit 1; \
	python3 scripts/gds_fault.py move --cell collide_tile $$good $(N6_REUSE_FAULTS)/handoff_gds/collide_tile.gds && \
	test $$(cmp -l $$good $(N6_REUSE_FAULTS)/handoff_gds/collide_tile.gds | wc -l) -ge 1
	@COPY=$(abspath $(N6_REUSE_FAULTS))/handoff_gds/collide_tile.gds \
		perl -pe '$$gds = 1 if /^name = "collide_tile\.gds"$$/; if ($$gds && s#^path = ".*"$$#path = "$$ENV{COPY}"#) { $$gds = 0 }' \
		$(N6_HANDOFF)/manifest.toml > $(n6_reuse_fault_manifest)
	@test $$(diff $(N6_HANDOFF)/manifest.toml $(n6_reuse_fault_manifest) | grep -c '^>') -eq 1
	@echo "Bad copies made"

	$(call n6_reuse_fault,signoff_liberty,$(N6_REUSE_FAULTS)/signoff_liberty/abacus_lbm_n6.toml,$(N6_HANDOFF)/manifest.toml,\
		$(N6_REUSE_FAULTS)/signoff_liberty/collide_tile_tt.lib)
	$(call n6_reuse_fault,handoff_gds,$(N6_REUSE_SIGNOFF),$(n6_reuse_fault_manifest),$(abspath $(N6_REUSE_FAULTS))/handoff_gds/collide_tile.gds)

	@echo "=== fault summary"
	@cat $(N6_REUSE_FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(N6_REUSE_FAULTS)/results.txt); missed=$$(grep -c '^missed' $(N6_REUSE_FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq $(words $(N6_REUSE_FAULT_NAMES)) ] && [ $$missed -eq 0 ]
