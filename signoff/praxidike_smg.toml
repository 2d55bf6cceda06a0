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

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[limits]
# the planned size in the locked limits is twice the specification's 38,000 cells, so the
# bar on the synthesized count is tightened to 1.5 times 38,000
size_ratio = 0.75

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"
