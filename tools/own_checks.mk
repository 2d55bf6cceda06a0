# settings when used alone
DESIGN ?= praxidike_smg
THREADS ?= 4
BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
PLACE_OUT ?= $(BUILD)/place
CHECKS_OUT ?= $(BUILD)/checks

# the placed design now; the final one later, by overriding these
CHECK_NETLIST ?= $(PLACE_OUT)/$(DESIGN).v
CHECK_DEF ?= $(PLACE_OUT)/$(DESIGN).def
CHECK_CHAINS ?= $(PLACE_OUT)/scan_chains.txt

CHECK_LIBERTY ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CHECK_LEFS ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
              $(foreach name,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(name).lef)
UTILIZATION_TARGET ?= 48
UTILIZATION_TOLERANCE ?= 3
BANNED_CEILING ?= 250

# simulator command; the scripts fill in {top} and {files}
SIMULATOR ?= poppy
SIMULATE = $(SIMULATOR) sim --threads $(THREADS) --top {top} -f {files}

# keep each report under CHECKS_OUT and show it, passing the script's status on
keep_report = mkdir -p $(CHECKS_OUT) && status=0 && { $(1) > $(CHECKS_OUT)/$(2) 2>&1 || status=$$?; } && \
              cat $(CHECKS_OUT)/$(2) && exit $$status

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist utilization banned-cells open-outputs

scan-shift: $(CHECK_NETLIST) $(CHECK_CHAINS)
	@$(call keep_report,SIMULATE='$(SIMULATE)' PDK_ROOT=$(PDK_ROOT) python3 scripts/scan_shift.py \
	  --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --out $(CHECKS_OUT)/scan_shift,scan_shift.txt)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(call keep_report,SIMULATE='$(SIMULATE)' PDK_ROOT=$(PDK_ROOT) python3 scripts/xcheck.py \
	  --out $(CHECKS_OUT)/xcheck/rtl,xcheck_rtl.txt)

xcheck-netlist: $(CHECK_NETLIST)
	@$(call keep_report,SIMULATE='$(SIMULATE)' PDK_ROOT=$(PDK_ROOT) python3 scripts/xcheck.py \
	  --netlist $(CHECK_NETLIST) --out $(CHECKS_OUT)/xcheck/netlist,xcheck_netlist.txt)

utilization: $(CHECK_DEF)
	@$(call keep_report,python3 scripts/utilization.py --def $(CHECK_DEF) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	  --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE),utilization.txt)

banned-cells: $(CHECK_NETLIST)
	@$(call keep_report,python3 scripts/banned_cells.py $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY) \
	  --ceiling $(BANNED_CEILING),banned_cells.txt)

open-outputs: $(CHECK_NETLIST)
	@$(call keep_report,python3 scripts/open_outputs.py $(CHECK_NETLIST) --liberty $(CHECK_LIBERTY),open_outputs.txt)
