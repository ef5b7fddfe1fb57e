# Equivalence check

# Proof budget (s) and job lists
EQUIVALENCE_BUDGET := 600
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(1)))

# Proof of a block's netlist against its RTL: $(1) block, $(2) netlist, $(3) clocks,
# $(4) inputs held at 0, $(5) outputs that only the netlist has. The checker refuses
# a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder and reads everything from in/.
define equivalence_check

$(1)_EQUIVALENCE := $$($(1)_DIR)/equivalence
$(1)_EQUIVALENCE_LIBERTY = $$(call kit_liberty,SS,$$($(1)_VTS))

# Synthesis stages
# Repeat the block's synthesis in a folder of its own with -stages added, since the
# stages guide the proof. They leave the netlist as it was, so the copy must equal
# the flow's byte for byte.
$$($(1)_EQUIVALENCE)/in/stages/ladder.txt: $$($(1)_DIR)/1_synth.v
	rm -rf $$($(1)_EQUIVALENCE)/synthesis $$(@D)
	$$(MAKE) --no-print-directory BUILD=$$($(1)_EQUIVALENCE)/synthesis $(1)_DIR=$$($(1)_EQUIVALENCE)/synthesis/$(1) \
		"SYNTHESIZE=$$(SYNTHESIS_TOOL) -e 'rename synthesize synthesize_plain' 'proc synthesize args {synthesize_plain -stages $$(abspath $$(@D)) {*}[set args]}' 'source tools/synthesis.tcl'" \
		$$($(1)_EQUIVALENCE)/synthesis/$(1)/1_synth.v
	cmp $$($(1)_EQUIVALENCE)/synthesis/$(1)/1_synth.v $$<
	@test -f $$@

# Reference without the added outputs
$$($(1)_EQUIVALENCE)/in/reference.v: $$($(1)_RTL) | $$($(1)_EQUIVALENCE_LIBERTY)
	@mkdir -p $$(@D)
	$$(SYNTHESIS_TOOL) ref --top $(1) --threads $(THREADS) $$(addprefix --lib ,$$($(1)_EQUIVALENCE_LIBERTY)) $$(addprefix --remove-port ,$(5)) \
		--findings $$($(1)_EQUIVALENCE)/reference_findings.txt -o $$@ $$($(1)_RTL) > $$($(1)_EQUIVALENCE)/reference.log 2>&1 \
		|| { tail -20 $$($(1)_EQUIVALENCE)/reference.log; exit 1; }

# Netlist with the added outputs as wires
$$($(1)_EQUIVALENCE)/in/netlist.v: $(2)
	@mkdir -p $$(@D)
	cp $$< $$@.partial
	for port in $(5); do \
		sed -i -e "/^ *$$$$port,$$$$/d" -e "s/^ *output \(\[[0-9]*:[0-9]*\] \)\{0,1\}$$$$port;/ wire \1$$$$port;/" $$@.partial; \
		grep -q -E "^ wire (\[[0-9]+:[0-9]+\] )?$$$$port;" $$@.partial || { echo "$$< has no output $$$$port"; exit 1; }; \
	done
	mv $$@.partial $$@

# Job and proof
# Only exit 0 passes; an undecided proof ends as 2 and fails.
$$($(1)_EQUIVALENCE)/verdict.txt: $$($(1)_EQUIVALENCE)/in/stages/ladder.txt $$($(1)_EQUIVALENCE)/in/reference.v \
		$$($(1)_EQUIVALENCE)/in/netlist.v tools/equivalence_job.yaml.in | $$($(1)_EQUIVALENCE_LIBERTY)
	sed -e "s|@TOP@|$(1)|" \
		-e "s|@LIBERTY@|$$(call yaml_list,$$(foreach lib,$$(realpath $$($(1)_EQUIVALENCE_LIBERTY)),'$$(lib)'))|" \
		-e "s|@CLOCKS@|$(call yaml_list,$(foreach clock,$(3),'$(clock)'))|" \
		-e "s|@CONSTANTS@|$(subst :@,: 0,$(call yaml_list,$(addsuffix :@,$(4))))|" \
		-e "s|@BUDGET@|$$(EQUIVALENCE_BUDGET)|" -e "s|@THREADS@|$(THREADS)|" \
		tools/equivalence_job.yaml.in > $$($(1)_EQUIVALENCE)/job.yaml
	cd -P $$($(1)_EQUIVALENCE) && $$(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1 \
		|| { status=$$$$?; tail -20 run.log; echo "the equivalence checker ended with $$$$status"; exit 1; }
	grep -h "Verdict:" $$($(1)_EQUIVALENCE)/run.log | tee $$@

endef
