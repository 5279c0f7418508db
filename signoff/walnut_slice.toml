# walnut_slice, one of the four hardened partitions
include = "signoff/walnut_slice.limits.toml"
design = "designs/walnut_slice.json"

[files]
synth = "build/walnut_slice/synth.v"
odb = "build/walnut_slice/final.odb"
gds = "build/walnut_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/walnut_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/walnut_slice.shift.sdc"]

# Port budgets, derived in the functional constraints from the top's paths
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["smp_*", "rst_n", "cap_raw", "rot_*", "tap_*", "grad_snap", "grad_index"]
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = ["dec_*", "cap_data", "perr_data", "grad_data"]
modes = ["func"]
output_ns = [0.0, 0.610]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan is inserted in the layout, so the functional netlist is compared with its enables held low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Inputs that the build leaves unread
[[allow]]
what = "unread_input"
names = ["smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[3]", "smp_data[4]", "smp_data[5]", "smp_data[6]", "smp_data[7]", "smp_data[8]", "smp_data[9]", "smp_data[10]", "smp_data[11]", "smp_data[12]", "smp_data[13]", "smp_data[14]", "smp_data[15]", "smp_data[16]", "smp_data[17]", "smp_data[18]", "smp_data[19]", "smp_data[20]", "smp_data[21]", "smp_data[22]", "smp_data[23]"]
reason = "symbol 2k-2 (bits 23:0 of smp_data) feeds only the third tap, and the block is built with TAPS = 2"

# Bench of the slice alone, for what walnut_rx never drives at the slice's ports
# (grad_index 2 and 3, a tap_data change between the last load and the commit)
[[extra_bench]]
top = "walnut_slice_tb"
files = ["tb/walnut_slice_tb.sv"]
inc = ["rtl"]
plusargs = ["+phase=0", "+phase=24"]
