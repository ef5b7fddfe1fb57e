# Tool set

# Tools
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
VIEWER_TOOL := openroad
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Versions, part of every stage's input hash
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(VIEWER_TOOL) -version 2>&1 | head -1)

# Command lines
# Synthesis takes its settings from SYNTH_* variables in the environment.
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synthesis.tcl
LAYOUT = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)
VIEWER = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -exit -no_init -no_splash -threads $(THREADS)
# Highlights need the window, which runs offscreen; the script ends with exit
VIEWER_WINDOW = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -gui -no_init -no_splash -threads $(THREADS)

# Notes of the layout tool that carry no warning: a file read, a step's time and
# a supply net found whole. A check of a placed block takes any other line
# between its markers for a fault.
LAYOUT_NOTES := ^read [^ ]+ generated-by: |^\[INFO LPN-0001\] |^\[INFO PSM-0040\] All shapes on net [^ ]+ are connected\.$$

include tools/equivalence.mk

# Hooks that turn the flow's settings into the tools' own options
LAYOUT_HOOKS := tools/hooks/clock_tree.tcl

# Simulation in four states from an unknown start: $(1) a file list, $(2) the top.
# A netlist runs without its cells' timing.
SIMULATE = $(SIMULATOR_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)
SIMULATE_NETLIST = $(SIMULATOR_TOOL) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2)

# The design tools that every flow needs, for the check that CI makes first
.PHONY: print-design-tools
print-design-tools:
	@echo $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(VIEWER_TOOL) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL)
