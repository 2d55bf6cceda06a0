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
    "load_slew76923",
    "load_slew76940",
    "load_slew76981",
    "load_slew77012",
    "load_slew77563",
    "load_slew77586",
    "load_slew77605",
    "load_slew77796",
    "load_slew77797",
    "load_slew77810",
    "load_slew77848",
    "load_slew77852",
    "load_slew78171",
    "load_slew78178",
    "load_slew78335",
    "load_slew78490",
    "load_slew78703",
    "load_slew78713",
    "load_slew78786",
    "load_slew78931",
    "load_slew79035",
    "load_slew79098",
    "load_slew79110",
    "load_slew79154",
    "load_slew79205",
    "load_slew79256",
    "load_slew79270",
    "load_slew79272",
    "load_slew79326",
    "load_slew79377",
    "load_slew79398",
    "load_slew79414",
    "load_slew79493",
    "load_slew79852",
    "load_slew80137",
    "load_slew80139",
    "load_slew80140",
    "load_slew80215",
    "load_slew80223",
    "load_slew80301",
    "load_slew81433",
    "load_slew81453",
    "load_slew81501",
    "load_slew81534",
    "load_slew81574",
    "load_slew81601",
    "load_slew81605",
    "load_slew81671",
    "load_slew81735",
    "load_slew81847",
    "load_slew82355",
    "load_slew83084",
    "load_slew83103",
    "load_slew83114",
    "max_cap78690",
    "u_band._1871_",
    "u_band._2443_",
    "u_band_i_u_read_clock_gate_u_cell_early082182",
    "u_band_q_u_write_clock_gate_u_cell_early082184",
    "u_chest.write_data_q[13]$_DFF_P_",
    "u_chest_u_read_clock_gate_u_cell_early082191",
    "u_colbank[4].u_mem.port0_write_data_q[14]$_DFF_P_",
    "u_colbank[5].u_mem.port0_write_data_q[15]$_DFF_P_",
    "u_colbank[5].u_mem.port0_write_data_q[31]$_DFF_P_",
    "u_colbank_0__u_mem_u_port1_clock_gate_u_cell_early082197",
    "u_colbank_3__u_mem_u_port1_clock_gate_u_cell_early082210",
    "u_colbank_4__u_mem_u_port1_clock_gate_u_cell_early082212",
    "u_colbank_5__u_mem_u_port0_clock_gate_u_cell_early082213",
    "u_conv._3507_",
    "u_conv._3520_",
    "u_conv._3855_",
    "u_conv._3909_",
    "u_conv._4413_",
    "u_conv.code_scram[1]$_DFF_P_",
    "u_conv.p0_reach[11]$_DFFE_PP0P_",
    "u_lane[0].u_mac._2426_",
    "u_lane[0].u_mac._2739_",
    "u_lane[0].u_mac._2874_",
    "u_lane[1].u_mac._2240_",
    "u_lane[1].u_mac._2754_",
    "u_lane[1].u_mac._3161_",
    "u_lane[1].u_mac._3568_",
    "u_lane[2].u_mac._2124_",
    "u_lane[2].u_mac._2337_",
    "u_lane[2].u_mac._2764_",
    "u_lane[2].u_mac.own_q[14]$_DFF_P_",
    "u_lane[3].u_mac._2360_",
    "u_lane[3].u_mac._2410_",
    "u_lane[3].u_mac._2415_",
    "u_lane[3].u_mac._2449_",
    "u_lane[3].u_mac._2465_",
    "u_lane[3].u_mac._2633_",
    "u_lane[3].u_mac._2753_",
    "u_lane[3].u_mac._2786_",
    "u_lane[5].u_mac._2238_",
    "u_lane[5].u_mac._2389_",
    "u_lane[5].u_mac._2905_",
    "u_regs._0894_",
    "u_regs.g_chan_carrier[0].g_chan_word[3].value[29]$_DFF_PP0_",
    "u_regs.g_chan_carrier[1].g_chan_word[0].value[10]$_DFF_PP0_",
    "u_regs.g_chan_carrier[1].g_chan_word[0].value[29]$_DFF_PP0_",
    "u_seq._1125_",
    "u_stager._1404_",
    "u_stager._2328_",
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
