include = "signoff/praxidike_smg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/praxidike_smg.v"
def = "build/final/praxidike_smg.def"
gds = "build/final/praxidike_smg.gds"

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
