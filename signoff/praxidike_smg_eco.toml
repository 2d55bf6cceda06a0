include = "signoff/praxidike_smg.limits.toml"
name = "praxidike_smg_eco"
design = "design.json"

# The frozen layout repaired under the late kit update, which make eco-kit
# writes to build/eco/kit. The frozen layout itself is timed under the patched
# kit with -D layout=build/final/praxidike_smg.
[vars]
layout = "build/eco/final/praxidike_smg_eco"

[files]
synth = "build/synth/praxidike_smg.v"
def = "$layout.def"
gds = "$layout.gds"

# corners of the locked limits, with the patched Liberty and extraction rules
[[corner]]
name = "ss_100C_1v60"
lib = ["build/eco/kit/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "build/eco/kit/pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["build/eco/kit/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "build/eco/kit/pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/eco/kit/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "build/eco/kit/pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre"

[frozen]
start = "build/final/praxidike_smg.def"
keep = ["ports", "pins", "outline", "placement", "logic"]
except = [
    "_4643_",
    "_4653_",
    "_4969_",
    "_5096_",
    "_5614_",
    "load_slew74384",
    "load_slew74622",
    "load_slew74648",
    "load_slew75081",
    "load_slew75102",
    "load_slew75140",
    "load_slew75282",
    "load_slew75438",
    "load_slew75487",
    "load_slew75747",
    "load_slew75750",
    "load_slew75775",
    "load_slew76634",
    "load_slew76663",
    "load_slew76843",
    "load_slew76854",
    "load_slew76900",
    "load_slew76903",
    "load_slew77150",
    "load_slew77164",
    "load_slew77277",
    "load_slew77352",
    "load_slew78344",
    "load_slew78381",
    "load_slew78715",
    "load_slew78735",
    "load_slew78973",
    "load_slew78978",
    "load_slew78979",
    "load_slew79023",
    "load_slew79065",
    "load_slew79103",
    "load_slew79152",
    "load_slew79186",
    "load_slew79929",
    "rebuffer124",
    "u_band._2533_",
    "u_conv._3545_",
    "u_conv._5076_",
    "u_conv._5086_",
    "u_conv._5088_",
    "u_conv.code_chan[13]$_DFF_P_",
    "u_lane[0].u_mac._2719_",
    "u_lane[1].u_mac._2133_",
    "u_lane[1].u_mac._2724_",
    "u_lane[1].u_mac._2754_",
    "u_lane[1].u_mac._3129_",
    "u_lane[2].u_mac._2086_",
    "u_lane[3].u_mac._2662_",
    "u_lane[4].u_mac._2216_",
    "u_lane[4].u_mac._3043_",
    "u_lane[4].u_mac._3735_",
    "u_lane[4].u_mac.own_q[3]$_DFF_P_",
    "u_lane[5].u_mac._2332_",
    "u_lane[5].u_mac._2905_",
    "u_lane[5].u_mac._3105_",
    "u_lane[5].u_mac._3217_",
    "u_regs._0645_",
    "u_ring._0421_",
    "u_stager._1535_",
    "u_stager.g_buffer[0].g_sample[5].u_gate._02_",
]
reason = "These cells were resized by the ECO where the larger cell did not fit its old sites. Legalization moved each by at most 6.9 um (Manhattan) while every unchanged cell was locked."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time copies of the kit's abstracts with antenna gate areas on the inputs,
# made by make kit, because the kit's abstracts state none
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns of slew, which no cell meets; the SDC holds them to 0.5 ns"

[limits]
# the locked cells entry is a ceiling; the bar on the synthesized count is held to
# 1.5 times the specification's estimate of 38,000 cells
size_ratio = 0.75

# Changed cells stay under 5% of the frozen standard cells, which are the
# placed cells less those added, plus those removed. Sign-off counts a resized
# cell that legalization moved under both resized and moved.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_resized + cells_removed + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from ring_clk registers to core_clk registers"

# register handshake between the ring node and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_ack", "u_ring.xfer_req"]
reason = "request and acknowledge of the four-phase register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_wdata", "u_ring.xfer_addr", "u_ring.xfer_write"]
reason = "held write data, address and direction, stable from before the request rises until the acknowledge is seen; the core takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
to = ["u_ring.read_data"]
reason = "read hold, loaded before the acknowledge rises and stable until the next request; the ring takes it only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.sync_first", "u_rst_core.sync_second", "u_ring.u_core_sync.sync_first"]
reason = "core reset port, released through the core's reset synchronizer and seen by the ring node through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_rst_ring.sync_first", "u_rst_ring.sync_second"]
reason = "ring reset port, released through the ring's reset synchronizer"

# Sign-off's bench takes twelve runs at most. The strobe-cycle run is the
# thirteenth: make bench-extra runs it in CI, and here it counts for coverage
# and mutants, though not at a release.
[[extra_bench]]
top = "praxidike_smg_tb"
files = ["tb/praxidike_smg_tb_pkg.sv", "tb/praxidike_smg_tb_protocol.sv", "tb/praxidike_smg_tb.sv"]
plusargs = ["+test=strobe_edge"]
