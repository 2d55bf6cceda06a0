PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
ECO_KIT := build/eco/kit

include tools/eco.mk

.PHONY: eco-kit eco-kit-check eco eco-stage eco-before eco-counts

# patched copy of the kit
eco-kit:
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 eco/patch_kit.py

# its check against the installed kit
eco-kit-check:
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 eco/check_kit.py --kit $(ECO_KIT)

# the read capture delay of the flow's clock tree stage (flow/config.mk)
# A buffer added on the routed wires came out 7 ps under its estimate past the
# precharge at ff, so the guard there is 0.32 ns.
ECO_CAPTURE_SETTINGS := SRAM_CAPTURE_BUFFER=sky130_fd_sc_hd__clkbuf_2 SRAM_CAPTURE_CARRY_BUFFER=sky130_fd_sc_hd__clkbuf_1 SRAM_CAPTURE_SLEW=0.35 \
                        SRAM_CAPTURE_GUARD=0.15 SRAM_CAPTURE_FAST_GUARD=0.32 SRAM_CAPTURE_MAX_BUFFERS=32 SRAM_CAPTURE_CARRY_DEPTH=3

# the frozen layout under the patched kit, then repaired on a copy
ECO_OUT := build/eco
ECO_NAME = $(DESIGN)_eco
ECO_PLATFORM := $(ECO_KIT)/platform/sky130hd
ECO_LIB_DIR := $(ECO_KIT)/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib
ECO_RULES := $(ECO_KIT)/pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.02
ECO_FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

eco_libs = $(ECO_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_COPY_LIBS)
eco_report = for mode in func shift; do for corner in $(TIMING_CORNERS); do \
               rc=$$([ $$corner = ss_100C_1v60 ] && echo max || echo min); \
               ODB=$(1) SDC=constraints/$$mode.sdc MODE=$$mode CORNER=$$corner \
               LIBS="$(ECO_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_COPY_LIBS)" \
               RULES=$(ECO_RULES).$$rc.calibre PARASITICS=extraction PLATFORM_DIR=$(ECO_PLATFORM) \
               REPORT=$(2)/timing_$${mode}_$$corner.txt BANNED_PATTERN='$(BANNED_PATTERN)' \
               $(call run_pnr,flow/report_stage.tcl) > $(2)/report_$${mode}_$$corner.log 2>&1 \
               || { tail -20 $(2)/report_$${mode}_$$corner.log; exit 1; }; \
             done; done; cat $(2)/*.summary

$(ECO_KIT)/summary.txt:
	$(MAKE) --no-print-directory eco-kit

eco-before: $(ECO_KIT)/summary.txt
	rm -rf $(ECO_OUT)/before && mkdir -p $(ECO_OUT)/before
	$(call eco_report,$(RESULTS)/6_final.odb,$(ECO_OUT)/before)

eco: final $(ECO_KIT)/summary.txt
	@$(MAKE) --no-print-directory eco-stage

# The repair starts from the routed database before metal fill and reads the
# frozen layout's extraction, fill included, under the patched rules.
eco-stage: eco-before
	rm -rf $(ECO_OUT)/work $(ECO_OUT)/final $(ECO_OUT)/reports
	mkdir -p $(ECO_OUT)/work $(ECO_OUT)/final $(ECO_OUT)/reports
	START_ODB=$(RESULTS)/5_route.odb DESIGN=$(DESIGN) \
	SLOW_LIBS="$(call eco_libs,ss_100C_1v60)" FAST_LIBS="$(call eco_libs,ff_n40C_1v95)" \
	SLOW_SPEF=$(ECO_OUT)/before/timing_func_ss_100C_1v60.spef FAST_SPEF=$(ECO_OUT)/before/timing_func_ff_n40C_1v95.spef \
	SLOW_RULES=$(ECO_RULES).max.calibre \
	PLATFORM_DIR=$(ECO_PLATFORM) LAYOUT_SDC=constraints/flow.sdc SHIFT_SDC=constraints/shift.sdc \
	DONT_USE_CELLS="$(BANNED_CELLS) $(KIT_DONT_USE)" BANNED_PATTERN='$(BANNED_PATTERN)' FILL_CELLS="$(ECO_FILL_CELLS)" \
	SETUP_MARGIN=$(ECO_SETUP_MARGIN) HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	REPORT_DIR=$(ECO_OUT)/reports RESULT_DIR=$(ECO_OUT)/work \
	SRAM_SS_READ="$(ECO_SRAM_SS_READ)" SRAM_SS_PRECHARGE="$(ECO_SRAM_SS_PRECHARGE)" \
	SRAM_FF_PRECHARGE="$(ECO_SRAM_FF_PRECHARGE)" $(ECO_CAPTURE_SETTINGS) \
	$(call run_pnr,eco/eco.tcl) > $(ECO_OUT)/work/eco.log 2>&1 || { tail -30 $(ECO_OUT)/work/eco.log; exit 1; }
	$(call eco_report,$(ECO_OUT)/work/eco.odb,$(ECO_OUT)/reports)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LAYER_MAP) --output $(ECO_OUT)/work/klayout.lyt \
	  --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach name,$(SRAM_NAMES),$(KIT_COPY)/$(name).lef) --reference-dir $(ECO_OUT)/work
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_OUT)/work/$(DESIGN).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/gds/$(name).gds)" \
	  -rd seal_file="" -rd out_file=$(ECO_OUT)/work/$(DESIGN).gds -rd tech_file=$(ECO_OUT)/work/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/work/gds.log 2>&1 || { tail -20 $(ECO_OUT)/work/gds.log; exit 1; }
	python3 flow/gds_final.py $(ECO_OUT)/work/$(DESIGN).gds $(ECO_OUT)/final/$(ECO_NAME).gds
	cp $(ECO_OUT)/work/$(DESIGN).def $(ECO_OUT)/final/$(ECO_NAME).def
	cp $(ECO_OUT)/work/$(DESIGN).v $(ECO_OUT)/final/$(ECO_NAME).v
	$(MAKE) --no-print-directory eco-counts

# changed cells and banned cells of the repaired layout
eco-counts:
	head -10 $(ECO_OUT)/reports/changes.txt
	python3 scripts/banned_cells.py $(ECO_OUT)/final/$(ECO_NAME).v --liberty $(ECO_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib --ceiling 0 \
	  > $(ECO_OUT)/reports/banned_cells.txt 2>&1 || { cat $(ECO_OUT)/reports/banned_cells.txt; exit 1; }
	cat $(ECO_OUT)/reports/banned_cells.txt

# own checks of the repaired layout, under the patched kit
ECO_CHECKS_OUT := build/checks/eco
ECO_SLOW_LIB := $(ECO_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_CHECK_FILES := CHECKS_OUT=$(ECO_CHECKS_OUT) CHECK_NETLIST=$(ECO_OUT)/final/$(ECO_NAME).v \
                   CHECK_DEF=$(ECO_OUT)/final/$(ECO_NAME).def CHECK_LIBERTY=$(ECO_SLOW_LIB) BANNED_CEILING=0

.PHONY: eco-own-checks eco-clock-report eco-hold-classes eco-sram-margins eco-floorplan-check eco-targets eco-except \
        eco-except-check
eco-floorplan-check eco-targets eco-except-check: CHECKS_OUT = $(ECO_CHECKS_OUT)

# Make keeps going past a failed check, so that all of them run, and still fails.
eco-own-checks:
	$(MAKE) --no-print-directory -k $(ECO_CHECK_FILES) scan-shift xcheck-netlist utilization banned-cells \
	  open-outputs eco-floorplan-check eco-clock-report eco-hold-classes eco-sram-margins eco-targets eco-except-check

eco-clock-report: $(ECO_OUT)/work/eco.odb
	rm -rf $(ECO_CHECKS_OUT)/clock_report && mkdir -p $(ECO_CHECKS_OUT)/clock_report
	for corner in $(TIMING_CORNERS); do for mode in func shift; do \
	  rc=$$([ $$corner = ss_100C_1v60 ] && echo max || echo min); \
	  ODB=$< MODE=$$mode SDC=constraints/$$mode.sdc CORNER=$$corner \
	  LIBS="$(ECO_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_COPY_LIBS)" RULES=$(ECO_RULES).$$rc.calibre \
	  PLATFORM_DIR=$(ECO_PLATFORM) REPORT=$(ECO_CHECKS_OUT)/clock_report/$${mode}_$$corner.txt \
	  $(call run_pnr,scripts/clock_report.tcl) > $(ECO_CHECKS_OUT)/clock_report/$${mode}_$$corner.log 2>&1 \
	  || { tail -5 $(ECO_CHECKS_OUT)/clock_report/$${mode}_$$corner.log; exit 1; }; \
	  cat $(ECO_CHECKS_OUT)/clock_report/$${mode}_$$corner.txt; \
	done; done

eco-hold-classes: $(ECO_OUT)/work/eco.odb
	rm -rf $(ECO_CHECKS_OUT)/hold_classes && mkdir -p $(ECO_CHECKS_OUT)/hold_classes
	for mode in func shift; do for corner in $(TIMING_CORNERS); do \
	  ODB=$< MODE=$$mode SDC=constraints/$$mode.sdc CORNER=$$corner \
	  LIBS="$(ECO_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_COPY_LIBS)" \
	  SPEF=$(ECO_OUT)/reports/timing_func_$$corner.spef REPORT=$(ECO_CHECKS_OUT)/hold_classes/$${mode}_$$corner.txt \
	  $(call run_pnr,scripts/hold_classes.tcl) > $(ECO_CHECKS_OUT)/hold_classes/$${mode}_$$corner.log 2>&1 \
	  || { tail -5 $(ECO_CHECKS_OUT)/hold_classes/$${mode}_$$corner.log; exit 1; }; \
	  cat $(ECO_CHECKS_OUT)/hold_classes/$${mode}_$$corner.txt; \
	done; done

# the SRAM margins of the frozen layout, on the repaired one with the patched
# Liberty files and its extraction under the patched rules
# The kit update's wire capacitance slows the 32x256 macro's read at ss from 7.919 to
# 8.718 ns on port 0 and from 7.666 to 8.090 ns on port 1 (spice/sram_corners.rst),
# and the 32x512 macro's read is scaled alike on each port. The precharges follow
# the 32x256 macro's extraction with the update's capacitance, and the 32x512 macro
# takes the same at ss and its own without wires at ff. All are estimates.
ECO_SRAM_SS_READ = sky130_sram_1kbyte_1rw1r_32x256_8/0 8.718 sky130_sram_1kbyte_1rw1r_32x256_8/1 8.090 \
                   sky130_sram_2kbyte_1rw1r_32x512_8/0 9.39 sky130_sram_2kbyte_1rw1r_32x512_8/1 8.70
ECO_SRAM_SS_PRECHARGE = sky130_sram_1kbyte_1rw1r_32x256_8/0 3.586 sky130_sram_1kbyte_1rw1r_32x256_8/1 3.061 \
                        sky130_sram_2kbyte_1rw1r_32x512_8/0 3.586 sky130_sram_2kbyte_1rw1r_32x512_8/1 3.061
ECO_SRAM_FF_PRECHARGE = sky130_sram_1kbyte_1rw1r_32x256_8/0 1.667 sky130_sram_1kbyte_1rw1r_32x256_8/1 1.691 \
                        sky130_sram_2kbyte_1rw1r_32x512_8/0 2.340 sky130_sram_2kbyte_1rw1r_32x512_8/1 2.214
eco-sram-margins: $(ECO_OUT)/work/eco.odb
	$(call sram_margins,$<,$(ECO_OUT)/reports,$(ECO_LIB_DIR),$(ECO_CHECKS_OUT)/sram_margins,$(ECO_SRAM_SS_READ),$(ECO_SRAM_FF_PRECHARGE),$(ECO_SRAM_SS_PRECHARGE))

eco-floorplan-check: $(ECO_OUT)/final/$(ECO_NAME).def
	@$(call keep_report,python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	  --synth-area build/synth/reports/results.txt --netlist build/synth/$(DESIGN).v --top rtl/$(DESIGN).sv \
	  --chains build/place/scan_chains.txt,floorplan.txt)

# no banned cell, changed cells under 5% of the frozen ones, no macro or pin moved
eco-targets: build/final/$(DESIGN).def $(ECO_OUT)/final/$(ECO_NAME).def $(ECO_OUT)/reports/changes.txt
	@$(call keep_report,python3 scripts/eco_targets.py --frozen build/final/$(DESIGN).def \
	  --eco $(ECO_OUT)/final/$(ECO_NAME).def --changes $(ECO_OUT)/reports/changes.txt --liberty $(ECO_SLOW_LIB) \
	  --share 5,eco_targets.txt)

# the resized cells that legalization moved, which the ECO configuration's [frozen]
# table lists as exceptions: eco-except writes the list, eco-except-check holds the
# configuration to it
eco-except: $(ECO_OUT)/reports/changes.txt
	python3 scripts/eco_except.py --changes $< --config signoff/$(ECO_NAME).toml

eco-except-check: $(ECO_OUT)/reports/changes.txt
	@$(call keep_report,python3 scripts/eco_except.py --changes $< --config signoff/$(ECO_NAME).toml \
	  --check,eco_except.txt)

# views of the repaired layout for the integration, under the patched kit, with
# the layer map that streamed its GDS
.PHONY: eco-handoff
eco-handoff: $(ECO_OUT)/work/eco.odb $(ECO_OUT)/final/$(ECO_NAME).gds $(ECO_OUT)/final/$(ECO_NAME).v $(ECO_KIT)/summary.txt
	$(call handoff_views,$(ECO_OUT)/work/eco.odb,$(ECO_NAME),$(ECO_LIB_DIR),$(ECO_RULES),$(ECO_PLATFORM),$(ECO_OUT)/final/$(ECO_NAME),$(ECO_OUT)/work/klayout.lyt)
