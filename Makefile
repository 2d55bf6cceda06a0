DESIGN := praxidike_smg
THREADS := 4
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include tools/own_checks.mk
include eco/eco.mk

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT_LIBS := $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

BUILD := build
STAMPS := $(BUILD)/stamps
KIT_COPY := $(BUILD)/kit
SYNTH_OUT := $(BUILD)/synth
NETLIST := $(SYNTH_OUT)/$(DESIGN).v
ORFS_HOME := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/base
REPORTS := $(ORFS_HOME)/reports/sky130hd/$(DESIGN)/base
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
hash = $(shell (echo $(1); cat $(1) 2>/dev/null) | sha256sum | cut -c1-16)
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
FLOW_INPUTS := $(NETLIST) constraints/func.sdc flow/config.mk tools/tools.mk $(wildcard flow/*.tcl)
FLOORPLAN_INPUTS := $(FLOW_INPUTS) $(KIT_COPY)/kit.done
SYNTH_STAMP := $(STAMPS)/synth-$(call hash,$(SYNTH_INPUTS))
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(call hash,$(FLOORPLAN_INPUTS))
PLACE_STAMP := $(STAMPS)/place-$(call hash,$(FLOORPLAN_STAMP) $(RESULTS)/2_floorplan.odb)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=base OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
        KIT_COPY_DIR=$(CURDIR)/$(KIT_COPY)
PNR_ENV := LIB_FILES="$(SLOW_LIB) $(foreach name,$(SRAM_NAMES),$(CURDIR)/$(KIT_COPY)/$(name)_TT_1p8V_25C.lib)" \
           LEF_FILES="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                      $(foreach name,$(SRAM_NAMES),$(CURDIR)/$(KIT_COPY)/$(name).lef)" \
           PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(CURDIR)/constraints/func.sdc

.PHONY: all synth floorplan place equivalence floorplan-check ci-flow ci picture kit clean
.PHONY: synth-stage floorplan-stage place-stage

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

$(BUILD)/rtl.f: $(RTL_FILES)
	mkdir -p $(BUILD)
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_STAMP): $(RTL_LIST)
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
	rm -rf $(ORFS_HOME) && mkdir -p $(RESULTS) $(FLOORPLAN_OUT) $(STAMPS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	ODB=$(RESULTS)/2_floorplan.odb DEF=$(FLOORPLAN_OUT)/$(DESIGN).def $(PNR_ENV) $(call run_pnr,flow/export.tcl)
	touch $@

# placement through detailed placement, with its timing at the slow corner
place: floorplan
	@$(MAKE) --no-print-directory place-stage

place-stage: $(PLACE_STAMP)

$(PLACE_STAMP):
	rm -f $(RESULTS)/3_* && mkdir -p $(PLACE_OUT)
	$(ORFS) do-place
	cp $(REPORTS)/scan_chains.txt $(PLACE_OUT)/scan_chains.txt
	ODB=$(RESULTS)/3_place.odb DEF=$(PLACE_OUT)/$(DESIGN).def NETLIST_OUT=$(PLACE_OUT)/$(DESIGN).v \
	REPORT=$(PLACE_OUT)/timing.txt BANNED_PATTERN='$(BANNED_PATTERN)' $(PNR_ENV) $(call run_pnr,flow/report_place.tcl)
	cat $(PLACE_OUT)/summary.txt
	touch $@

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

# function, the flow to placement, then the constraints and taps on the placed design
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/ci/function
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_OUT)/$(DESIGN).def --out $(BUILD)/ci/early

# picture of the placed design
# The viewer draws no cells at more than about 2 um a pixel, so the die needs
# some 1,600 pixels across. Sixteen colours then keep the file small.
PICTURE_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lef/$(name).lef)
picture: place
	mkdir -p $(BUILD)/picture runs
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PICTURE_LEFS)" DEF=$(PLACE_OUT)/$(DESIGN).def WIDTH=1600 \
	  IMAGE=$(BUILD)/picture/placed.png openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	  > $(BUILD)/picture/picture.log 2>&1 || { tail -20 $(BUILD)/picture/picture.log; exit 1; }
	convert $(BUILD)/picture/placed.png -colors 16 PNG8:runs/placed.png

clean:
	rm -rf $(BUILD)/*
