# synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = $(SYNTHESIS) $(SYNTH_SCRIPT)
run_reference = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) -o $(4) --findings $(4).found $(5)

# place and route, as the flow's OpenROAD
PNR_EXE := $(shell command -v laypnr)
run_pnr = $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(1)

# The tree builder spends skew on timing unless a limit bounds it. The trunk
# alone gets the wider rule.
export CTS_ARGS := -max_skew 0.25 -apply_ndr root_only

# Setup repair otherwise resizes and rebuffers the whole design before
# routing, paths that meet included (9,600 buffers after the tree).
export LAYOUT_REPAIR_ARGS := -few_cells

# The router cures antennas with metal bridges alone; what they leave gets
# diodes alone. Left to itself it also adds buffers with an open output as
# gate load.
export DETAILED_ROUTE_ARGS := -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -bridge_antennas
export ANTENNA_CURE_ARGS := -diode_only

# simulator
SIMULATOR := poppy

# equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/eqcheck.yaml
run_equivalence = $(EQUIVALENCE) --config $(1)
