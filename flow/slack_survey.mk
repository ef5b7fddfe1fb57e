# Slack survey of release 1.5's routed layouts at SS, for the 1.2 GHz grade

# Every setup endpoint under 110 ps at 943 ps, by cause, from the routed tile
# alone and from release 1.5's flat top. The sessions never remake the layouts.
SURVEY_DIR ?= $(BUILD)/own_checks/slack_survey
SURVEY_LIMIT_PS ?= 110
SURVEY_TILE_DIR ?= $(collide_tile_DIR)
SURVEY_TOP_DIR ?= $(BUILD)/abacus_lbm_metal
SURVEY_TIMEOUT ?= 3600
# Period at which the layout was built, where it is not 943 ps
SURVEY_MEASURED ?=

survey_TILE_ENV = $(collide_tile_ENV) SURVEY_LEVEL=collide_tile SURVEY_ODB=$(SURVEY_TILE_DIR)/6_final.odb \
	SURVEY_SPEF=$(SURVEY_TILE_DIR)/6_final.spef SURVEY_LIMIT_PS=$(SURVEY_LIMIT_PS)
survey_TOP_ENV = $(abacus_lbm_ENV) SURVEY_LEVEL=abacus_lbm SURVEY_LIMIT_PS=$(SURVEY_LIMIT_PS) \
	TOP_NETLIST=$(SURVEY_TOP_DIR)/6_final.v TOP_SPEF=$(SURVEY_TOP_DIR)/6_final.spef \
	TILE_NETLIST=$(SURVEY_TILE_DIR)/6_final.v TILE_SPEF=$(SURVEY_TILE_DIR)/6_final.spef \
	FLAT_SDC=$(abacus_lbm_SDC) FLAT_CORNER=SS

# $(1) level, $(2) environment: the session writes the CSV, the histogram reads it
define survey_level
	@mkdir -p $(SURVEY_DIR)
	rm -f $(SURVEY_DIR)/$(1).csv $(SURVEY_DIR)/$(1).txt
	$(2) SURVEY_CSV=$(SURVEY_DIR)/$(1).csv timeout $(SURVEY_TIMEOUT) $(LAYOUT) scripts/slack_survey.tcl \
		> $(SURVEY_DIR)/$(1).log 2>&1 || { tail -20 $(SURVEY_DIR)/$(1).log; exit 1; }
	grep -h "^survey: " $(SURVEY_DIR)/$(1).log
	python3 scripts/slack_histogram.py $(if $(SURVEY_MEASURED),--measured $(SURVEY_MEASURED)) $(SURVEY_DIR)/$(1).csv > $(SURVEY_DIR)/$(1).txt.partial
	mv $(SURVEY_DIR)/$(1).txt.partial $(SURVEY_DIR)/$(1).txt
	cat $(SURVEY_DIR)/$(1).txt
endef

.PHONY: slack-survey-tile slack-survey-top slack-survey
slack-survey-tile: | $(call kit_liberty,SS,$(collide_tile_VTS))
	$(call survey_level,collide_tile,$(survey_TILE_ENV))

slack-survey-top: | $(call kit_liberty,SS,$(abacus_lbm_VTS))
	$(call survey_level,abacus_lbm,$(survey_TOP_ENV))

slack-survey: slack-survey-tile slack-survey-top
