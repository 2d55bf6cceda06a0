# synthesis
SYNTHESIS := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = $(SYNTHESIS) $(SYNTH_SCRIPT)
run_reference = $(SYNTHESIS) ref --top $(1) $(foreach lib,$(2),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) -o $(4) --findings $(4).found $(5)

# place and route, as the flow's OpenROAD
PNR_EXE := $(shell command -v laypnr)
run_pnr = $(PNR_EXE) -exit -no_splash -threads $(THREADS) $(1)

# The tree builder spends skew on timing unless a limit bounds it. The trunk
# alone gets the wider rule. Only the clock buffers and inverters: with every
# buffer and inverter of the library to pick from, the core tree took 12 to 16
# levels, 4.10 to 4.24 ns and bufbuf_16 leaves; with these it takes 8 to 11
# levels and 3.26 to 3.53 ns, and the workload's power falls from 74.96 to 73.45 mW.
CLOCK_CELLS := $(addprefix sky130_fd_sc_hd__,clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkinv_2 clkinv_4 clkinv_8 clkinv_16)
export CTS_ARGS := -max_skew 0.25 -apply_ndr root_only -buf_list "$(CLOCK_CELLS)"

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
