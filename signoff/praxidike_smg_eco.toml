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
    "_4611_",
    "_4692_",
    "_4763_",
    "_4958_",
    "_5312_",
    "_5360_",
    "clkbuf_1_0_0_core_clk",
    "hold80725",
    "load_slew74417",
    "load_slew74437",
    "load_slew74451",
    "load_slew74461",
    "load_slew74467",
    "load_slew74492",
    "load_slew74506",
    "load_slew74507",
    "load_slew74514",
    "load_slew74595",
    "load_slew74732",
    "load_slew74873",
    "load_slew75069",
    "load_slew75075",
    "load_slew75078",
    "load_slew75082",
    "load_slew75083",
    "load_slew75122",
    "load_slew75158",
    "load_slew75159",
    "load_slew75163",
    "load_slew75164",
    "load_slew75185",
    "load_slew75202",
    "load_slew75213",
    "load_slew75364",
    "load_slew75734",
    "load_slew75806",
    "load_slew75812",
    "load_slew75821",
    "load_slew75850",
    "load_slew76125",
    "load_slew76337",
    "load_slew76339",
    "load_slew76542",
    "load_slew76547",
    "load_slew76720",
    "load_slew76749",
    "load_slew76872",
    "load_slew76955",
    "load_slew77016",
    "load_slew77017",
    "load_slew77031",
    "load_slew77143",
    "load_slew77353",
    "load_slew77740",
    "load_slew77759",
    "load_slew77958",
    "load_slew78210",
    "load_slew78226",
    "load_slew78272",
    "load_slew78441",
    "load_slew78508",
    "load_slew78578",
    "load_slew78589",
    "load_slew78848",
    "load_slew79051",
    "load_slew79152",
    "load_slew79231",
    "load_slew79233",
    "load_slew79310",
    "load_slew79320",
    "load_slew79435",
    "load_slew80236",
    "load_slew81091",
    "max_cap76433",
    "max_cap76435",
    "max_cap76449",
    "max_cap76457",
    "max_cap76480",
    "scan_en_tree_31",
    "scan_en_tree_52",
    "sram_capture_delay10079859",
    "sram_capture_delay10179860",
    "sram_capture_delay11479873",
    "sram_capture_delay11579874",
    "sram_capture_delay11679875",
    "sram_capture_delay13279891",
    "sram_capture_delay13379892",
    "sram_capture_delay13479893",
    "sram_capture_delay14379902",
    "sram_capture_delay1479773",
    "sram_capture_delay1579774",
    "sram_capture_delay16379922",
    "sram_capture_delay16479923",
    "sram_capture_delay16579924",
    "sram_capture_delay18179940",
    "sram_capture_delay18279941",
    "sram_capture_delay18379942",
    "sram_capture_delay19579954",
    "sram_capture_delay20579964",
    "sram_capture_delay20679965",
    "sram_capture_delay22879987",
    "sram_capture_delay22979988",
    "sram_capture_delay23079989",
    "sram_capture_delay3179790",
    "sram_capture_delay3279791",
    "sram_capture_delay4879807",
    "sram_capture_delay4979808",
    "sram_capture_delay5079809",
    "sram_capture_delay6979828",
    "sram_capture_delay7079829",
    "sram_capture_delay7179830",
    "sram_capture_delay7279831",
    "sram_capture_delay7379832",
    "sram_capture_delay8779846",
    "sram_capture_delay8879847",
    "sram_capture_delay9979858",
    "u_band._1834_",
    "u_band_i_u_write_clock_gate_u_cell_early079735",
    "u_band_q_u_write_clock_gate_u_cell_early079741",
    "u_bfp._1301_",
    "u_chest_u_read_clock_gate_u_cell_early079747",
    "u_chest_u_write_clock_gate_u_cell_early079744",
    "u_colbank[4].u_mem.port0_write_data_q[7]$_DFF_P_",
    "u_colbank[5].u_mem.port0_write_data_q[20]$_DFF_P_",
    "u_lane[0].u_mac._2056_",
    "u_lane[0].u_mac._3517_",
    "u_lane[0].u_mac._3680_",
    "u_lane[1].u_mac._2345_",
    "u_lane[3].u_mac._2078_",
    "u_lane[4].u_mac._2274_",
    "u_lane[4].u_mac._2275_",
    "u_regs._0767_",
    "u_ring._0488_",
    "u_ring._0496_",
    "u_stager._1275_",
    "u_stager._1367_",
    "u_stager._1504_",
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
