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
    "_4953_",
    "_5354_",
    "clkbuf_0_u_colbank_2__u_mem__068_",
    "hold80442",
    "load_slew74495",
    "load_slew74496",
    "load_slew74498",
    "load_slew74516",
    "load_slew74545",
    "load_slew74557",
    "load_slew74582",
    "load_slew74598",
    "load_slew74625",
    "load_slew74776",
    "load_slew74786",
    "load_slew75004",
    "load_slew75102",
    "load_slew75146",
    "load_slew75169",
    "load_slew75178",
    "load_slew75285",
    "load_slew75353",
    "load_slew75467",
    "load_slew75469",
    "load_slew75561",
    "load_slew75573",
    "load_slew75807",
    "load_slew75813",
    "load_slew75817",
    "load_slew76007",
    "load_slew76182",
    "load_slew76229",
    "load_slew76587",
    "load_slew76601",
    "load_slew76728",
    "load_slew76816",
    "load_slew76845",
    "load_slew76945",
    "load_slew77049",
    "load_slew77132",
    "load_slew77164",
    "load_slew77277",
    "load_slew77409",
    "load_slew77533",
    "load_slew77612",
    "load_slew77702",
    "load_slew77775",
    "load_slew77800",
    "load_slew77822",
    "load_slew77854",
    "load_slew78272",
    "load_slew78548",
    "load_slew78570",
    "load_slew78853",
    "load_slew78964",
    "load_slew79309",
    "load_slew79950",
    "load_slew79960",
    "load_slew79981",
    "load_slew80003",
    "load_slew80009",
    "load_slew80062",
    "load_slew80808",
    "load_slew81385",
    "sram_capture_delay10879844",
    "sram_capture_delay13479870",
    "sram_capture_delay1379749",
    "sram_capture_delay15579891",
    "sram_capture_delay16879904",
    "sram_capture_delay181861",
    "sram_capture_delay181871",
    "sram_capture_delay4079776",
    "sram_capture_delay4179777",
    "sram_capture_delay7779813",
    "sram_capture_delay8679822",
    "u_band._2279_",
    "u_band._2825_",
    "u_band_i_u_write_clock_gate_u_cell_early079719",
    "u_band_q_u_write_clock_gate_u_cell_early079723",
    "u_bfp._1517_",
    "u_chest_u_write_clock_gate_u_cell_early079725",
    "u_colbank[2].u_mem.port0_write_data_q[17]$_DFF_P_",
    "u_colbank_0__u_mem_u_port0_clock_gate_u_cell_early079729",
    "u_colbank_1__u_mem_u_port0_clock_gate_u_cell_early079732",
    "u_colbank_4__u_mem_u_port0_clock_gate_u_cell_early079735",
    "u_lane[1].u_mac._2484_",
    "u_lane[1].u_mac._2916_",
    "u_lane[3].u_mac._2291_",
    "u_lane[3].u_mac._2475_",
    "u_lane[3].u_mac._2582_",
    "u_lane[3].u_mac.u_datapath_gate._02_",
    "u_lane[4].u_mac._2192_",
    "u_lane[4].u_mac.u_datapath_gate._02_",
    "u_regs._0822_",
    "u_ring._0387_",
    "u_seq._1169_",
    "u_seq._1236_",
    "u_stager.g_buffer[1].g_sample[28].value[18]$_DFF_P_",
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
