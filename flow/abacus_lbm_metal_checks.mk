# Checks of the metal-only change of the top

METAL_CONNECTIONS ?= eco/metal/connections.txt
METAL_FINAL_DEF ?= $(BUILD)/abacus_lbm_metal/6_final.def
METAL_FINAL_GDS ?= $(BUILD)/abacus_lbm_metal/6_final.gds
METAL_BASE_GDS ?= $(abacus_lbm_DIR)/6_final.gds
METAL_CHECKS ?= $(OWN_CHECKS)/metal
METAL_LAYERS ?= M1-M7,V1-V6
GDS_LAYERS := python3 scripts/gds_layers.py
GDS_LAYER_MAP = --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp
METAL_MASKS = $(GDS_LAYERS) compare $(1) $(2) --allow $(METAL_LAYERS) --expect-change $(GDS_LAYER_MAP) \
	--key abacus_lbm_metal_masks
METAL_LIST_CHECK = python3 scripts/metal_connections.py $(1) --map $(SPARE_MAP) --level abacus_lbm --domain fabric_clk \
	--key abacus_lbm_metal_list
METAL_TOP_CHECK = $(call SPARE_TOP_CHECK,$(1)) --floorplan $(TOP_FLOORPLAN_DEF) --connections $(METAL_CONNECTIONS)

.PHONY: metal-masks metal-masks-fault metal-list-check metal-list-check-fault metal-spare-check metal-spare-map \
	metal-spare-check-fault

# Compare the changed top's GDS with the base's: only the wiring layers of
# M1 to M7 may differ, and at least one of them must
metal-masks:
	@mkdir -p $(METAL_CHECKS)
	$(call METAL_MASKS,$(METAL_BASE_GDS),$(METAL_FINAL_GDS)) 2>&1 | tee $(METAL_CHECKS)/masks.log

# Check the connection list against the committed spare map
metal-list-check:
	@mkdir -p $(METAL_CHECKS)
	$(call METAL_LIST_CHECK,$(METAL_CONNECTIONS)) 2>&1 | tee $(METAL_CHECKS)/list.log

# Check the tile's spares as before, and the changed top's against the list;
# the top is checked even when the tile fails
metal-spare-check:
	@mkdir -p $(METAL_CHECKS)
	@status=0; \
	$(call SPARE_TILE_CHECK,$(TILE_FINAL_DEF)) --floorplan $(TILE_FLOORPLAN_DEF) 2>&1 | tee $(METAL_CHECKS)/spare_tile.log || status=1; \
	$(call METAL_TOP_CHECK,$(METAL_FINAL_DEF)) 2>&1 | tee $(METAL_CHECKS)/spare_top.log || status=1; \
	exit $$status

# Write the map of the tile and the changed top, with the list's used cells
metal-spare-map:
	$(SPARE_CELLS) map --layout $(TILE_FINAL_DEF) --layout $(METAL_FINAL_DEF) \
		$(addprefix --lef ,$(SPARE_TOP_LEF)) --connections $(METAL_CONNECTIONS) --output $(SPARE_MAP)

# Fault runs
# Each check runs on bad copies of its input and must fail with a miss that
# names the fault. A target sets METAL_FAULTS to its own folder.

# Run a check that must fail: $(1) name, $(2) pattern of the miss, $(3) command
define metal_expect_miss
	@echo "=== fault $(1): $(3)"
	@$(3) > $(METAL_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "^check .* miss |^  MISS " $(METAL_FAULTS)/$(1).log | head -8; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(METAL_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(METAL_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(METAL_FAULTS)/results.txt; \
	fi
endef

# Count the caught faults: $(1) how many must be caught
define metal_fault_summary
	@echo "=== fault summary"
	@cat $(METAL_FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(METAL_FAULTS)/results.txt); missed=$$(grep -c '^missed' $(METAL_FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq $(1) ] && [ $$missed -eq 0 ]
endef

metal-masks-fault: METAL_FAULTS = $(METAL_CHECKS)/masks_faults
metal-masks-fault:
	@rm -rf $(METAL_FAULTS)
	@mkdir -p $(METAL_FAULTS)

	@echo "Making the bad copies of $(METAL_FINAL_GDS) in $(METAL_FAULTS)"
	@# Move the top cell's lowest M9 shape by 0.144 um
	$(GDS_LAYERS) fault move-shape $(METAL_FINAL_GDS) $(METAL_FAULTS)/m9_moved.gds --layer M9 $(GDS_LAYER_MAP)
	@# Move the top's lowest placed cell by 0.144 um
	$(GDS_LAYERS) fault move-instance $(METAL_FINAL_GDS) $(METAL_FAULTS)/cell_moved.gds $(GDS_LAYER_MAP)
	@echo "Bad copies made"

	$(call metal_expect_miss,m9_moved,^  MISS  layer M9 .* differing. first in abacus_lbm,\
		$(call METAL_MASKS,$(METAL_BASE_GDS),$(METAL_FAULTS)/m9_moved.gds))
	$(call metal_expect_miss,cell_moved,^check abacus_lbm_metal_masks miss .*cell placements removed or added,\
		$(call METAL_MASKS,$(METAL_BASE_GDS),$(METAL_FAULTS)/cell_moved.gds))
	@# The base against itself is no change
	$(call metal_expect_miss,unchanged,^check abacus_lbm_metal_masks miss no layer differs,\
		$(call METAL_MASKS,$(METAL_BASE_GDS),$(METAL_BASE_GDS)))
	$(call metal_fault_summary,3)

metal-list-check-fault: METAL_FAULTS = $(METAL_CHECKS)/list_faults
metal-list-check-fault:
	@rm -rf $(METAL_FAULTS)
	@mkdir -p $(METAL_FAULTS)

	@echo "Making the bad copies of $(METAL_CONNECTIONS) in $(METAL_FAULTS)"
	@# Name a cell of cluster 99, which the map does not have
	{ cat $(METAL_CONNECTIONS); echo "spare_99_nand_0 A spare_99_low metal_revision"; } > $(METAL_FAULTS)/outside_map.txt
	@# Name a cell of cluster 3, a free cluster of core_clk
	{ cat $(METAL_CONNECTIONS); echo "spare_3_nand_0 A spare_3_low metal_revision"; } > $(METAL_FAULTS)/core_clk.txt
	@# Name the list's first spare pin twice
	{ cat $(METAL_CONNECTIONS); grep -m 1 '^spare_' $(METAL_CONNECTIONS); } > $(METAL_FAULTS)/twice.txt
	@# Give a line three fields
	{ cat $(METAL_CONNECTIONS); echo "spare_17_nand_0 A metal_revision"; } > $(METAL_FAULTS)/three_fields.txt
	@for fault in outside_map core_clk twice three_fields; do \
		test $$(diff $(METAL_CONNECTIONS) $(METAL_FAULTS)/$$fault.txt | grep -c '^>') -eq 1 || exit 1; done
	@echo "Bad copies made"

	$(call metal_expect_miss,outside_map,^  MISS  spare_99_nand_0: cluster 99 is not in the abacus_lbm map,\
		$(call METAL_LIST_CHECK,$(METAL_FAULTS)/outside_map.txt))
	$(call metal_expect_miss,core_clk,^  MISS  spare_3_nand_0: cluster 3 is on core_clk,\
		$(call METAL_LIST_CHECK,$(METAL_FAULTS)/core_clk.txt))
	$(call metal_expect_miss,twice,^  MISS  line [0-9]+: spare_[0-9]+_[a-z_0-9]+ [A-Z0-9]+ is named again,\
		$(call METAL_LIST_CHECK,$(METAL_FAULTS)/twice.txt))
	$(call metal_expect_miss,three_fields,^  MISS  line [0-9]+ has 3 fields,\
		$(call METAL_LIST_CHECK,$(METAL_FAULTS)/three_fields.txt))
	$(call metal_fault_summary,4)

metal-spare-check-fault: METAL_FAULTS = $(METAL_CHECKS)/spare_faults
metal-spare-check-fault:
	@rm -rf $(METAL_FAULTS)
	@mkdir -p $(METAL_FAULTS)

	@echo "Making the bad copies of $(METAL_FINAL_DEF) in $(METAL_FAULTS)"
	@# Put the list's first spare pin that changes nets back on its old net
	$(SPARE_CELLS) fault used-pin $(METAL_FINAL_DEF) $(METAL_FAULTS)/used_pin.def \
		$(addprefix --lef ,$(SPARE_TOP_LEF)) --connections $(METAL_CONNECTIONS)
	@# Move input A of cluster 18's nand_0, free on fabric_clk, to a register's output net
	$(SPARE_CELLS) fault gate-input $(METAL_FINAL_DEF) $(METAL_FAULTS)/free_gate_input.def \
		$(addprefix --lef ,$(SPARE_TOP_LEF)) --cluster 18
	@test $$(diff $(METAL_FINAL_DEF) $(METAL_FAULTS)/used_pin.def | grep -c '^>') -eq 2
	@test $$(diff $(METAL_FINAL_DEF) $(METAL_FAULTS)/free_gate_input.def | grep -c '^>') -eq 2
	@# Add a line for the first input of every spare gate that the list leaves free
	awk 'NR == FNR { listed[$$1] = 1; next } \
		$$1 == "-" && $$2 ~ /^spare_[0-9]+_(inverter_.|buffer_.|nand_.|nor_.|aoi|oai|xor|mux)$$/ && !($$2 in listed) { \
			prefix = $$2; sub(/[a-z]+(_[01])?$$/, "", prefix); \
			print $$2, ($$2 ~ /_(aoi|oai|mux)$$/ ? "A1" : "A"), prefix "low", prefix "high" }' \
		$(METAL_CONNECTIONS) $(METAL_FINAL_DEF) | cat $(METAL_CONNECTIONS) - > $(METAL_FAULTS)/all_gates.txt
	@test $$(diff $(METAL_CONNECTIONS) $(METAL_FAULTS)/all_gates.txt | grep -c '^>') -gt 100
	@echo "Bad copies made"

	$(call metal_expect_miss,used_pin,^check abacus_lbm_spare_connections miss .*spare_[0-9]+_[a-z_0-9]+ [A-Z0-9]+ on \S+. not \S+ as listed,\
		$(call METAL_TOP_CHECK,$(METAL_FAULTS)/used_pin.def))
	$(call metal_expect_miss,free_gate_input,^check abacus_lbm_spare_gates miss .*spare_18_nand_0 A on ,\
		$(call METAL_TOP_CHECK,$(METAL_FAULTS)/free_gate_input.def))
	$(call metal_expect_miss,free_share,^check abacus_lbm_spare_free_share miss .*%. at least 1%,\
		$(call SPARE_TOP_CHECK,$(METAL_FINAL_DEF)) --connections $(METAL_FAULTS)/all_gates.txt --items free_share)
	$(call metal_expect_miss,free_reach,^check abacus_lbm_spare_free_reach miss .*no complete free cluster,\
		$(call SPARE_TOP_CHECK,$(METAL_FINAL_DEF)) --connections $(METAL_FAULTS)/all_gates.txt --items free_reach)
	$(call metal_fault_summary,4)
