include = ["signoff/esch.limits.toml", "signoff/esch.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/esch/synth.v"
odb = "build/esch/6_final.odb"
gds = "build/esch/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esch.shift.sdc"]

# scan ports also carry a delay in functional mode, at the shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "esch_slice"
lef = "build/esch_slice/abstract/esch_slice.lef"
gds = "build/esch_slice/6_final.gds"
lib = { slow = "build/esch_slice/abstract/esch_slice_slow.lib", fast = "build/esch_slice/abstract/esch_slice_fast.lib", typical = "build/esch_slice/abstract/esch_slice_typical.lib" }
report = "build/signoff/esch_slice/report.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[coverage.exclude]]
module = "esch_config"
text = ["default: begin"]
reason = "the slice's configuration port has seven states in a three-bit register, and no input leads to the eighth code"

# the bump positions, generated from the floorplan
[[rebuilt]]
committed = "signoff/esch.bumps.toml"
built = "build/esch/bumps.toml"

[[allow]]
what = "constant_output"
names = ["pb0_deq_data[25]", "pb0_deq_data[26]", "pb0_deq_data[27]", "pb0_deq_data[28]", "pb0_deq_data[29]", "pb0_deq_data[30]", "pb0_deq_data[31]",
         "pb1_deq_data[25]", "pb1_deq_data[26]", "pb1_deq_data[27]", "pb1_deq_data[28]", "pb1_deq_data[29]", "pb1_deq_data[30]", "pb1_deq_data[31]",
         "pb2_deq_data[25]", "pb2_deq_data[26]", "pb2_deq_data[27]", "pb2_deq_data[28]", "pb2_deq_data[29]", "pb2_deq_data[30]", "pb2_deq_data[31]",
         "pb3_deq_data[25]", "pb3_deq_data[26]", "pb3_deq_data[27]", "pb3_deq_data[28]", "pb3_deq_data[29]", "pb3_deq_data[30]", "pb3_deq_data[31]"]
reason = "the dequeue command's bits 31 to 25 are reserved and sent as zero"
