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
    "_4713_",
    "_4753_",
    "load_slew74668",
    "load_slew74685",
    "load_slew74739",
    "load_slew74818",
    "load_slew74851",
    "load_slew74860",
    "load_slew75122",
    "load_slew75260",
    "load_slew75344",
    "load_slew75531",
    "load_slew75606",
    "load_slew75824",
    "load_slew75990",
    "load_slew76021",
    "load_slew76455",
    "load_slew76617",
    "load_slew76854",
    "load_slew76971",
    "load_slew77037",
    "load_slew77094",
    "load_slew77119",
    "load_slew77139",
    "load_slew77140",
    "load_slew77147",
    "load_slew77169",
    "load_slew77199",
    "load_slew77200",
    "load_slew77212",
    "load_slew77339",
    "load_slew77446",
    "load_slew77451",
    "load_slew77474",
    "load_slew77568",
    "load_slew77775",
    "load_slew78155",
    "load_slew78194",
    "load_slew78300",
    "load_slew78648",
    "load_slew78699",
    "load_slew78703",
    "load_slew79195",
    "load_slew79208",
    "load_slew79226",
    "load_slew79250",
    "load_slew79252",
    "load_slew79521",
    "load_slew80081",
    "load_slew80111",
    "load_slew80134",
    "load_slew80146",
    "load_slew81123",
    "max_cap76336",
    "sram_capture_delay10279965",
    "sram_capture_delay10379966",
    "sram_capture_delay11779980",
    "sram_capture_delay11879981",
    "sram_capture_delay12979992",
    "sram_capture_delay13079993",
    "sram_capture_delay14680009",
    "sram_capture_delay14780010",
    "sram_capture_delay1479877",
    "sram_capture_delay16080023",
    "sram_capture_delay16180024",
    "sram_capture_delay17180034",
    "sram_capture_delay17280035",
    "sram_capture_delay18080043",
    "sram_capture_delay18180044",
    "sram_capture_delay18280045",
    "sram_capture_delay19480057",
    "sram_capture_delay19580058",
    "sram_capture_delay20080063",
    "sram_capture_delay2979892",
    "sram_capture_delay3279895",
    "sram_capture_delay4379906",
    "sram_capture_delay6279925",
    "sram_capture_delay6379926",
    "sram_capture_delay6479927",
    "sram_capture_delay7979942",
    "sram_capture_delay9179954",
    "sram_capture_delay9279955",
    "sram_capture_delay9379956",
    "u_band._2455_",
    "u_band._3088_",
    "u_band._3136_",
    "u_band_i_u_read_clock_gate_u_cell_early079842",
    "u_band_q_u_write_clock_gate_u_cell_early079845",
    "u_chest_u_read_clock_gate_u_cell_early079851",
    "u_chest_u_write_clock_gate_u_cell_early079848",
    "u_colbank[2].u_mem.port0_write_data_q[19]$_DFF_P_",
    "u_colbank[4].u_mem.port0_write_data_q[14]$_DFF_P_",
    "u_colbank[4].u_mem.port0_write_data_q[1]$_DFF_P_",
    "u_colbank[4].u_mem.port0_write_data_q[24]$_DFF_P_",
    "u_colbank[4].u_mem.port0_write_data_q[31]$_DFF_P_",
    "u_colbank_0__u_mem_u_port0_clock_gate_u_cell_early079856",
    "u_colbank_1__u_mem_u_port0_clock_gate_u_cell_early079859",
    "u_colbank_4__u_mem_u_port1_clock_gate_u_cell_early079863",
    "u_conv._4179_",
    "u_conv._4820_",
    "u_conv._5383_",
    "u_lane[1].u_mac._2133_",
    "u_lane[1].u_mac._2240_",
    "u_lane[2].u_mac._3134_",
    "u_lane[2].u_mac._3165_",
    "u_lane[3].u_mac._3864_",
    "u_lane[5].u_mac._2140_",
    "u_lane[5].u_mac._2680_",
    "u_regs._0633_",
    "u_seq._1114_",
    "u_seq._1125_",
    "u_stager._1396_",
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
