# Simulations of the metal-only change (release 1.5)

METAL_SIM_SRC ?= $(metal_SRC)
METAL_SIM_WORK ?= $(metal_DIR)/sim

# Short tests of the patched bench: the writes to the read-only registers and
# the register checks that changed with them
METAL_SHORT_TESTS ?= read_only illegal_config fabric_reset ahb_reset_release

# Write the file list of a patched copy: $(1) the copy, $(2) files of the copy
# after the bench's, $(3) the list. The copy's design.json names its files under
# $(metal_SRC), so the prefix is taken off and the copy's own put on, which
# lets a faulted copy of the whole folder run as it is.
define metal_file_list
	python3 -c "import json, sys; source = sys.argv[1]; d = json.load(open(source + '/design.json')); \
		files = ['rtl/macro/fakeregfile_128x64.sv', 'tests/sim/asap7_icg_model.sv'] \
		+ [f.removeprefix('$(metal_SRC)/') for f in d['files'] + d['bench']['files']] + sys.argv[2:]; \
		print('\n'.join(source + '/' + f for f in files))" $(1) $(2) > $(3)
endef

# Simulate each plusarg entry of $(2)/runs.txt with top $(3) and report check $(1)
define metal_sim_runs
	@passed=0; failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/^+test=//'); \
		log=$(2)/$$name.log; \
		start=$$(date +%s); \
		$(call SIMULATE,$(2)/files.f,$(3)) $$run > "$$log" 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		if [ $$status -eq 0 ] && grep -qx "BENCH PASS" "$$log" && ! grep -q "BENCH FAIL" "$$log"; then \
			passed=$$((passed + 1)); echo "pass  $$name ($$seconds s)"; \
		else \
			failed=$$((failed + 1)); \
			echo "MISS  $$name: $$(grep -m1 'BENCH FAIL' "$$log" | cut -c1-160) (exit $$status, see $$log)"; \
		fi; \
	done < $(2)/runs.txt; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then echo "check $(1) pass $$passed runs"; \
	else echo "check $(1) miss $$failed of $$((passed + failed)) runs failed"; exit 1; fi
endef

.PHONY: metal-bench-short metal-probe metal-sim-faults

# Short tests of the patched bench on the patched RTL
metal-bench-short: $(metal_SRC)/design.json
	@rm -rf $(METAL_SIM_WORK)/bench_short
	@mkdir -p $(METAL_SIM_WORK)/bench_short
	@$(call metal_file_list,$(METAL_SIM_SRC),,$(METAL_SIM_WORK)/bench_short/files.f)
	@printf '+test=%s\n' $(METAL_SHORT_TESTS) > $(METAL_SIM_WORK)/bench_short/runs.txt
	@echo "Simulating $(words $(METAL_SHORT_TESTS)) short tests of $(METAL_SIM_SRC), logs in $(METAL_SIM_WORK)/bench_short"
	$(call metal_sim_runs,metal_bench_short,$(METAL_SIM_WORK)/bench_short,abacus_lbm_tb)

# Every run of the patched sign-off bench under the run-progress probe, which
# reads names inside the patched RTL
METAL_PROBE_RUNS ?=
metal-probe: $(metal_SRC)/design.json
	@rm -rf $(METAL_SIM_WORK)/probe
	@mkdir -p $(METAL_SIM_WORK)/probe
	@$(call metal_file_list,$(METAL_SIM_SRC),tb/abacus_lbm_progress_tb.sv,$(METAL_SIM_WORK)/probe/files.f)
	@$(if $(METAL_PROBE_RUNS),printf '%s\n' $(METAL_PROBE_RUNS),python3 -c "import json; \
		print('\n'.join(json.load(open('$(METAL_SIM_SRC)/design.json'))['bench']['plusargs']))") \
		> $(METAL_SIM_WORK)/probe/runs.txt
	@echo "Simulating $$(wc -l < $(METAL_SIM_WORK)/probe/runs.txt) runs of $(METAL_SIM_SRC) under the probe, logs in $(METAL_SIM_WORK)/probe"
	$(call metal_sim_runs,metal_probe,$(METAL_SIM_WORK)/probe,abacus_lbm_progress_tb)

# See both checks fail once, each on a faulted copy of the patched sources
METAL_SIM_FAULTS := $(METAL_SIM_WORK)/faults
metal-sim-faults: $(metal_SRC)/design.json
	rm -rf $(METAL_SIM_FAULTS)
	mkdir -p $(METAL_SIM_FAULTS)/refused $(METAL_SIM_FAULTS)/held_word
# Refuse word writes to STATUS, DEPTH and PROGRESS again, as release 1.4 did
	cp -r $(metal_SRC) $(METAL_SIM_FAULTS)/refused/src
	sed -i 's/^\(  assign address_refused = (ahb_size != 3.d2) || !address_mapped\);$$/\1 || (ahb_write \&\& (address_index == INDEX_STATUS || address_index == INDEX_DEPTH || address_index == INDEX_PROGRESS));/' \
		$(METAL_SIM_FAULTS)/refused/src/rtl/config_registers.sv
	! cmp -s $(metal_SRC)/rtl/config_registers.sv $(METAL_SIM_FAULTS)/refused/src/rtl/config_registers.sv
	! $(MAKE) --no-print-directory metal-bench-short METAL_SIM_SRC=$(METAL_SIM_FAULTS)/refused/src \
		METAL_SIM_WORK=$(METAL_SIM_FAULTS)/refused/work > $(METAL_SIM_FAULTS)/refused/check.log 2>&1
	grep "^MISS  read_only: .* expected OKAY" $(METAL_SIM_FAULTS)/refused/check.log
	grep "^check metal_bench_short miss" $(METAL_SIM_FAULTS)/refused/check.log
# Load the core's held word in every cycle, which only the probe can see
	cp -r $(metal_SRC) $(METAL_SIM_FAULTS)/held_word/src
	sed -i 's/^    if (progress_request_sync != progress_acknowledge) begin$$/    if (1'"'"'b1) begin/' \
		$(METAL_SIM_FAULTS)/held_word/src/rtl/run_control.sv
	! cmp -s $(metal_SRC)/rtl/run_control.sv $(METAL_SIM_FAULTS)/held_word/src/rtl/run_control.sv
	! $(MAKE) --no-print-directory metal-probe METAL_SIM_SRC=$(METAL_SIM_FAULTS)/held_word/src \
		METAL_SIM_WORK=$(METAL_SIM_FAULTS)/held_word/work METAL_PROBE_RUNS=+test=core_reset,handshake_reset \
		> $(METAL_SIM_FAULTS)/held_word/check.log 2>&1
	grep "^check metal_probe miss 1 of 1 runs" $(METAL_SIM_FAULTS)/held_word/check.log
	grep -m3 "BENCH FAIL" $(METAL_SIM_FAULTS)/held_word/work/probe/*.log
	@echo "check metal_sim_faults pass both checks failed on their faulted copies"
