# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_LEVELS := collide_tile abacus_lbm
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# Name of the run that made the final layouts, for the manifest
HANDOFF_RUN ?= $(abspath $(BUILD))
# Folders of each level's final files. Release 1.5 hands off the changed top,
# whose spare map marks the cells that its connection list uses.
collide_tile_HANDOFF_DIR ?= $(collide_tile_DIR)
abacus_lbm_HANDOFF_DIR ?= $(BUILD)/abacus_lbm_metal
HANDOFF_SPARE_LIST = $(if $(filter $(BUILD)/abacus_lbm_metal,$(abacus_lbm_HANDOFF_DIR)),--connections $(METAL_CONNECTIONS))

# The tile's final stage writes its parasitics beside its database
$(collide_tile_DIR)/6_final.spef: $(collide_tile_DIR)/6_final.odb
	@test -f $@

define handoff_copy
	@mkdir -p $(@D)
	@test -s $< || { echo "$< is missing or empty"; exit 1; }
	cp $< $@
endef

# Views of one level: $(1) the level, $(2) other views that its timing reads
define handoff_level

$(1)_HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _pg.v .spef \
	$(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# Final files as the flow wrote them
$(HANDOFF)/$(1)/$(1).gds: $$($(1)_HANDOFF_DIR)/6_final.gds
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).v: $$($(1)_HANDOFF_DIR)/6_final.v
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1).spef: $$($(1)_HANDOFF_DIR)/6_final.spef
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_func.sdc: $$($(1)_SDC)
	$$(handoff_copy)
$(HANDOFF)/$(1)/$(1)_shift.sdc: $$($(1)_SHIFT_SDC)
	$$(handoff_copy)

# Abstract and netlist with supplies
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_pg.v &: $$($(1)_HANDOFF_DIR)/6_final.odb scripts/handoff_layout.tcl
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/logs
	FLOW_INPUT=$$($(1)_HANDOFF_DIR)/6_final.odb HANDOFF_LEF=$(HANDOFF)/$(1)/$(1).lef HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v \
	$$(LAYOUT) scripts/handoff_layout.tcl > $(HANDOFF_WORK)/logs/$(1)_layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(1)_layout.log; exit 1; }
	grep -h "^handoff: " $(HANDOFF_WORK)/logs/$(1)_layout.log

# Timing views, one session a corner, from constraints without driving cells.
# Each session also records every port's slack on the layout for the readback.
$(HANDOFF_WORK)/$(1)_view.sdc: $$($(1)_SDC)
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF_WORK)/$(1)_%_ports.txt: $$($(1)_HANDOFF_DIR)/6_final.odb $$($(1)_HANDOFF_DIR)/6_final.spef \
		$(HANDOFF_WORK)/$(1)_view.sdc scripts/handoff_timing.tcl $$($(1)_SETUP) $(2) \
		| $$(foreach corner,$(KIT_CORNERS),$$(call kit_liberty,$$(corner),$$($(1)_VTS)))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/logs
	$$($(1)_ENV) FLOW_CORNERS=$$(shell echo $$* | tr a-z A-Z) FLOW_SDC=$(HANDOFF_WORK)/$(1)_view.sdc HANDOFF_SDC=$$($(1)_SDC) \
	FLOW_INPUT=$$($(1)_HANDOFF_DIR)/6_final.odb HANDOFF_SPEF=$$($(1)_HANDOFF_DIR)/6_final.spef HANDOFF_LIBERTY=$(HANDOFF)/$(1)/$(1)_$$*.lib \
	HANDOFF_PORTS=$(HANDOFF_WORK)/$(1)_$$*_ports.txt \
	$$(LAYOUT) scripts/handoff_timing.tcl > $(HANDOFF_WORK)/logs/$(1)_$$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/$(1)_$$*.log; exit 1; }
	grep -h "^handoff: " $(HANDOFF_WORK)/logs/$(1)_$$*.log

endef

$(eval $(call handoff_level,collide_tile))
$(eval $(call handoff_level,abacus_lbm,$(abacus_lbm_TILE_FILES) $(abacus_lbm_TILE_FAST) $(abacus_lbm_MACRO_LIB)))

# Feed points of the top's mesh, which the chip's bumps must meet. The
# floorplan writes them beside its database.
abacus_lbm_HANDOFF_VIEWS += $(HANDOFF)/abacus_lbm/abacus_lbm_feed_points.toml
$(HANDOFF)/abacus_lbm/abacus_lbm_feed_points.toml: $(abacus_lbm_DIR)/2_floorplan.odb
	@mkdir -p $(@D)
	@test -s $(abacus_lbm_DIR)/reports/power_sources.toml || { echo "$(abacus_lbm_DIR)/reports/power_sources.toml is missing or empty"; exit 1; }
	cp $(abacus_lbm_DIR)/reports/power_sources.toml $@

# Spare map of both levels' final layouts, read back against their netlists
# by the manifest
$(HANDOFF)/spare_map.rst: $(collide_tile_HANDOFF_DIR)/6_final.def $(abacus_lbm_HANDOFF_DIR)/6_final.def scripts/spare_cells.py
	@mkdir -p $(@D)
	$(SPARE_CELLS) map --layout $(collide_tile_HANDOFF_DIR)/6_final.def --layout $(abacus_lbm_HANDOFF_DIR)/6_final.def \
		$(addprefix --lef ,$(SPARE_TOP_LEF)) $(HANDOFF_SPARE_LIST) --output $@

# Manifest: every view checked, listed with its checksum, the commit and the
# run. It is written again on every call, so that it names the checkout as it is.
# The manifest looks for each level's database in <build>/<level>, so a folder
# of links stands in for the build folder.
HANDOFF_LAYOUTS := $(HANDOFF_WORK)/layouts
# A speed grade names itself and its period here, as --grade and --period
HANDOFF_MANIFEST_FLAGS ?=
$(HANDOFF)/manifest.toml: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_VIEWS)) $(HANDOFF)/spare_map.rst \
		scripts/handoff_manifest.py FORCE
	@mkdir -p $(HANDOFF_LAYOUTS)
	@$(foreach level,$(HANDOFF_LEVELS),ln -sfn $(abspath $($(level)_HANDOFF_DIR)) $(HANDOFF_LAYOUTS)/$(level) &&) true
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --build $(HANDOFF_LAYOUTS) --run '$(HANDOFF_RUN)' \
		--levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --feed-points abacus_lbm \
		--spare-map $(HANDOFF)/spare_map.rst $(HANDOFF_MANIFEST_FLAGS)

.PHONY: handoff handoff-check
handoff: $(HANDOFF)/manifest.toml


# Readback of every view as the chip reads it. The GDS in the layout viewer; the
# netlists linked and annotated with their parasitics; the abstracts against the
# netlists' ports; the top's timing at SS and FF in a wrapper, against the port
# budgets and the layout's own port slack.
HANDOFF_CHECK := $(HANDOFF_WORK)/readback
HANDOFF_TOLERANCE ?= 10
HANDOFF_CHECK_ENV = HANDOFF_WORK=$(HANDOFF_CHECK) TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE)
handoff_driver = $(filter %_INVBUF_LVT_$(1)_nldm_220122.lib,$(KIT_LIBERTY))
handoff_netlist_views_collide_tile = HANDOFF_LEFS="$(call kit_lef,$(collide_tile_VTS))" \
	HANDOFF_LIBERTY="$(call kit_liberty,SS,$(collide_tile_VTS))"
handoff_netlist_views_abacus_lbm = HANDOFF_LEFS="$(call kit_lef,$(abacus_lbm_VTS)) $(abacus_lbm_MACRO_LEF) $(HANDOFF)/collide_tile/collide_tile.lef" \
	HANDOFF_LIBERTY="$(call kit_liberty,SS,$(abacus_lbm_VTS)) $(HANDOFF)/collide_tile/collide_tile_ss.lib $(abacus_lbm_MACRO_LIB)"

# Run one readback session: $(1) its name, $(2) the command. Every session runs,
# and one that ends without its verdict is a miss.
define handoff_session
	@log=$(HANDOFF_CHECK)/$(1).log; echo "Reading back $(1), log $$log"; \
	$(2) > $$log 2>&1; code=$$?; \
	grep -E "^(readback: |check )" $$log; \
	if [ $$code -ne 0 ]; then \
		grep -q "^check .* miss " $$log || { tail -3 $$log; echo "check handoff_$(1) miss session ended with $$code, see $$log"; }; \
		echo $(1) >> $(HANDOFF_CHECK)/failed; \
	fi
endef

handoff-check: $(HANDOFF)/manifest.toml | $(foreach corner,SS FF,$(call kit_liberty,$(corner),LVT SLVT))
	@rm -rf $(HANDOFF_CHECK)
	@mkdir -p $(HANDOFF_CHECK)
	$(call handoff_session,collide_tile_gds,HANDOFF_LEVEL=collide_tile HANDOFF_VIEWS=$(HANDOFF)/collide_tile \
		timeout 600 $(STREAM) scripts/handoff_gds.py)
	$(call handoff_session,abacus_lbm_gds,HANDOFF_LEVEL=abacus_lbm HANDOFF_VIEWS=$(HANDOFF)/abacus_lbm HANDOFF_BLOCK=collide_tile \
		timeout 600 $(STREAM) scripts/handoff_gds.py)
	$(call handoff_session,collide_tile_netlist,$(HANDOFF_CHECK_ENV) HANDOFF_LEVEL=collide_tile HANDOFF_VIEWS=$(HANDOFF)/collide_tile \
		$(handoff_netlist_views_collide_tile) timeout 600 env $(VIEWER) scripts/handoff_netlist.tcl)
	$(call handoff_session,abacus_lbm_netlist,$(HANDOFF_CHECK_ENV) HANDOFF_LEVEL=abacus_lbm HANDOFF_VIEWS=$(HANDOFF)/abacus_lbm \
		$(handoff_netlist_views_abacus_lbm) timeout 600 env $(VIEWER) scripts/handoff_netlist.tcl)
	$(call handoff_session,collide_tile_abstract,$(HANDOFF_CHECK_ENV) HANDOFF_LEVEL=collide_tile HANDOFF_VIEWS=$(HANDOFF)/collide_tile \
		HANDOFF_ABSTRACT=$(abacus_lbm_TILE_VIEWS)/collide_tile.lef timeout 600 env $(VIEWER) scripts/handoff_readback.tcl)
	$(call handoff_session,abacus_lbm_ss,$(HANDOFF_CHECK_ENV) HANDOFF_LEVEL=abacus_lbm HANDOFF_VIEWS=$(HANDOFF)/abacus_lbm \
		HANDOFF_CORNER=SS DRIVER_LIBERTY=$(call handoff_driver,SS) HANDOFF_PORT_FIGURES=$(HANDOFF_WORK)/abacus_lbm_ss_ports.txt \
		timeout 600 env $(VIEWER) scripts/handoff_readback.tcl)
	$(call handoff_session,abacus_lbm_ff,$(HANDOFF_CHECK_ENV) HANDOFF_LEVEL=abacus_lbm HANDOFF_VIEWS=$(HANDOFF)/abacus_lbm \
		HANDOFF_CORNER=FF DRIVER_LIBERTY=$(call handoff_driver,FF) HANDOFF_PORT_FIGURES=$(HANDOFF_WORK)/abacus_lbm_ff_ports.txt \
		timeout 600 env $(VIEWER) scripts/handoff_readback.tcl)
	@if [ -s $(HANDOFF_CHECK)/failed ]; then echo "readback misses in: $$(tr '\n' ' ' < $(HANDOFF_CHECK)/failed)"; exit 1; fi
	@echo "readback: every view read back without a miss"

# Fault runs
# Each check reads a copy of the views with one fault put in, and must fail on
# it with a miss that names the fault. The copies link the good views.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
HANDOFF_FAULT_NAMES := empty_view corner_header lost_pin lost_ground moved_bus_pin pin_off_edge changed_abstract extra_port \
	slow_fast_view tight_budget lost_net lost_supply changed_block renamed_top
# Input budget of the read stream in the top's constraints, which tight_budget raises
HANDOFF_STREAM_BUDGET ?= 377

define handoff_fault
	@echo "=== fault $(1)"
	@$(3) > $(HANDOFF_FAULTS)/$(1).log 2>&1; code=$$?; \
	grep -E "MISS|^check .* miss " $(HANDOFF_FAULTS)/$(1).log | cut -c1-300 | head -4; \
	if [ $$code -ne 0 ] && grep -Eq '$(2)' $(HANDOFF_FAULTS)/$(1).log; then \
		echo "caught  $(1): exit $$code" | tee -a $(HANDOFF_FAULTS)/results.txt; \
	else \
		echo "missed  $(1): exit $$code, no line matches '$(2)'" | tee -a $(HANDOFF_FAULTS)/results.txt; \
	fi
endef

# Views that the faults replace in their copies, and where a fault's view goes
HANDOFF_FAULT_VIEWS := empty_view/abacus_lbm/abacus_lbm_ff.lib corner_header/abacus_lbm/abacus_lbm_ff.lib \
	lost_pin/abacus_lbm/abacus_lbm.lef lost_ground/abacus_lbm/abacus_lbm.lef moved_bus_pin/abacus_lbm/abacus_lbm.lef pin_off_edge/abacus_lbm/abacus_lbm.lef \
	changed_abstract/collide_tile/collide_tile.lef extra_port/abacus_lbm/abacus_lbm.v slow_fast_view/abacus_lbm/abacus_lbm_ff.lib \
	tight_budget/abacus_lbm/abacus_lbm_func.sdc lost_net/abacus_lbm/abacus_lbm.spef lost_supply/abacus_lbm/abacus_lbm_pg.v \
	changed_block/collide_tile/collide_tile.gds renamed_top/collide_tile/collide_tile.gds
handoff_fault_view = $(HANDOFF_FAULTS)/$(1)/$(2)/$(3)
handoff_fault_source = $(HANDOFF)/$(1)/$(2)

# Readback of a fault's copy: $(1) fault, $(2) level, $(3) corner or nothing
handoff_fault_readback = $(HANDOFF_CHECK_ENV) HANDOFF_WORK=$(HANDOFF_FAULTS)/$(1)_work HANDOFF_LEVEL=$(2) \
	HANDOFF_VIEWS=$(HANDOFF_FAULTS)/$(1)/$(2) HANDOFF_CORNER=$(3) DRIVER_LIBERTY=$(call handoff_driver,$(3)) \
	HANDOFF_PORT_FIGURES=$(HANDOFF_WORK)/$(2)_$(subst S,s,$(subst F,f,$(3)))_ports.txt \
	timeout 600 env $(VIEWER) scripts/handoff_readback.tcl

.PHONY: handoff-faults
handoff-faults: $(HANDOFF)/manifest.toml | $(foreach corner,SS FF,$(call kit_liberty,$(corner),LVT SLVT))
	@rm -rf $(HANDOFF_FAULTS)
	@for fault in $(HANDOFF_FAULT_NAMES); do \
		for level in $(HANDOFF_LEVELS); do \
			mkdir -p $(HANDOFF_FAULTS)/$$fault/$$level; \
			ln -s $(abspath $(HANDOFF))/$$level/* $(HANDOFF_FAULTS)/$$fault/$$level/; \
		done; \
	done

	@# Unlink the views that the faults replace, so that no good view is written
	@rm $(addprefix $(HANDOFF_FAULTS)/,$(HANDOFF_FAULT_VIEWS))

	@echo "Making the bad views in $(HANDOFF_FAULTS)"
	@# Empty the top's fast view
	@touch $(call handoff_fault_view,empty_view,abacus_lbm,abacus_lbm_ff.lib)
	@# Name the slow corner in the header of the top's fast view
	@sed 's/, corner FF (/, corner SS (/' $(call handoff_fault_source,abacus_lbm,abacus_lbm_ff.lib) \
		> $(call handoff_fault_view,corner_header,abacus_lbm,abacus_lbm_ff.lib)
	@# Drop the pin result_bus_in[100] from the top's abstract
	@perl -0pe 's/^  PIN result_bus_in\[100\]\n.*?^  END result_bus_in\[100\]\n//ms' $(call handoff_fault_source,abacus_lbm,abacus_lbm.lef) \
		> $(call handoff_fault_view,lost_pin,abacus_lbm,abacus_lbm.lef)
	@# Drop the ground pin from the top's abstract
	@perl -0pe 's/^  PIN VSS\n.*?^  END VSS\n//ms' $(call handoff_fault_source,abacus_lbm,abacus_lbm.lef) \
		> $(call handoff_fault_view,lost_ground,abacus_lbm,abacus_lbm.lef)
	@# Raise the top's east pin result_bus_out[100] by one M4 track
	@perl -pe 'if (/^  PIN result_bus_out\[100\]$$/) { $$pin = 1 } if ($$pin && s/RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT  %s %.3f %s %.3f", $$1, $$2 + 0.096, $$3, $$4 + 0.096)/e) { $$pin = 0 }' \
		$(call handoff_fault_source,abacus_lbm,abacus_lbm.lef) > $(call handoff_fault_view,moved_bus_pin,abacus_lbm,abacus_lbm.lef)
	@# Lift the top's pin scan_in[0] 1 um off the south edge
	@perl -pe 'if (/^  PIN scan_in\[0\]$$/) { $$pin = 1 } if ($$pin && s/RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT  %s %.3f %s %.3f", $$1, $$2 + 1, $$3, $$4 + 1)/e) { $$pin = 0 }' \
		$(call handoff_fault_source,abacus_lbm,abacus_lbm.lef) > $(call handoff_fault_view,pin_off_edge,abacus_lbm,abacus_lbm.lef)
	@# Move the tile's pin cfg_omega[0] one M5 track along the south edge
	@perl -pe 'if (/^  PIN cfg_omega\[0\]$$/) { $$pin = 1 } if ($$pin && s/RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)/sprintf("RECT  %.3f %s %.3f %s", $$1 + 0.048, $$2, $$3 + 0.048, $$4)/e) { $$pin = 0 }' \
		$(call handoff_fault_source,collide_tile,collide_tile.lef) > $(call handoff_fault_view,changed_abstract,collide_tile,collide_tile.lef)
	@# Declare a port in the top's netlist that no view has
	@sed 's/^ input ahb_ready;$$/ input ahb_ready;\n input extra_port;/' $(call handoff_fault_source,abacus_lbm,abacus_lbm.v) \
		> $(call handoff_fault_view,extra_port,abacus_lbm,abacus_lbm.v)
	@# Give the fast view the slow corner's delays under the fast corner's names,
	@# as a session with several corners loaded would
	@sed -e 's/^library (abacus_lbm_ss)/library (abacus_lbm_ff)/' -e 's/, corner SS (/, corner FF (/' \
		$(call handoff_fault_source,abacus_lbm,abacus_lbm_ss.lib) > $(call handoff_fault_view,slow_fast_view,abacus_lbm,abacus_lbm_ff.lib)
	@# Ask 900 ps of the cycle for the read stream's inputs
	@sed 's/-max $(HANDOFF_STREAM_BUDGET) $$stream_inputs/-max 900 $$stream_inputs/' $(call handoff_fault_source,abacus_lbm,abacus_lbm_func.sdc) \
		> $(call handoff_fault_view,tight_budget,abacus_lbm,abacus_lbm_func.sdc)
	@# Drop the first net of the top's parasitics
	@perl -0pe 's/^\*D_NET .*?^\*END\n//ms' $(call handoff_fault_source,abacus_lbm,abacus_lbm.spef) \
		> $(call handoff_fault_view,lost_net,abacus_lbm,abacus_lbm.spef)
	@# Take one instance of the top's supply netlist off VDD
	@perl -0pe 's/\.VDD\(VDD\),\n\s*//' $(call handoff_fault_source,abacus_lbm,abacus_lbm_pg.v) \
		> $(call handoff_fault_view,lost_supply,abacus_lbm,abacus_lbm_pg.v)
	@# Clear the tile's own M2 shapes in its GDS, and rename its top cell in another
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.cell("collide_tile").shapes(layout.layer(20, 0)).clear(); layout.write(sys.argv[2])' \
		$(call handoff_fault_source,collide_tile,collide_tile.gds) $(call handoff_fault_view,changed_block,collide_tile,collide_tile.gds)
	@python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		layout.cell("collide_tile").name = "collide_tile_renamed"; layout.write(sys.argv[2])' \
		$(call handoff_fault_source,collide_tile,collide_tile.gds) $(call handoff_fault_view,renamed_top,collide_tile,collide_tile.gds)
	@for view in $(HANDOFF_FAULT_VIEWS); do test -f $(HANDOFF_FAULTS)/$$view -a ! -L $(HANDOFF_FAULTS)/$$view || exit 1; done
	@echo "Bad views made"

	$(call handoff_fault,empty_view,abacus_lbm/abacus_lbm_ff.lib: empty,\
		python3 scripts/handoff_manifest.py --handoff $(HANDOFF_FAULTS)/empty_view --work $(HANDOFF_WORK) --build $(HANDOFF_LAYOUTS) \
			--run fault --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --feed-points abacus_lbm)
	$(call handoff_fault,corner_header,abacus_lbm/abacus_lbm_ff.lib: header comment does not name corner FF,\
		python3 scripts/handoff_manifest.py --handoff $(HANDOFF_FAULTS)/corner_header --work $(HANDOFF_WORK) --build $(HANDOFF_LAYOUTS) \
			--run fault --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --feed-points abacus_lbm)
	$(call handoff_fault,lost_pin,^check handoff_abacus_lbm_lef_pins miss .* 1 missing \(result_bus_in\[100\]\),\
		$(call handoff_fault_readback,lost_pin,abacus_lbm,))
	$(call handoff_fault,lost_ground,^check handoff_abacus_lbm_lef_supply miss .*VSS missing,\
		$(call handoff_fault_readback,lost_ground,abacus_lbm,))
	$(call handoff_fault,moved_bus_pin,^check handoff_abacus_lbm_lef_bus_offsets miss .* 1 at another height \(result_bus_in\[100\]\),\
		$(call handoff_fault_readback,moved_bus_pin,abacus_lbm,))
	$(call handoff_fault,pin_off_edge,^check handoff_abacus_lbm_lef_sides miss .* 1 off their edge \(scan_in\[0\] inside\),\
		$(call handoff_fault_readback,pin_off_edge,abacus_lbm,))
	$(call handoff_fault,changed_abstract,^check handoff_collide_tile_lef_abstract miss,\
		$(HANDOFF_CHECK_ENV) HANDOFF_WORK=$(HANDOFF_FAULTS)/changed_abstract_work HANDOFF_LEVEL=collide_tile \
			HANDOFF_VIEWS=$(HANDOFF_FAULTS)/changed_abstract/collide_tile HANDOFF_ABSTRACT=$(abacus_lbm_TILE_VIEWS)/collide_tile.lef \
			timeout 600 env $(VIEWER) scripts/handoff_readback.tcl)
	$(call handoff_fault,extra_port,^check handoff_abacus_lbm_ss_pins miss .* 1 unmatched \(extra_port\),\
		$(call handoff_fault_readback,extra_port,abacus_lbm,SS))
	$(call handoff_fault,slow_fast_view,^check handoff_abacus_lbm_ff_model miss .* [1-9][0-9]* over $(HANDOFF_TOLERANCE) ps below the layout,\
		$(call handoff_fault_readback,slow_fast_view,abacus_lbm,FF))
	$(call handoff_fault,tight_budget,^check handoff_abacus_lbm_ss_streams miss setup -,\
		$(call handoff_fault_readback,tight_budget,abacus_lbm,SS))
	$(call handoff_fault,lost_net,^check handoff_abacus_lbm_spef miss .* and 1 do,\
		$(HANDOFF_CHECK_ENV) HANDOFF_WORK=$(HANDOFF_FAULTS)/lost_net_work HANDOFF_LEVEL=abacus_lbm HANDOFF_VIEWS=$(HANDOFF_FAULTS)/lost_net/abacus_lbm \
			$(handoff_netlist_views_abacus_lbm) timeout 600 env $(VIEWER) scripts/handoff_netlist.tcl)
	$(call handoff_fault,lost_supply,^check handoff_abacus_lbm_supplies miss,\
		$(HANDOFF_CHECK_ENV) HANDOFF_WORK=$(HANDOFF_FAULTS)/lost_supply_work HANDOFF_LEVEL=abacus_lbm HANDOFF_VIEWS=$(HANDOFF_FAULTS)/lost_supply/abacus_lbm \
			$(handoff_netlist_views_abacus_lbm) timeout 600 env $(VIEWER) scripts/handoff_netlist.tcl)
	$(call handoff_fault,changed_block,^check handoff_abacus_lbm_gds_collide_tile miss,\
		HANDOFF_LEVEL=abacus_lbm HANDOFF_VIEWS=$(HANDOFF_FAULTS)/changed_block/abacus_lbm HANDOFF_BLOCK=collide_tile \
			timeout 600 $(STREAM) scripts/handoff_gds.py)
	$(call handoff_fault,renamed_top,^check handoff_collide_tile_gds_top miss,\
		HANDOFF_LEVEL=collide_tile HANDOFF_VIEWS=$(HANDOFF_FAULTS)/renamed_top/collide_tile timeout 600 $(STREAM) scripts/handoff_gds.py)

	@echo "=== fault summary"
	@cat $(HANDOFF_FAULTS)/results.txt
	@caught=$$(grep -c '^caught' $(HANDOFF_FAULTS)/results.txt); missed=$$(grep -c '^missed' $(HANDOFF_FAULTS)/results.txt); \
	echo "$$caught passed, $$missed failed"; \
	[ $$caught -eq $(words $(HANDOFF_FAULT_NAMES)) ] && [ $$missed -eq 0 ]

# The spare map's readback on a copy that names another master for the NAND2
# gates, which must fail
handoff-spare-map-fault: $(HANDOFF)/spare_map.rst
	@rm -rf $(HANDOFF_FAULTS)_spare_map
	@mkdir -p $(HANDOFF_FAULTS)_spare_map
	sed 's/``NAND2xp33_ASAP7_75t_L``/``NAND2x1_ASAP7_75t_L``/' $< > $(HANDOFF_FAULTS)_spare_map/spare_map.rst
	! cmp -s $< $(HANDOFF_FAULTS)_spare_map/spare_map.rst
	! python3 -c 'import sys; sys.path.insert(0, "scripts"); import handoff_manifest; \
		print(handoff_manifest.check_spare_map(sys.argv[1], sys.argv[2], sys.argv[3:]))' \
		$(HANDOFF_FAULTS)_spare_map/spare_map.rst $(HANDOFF) $(HANDOFF_LEVELS) > $(HANDOFF_FAULTS)_spare_map/check.log 2>&1
	grep "is NAND2xp33_ASAP7_75t_L in the netlist, NAND2x1_ASAP7_75t_L in the map" $(HANDOFF_FAULTS)_spare_map/check.log

.PHONY: handoff-spare-map-fault
