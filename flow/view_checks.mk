# AHB-Lite timing views of the top

# Release 1.2's arcs
# The top's setup arcs of every AHB-Lite input against fabric_clk, and the
# clock's minimum period, must stay within 10 ps of release 1.2's at every
# corner. Release 1.2's top can no longer be built from the sources, so its arcs
# are kept in a table written from its views.
AHB_ARCS_TABLE := runs/release_1_2_ahb_arcs.csv
TOP_VIEWS ?= $(HANDOFF)/abacus_lbm

# Arguments naming the top's three timing views in the folder $(1)
ahb_arcs_views = $(foreach corner,ss tt ff,--corner $(corner) $(1)/abacus_lbm_$(corner).lib)
ahb_arcs_check = python3 scripts/ahb_arcs.py check --table $(1) $(call ahb_arcs_views,$(2))

.PHONY: ahb-arcs-table top-ahb-views top-ahb-views-fault

# Write the table from release 1.2's top views, named by RELEASE_1_2_VIEWS
ahb-arcs-table:
	@test -n "$(RELEASE_1_2_VIEWS)" || { echo "name the folder of release 1.2's top views in RELEASE_1_2_VIEWS"; exit 1; }
	python3 scripts/ahb_arcs.py write --out $(AHB_ARCS_TABLE) $(call ahb_arcs_views,$(RELEASE_1_2_VIEWS)) \
		--source "release 1.2's top views" --command "make ahb-arcs-table RELEASE_1_2_VIEWS=<folder>"

# Compare the hand-off's top views with the table. The views are read as they
# stand and never remade here.
top-ahb-views:
	$(call ahb_arcs_check,$(AHB_ARCS_TABLE),$(TOP_VIEWS))

# Fault run
# The copy is compared with a table of the good views rather than release
# 1.2's, so that the raised value is its only difference even where the new
# views already miss. The good views must pass against that table first.
AHB_FAULT_DIR = $(BUILD)/own_checks/ahb_views_fault
AHB_FAULT_CORNER := ss
AHB_FAULT_PIN := ahb_write
ahb_fault_miss = OVER +$(shell echo $(AHB_FAULT_CORNER) | tr a-z A-Z) fabric_clk -> $(subst ],\],$(subst [,\[,$(AHB_FAULT_PIN))) setup_[a-z]+ [a-z]+_constraint: \+25\.00 ps

top-ahb-views-fault:
	@rm -rf $(AHB_FAULT_DIR)
	@mkdir -p $(AHB_FAULT_DIR)/views

	@# Write the table of the good views
	python3 scripts/ahb_arcs.py write --out $(AHB_FAULT_DIR)/good_arcs.csv $(call ahb_arcs_views,$(TOP_VIEWS)) \
		--source "the views under test" --command "make top-ahb-views-fault"

	@# Raise the first setup value of $(AHB_FAULT_PIN) at $(AHB_FAULT_CORNER) by 25 ps, and link the other corners
	perl -pe 'if (/^\s*pin\(/ && $$pin < 3) { $$pin = /^\s*pin\("\Q$(AHB_FAULT_PIN)\E"\)/ ? 1 : 0 }' \
		-e 'if ($$pin == 1 && /timing_type\s*:\s*setup_/) { $$pin = 2 }' \
		-e 'if ($$pin == 2 && s/values\("(-?[\d.]+)/"values(\"" . ($$1 + 25)/e) { $$pin = 3 }' \
		$(TOP_VIEWS)/abacus_lbm_$(AHB_FAULT_CORNER).lib > $(AHB_FAULT_DIR)/views/abacus_lbm_$(AHB_FAULT_CORNER).lib
	@for corner in $(filter-out $(AHB_FAULT_CORNER),ss tt ff); do \
		ln -s $(abspath $(TOP_VIEWS))/abacus_lbm_$$corner.lib $(AHB_FAULT_DIR)/views/; done
	@test $$(diff $(TOP_VIEWS)/abacus_lbm_$(AHB_FAULT_CORNER).lib $(AHB_FAULT_DIR)/views/abacus_lbm_$(AHB_FAULT_CORNER).lib | grep -c '^>') -eq 1 \
		|| { echo "the copy does not differ from $(TOP_VIEWS) in exactly one line"; exit 1; }

	@# Pass the good views, then fail the copy on the raised arc
	@echo "=== control good views"
	@$(call ahb_arcs_check,$(AHB_FAULT_DIR)/good_arcs.csv,$(TOP_VIEWS)) > $(AHB_FAULT_DIR)/control.log 2>&1; code=$$?; \
	grep '^check ' $(AHB_FAULT_DIR)/control.log; \
	[ $$code -eq 0 ] || { echo "failed  control: exit $$code on the good views"; exit 1; }
	@echo "=== fault $(AHB_FAULT_PIN) +25 ps at $(AHB_FAULT_CORNER)"
	@$(call ahb_arcs_check,$(AHB_FAULT_DIR)/good_arcs.csv,$(AHB_FAULT_DIR)/views) > $(AHB_FAULT_DIR)/fault.log 2>&1; code=$$?; \
	grep -E 'OVER|MISS|^check ' $(AHB_FAULT_DIR)/fault.log; \
	if [ $$code -ne 0 ] && grep -Eq '$(ahb_fault_miss)' $(AHB_FAULT_DIR)/fault.log; then \
		echo "caught  $(AHB_FAULT_PIN): exit $$code"; \
	else \
		echo "missed  $(AHB_FAULT_PIN): exit $$code, no arc of $(AHB_FAULT_PIN) over the limit by 25 ps"; exit 1; \
	fi
