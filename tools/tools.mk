# synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = $(SYNTHESIS) $(SYNTH_SCRIPT)
run_reference = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) -o $(4) --findings $(4).found $(5)

# place and route, as the flow's OpenROAD
PNR_EXE := $(shell command -v laypnr)
run_pnr = $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(1)

# simulator
SIMULATOR := poppy

# equivalence
EQUIVALENCE := eqcheck
EQUIVALENCE_JOB := tools/eqcheck.yaml
run_equivalence = $(EQUIVALENCE) --config $(1)
