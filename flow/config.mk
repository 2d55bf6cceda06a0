FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_COPY_DIR ?= $(PROJECT_DIR)/build/kit

export PLATFORM = sky130hd
export DESIGN_NAME = praxidike_smg
export DESIGN_NICKNAME = praxidike_smg

# inputs
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/praxidike_smg.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# The layout is timed with the flow's constraints, which leave scan free.
# LAYOUT_SDC names them again for the stages after the clock tree, where the
# flow has unset SDC_FILE.
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export SDC_FILE = $(LAYOUT_SDC)
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc

# SRAM views: run-time copies without the 0.04 ns pin slew limit and with
# antenna gate areas on the inputs
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(KIT_COPY_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_COPY_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# corners
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# cells barred by the late kit update, on top of the platform's own list
BANNED_CELLS = sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s* \
               sky130_fd_sc_hd__a2111oi_1 sky130_fd_sc_hd__o2111ai_1 sky130_fd_sc_hd__a41oi_1
export DONT_USE_CELLS += $(BANNED_CELLS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS = 0

# routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The six lanes' output registers meet the band accumulator's muxes right of
# the middle, where 0.62 and the placer's own routing aim of 1.0 left about
# 370 overflowing gcell edges. The lower aim swells the cells there alone.
# The placer may also spread registers over long late paths. On the RTL with the
# SRAM port gates it did so at an early timing pass, moved 8,868 registers, and left
# 30% more wire (2.71 against 2.08 m of HPWL), which global routing could not fit,
# so registers stay where their wires put them.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8 -skip_register_spreading
# repairs during global placement see wires that are still long; only the
# resizer after placement changes the netlist
export GPL_KEEP_OVERFLOW = 0
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/tie_padding.tcl

# clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# SRAM clock gates take their clock this far ahead of their leaf, at the slow
# corner, or from the net that gains most, through a small buffer on the upper
# net and larger ones every SRAM_CLOCK_SEGMENT um on the way to the gate, each
# taken as SRAM_CLOCK_STAGE ns of the advance, and gates within
# SRAM_CLOCK_SHARE_DISTANCE um of a moved one share its branch (sram_clock.tcl).
# Taken from the root net itself (0 top levels), nine more branches crossed the
# channels between the lower banks and global routing overflowed there.
export SRAM_CLOCK_ADVANCE = 3.0
export SRAM_CLOCK_TAP_BUFFER = sky130_fd_sc_hd__clkbuf_4
export SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export SRAM_CLOCK_SEGMENT = 500
export SRAM_CLOCK_STAGE = 0.15
export SRAM_CLOCK_TOP_LEVELS = 1
export SRAM_CLOCK_SHARE_DISTANCE = 500
# read capture registers clocked later by clock buffers ahead of their gates
# (sram_clock.tcl)
# The hold past the precharge at ff fell by up to 0.13 ns from the placement's
# estimates to the routed extraction, so the clock tree stage keeps 0.3 ns, and the
# routed trim (capture_trim.tcl) keeps the same.
export SRAM_CAPTURE_BUFFER = sky130_fd_sc_hd__clkbuf_1
export SRAM_CAPTURE_GUARD = 0.15
export SRAM_CAPTURE_FAST_GUARD = 0.3
export SRAM_CAPTURE_MAX_BUFFERS = 32
export SRAM_CAPTURE_CARRY_DEPTH = 3
export SRAM_CAPTURE_CARRY_BUFFER = sky130_fd_sc_hd__clkbuf_1
# The buffer at a capture gate drives the wire from the tree's area to the
# gate: clkbuf_1 there gave the gate 0.80 ns of slew after the ECO.
export SRAM_CAPTURE_SLEW = 0.35
# Routed, hold into the SRAM inputs at the fast corner keeps the 0.04 ns that
# the SRAM margin check holds, and 0.03 ns more for the new buffers' wires
# (capture_trim.tcl).
export SRAM_INPUT_HOLD = 0.07
export SRAM_INPUT_HOLD_BUFFER = sky130_fd_sc_hd__buf_1
export CAPTURE_TRIM_ROUNDS = 3

# repair, at both corners
# Hold is repaired with 0.1 ns in hand, which the extracted wires of the fast
# corner take up in part. With the delayed read captures, setup repaired to 0
# ended at +0.006 ns on the flow's extraction, so it keeps 0.1 ns in hand too.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
# Design repair leaves 10% of the slew limit in hand. Repaired to just under the
# limit on the global routes, four nets of the layout with the SRAMs' corner
# derates came out of extraction at up to 0.512 ns, and a scan enable tree buffer's
# input at 0.513 ns by sign-off's.
export SLEW_MARGIN = 10
# After detailed routing the drivers of nets that the slow corner's extraction
# puts over this slew are sized up, and their nets routed again (route_slew.tcl)
export ROUTE_SLEW_LIMIT = 0.48
export ROUTE_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTE_FAST_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/antennas_route.tcl

# finish
export USE_FILL = 1

export SKIP_REPORT_METRICS = 1
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
