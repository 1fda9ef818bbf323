include = ["signoff/esch.limits.toml", "signoff/esch.bumps.toml"]
design = "designs/esch_revb.json"
patience = 4

# Rev B is proved against Rev A's synthesized netlist, which its function keeps.
[files]
synth = "build/esch/synth.v"
odb = "build/esch_revb/6_final.odb"
gds = "build/esch_revb/6_final.gds"

# Rev A's final top, of which Rev B may change sizes, thresholds, buffers and places
[frozen]
start = "build/esch/6_final.odb"
keep = ["logic", "pins", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/revb/esch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/revb/esch.shift.sdc"]

# scan ports also carry a delay in functional mode, at the shift budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "esch_slice"
lef = "build/esch_slice_revb/abstract/esch_slice.lef"
gds = "build/esch_slice_revb/6_final.gds"
lib = { slow = "build/esch_slice_revb/abstract/esch_slice_slow.lib", fast = "build/esch_slice_revb/abstract/esch_slice_fast.lib", typical = "build/esch_slice_revb/abstract/esch_slice_typical.lib" }
report = "build/signoff/esch_slice_revb/report.json"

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

[[allow]]
what = "unread_input"
names = ["cfg_in_data[32]", "cfg_in_data[33]", "cfg_in_data[34]", "cfg_in_data[35]", "cfg_in_data[36]", "cfg_in_data[37]", "cfg_in_data[38]", "cfg_in_data[39]",
         "pause0_data[27]", "pause0_data[28]", "pause0_data[29]", "pause0_data[30]", "pause0_data[31]",
         "pause1_data[27]", "pause1_data[28]", "pause1_data[29]", "pause1_data[30]", "pause1_data[31]",
         "pause2_data[27]", "pause2_data[28]", "pause2_data[29]", "pause2_data[30]", "pause2_data[31]",
         "pause3_data[27]", "pause3_data[28]", "pause3_data[29]", "pause3_data[30]", "pause3_data[31]"]
reason = "bits 39 to 32 of a configuration request header and bits 31 to 27 of a pause message are reserved"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta_n"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously and is released through a two-stage synchronizer with two plain stages after it"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*.core_rst_n"]
modes = ["func"]
reason = "each slice releases core_rst_n through a reset synchronizer of its own, which the slice's crossing check lists"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_en and test_mode are held low in functional mode, so a slice's scan inputs select no register input; the scan testbench's hold run shows that no scan input reaches a register of the routed netlists"

[[crossing]]
scheme = "reset"
from = ["ts_rst_n"]
to = ["u_time.u_ts_reset.meta_n", "u_time.u_ts_hold_reset.meta_n"]
modes = ["func"]
reason = "ts_rst_n is released through a two-stage synchronizer in ts_clk for the counter and another in core_clk for the hold of now"

[[crossing]]
scheme = "synchroniser"
from = ["u_time.tick_gray", "u_time.tick_count[3]"]
to = ["u_time.u_gray_sync.stage1"]
reason = "the ts_clk count crosses in Gray code through two stages, and synthesis shares its top bit with the binary counter's"

# 937.5 MHz; the bench runs at the design's 1.0667 ns, where the limits' one
# decision per cycle is 1.5 times 625 Mpps
[[goal]]
figure = "period_ns"
max = 1.0667

# constraints and design description, generated from Rev A's
[[rebuilt]]
committed = "constraints/revb/esch.sdc"
built = "build/revb/constraints/revb/esch.sdc"

[[rebuilt]]
committed = "constraints/revb/esch.shift.sdc"
built = "build/revb/constraints/revb/esch.shift.sdc"

[[rebuilt]]
committed = "designs/esch_revb.json"
built = "build/revb/designs/esch_revb.json"
