# Simulation checks of the final netlists and the RTL

SCAN_SHIFT_WORK ?= $(OWN_CHECKS)/scan_shift
FOUR_STATE_WORK ?= $(OWN_CHECKS)
SIMULATION_FAULTS := $(OWN_CHECKS)/simulation_faults

.PHONY: simulation-check-faults

# Shift a pattern through every chain of the final netlists
scan-shift-tile: | $(OWN_LIBERTY)
	SIMULATE_NETLIST='$(call SIMULATE_NETLIST,{files},{top})' python3 scripts/scan_shift_sim.py --key tile_scan_shift \
		--netlist $(TILE_FINAL_NETLIST) --top collide_tile --model tests/sim/asap7_icg_model.sv \
		--liberty $(KIT_LIB) --work $(SCAN_SHIFT_WORK)/collide_tile

scan-shift-top: | $(OWN_LIBERTY)
	SIMULATE_NETLIST='$(call SIMULATE_NETLIST,{files},{top})' python3 scripts/scan_shift_sim.py --key top_scan_shift \
		--netlist $(TOP_FINAL_NETLIST) --top abacus_lbm --block collide_tile=$(TILE_FINAL_NETLIST) \
		--model tests/sim/asap7_icg_model.sv --model rtl/macro/fakeregfile_128x64.sv \
		--liberty $(KIT_LIB) --work $(SCAN_SHIFT_WORK)/abacus_lbm

# Simulate the top in four states from an unknown start, after both resets at
# their minimum length: the RTL, and the final netlists with their cells' models
FOUR_STATE_RTL = $(FOUR_STATE_RTL_DIR)/lbm_pkg.sv \
	$(patsubst rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(sort $(filter-out rtl/lbm_pkg.sv,$(collide_tile_RTL) $(abacus_lbm_RTL))))
FOUR_STATE_BENCH = rtl/macro/fakeregfile_128x64.sv tests/sim/asap7_icg_model.sv tests/four_state/four_state_tb.sv
FOUR_STATE_GATES = $(FOUR_STATE_WORK)/four_state_gates/cell_models.v rtl/lbm_pkg.sv $(TILE_FINAL_NETLIST) $(TOP_FINAL_NETLIST)

# One four-state run: $(1) key, $(2) folder, $(3) files, $(4) simulator command
define four_state_run
	@mkdir -p $(2)
	@printf '%s\n' $(3) > $(2)/files.f
	@echo "Simulating in four states, log $(2)/simulation.log"
	@start=$$(date +%s); \
	$(call $(4),$(2)/files.f,four_state_tb) > $(2)/simulation.log 2>&1; \
	status=$$?; \
	echo "Simulation ended with $$status after $$(( $$(date +%s) - start )) s"; \
	grep -E "^four-state:|unknown at|FOUR-STATE" $(2)/simulation.log | head -40; \
	if [ $$status -eq 0 ] && grep -qx "FOUR-STATE PASS" $(2)/simulation.log \
		&& ! grep -q "FOUR-STATE FAIL" $(2)/simulation.log; then \
		echo "check $(1) pass every judged output known after both resets"; \
	else \
		echo "check $(1) miss the four-state run failed (exit $$status)"; exit 1; \
	fi
endef

four-state:
	$(call four_state_run,four_state,$(FOUR_STATE_WORK)/four_state,$(FOUR_STATE_RTL) $(FOUR_STATE_BENCH),SIMULATE)

four-state-gates: | $(OWN_LIBERTY)
	python3 scripts/cell_models.py --liberty $(KIT_LIB) --netlist $(TILE_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) \
		--output $(FOUR_STATE_WORK)/four_state_gates/cell_models.v
	$(call four_state_run,four_state_gates,$(FOUR_STATE_WORK)/four_state_gates,$(FOUR_STATE_GATES) $(FOUR_STATE_BENCH),SIMULATE_NETLIST)

# One fault run: $(1) fault, $(2) the check's target and inputs, $(3) a pattern
# that the check's output must hold. A fault counts as caught only if the check
# fails and names it, since the good netlist may fail the same check already.
define simulation_fault_run
	@echo "Fault $(1): running $(firstword $(2)), log $(SIMULATION_FAULTS)/$(1)/check.log"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(2) > $(SIMULATION_FAULTS)/$(1)/check.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "^check |MISS|first unknown" $(SIMULATION_FAULTS)/$(1)/check.log | head -6 | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -Eq '$(3)' $(SIMULATION_FAULTS)/$(1)/check.log; then \
		echo "fault $(1) caught: $(firstword $(2)) failed with $$status after $$seconds s" | tee $(SIMULATION_FAULTS)/$(1)/verdict.txt; \
	else \
		echo "fault $(1) missed: $(firstword $(2)) exited $$status after $$seconds s without naming it" | tee $(SIMULATION_FAULTS)/$(1)/verdict.txt; \
	fi
endef

# Faulted inputs and the checks that must fail on them
SIMULATION_SCAN_FAULT = python3 scripts/scan_shift_sim.py --key scan_fault --liberty $(KIT_LIB)
SIMULATION_FAULT_TILE = --netlist $(TILE_FINAL_NETLIST) --top collide_tile
SIMULATION_FAULT_TOP = --netlist $(TOP_FINAL_NETLIST) --top abacus_lbm --block collide_tile=$(TILE_FINAL_NETLIST)
SIMULATION_FAULT_scan_cut = scan-shift-tile TILE_FINAL_NETLIST=$(SIMULATION_FAULTS)/scan_cut/collide_tile_6_final.v \
	SCAN_SHIFT_WORK=$(SIMULATION_FAULTS)/scan_cut
SIMULATION_FAULT_scan_swap = scan-shift-tile TILE_FINAL_NETLIST=$(SIMULATION_FAULTS)/scan_swap/collide_tile_6_final.v \
	SCAN_SHIFT_WORK=$(SIMULATION_FAULTS)/scan_swap
SIMULATION_FAULT_scan_enable = scan-shift-tile TILE_FINAL_NETLIST=$(SIMULATION_FAULTS)/scan_enable/collide_tile_6_final.v \
	SCAN_SHIFT_WORK=$(SIMULATION_FAULTS)/scan_enable
SIMULATION_FAULT_scan_top_swap = scan-shift-top TOP_FINAL_NETLIST=$(SIMULATION_FAULTS)/scan_top_swap/abacus_lbm_6_final.v \
	TILE_FINAL_NETLIST=$(TILE_FINAL_NETLIST) SCAN_SHIFT_WORK=$(SIMULATION_FAULTS)/scan_top_swap
SIMULATION_FAULT_scan_top_head = scan-shift-top TOP_FINAL_NETLIST=$(SIMULATION_FAULTS)/scan_top_head/abacus_lbm_6_final.v \
	TILE_FINAL_NETLIST=$(TILE_FINAL_NETLIST) SCAN_SHIFT_WORK=$(SIMULATION_FAULTS)/scan_top_head
SIMULATION_FAULT_four_state_rtl = four-state FOUR_STATE_RTL_DIR=$(SIMULATION_FAULTS)/four_state_rtl/rtl \
	FOUR_STATE_WORK=$(SIMULATION_FAULTS)/four_state_rtl
SIMULATION_FAULT_four_state_gates = four-state-gates TOP_FINAL_NETLIST=$(SIMULATION_FAULTS)/four_state_gates/abacus_lbm_6_final.v \
	TILE_FINAL_NETLIST=$(TILE_FINAL_NETLIST) FOUR_STATE_WORK=$(SIMULATION_FAULTS)/four_state_gates
SIMULATION_FAULT_NAMES := scan_cut scan_swap scan_enable scan_top_swap scan_top_head four_state_rtl four_state_gates

# See each check fail once on a faulted copy of a good input
simulation-check-faults: | $(OWN_LIBERTY)
	@rm -rf $(SIMULATION_FAULTS)
	@mkdir -p $(addprefix $(SIMULATION_FAULTS)/,$(SIMULATION_FAULT_NAMES))
# Cut a tile chain, swap two of its scan inputs, tie one scan enable low
	$(SIMULATION_SCAN_FAULT) $(SIMULATION_FAULT_TILE) --work $(SIMULATION_FAULTS)/scan_cut --inject cut \
		--inject-output $(SIMULATION_FAULTS)/scan_cut/collide_tile_6_final.v | tail -1
	$(call simulation_fault_run,scan_cut,$(SIMULATION_FAULT_scan_cut),MISS  collide_tile chain 3: net .* reaches nothing)
	$(SIMULATION_SCAN_FAULT) $(SIMULATION_FAULT_TILE) --work $(SIMULATION_FAULTS)/scan_swap --inject swap \
		--inject-output $(SIMULATION_FAULTS)/scan_swap/collide_tile_6_final.v | tail -1
	$(call simulation_fault_run,scan_swap,$(SIMULATION_FAULT_scan_swap),MISS  chain 2 ends at scan_out\[5\])
	$(SIMULATION_SCAN_FAULT) $(SIMULATION_FAULT_TILE) --work $(SIMULATION_FAULTS)/scan_enable --inject enable \
		--inject-output $(SIMULATION_FAULTS)/scan_enable/collide_tile_6_final.v | tail -1
	$(call simulation_fault_run,scan_enable,$(SIMULATION_FAULT_scan_enable),MISS  chain 6: [0-9]+ of [0-9]+ bits wrong)
# Swap two scan inputs among the top's own flops
	$(SIMULATION_SCAN_FAULT) $(SIMULATION_FAULT_TOP) --work $(SIMULATION_FAULTS)/scan_top_swap --inject swap \
		--inject-output $(SIMULATION_FAULTS)/scan_top_swap/abacus_lbm_6_final.v | tail -1
	$(call simulation_fault_run,scan_top_swap,$(SIMULATION_FAULT_scan_top_swap),MISS  chain 2 ends at scan_out\[5\])
# Start a top chain on its fabric segment, which keeps every chain whole
	$(SIMULATION_SCAN_FAULT) $(SIMULATION_FAULT_TOP) --work $(SIMULATION_FAULTS)/scan_top_head --inject head \
		--inject-output $(SIMULATION_FAULTS)/scan_top_head/abacus_lbm_6_final.v | tail -1
	$(call simulation_fault_run,scan_top_head,$(SIMULATION_FAULT_scan_top_head),MISS  chain [0-9]+ starts on .* clocked by fabric_clk)
# Leave the read stream's ready undriven in a copy of the RTL
	cp -r rtl $(SIMULATION_FAULTS)/four_state_rtl/rtl
	sed -i '/^ *assign s_axis_tready = ready;$$/d' $(SIMULATION_FAULTS)/four_state_rtl/rtl/input_feeder.sv
	! cmp -s rtl/input_feeder.sv $(SIMULATION_FAULTS)/four_state_rtl/rtl/input_feeder.sv
	$(call simulation_fault_run,four_state_rtl,$(SIMULATION_FAULT_four_state_rtl),s_axis_tready first unknown)
# Open the net from the HRESP driver to its port in a copy of the top netlist
	sed -E 's/\.([A-Z]+)\(ahb_resp\)\)/.\1(ahb_resp_open))/' $(TOP_FINAL_NETLIST) \
		> $(SIMULATION_FAULTS)/four_state_gates/abacus_lbm_6_final.v
	test $$(grep -c 'ahb_resp_open' $(SIMULATION_FAULTS)/four_state_gates/abacus_lbm_6_final.v) -eq 1
	$(call simulation_fault_run,four_state_gates,$(SIMULATION_FAULT_four_state_gates),ahb_resp first unknown)
# Pass only if every fault was caught
	@caught=$$(cat $(SIMULATION_FAULTS)/*/verdict.txt | grep -c " caught: "); \
	if [ $$caught -eq $(words $(SIMULATION_FAULT_NAMES)) ]; then \
		echo "check simulation_faults pass $$caught of $(words $(SIMULATION_FAULT_NAMES)) faults caught"; \
	else \
		echo "check simulation_faults miss $$caught of $(words $(SIMULATION_FAULT_NAMES)) faults caught"; exit 1; \
	fi

# Run every run of the top's bench under the probe of the run-progress
# handshake, on the RTL; the probe reads names that only the RTL keeps
PROBE_WORK ?= $(OWN_CHECKS)/probe
PROBE_SRC ?= .
PROBE_RUNS ?=
progress-probe:
	@rm -rf $(PROBE_WORK)
	@mkdir -p $(PROBE_WORK)
	python3 -c "import json; d = json.load(open('$(PROBE_SRC)/design.json')); \
		print('\n'.join(['$(PROBE_SRC)/rtl/macro/fakeregfile_128x64.sv', 'tests/sim/asap7_icg_model.sv'] \
		+ ['$(PROBE_SRC)/' + f for f in d['files'] + d['bench']['files']] \
		+ ['$(PROBE_SRC)/tb/abacus_lbm_progress_tb.sv']))" > $(PROBE_WORK)/files.f
	$(if $(PROBE_RUNS),printf '%s\n' $(PROBE_RUNS),python3 -c "import json; print('\n'.join(json.load(open('$(PROBE_SRC)/design.json'))['bench']['plusargs']))") \
		> $(PROBE_WORK)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/^+test=//'); \
		$(call SIMULATE,$(PROBE_WORK)/files.f,abacus_lbm_progress_tb) $$run > "$(PROBE_WORK)/$$name.log" 2>&1; \
		if grep -qx "BENCH PASS" "$(PROBE_WORK)/$$name.log" && ! grep -q "BENCH FAIL" "$(PROBE_WORK)/$$name.log"; then \
			passed=$$((passed + 1)); echo "pass  $$name"; \
		else \
			failed=$$((failed + 1)); echo "MISS  $$name: see $(PROBE_WORK)/$$name.log"; \
		fi; \
	done < $(PROBE_WORK)/runs.txt; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then echo "check progress_probe pass $$passed runs under the probe"; \
	else echo "check progress_probe miss $$failed of $$((passed + failed)) runs under the probe failed"; exit 1; fi

# The probe on a copy whose core loads its held word in every cycle, which
# must fail
PROBE_FAULT = $(OWN_CHECKS)/probe_fault
progress-probe-fault:
	rm -rf $(PROBE_FAULT)
	mkdir -p $(PROBE_FAULT)/src
	cp -r design.json rtl tb model $(PROBE_FAULT)/src/
	sed -i 's/^    if (progress_request_sync != progress_acknowledge) begin$$/    if (1'"'"'b1) begin/' $(PROBE_FAULT)/src/rtl/run_control.sv
	! cmp -s rtl/run_control.sv $(PROBE_FAULT)/src/rtl/run_control.sv
	! $(MAKE) --no-print-directory progress-probe PROBE_SRC=$(PROBE_FAULT)/src \
		PROBE_WORK=$(PROBE_FAULT)/work PROBE_RUNS=+test=core_reset,handshake_reset \
		> $(PROBE_FAULT)/check.log 2>&1
	grep "check progress_probe miss 1 of 1 runs" $(PROBE_FAULT)/check.log
	grep -m3 "BENCH FAIL" $(PROBE_FAULT)/work/*.log

.PHONY: progress-probe progress-probe-fault
