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
    "_4648_",
    "_5323_",
    "load_slew68482",
    "load_slew68486",
    "load_slew68507",
    "load_slew68533",
    "load_slew68554",
    "load_slew68633",
    "load_slew68640",
    "load_slew68676",
    "load_slew68971",
    "load_slew69039",
    "load_slew69040",
    "load_slew69068",
    "load_slew69094",
    "load_slew69133",
    "load_slew69157",
    "load_slew69164",
    "load_slew69170",
    "load_slew69193",
    "load_slew69202",
    "load_slew69207",
    "load_slew69243",
    "load_slew69274",
    "load_slew69392",
    "load_slew69397",
    "load_slew69424",
    "load_slew69437",
    "load_slew69654",
    "load_slew69747",
    "load_slew69759",
    "load_slew69760",
    "load_slew69765",
    "load_slew70035",
    "load_slew70186",
    "load_slew70288",
    "load_slew70482",
    "load_slew70573",
    "load_slew70627",
    "load_slew70726",
    "load_slew70728",
    "load_slew70742",
    "load_slew70759",
    "load_slew70799",
    "load_slew70873",
    "load_slew70965",
    "load_slew71103",
    "load_slew71139",
    "load_slew71303",
    "load_slew71325",
    "load_slew71425",
    "load_slew71463",
    "load_slew71614",
    "load_slew71725",
    "load_slew71787",
    "load_slew71955",
    "load_slew71960",
    "load_slew72146",
    "load_slew72217",
    "load_slew72383",
    "load_slew72726",
    "load_slew72945",
    "load_slew72970",
    "load_slew73127",
    "load_slew73182",
    "load_slew73323",
    "load_slew73780",
    "load_slew73781",
    "load_slew73787",
    "load_slew73793",
    "load_slew73828",
    "load_slew73937",
    "u_colbank[3].u_mem.port0_write_data_q[27]$_DFF_P_",
    "u_colbank[4].u_mem.port0_read_data[21]$_DFF_P_",
    "u_conv._3568_",
    "u_conv._3817_",
    "u_conv._4202_",
    "u_conv._4203_",
    "u_conv._4385_",
    "u_conv._4856_",
    "u_conv._4870_",
    "u_conv._4884_",
    "u_conv.code_scram[14]$_DFF_P_",
    "u_conv.code_scram[19]$_DFF_P_",
    "u_lane[0].u_mac._2739_",
    "u_lane[0].u_mac._2874_",
    "u_lane[0].u_mac._3382_",
    "u_lane[2].u_mac._2086_",
    "u_lane[3].u_mac._2115_",
    "u_lane[3].u_mac._2753_",
    "u_lane[3].u_mac._2794_",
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
