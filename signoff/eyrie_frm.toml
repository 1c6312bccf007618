include = "signoff/eyrie_frm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/eyrie_frm.v"
def = "build/flow/final/eyrie_frm.def"
gds = "build/flow/final/eyrie_frm.gds"

# The flow's run-time copy of the LEF gives each input a gate area, so that
# antennas on the nets into the macro are counted.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/din0*", "*/u_macro/wmask0*",
        "*/u_macro/csb0", "*/u_macro/csb1", "*/u_macro/web0", "*/u_macro/clk0", "*/u_macro/clk1"]
reason = "the SRAM view limits its inputs to 0.04 ns, which no cell of the kit drives; they are held to the constraints' 0.75 ns"

[[mode]]
name = "func"
sdc = ["constraints/eyrie_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eyrie_frm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after the floorplan; scan_out is tied low in the RTL"
