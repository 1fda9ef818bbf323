include = "signoff/esch_slice.limits.toml"
design = "designs/esch_slice_revb.json"
patience = 2

# Rev B is proved against Rev A's synthesized netlist, which its function keeps.
[files]
synth = "build/esch_slice/1_synth.v"
odb = "build/esch_slice_revb/6_final.odb"
gds = "build/esch_slice_revb/6_final.gds"

# Rev A's final slice, of which Rev B may change sizes, thresholds, buffers and places
[frozen]
start = "build/esch_slice/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/revb/esch_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esch_slice.shift.sdc"]

# port budgets of the partition, derived in the plan
[[timing.port]]
name = ["pb_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["pause_*", "cfg_*", "time_now*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# the bench runs the slice inside the top, whose tracker memory needs a model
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

[[allow]]
what = "constant_output"
names = ["pb_deq_data[25]", "pb_deq_data[26]", "pb_deq_data[27]", "pb_deq_data[28]", "pb_deq_data[29]", "pb_deq_data[30]", "pb_deq_data[31]"]
reason = "the dequeue command's bits 31 to 25 are reserved and sent as zero"

[[allow]]
what = "unread_input"
names = ["pb_enq_data[0]", "pb_enq_data[1]", "pb_enq_data[2]", "time_now[11]", "time_now[12]", "time_now[13]", "time_now[14]", "time_now[15]", "time_now[16]", "time_now[17]"]
reason = "bits 2 to 0 of the enqueue and answer message are reserved, and the slice stamps with the low 11 bits of the 18-bit time"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.meta_n"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through a two-stage synchronizer with two plain stages after it"

# 937.5 MHz; the bench runs at the design's 1.0667 ns, where the limits' one
# decision per cycle is 1.5 times 625 Mpps
[[goal]]
figure = "period_ns"
max = 1.0667

# constraints and design description, generated from Rev A's
[[rebuilt]]
committed = "constraints/revb/esch_slice.sdc"
built = "build/revb/constraints/revb/esch_slice.sdc"

[[rebuilt]]
committed = "designs/esch_slice_revb.json"
built = "build/revb/designs/esch_slice_revb.json"
