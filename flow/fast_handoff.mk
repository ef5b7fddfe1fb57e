# Hand-off of the 1.2 GHz grade

FAST_HANDOFF := $(BUILD)/handoff_fast
FAST_HANDOFF_WORK := $(BUILD)/handoff_fast_work
FAST_GRADE := 1.2 GHz
# Input budget of the read stream in the grade's top constraints
FAST_STREAM_BUDGET := 333

# Final files of the grade that the hand-off reads
FAST_HANDOFF_INPUTS := $(addprefix $(FAST_TILE_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds \
	abstract/collide_tile.lef abstract/collide_tile_ss.lib abstract/collide_tile_tt.lib abstract/collide_tile_ff.lib) \
	$(addprefix $(FAST_TOP_DIR)/,2_floorplan.odb reports/power_sources.toml 6_final.odb 6_final.def 6_final.v \
	6_final.spef 6_final.gds)

# The release's hand-off rules, run again with the grade's folders. The grade's
# spare map has no connection list, so every spare stays free. A stamp counts
# THREADS among its words, so hand off at the layouts' thread count (8).
FAST_HANDOFF_MAKE = $(MAKE) --no-print-directory $(FAST_TILE_VARS) $(FAST_TOP_VARS) \
	HANDOFF=$(FAST_HANDOFF) HANDOFF_WORK=$(FAST_HANDOFF_WORK) abacus_lbm_HANDOFF_DIR=$(FAST_TOP_DIR) \
	'HANDOFF_MANIFEST_FLAGS=--grade "$(FAST_GRADE)" --period $(FAST_PERIOD)' HANDOFF_STREAM_BUDGET=$(FAST_STREAM_BUDGET)

.PHONY: handoff-fast handoff-fast-check handoff-fast-faults handoff-fast-layouts handoff-fast-views \
	handoff-fast-views-faults handoff-all

# Stop on a layout that is missing. Staleness is left to the stage stamps,
# whose rules always run, so make -q would call every layout out of date.
handoff-fast-layouts:
	@echo "Checking the grade's layouts in $(FAST_TILE_DIR) and $(FAST_TOP_DIR)"
	@missing=$$(for file in $(FAST_HANDOFF_INPUTS); do test -s $$file || echo $$file; done); \
	if [ -n "$$missing" ]; then echo "the grade's layouts are not finished, missing:" $$missing; exit 1; fi
	@echo "$(words $(FAST_HANDOFF_INPUTS)) final files of the grade present"

# Build the grade's views, read them back and run the release's faults on them
handoff-fast: handoff-fast-layouts
	@echo "Hand-off of the $(FAST_GRADE) grade at $(FAST_PERIOD) ps into $(FAST_HANDOFF)"
	+$(FAST_HANDOFF_MAKE) handoff

handoff-fast-check: handoff-fast
	+$(FAST_HANDOFF_MAKE) handoff-check

handoff-fast-faults: handoff-fast
	+$(FAST_HANDOFF_MAKE) handoff-faults

# Both hand-offs, release 1.5's and the grade's; the grade's own second make
# runs handoff again with its folder, which must not start the grade once more
handoff-all: handoff handoff-fast
handoff: $(if $(filter $(FAST_HANDOFF),$(HANDOFF)),,handoff-fast)

# Timing views of the grade
# Each view's session must have read its own corner's libraries and no other's,
# and written that view alone. The tile's views must match, arc by arc, the
# abstracts that the routed tile gave the top, which come from sessions of
# their own.
FAST_VIEWS := $(FAST_HANDOFF_WORK)/views
FAST_VIEWS_LIMIT := 5
FAST_CORNER_TAGS := _(SS|TT|FF)_|_(ss|tt|ff)\.lib$$

# Check the sessions whose logs stand in $(1)
define fast_view_sessions
	( status=0; \
	for level in $(HANDOFF_LEVELS); do \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(1)/$${level}_$$corner.log; view=$(FAST_HANDOFF)/$$level/$${level}_$$corner.lib; \
			upper=$$(echo $$corner | tr a-z A-Z); own="_$${upper}_|_$${corner}\.lib$$"; \
			libraries=$$(grep -E '^read \S+\.lib ' $$log 2>/dev/null | cut -d' ' -f2); \
			read=$$(printf '%s\n' $$libraries | grep -cE "$$own"); \
			other=$$(printf '%s\n' $$libraries | grep -E '$(FAST_CORNER_TAGS)' | grep -vE "$$own" | xargs -r -n1 basename); \
			written=$$(grep -E '^handoff: \S+\.lib, library ' $$log 2>/dev/null | cut -d' ' -f2 | tr -d ,); \
			if [ -s $$log ] && [ -s $$view ] && [ ! $$view -nt $$log ] && [ $$read -gt 0 ] && [ -z "$$other" ] \
					&& [ "$$written" = "$${level}_$$corner.lib" ]; then \
				echo "check fast_view_session_$${level}_$$corner pass $$read libraries of $$upper read, none of another corner, wrote $$written"; \
			else \
				echo "check fast_view_session_$${level}_$$corner miss $$read libraries of $$upper read, of other corners:" \
					"$${other:-none}; wrote $${written:-nothing}; log $$log"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status )
endef

# Compare the tile's views in $(1) with the routed tile's abstracts
fast_tile_views = python3 scripts/compare_views.py liberty --key fast_tile_views --limit $(FAST_VIEWS_LIMIT) \
	$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(FAST_TILE_DIR)/abstract/collide_tile_$(corner).lib $(1)/collide_tile_$(corner).lib)

# Check the sessions, then compare the tile's views
handoff-fast-views: handoff-fast
	@mkdir -p $(FAST_VIEWS)
	@echo "Sessions of the grade's timing views, logs in $(FAST_HANDOFF_WORK)/logs"
	@$(call fast_view_sessions,$(FAST_HANDOFF_WORK)/logs) > $(FAST_VIEWS)/sessions.log 2>&1; code=$$?; \
	cat $(FAST_VIEWS)/sessions.log; exit $$code
	@echo "Tile views against the abstracts in $(FAST_TILE_DIR)/abstract"
	@$(call fast_tile_views,$(FAST_HANDOFF)/collide_tile) > $(FAST_VIEWS)/tile_views.log 2>&1; code=$$?; \
	grep -E "^check |worst" $(FAST_VIEWS)/tile_views.log; exit $$code
	@echo "views: every corner of the grade from a session of its own, the tile's views on its abstracts"

# Fault runs of the grade's own checks
# A session log that also read a slow library, a slow tile view under the fast
# corner's names, and a manifest asked for the release's period must each fail.
FAST_VIEWS_FAULTS := $(FAST_VIEWS)/faults
FAST_VIEWS_FAULT_NAMES := mixed_session slow_tile_view release_period

define fast_fault
	@echo "=== fault $(1)"
	@$(3) > $(FAST_VIEWS_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "MISS|^check .* miss " $(FAST_VIEWS_FAULTS)/$(1).log | cut -c1-300 | head -4; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(FAST_VIEWS_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(FAST_VIEWS_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(FAST_VIEWS_FAULTS)/results.txt; \
	fi
endef

handoff-fast-views-faults: handoff-fast
	@rm -rf $(FAST_VIEWS_FAULTS)
	@mkdir -p $(addprefix $(FAST_VIEWS_FAULTS)/,$(FAST_VIEWS_FAULT_NAMES))
	@echo "Making the bad copies in $(FAST_VIEWS_FAULTS)"

	@# Read the slow corner's flops in the tile's fast session as well
	@cp $(FAST_HANDOFF_WORK)/logs/*.log $(FAST_VIEWS_FAULTS)/mixed_session/
	@sed '0,/^read \S*_SEQ_LVT_FF_\S*\.lib /{s/^\(read \S*_SEQ_LVT_\)FF\(_\S*\.lib \)\(.*\)$$/&\n\1SS\2\3/}' \
		$(FAST_HANDOFF_WORK)/logs/collide_tile_ff.log > $(FAST_VIEWS_FAULTS)/mixed_session/collide_tile_ff.log
	@test $$(diff $(FAST_HANDOFF_WORK)/logs/collide_tile_ff.log $(FAST_VIEWS_FAULTS)/mixed_session/collide_tile_ff.log | grep -c '^>') -eq 1

	@# Give the tile's fast view the slow corner's delays under the fast corner's names
	@for corner in $(filter-out ff,$(HANDOFF_CORNERS)); do \
		ln -s $(abspath $(FAST_HANDOFF))/collide_tile/collide_tile_$$corner.lib $(FAST_VIEWS_FAULTS)/slow_tile_view/; done
	@sed -e 's/^library (collide_tile_ss)/library (collide_tile_ff)/' -e 's/, corner SS (/, corner FF (/' \
		$(FAST_HANDOFF)/collide_tile/collide_tile_ss.lib > $(FAST_VIEWS_FAULTS)/slow_tile_view/collide_tile_ff.lib
	@! cmp -s $(FAST_HANDOFF)/collide_tile/collide_tile_ff.lib $(FAST_VIEWS_FAULTS)/slow_tile_view/collide_tile_ff.lib

	@# Link the good hand-off for a manifest that names the release's period
	@for level in $(HANDOFF_LEVELS); do ln -s $(abspath $(FAST_HANDOFF))/$$level $(FAST_VIEWS_FAULTS)/release_period/; done
	@echo "Bad copies made"

	$(call fast_fault,mixed_session,^check fast_view_session_collide_tile_ff miss .*of other corners: asap7sc7p5t_SEQ_LVT_SS_,\
		$(call fast_view_sessions,$(FAST_VIEWS_FAULTS)/mixed_session))
	$(call fast_fault,slow_tile_view,^check fast_tile_views_ff miss,\
		$(call fast_tile_views,$(FAST_VIEWS_FAULTS)/slow_tile_view))
	$(call fast_fault,release_period,MISS  period of collide_tile: core_clk at $(FAST_PERIOD) ps in collide_tile_func.sdc. grade .* at 943 ps,\
		python3 scripts/handoff_manifest.py --handoff $(FAST_VIEWS_FAULTS)/release_period --work $(FAST_HANDOFF_WORK) \
			--build $(FAST_HANDOFF_WORK)/layouts --run fault --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) \
			--modes $(HANDOFF_MODES) --feed-points abacus_lbm --grade "$(FAST_GRADE)" --period 943)

	@echo "=== fault summary"
	@cat $(FAST_VIEWS_FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(FAST_VIEWS_FAULTS)/results.txt); missed=$$(grep -c '^missed' $(FAST_VIEWS_FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq $(words $(FAST_VIEWS_FAULT_NAMES)) ] && [ $$missed -eq 0 ]
