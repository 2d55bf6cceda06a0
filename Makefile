DESIGN := praxidike_smg
THREADS := 4
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include tools/own_checks.mk
include tools/equivalence.mk
include eco/eco.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_LIBS := $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The macros' simulated read at ss and precharge at ss and ff, by port, which the
# clock tree stage and the SRAM margins take (spice/sram_corners.rst). The 32x256
# macro's are those of its layout extraction: the slowest bit's read and the
# fastest bit's precharge. The 32x512 macro's runs on the extraction would take
# about five hours, so its read at ss is its read without wires times the 32x256
# macro's ratio with wires to without on the same port (2.787 on port 0, 2.344 on
# port 1), and its precharges are the 32x256 macro's with wires at ss and its own
# without wires at ff, the earlier of the two in each case. All are estimates.
export SRAM_SS_READ := sky130_sram_1kbyte_1rw1r_32x256_8/0 7.919 sky130_sram_1kbyte_1rw1r_32x256_8/1 7.666 \
                       sky130_sram_2kbyte_1rw1r_32x512_8/0 8.53 sky130_sram_2kbyte_1rw1r_32x512_8/1 8.24
export SRAM_SS_PRECHARGE := sky130_sram_1kbyte_1rw1r_32x256_8/0 3.458 sky130_sram_1kbyte_1rw1r_32x256_8/1 3.281 \
                            sky130_sram_2kbyte_1rw1r_32x512_8/0 3.458 sky130_sram_2kbyte_1rw1r_32x512_8/1 3.281
export SRAM_FF_PRECHARGE := sky130_sram_1kbyte_1rw1r_32x256_8/0 2.082 sky130_sram_1kbyte_1rw1r_32x256_8/1 1.661 \
                            sky130_sram_2kbyte_1rw1r_32x512_8/0 2.340 sky130_sram_2kbyte_1rw1r_32x512_8/1 2.214

BUILD := build
STAMPS := $(BUILD)/stamps
KIT_COPY := $(BUILD)/kit
SYNTH_OUT := $(BUILD)/synth
NETLIST := $(SYNTH_OUT)/$(DESIGN).v
ORFS_HOME := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/base
REPORTS := $(ORFS_HOME)/reports/sky130hd/$(DESIGN)/base
LOGS := $(ORFS_HOME)/logs/sky130hd/$(DESIGN)/base
PLACE_OUT := $(BUILD)/place
FLOORPLAN_OUT := $(BUILD)/floorplan

RTL_LIST := $(if $(wildcard rtl/files.f),rtl/files.f,$(BUILD)/rtl.f)
RTL_FILES := $(if $(wildcard rtl/files.f),$(shell grep -v '^\s*\(#\|//\|$$\)' rtl/files.f),$(sort $(wildcard rtl/*.sv)))

# the late kit update's bans, and the platform's own list
BANNED_CELLS := sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__clkdlybuf4s* \
                sky130_fd_sc_hd__a2111oi_1 sky130_fd_sc_hd__o2111ai_1 sky130_fd_sc_hd__a41oi_1
KIT_DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
BANNED_PATTERN := dlygate4sd|dlymetal6s|clkdlybuf4s|a2111oi_1\b|o2111ai_1\b|a41oi_1\b

# content stamps: a stage runs again when the hash of its inputs changes
# A stage that runs removes its own and the later stages' stamps, so that going
# back to earlier inputs rebuilds what the stages on disk no longer hold.
hash = $(shell (echo $(1); cat $(1) 2>/dev/null) | sha256sum | cut -c1-16)
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOW_INPUTS := $(NETLIST) constraints/func.sdc constraints/flow.sdc flow/config.mk tools/tools.mk \
               $(addprefix flow/,floorplan.tcl macros.tcl tapcell.tcl pdn.tcl scan_swap.tcl export.tcl)
FLOORPLAN_INPUTS := $(FLOW_INPUTS) $(KIT_COPY)/kit.done
PLACE_INPUTS := $(addprefix flow/,io.tcl capture_place.tcl scan_stitch.tcl scan_enable.tcl tie_padding.tcl report_place.tcl \
                equivalence_netlist.tcl)
CTS_INPUTS := constraints/shift.sdc flow/shift_mode.tcl flow/cts_prepare.tcl flow/cts_repair.tcl flow/sram_clock.tcl flow/sweep_open_outputs.tcl flow/report_stage.tcl
ROUTE_INPUTS := flow/shift_mode.tcl flow/global_route.tcl flow/route_repair.tcl flow/capture_trim.tcl flow/sram_clock.tcl flow/tie_padding.tcl flow/route_slew.tcl flow/sweep_open_outputs.tcl flow/antennas.tcl flow/antennas_route.tcl flow/report_stage.tcl flow/report_route.tcl
FINAL_INPUTS := flow/report_stage.tcl flow/gds_final.py
SYNTH_STAMP := $(STAMPS)/synth-$(call hash,$(SYNTH_INPUTS))
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(call hash,$(FLOORPLAN_INPUTS))
PLACE_STAMP := $(STAMPS)/place-$(call hash,$(FLOORPLAN_STAMP) $(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb)
CTS_STAMP := $(STAMPS)/cts-$(call hash,$(PLACE_STAMP) $(CTS_INPUTS) $(RESULTS)/3_place.odb $(SRAM_SS_READ) $(SRAM_SS_PRECHARGE) $(SRAM_FF_PRECHARGE))
ROUTE_STAMP := $(STAMPS)/route-$(call hash,$(CTS_STAMP) $(ROUTE_INPUTS) $(RESULTS)/4_cts.odb)
FINAL_STAMP := $(STAMPS)/final-$(call hash,$(ROUTE_STAMP) $(FINAL_INPUTS) $(RESULTS)/5_route.odb)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=base OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
        KIT_COPY_DIR=$(CURDIR)/$(KIT_COPY)
PNR_ENV := LIB_FILES="$(SLOW_LIB) $(foreach name,$(SRAM_NAMES),$(CURDIR)/$(KIT_COPY)/$(name)_TT_1p8V_25C.lib)" \
           LEF_FILES="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                      $(foreach name,$(SRAM_NAMES),$(CURDIR)/$(KIT_COPY)/$(name).lef)" \
           PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(CURDIR)/constraints/func.sdc

# timing of a stage in both modes, at both corners, one session each
# Routed stages are extracted with the kit's rules, maximum at the slow corner
# and minimum at the fast one.
TIMING_CORNERS := ss_100C_1v60 ff_n40C_1v95
SRAM_COPY_LIBS := $(foreach name,$(SRAM_NAMES),$(CURDIR)/$(KIT_COPY)/$(name)_TT_1p8V_25C.lib)
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
corner_env = CORNER=$(1) LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_COPY_LIBS)" \
             RULES=$(RC_RULES).$$([ $(1) = ss_100C_1v60 ] && echo max || echo min).calibre
report_stage = for mode in func shift; do for corner in $(TIMING_CORNERS); do \
                 ODB=$(1) SDC=constraints/$$mode.sdc MODE=$$mode $(call corner_env,$$corner) PARASITICS=$(2) \
                 REPORT=$(3)/timing_$${mode}_$$corner.txt PLATFORM_DIR=$(PLATFORM_DIR) BANNED_PATTERN='$(BANNED_PATTERN)' \
                 $(call run_pnr,flow/report_stage.tcl) > $(3)/report_$${mode}_$$corner.log 2>&1 \
                 || { tail -20 $(3)/report_$${mode}_$$corner.log; exit 1; }; \
               done; done; cat $(3)/*.summary

.PHONY: all synth floorplan place cts route final equivalence floorplan-check ci-flow ci picture routed-picture \
        own-checks signoff
.PHONY: clock-report sram-margins hold-classes power-table ring-report kit clean synth-stage floorplan-stage place-stage cts-stage route-stage final-stage

all: place

# run-time views of the SRAMs
kit: $(KIT_COPY)/kit.done
$(KIT_COPY)/kit.done: Makefile
	mkdir -p $(KIT_COPY)
	for name in $(SRAM_NAMES); do \
	  sed '/max_transition *: *0.04 *;/d' $(KIT)/sky130_sram_macros/lib/$${name}_TT_1p8V_25C.lib > $(KIT_COPY)/$${name}_TT_1p8V_25C.lib; \
	  sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(KIT)/sky130_sram_macros/lef/$${name}.lef > $(KIT_COPY)/$${name}.lef; \
	done
	touch $@

# synthesis
synth:
	@$(MAKE) --no-print-directory synth-stage

synth-stage: $(SYNTH_STAMP)

# The list is rewritten only when it changes, and synthesis waits for it without
# reading its date, so that a checkout which touches the sources reruns nothing.
$(BUILD)/rtl.f: $(RTL_FILES)
	mkdir -p $(BUILD)
	printf '%s\n' $(RTL_FILES) > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_STAMP): | $(RTL_LIST)
	rm -f $(addprefix $(STAMPS)/,$(addsuffix -*,synth floorplan place cts route final))
	rm -rf $(SYNTH_OUT) && mkdir -p $(SYNTH_OUT) $(STAMPS)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_OUT) THREADS=$(THREADS) SLOW_LIB=$(SLOW_LIB) \
	SRAM_LIBS="$(SRAM_KIT_LIBS)" TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	SRAM_LEFS="$(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef)" \
	DONT_USE_CELLS="$(BANNED_CELLS) $(KIT_DONT_USE)" BANNED_PATTERN='$(BANNED_PATTERN)' \
	RTL_LIST=$(RTL_LIST) SDC=constraints/func.sdc SYNTH_EFFORT=high \
	$(run_synthesis) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	cat $(SYNTH_OUT)/reports/cells_by_unit.txt
	touch $@

# floorplan: outline, scan swap, macros, taps and grid
floorplan: synth kit
	@$(MAKE) --no-print-directory floorplan-stage

floorplan-stage: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP):
	rm -f $(addprefix $(STAMPS)/,$(addsuffix -*,floorplan place cts route final))
	rm -rf $(ORFS_HOME) && mkdir -p $(RESULTS) $(FLOORPLAN_OUT) $(STAMPS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(CURDIR)/constraints/flow.sdc' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(FLOORPLAN_OUT)/$(DESIGN).def $(PNR_ENV) $(call run_pnr,flow/export.tcl)
	touch $@

# placement through detailed placement, with its timing at the slow corner
place: floorplan
	@$(MAKE) --no-print-directory place-stage

place-stage: $(PLACE_STAMP)

$(PLACE_STAMP):
	rm -f $(addprefix $(STAMPS)/,$(addsuffix -*,place cts route final))
	rm -f $(RESULTS)/3_* && mkdir -p $(PLACE_OUT)
	$(ORFS) do-place
	cp $(REPORTS)/scan_chains.txt $(PLACE_OUT)/scan_chains.txt
	ODB=$(RESULTS)/3_place.odb DEF=$(PLACE_OUT)/$(DESIGN).def NETLIST_OUT=$(PLACE_OUT)/$(DESIGN).v \
	REPORT=$(PLACE_OUT)/timing.txt BANNED_PATTERN='$(BANNED_PATTERN)' $(PNR_ENV) $(call run_pnr,flow/report_place.tcl)
	cat $(PLACE_OUT)/summary.txt
	touch $@

# clock trees, then setup and hold repair against the trees
CTS_OUT := $(BUILD)/cts
cts: place
	@$(MAKE) --no-print-directory cts-stage

cts-stage: $(CTS_STAMP)

$(CTS_STAMP):
	rm -f $(addprefix $(STAMPS)/,$(addsuffix -*,cts route final))
	rm -f $(RESULTS)/4_* && rm -rf $(CTS_OUT) && mkdir -p $(CTS_OUT)
	$(ORFS) do-cts
	$(call report_stage,$(RESULTS)/4_cts.odb,placement,$(CTS_OUT))
	touch $@

# global route, antenna repair, detailed route and fill cells
ROUTE_OUT := $(BUILD)/route
route: cts
	@$(MAKE) --no-print-directory route-stage

route-stage: $(ROUTE_STAMP)

$(ROUTE_STAMP):
	rm -f $(addprefix $(STAMPS)/,$(addsuffix -*,route final))
	rm -f $(RESULTS)/5_* && rm -rf $(ROUTE_OUT) && mkdir -p $(ROUTE_OUT)
	$(ORFS) do-route
	tclsh flow/report_route.tcl $(LOGS) $(REPORTS) $(ROUTE_OUT)/summary_route.txt
	$(call report_stage,$(RESULTS)/5_route.odb,extraction,$(ROUTE_OUT))
	touch $@

# metal fill, the final database and its GDS
# The GDS is streamed with a copy of the platform's technology file that puts
# metal fill on the kit's fill layers and leaves out the soft placement
# blockages, which would land on a layer of their own.
FINAL_OUT := $(BUILD)/final
LAYER_MAP := $(BUILD)/klayout/sky130hd.lyt
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'
final: route
	@$(MAKE) --no-print-directory final-stage

final-stage: $(FINAL_STAMP)

# The map is replaced only when its content changes, so that an edit elsewhere
# in this Makefile leaves the final stage alone.
$(LAYER_MAP): $(PLATFORM_DIR)/sky130hd.lyt Makefile
	mkdir -p $(dir $@)
	sed -e "s|<layer-map>layer_map('areaid.analog|<layer-map>layer_map($(FILL_LAYERS);'areaid.analog|" \
	    -e "s|<produce-placement-blockages>true|<produce-placement-blockages>false|" $< > $@.new
	grep -q "met1.FILL : 36/28" $@.new && grep -q "<produce-placement-blockages>false" $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FINAL_STAMP): $(LAYER_MAP)
	rm -f $(addprefix $(STAMPS)/,$(addsuffix -*,final))
	rm -f $(RESULTS)/6_* && rm -rf $(FINAL_OUT) && mkdir -p $(FINAL_OUT)
	$(ORFS) do-final
	$(ORFS) KLAYOUT_TECH_FILE=$(CURDIR)/$(LAYER_MAP) do-gds
	python3 flow/gds_final.py $(RESULTS)/6_final.gds $(FINAL_OUT)/$(DESIGN).gds
	cp $(RESULTS)/6_final.def $(FINAL_OUT)/$(DESIGN).def
	cp $(RESULTS)/6_final.v $(FINAL_OUT)/$(DESIGN).v
	$(call report_stage,$(RESULTS)/6_final.odb,extraction,$(FINAL_OUT))
	touch $@

# skew and insertion delay at the port registers and the SRAMs, from the final
# database, in each mode and corner, one session each
CLOCK_OUT := $(BUILD)/clock_report
CLOCK_ODB ?= $(RESULTS)/6_final.odb
clock-report: final
	rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)
	for corner in $(TIMING_CORNERS); do for mode in func shift; do \
	  ODB=$(CLOCK_ODB) MODE=$$mode SDC=constraints/$$mode.sdc $(call corner_env,$$corner) \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(CLOCK_OUT)/$${mode}_$$corner.txt \
	  $(call run_pnr,scripts/clock_report.tcl) > $(CLOCK_OUT)/$${mode}_$$corner.log 2>&1 \
	  || { tail -5 $(CLOCK_OUT)/$${mode}_$$corner.log; exit 1; }; \
	  cat $(CLOCK_OUT)/$${mode}_$$corner.txt; \
	done; done

# worst setup and hold at the SRAM pins and the port clock gates' enables, in
# both modes at both corners, from a final database and its extraction
# At the slow corner the read paths are timed again with the slowest simulated
# read of each macro at ss (spice/sram_corners.rst) and the late variation, and
# at both corners each read capture holds past the fastest simulated
# precharge at that corner with the early variation. A negative margin fails,
# and every mode and corner runs even when one fails.
SRAM_OUT := $(BUILD)/sram_margins
# The input registers need up to 0.351 ns of hold at ss and 0.214 ns at ff without
# wires. The extraction's wires delay their clock by up to 0.125 ns at ss and 0.055 ns
# at ff, and the resistance left out adds at most 0.098 ns. The constraints' 0.44 ns of
# uncertainty at the SRAM clock pins covers a need of 0.334 ns, so hold into the SRAM
# inputs must keep the rest: 0.351 + 0.125 + 0.098 + 0.056 + 0.05 - 0.44 at ss and
# 0.214 + 0.055 + 0.098 + 0.056 + 0.05 - 0.44 at ff, rounded up.
SRAM_SS_HOLD_NEED := 0.24
SRAM_FF_HOLD_NEED := 0.04
# $(1) database, $(2) folder of its extraction, $(3) folder of the cell Liberty files, $(4) report folder,
# $(5) simulated read at ss, $(6) simulated precharge at ff, $(7) simulated precharge at ss
sram_margins = rm -rf $(4) && mkdir -p $(4); status=0; \
  for mode in func shift; do for corner in $(TIMING_CORNERS); do \
    SRAM_SIMULATED_READ="$$([ $$corner = ss_100C_1v60 ] && echo '$(5)')" SRAM_READ_VARIATION=1.05 \
    SRAM_SIMULATED_PRECHARGE="$$([ $$corner = ff_n40C_1v95 ] && echo '$(6)' || echo '$(7)')" SRAM_PRECHARGE_VARIATION=0.95 \
    SRAM_HOLD_NEED="$$([ $$corner = ss_100C_1v60 ] && echo '$(SRAM_SS_HOLD_NEED)' || echo '$(SRAM_FF_HOLD_NEED)')" \
    ODB=$(1) MODE=$$mode SDC=constraints/$$mode.sdc CORNER=$$corner \
    LIBS="$(3)/sky130_fd_sc_hd__$$corner.lib $(SRAM_COPY_LIBS)" \
    SPEF=$(2)/timing_$${mode}_$$corner.spef REPORT=$(4)/$${mode}_$$corner.txt \
    $(call run_pnr,scripts/sram_margins.tcl) > $(4)/$${mode}_$$corner.log 2>&1 \
    || { tail -5 $(4)/$${mode}_$$corner.log; status=1; }; \
    cat $(4)/$${mode}_$$corner.txt 2>/dev/null || true; \
  done; done; exit $$status

sram-margins: final
	$(call sram_margins,$(RESULTS)/6_final.odb,$(FINAL_OUT),$(KIT)/sky130_fd_sc_hd/lib,$(SRAM_OUT),$(SRAM_SS_READ),$(SRAM_FF_PRECHARGE),$(SRAM_SS_PRECHARGE))

# least hold slack by class of path (within and between the clock domains, SRAM
# pins, clock gate enables, scan, resets and ports), both modes and corners, from
# the final database and the flow's extraction
HOLD_OUT := $(BUILD)/hold_classes
hold-classes: final
	rm -rf $(HOLD_OUT) && mkdir -p $(HOLD_OUT)
	for mode in func shift; do for corner in $(TIMING_CORNERS); do \
	  ODB=$(RESULTS)/6_final.odb MODE=$$mode SDC=constraints/$$mode.sdc $(call corner_env,$$corner) \
	  SPEF=$(FINAL_OUT)/timing_func_$$corner.spef REPORT=$(HOLD_OUT)/$${mode}_$$corner.txt \
	  $(call run_pnr,scripts/hold_classes.tcl) > $(HOLD_OUT)/$${mode}_$$corner.log 2>&1 \
	  || { tail -5 $(HOLD_OUT)/$${mode}_$$corner.log; exit 1; }; \
	  cat $(HOLD_OUT)/$${mode}_$$corner.txt; \
	done; done

# power by group, SRAM port and unit from a sign-off run's power table and activity;
# POWER_BEFORE names an earlier run's folder to compare with
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)
POWER_BEFORE ?=
power-table:
	python3 scripts/power_table.py $(POWER_RUN) $(if $(POWER_BEFORE),--before $(POWER_BEFORE))

# ring port routes, ring tree and handshake slack on the final layout, at ss
RING_ODB ?= $(RESULTS)/6_final.odb
RING_SPEF ?= $(FINAL_OUT)/timing_func_ss_100C_1v60.spef
ring-report: final
	mkdir -p $(BUILD)/ring_report
	ODB=$(RING_ODB) SPEF=$(RING_SPEF) SDC=constraints/func.sdc REPORT=$(BUILD)/ring_report/ring_func_ss_100C_1v60.txt \
	LIBS="$(SLOW_LIB) $(SRAM_COPY_LIBS)" $(call run_pnr,scripts/ring_report.tcl) > $(BUILD)/ring_report/ring.log 2>&1 \
	  || { tail -5 $(BUILD)/ring_report/ring.log; exit 1; }
	cat $(BUILD)/ring_report/ring_func_ss_100C_1v60.txt

# equivalence of the placed netlist with the RTL, scan held off
EQ_DIR := $(BUILD)/equivalence
equivalence: place
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(call run_reference,$(DESIGN),$(SLOW_LIB) $(SRAM_KIT_LIBS),scan_out,$(EQ_DIR)/in/ref.v,$(RTL_FILES))
	ODB=$(RESULTS)/3_place.odb NETLIST_OUT=$(EQ_DIR)/in/net.v $(PNR_ENV) $(call run_pnr,flow/equivalence_netlist.tcl)
	cp -r $(SYNTH_OUT)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|g' -e "s|@LIBS@|$(foreach lib,$(SLOW_LIB) $(SRAM_KIT_LIBS),'$(lib)',)|" -e 's|,]|]|' \
	  $(EQUIVALENCE_JOB) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(call run_equivalence,job.yaml) > equivalence.log 2>&1 || { tail -30 equivalence.log; exit 1; }
	tail -5 $(EQ_DIR)/equivalence.log

# floorplan and scan targets on the placed design
floorplan-check: place
	python3 scripts/check_floorplan.py --def $(PLACE_OUT)/$(DESIGN).def --config flow/config.mk \
	  --synth-area $(SYNTH_OUT)/reports/results.txt --netlist $(NETLIST) --top rtl/$(DESIGN).sv \
	  --chains $(PLACE_OUT)/scan_chains.txt

ci-flow: synth floorplan place equivalence floorplan-check

# Sign-off's bench check takes twelve runs at most, the twelve of design.json.
# tb/runs.txt lists every run, and those beyond the twelve run here in the
# simulator, with the kit's cell and SRAM models. A run passes when the
# simulator ends without error and its last line is BENCH PASS.
BENCH_OUT := $(BUILD)/bench
BENCH_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/verilog/$(name).v)
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
bench-extra:
	rm -rf $(BENCH_OUT) && mkdir -p $(BENCH_OUT)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY=#1 $(BENCH_MODELS) $(RTL_FILES) \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') > $(BENCH_OUT)/files.f
	python3 -c 'import json; runs = json.load(open("design.json"))["bench"]["plusargs"]; \
	  [print(line.strip()) for line in open("tb/runs.txt") if line.strip() and line.strip() not in runs]' > $(BENCH_OUT)/runs.txt
	test -s $(BENCH_OUT)/runs.txt || { echo "tb/runs.txt lists no run beyond design.json"; exit 1; }
	status=0; while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' ',-'); \
	  if $(SIMULATOR) sim --threads $(THREADS) --top praxidike_smg_tb -f $(BENCH_OUT)/files.f $$run +period_ns=$(BENCH_PERIOD) \
	       > $(BENCH_OUT)/$$name.log 2> $(BENCH_OUT)/$$name.err && [ "$$(grep -v '^\s*$$' $(BENCH_OUT)/$$name.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "PASS $$run"; else echo "FAIL $$run (log $(BENCH_OUT)/$$name.log)"; status=1; fi; \
	done < $(BENCH_OUT)/runs.txt; exit $$status

# function, the flow to placement, then the constraints and taps on the placed design
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/ci/function
	$(MAKE) --no-print-directory bench-extra
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_OUT)/$(DESIGN).def --out $(BUILD)/ci/early

# the project's own checks: floorplan and scan on the placed design, the rest on
# the final one, with the ring domain's report
# Every check runs even when another fails, and any failure fails the target.
SIGNOFF_CORES ?= 6
own-checks: final
	status=0; \
	$(MAKE) --no-print-directory -k floorplan-check clock-report sram-margins hold-classes ring-report || status=1; \
	$(MAKE) --no-print-directory -k CHECK_NETLIST=$(FINAL_OUT)/$(DESIGN).v CHECK_DEF=$(FINAL_OUT)/$(DESIGN).def \
	  scan-shift xcheck utilization banned-cells open-outputs || status=1; \
	$(MAKE) --no-print-directory eco-kit eco-kit-check || status=1; \
	exit $$status

# every level from the sources to GDS, the ECO included, the whole sign-off of
# both and the own checks of both; all run even when one fails, and any failure
# fails the target
# The frozen version's sign-off runs beside the own checks and the ECO, which
# don't touch its files. SIGNOFF_ARGS passes --release, for example.
SIGNOFF_ARGS ?=
signoff: final
	mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN) \
	  > $(BUILD)/signoff/$(DESIGN).log 2>&1 & frozen=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory final-equivalence || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(DESIGN)_eco \
	  || status=1; \
	wait $$frozen || status=1; \
	grep -E '^(PASS|FAIL|N/A|SIGNOFF)' $(BUILD)/signoff/$(DESIGN).log; \
	exit $$status

# transistor-level timing of both SRAM macros at the three corners
# The runs take hours, so sign-off doesn't start them. The table is
# committed; finished runs under build/spice are not repeated.
SPICE_JOBS ?= 4
SPICE_THREADS ?= 2
.PHONY: sram-spice sram-extract
sram-spice:
	python3 spice/sram_corners.py --out $(BUILD)/spice --table spice/sram_corners.rst \
	  --extracted $(BUILD)/spice/extracted --jobs $(SPICE_JOBS) --threads $(SPICE_THREADS)

# both macros' layout extracted with its capacitance, and with the kit update's,
# for the testbenches on the layout (about an hour)
sram-extract:
	python3 spice/extract_macros.py --out $(BUILD)/spice/extracted --no-resistance
	python3 spice/extract_macros.py --out $(BUILD)/spice/extracted --no-resistance --kit-update

# picture of the placed design
# The viewer draws no cells at more than about 2 um a pixel, so the die needs
# some 1,600 pixels across. Sixteen colours then keep the file small.
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef)
draw_picture = mkdir -p $(BUILD)/picture runs && \
  QT_QPA_PLATFORM=offscreen LEF_FILES="$(PICTURE_LEFS)" DEF=$(1) WIDTH=1600 \
  IMAGE=$(BUILD)/picture/$(2).png openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
  > $(BUILD)/picture/$(2).log 2>&1 || { tail -20 $(BUILD)/picture/$(2).log; exit 1; }; \
  convert $(BUILD)/picture/$(2).png -colors 16 PNG8:runs/$(2).png

picture: place
	$(call draw_picture,$(PLACE_OUT)/$(DESIGN).def,placed)

# picture of the routed design
routed-picture: final
	$(call draw_picture,$(FINAL_OUT)/$(DESIGN).def,routed)

clean:
	rm -rf $(BUILD)/*

# views for the integration: GDS, netlist, abstract, the constraints of both
# modes, and at each corner a timing model a mode with its extraction
# The target takes the frozen files as they stand. Through final it would
# rebuild the layout whenever this Makefile is newer than the layer map.
# The functional views keep the names the integration has taken before, and
# the shift views add _shift to them.
HANDOFF_OUT := $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_MODES := func shift
HANDOFF_CONSTRAINT_TOLERANCE ?= 0.001
HANDOFF_DELAY_TOLERANCE ?= 0.010
handoff_name = $(1)$(if $(filter func,$(2)),,_$(2))
handoff_files = $(1).gds $(1).v $(1).lef \
                $(foreach view,$(HANDOFF_CORNERS),$(1)_$(firstword $(subst :, ,$(view))).spef) \
                $(foreach mode,$(HANDOFF_MODES),$(call handoff_name,$(1),$(mode)).sdc \
                  $(foreach view,$(HANDOFF_CORNERS),$(call handoff_name,$(1),$(mode))_$(firstword $(subst :, ,$(view))).lib))
define handoff_views
rm -rf $(HANDOFF_OUT)/$(2) $(HANDOFF_OUT)/work/$(2) && mkdir -p $(HANDOFF_OUT)/$(2) $(HANDOFF_OUT)/work/$(2)
cp $(6).gds $(HANDOFF_OUT)/$(2)/$(2).gds
cp $(6).v $(HANDOFF_OUT)/$(2)/$(2).v
for mode in $(HANDOFF_MODES); do grep -v '^\s*set_driving_cell' constraints/$$mode.sdc > $(HANDOFF_OUT)/work/$(2)/$$mode.sdc; done
runs=; \
for view in $(HANDOFF_CORNERS); do corner=$${view%:*}; \
  first=$$([ $$view = $(firstword $(HANDOFF_CORNERS)) ] && echo 1 || true); \
  for mode in $(HANDOFF_MODES); do \
    extract=$$([ $$mode = $(firstword $(HANDOFF_MODES)) ] && echo 1 || true); \
    name=$(HANDOFF_OUT)/$(2)/$(2)$$([ $$mode = func ] || echo _$$mode); work=$(HANDOFF_OUT)/work/$(2)/$${mode}_$$corner; \
    export ODB=$(1) LIBS="$(3)/sky130_fd_sc_hd__$$corner.lib $(SRAM_COPY_LIBS)" PLATFORM_DIR=$(5) \
      SDC=$(HANDOFF_OUT)/work/$(2)/$$mode.sdc SPEF=$(HANDOFF_OUT)/$(2)/$(2)_$$corner.spef; \
    CORNER=$$corner RULES=$${extract:+$(4).$${view#*:}.calibre} LIB_OUT=$${name}_$$corner.lib \
      LEF_OUT=$${first:+$${extract:+$(HANDOFF_OUT)/$(2)/$(2).lef}} SDC_OUT=$${first:+$$name.sdc} \
      $(call run_pnr,flow/handoff.tcl) > $$work.log 2>&1 || { tail -20 $$work.log; exit 1; }; \
    grep FLW $$work.log; \
    FLAT_OUT=$$work.flat.tsv $(call run_pnr,scripts/model_check.tcl) > $$work.flat.log 2>&1 \
      || { tail -20 $$work.flat.log; exit 1; }; \
    runs="$$runs --run $$mode $$corner $${name}_$$corner.lib $$work.flat.tsv $$name.sdc"; \
  done; \
done; \
for view in $(call handoff_files,$(2)); do \
  [ -s $(HANDOFF_OUT)/$(2)/$$view ] || { echo "$(HANDOFF_OUT)/$(2)/$$view is missing or empty"; exit 1; }; \
done; \
python3 scripts/model_check.py --name $(2) --cell $(DESIGN) $$runs --constraint-tolerance $(HANDOFF_CONSTRAINT_TOLERANCE) \
  --delay-tolerance $(HANDOFF_DELAY_TOLERANCE) --report $(HANDOFF_OUT)/$(2)/model_check.rst \
  --arcs $(HANDOFF_OUT)/work/$(2)/model_arcs.csv > $(HANDOFF_OUT)/work/$(2)/model_check.log 2>&1 \
  || { cat $(HANDOFF_OUT)/work/$(2)/model_check.log; exit 1; }
python3 scripts/abstract_check.py --lef $(HANDOFF_OUT)/$(2)/$(2).lef --gds $(HANDOFF_OUT)/$(2)/$(2).gds \
  --layer-map $(7) --report $(HANDOFF_OUT)/$(2)/abstract_check.rst || { cat $(HANDOFF_OUT)/$(2)/abstract_check.rst; exit 1; }
ls -l $(HANDOFF_OUT)/$(2)
endef

.PHONY: handoff
handoff: $(RESULTS)/6_final.odb $(FINAL_OUT)/$(DESIGN).gds $(FINAL_OUT)/$(DESIGN).v
	$(call handoff_views,$(RESULTS)/6_final.odb,$(DESIGN),$(KIT)/sky130_fd_sc_hd/lib,$(RC_RULES),$(PLATFORM_DIR),$(FINAL_OUT)/$(DESIGN),$(LAYER_MAP))
