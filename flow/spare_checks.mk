# Spare cell checks

TILE_FINAL_DEF ?= $(collide_tile_DIR)/6_final.def
TOP_FINAL_DEF ?= $(abacus_lbm_DIR)/6_final.def
TILE_PLACED_DEF ?= $(collide_tile_DIR)/3_place.def
TILE_FLOORPLAN_DEF ?= $(collide_tile_DIR)/2_floorplan.def
TOP_FLOORPLAN_DEF ?= $(abacus_lbm_DIR)/2_floorplan.def
SPARE_MAP ?= doc/spare_map.rst
SPARE_TILE_LEF = $(call kit_lef,LVT SLVT)
SPARE_TOP_LEF = $(call kit_lef,LVT SLVT) $(abacus_lbm_MACRO_LEF) $(abacus_lbm_TILE_VIEWS)/collide_tile.lef
SPARE_CELLS := python3 scripts/spare_cells.py
SPARE_TILE_CHECK = $(SPARE_CELLS) check $(1) $(SPARE_TILE_LEF) --reach 20
SPARE_TOP_CHECK = $(SPARE_CELLS) check $(1) $(SPARE_TOP_LEF) --reach 30

.PHONY: spare-check spare-check-placed spare-check-top-placed spare-map spare-check-faults spare-check-placed-fault

# Check both final layouts against their floorplans; the top is checked even
# when the tile fails
spare-check:
	@status=0; \
	$(call SPARE_TILE_CHECK,$(TILE_FINAL_DEF)) --floorplan $(TILE_FLOORPLAN_DEF) || status=1; \
	$(call SPARE_TOP_CHECK,$(TOP_FINAL_DEF)) --floorplan $(TOP_FLOORPLAN_DEF) || status=1; \
	exit $$status

# Check the placed tile; its clock gates and flops wait for the final layout
spare-check-placed:
	$(call SPARE_TILE_CHECK,$(TILE_PLACED_DEF)) --items share,complete,reach,gates,ties

# Check the placed top's clusters and reach; its share is judged on the final
# layout, since repair adds most of its buffers after placement
TOP_PLACED_DEF ?= $(abacus_lbm_DIR)/3_place.def
spare-check-top-placed:
	$(call SPARE_TOP_CHECK,$(TOP_PLACED_DEF)) --items complete,reach,gates,ties

# Write the map of both levels' clusters
spare-map:
	$(SPARE_CELLS) map --layout $(TILE_FINAL_DEF) --layout $(TOP_FINAL_DEF) \
		$(addprefix --lef ,$(SPARE_TOP_LEF)) --output $(SPARE_MAP)

# Fault runs
# The check runs on copies of the tile's final DEF with one fault each, and must
# fail with a miss that names it.
SPARE_FAULTS := $(OWN_CHECKS)/spare_faults

# Run a check that must fail: $(1) name, $(2) pattern of the miss, $(3) command
define spare_expect_miss
	@echo "=== fault $(1): $(3)"
	@$(3) > $(SPARE_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "^check .* miss " $(SPARE_FAULTS)/$(1).log | head -8; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(SPARE_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(SPARE_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(SPARE_FAULTS)/results.txt; \
	fi
endef

spare-check-faults:
	@rm -rf $(SPARE_FAULTS)
	@mkdir -p $(SPARE_FAULTS)

	@echo "Making the bad copies of $(TILE_FINAL_DEF) in $(SPARE_FAULTS)"
	@# Move input A of cluster 0's nand_0 from its tie net to a register's output net
	$(SPARE_CELLS) fault gate-input $(TILE_FINAL_DEF) $(SPARE_FAULTS)/collide_tile_gate_input.def \
		$(addprefix --lef ,$(SPARE_TILE_LEF))
	@# Move all of cluster 0 by 40 um
	$(SPARE_CELLS) fault move-cluster $(TILE_FINAL_DEF) $(SPARE_FAULTS)/collide_tile_cluster_moved.def \
		$(addprefix --lef ,$(SPARE_TILE_LEF))
	@test $$(diff $(TILE_FINAL_DEF) $(SPARE_FAULTS)/collide_tile_gate_input.def | grep -c '^>') -eq 2
	@test $$(diff $(TILE_FINAL_DEF) $(SPARE_FAULTS)/collide_tile_cluster_moved.def | grep -c '^>') -eq 17
	@echo "Bad copies made"

	$(call spare_expect_miss,gate_input,^check collide_tile_spare_gates miss .*spare_0_nand_0 A on ,\
		$(call SPARE_TILE_CHECK,$(SPARE_FAULTS)/collide_tile_gate_input.def) --floorplan $(TILE_FLOORPLAN_DEF))
	$(call spare_expect_miss,cluster_moved,^check collide_tile_spare_places miss .*cluster 0 moved by,\
		$(call SPARE_TILE_CHECK,$(SPARE_FAULTS)/collide_tile_cluster_moved.def) --floorplan $(TILE_FLOORPLAN_DEF))

	@echo "=== fault summary"
	@cat $(SPARE_FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(SPARE_FAULTS)/results.txt); missed=$$(grep -c '^missed' $(SPARE_FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq 2 ] && [ $$missed -eq 0 ]

# The placed tile's check on a copy with one spare input moved to a logic net,
# which must fail
spare-check-placed-fault:
	@rm -rf $(SPARE_FAULTS)_placed
	@mkdir -p $(SPARE_FAULTS)_placed
	$(SPARE_CELLS) fault gate-input $(TILE_PLACED_DEF) $(SPARE_FAULTS)_placed/collide_tile_gate_input.def \
		$(addprefix --lef ,$(SPARE_TILE_LEF))
	@test $$(diff $(TILE_PLACED_DEF) $(SPARE_FAULTS)_placed/collide_tile_gate_input.def | grep -c '^>') -eq 2
	! $(MAKE) --no-print-directory spare-check-placed TILE_PLACED_DEF=$(SPARE_FAULTS)_placed/collide_tile_gate_input.def \
		> $(SPARE_FAULTS)_placed/check.log 2>&1
	grep -E "^check collide_tile_spare_gates miss .*spare_0_nand_0 A on " $(SPARE_FAULTS)_placed/check.log
