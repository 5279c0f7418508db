# walnut_rx, the top over four walnut_slice partitions
include = "signoff/walnut_rx.limits.toml"
design = "designs/walnut_rx.json"
patience = 2
# cfg_clk is dsp_clk divided by two outside the block, with rising edges aligned.
related_clocks = [["dsp_clk", "cfg_clk"]]

[files]
synth = "build/walnut_rx/synth.v"
odb = "build/walnut_rx/final.odb"
gds = "build/walnut_rx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/walnut_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/walnut_rx.shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "walnut_slice"
lef = "build/walnut_slice/walnut_slice.lef"
gds = "build/walnut_slice/final.gds"
lib = { slow = "build/walnut_slice/walnut_slice_SS.lib", typical = "build/walnut_slice/walnut_slice_TT.lib", fast = "build/walnut_slice/walnut_slice_FF.lib" }

# Reset synchronizers
# Shift mode needs no entry, because with every scan enable high it only shifts the chains and is not searched.
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n"]
modes = ["func"]
reason = "asynchronous dsp reset pin, taken only by the first two stages of u_dsp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asynchronous cfg reset pin, taken only by the first two stages of u_cfg_reset_sync"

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
# Bumps are 50 um apart on each rail, with VSS half a pitch north of VDD and on the next strap west.
# Each bump is three points 6 um apart along the M9 strap under its 16 um pad, at the strap centres
# of the grid on the 211.14 x 316.71 um die. They must be moved whenever the outline or the M9
# offset changes.
sources.VDD = [
    ["M9", 43.58, 19.0], ["M9", 43.58, 25.0], ["M9", 43.58, 31.0], ["M9", 93.58, 19.0], ["M9", 93.58, 25.0], ["M9", 93.58, 31.0], ["M9", 143.58, 19.0], ["M9", 143.58, 25.0], ["M9", 143.58, 31.0], ["M9", 193.58, 19.0], ["M9", 193.58, 25.0], ["M9", 193.58, 31.0],
    ["M9", 43.58, 69.0], ["M9", 43.58, 75.0], ["M9", 43.58, 81.0], ["M9", 93.58, 69.0], ["M9", 93.58, 75.0], ["M9", 93.58, 81.0], ["M9", 143.58, 69.0], ["M9", 143.58, 75.0], ["M9", 143.58, 81.0], ["M9", 193.58, 69.0], ["M9", 193.58, 75.0], ["M9", 193.58, 81.0],
    ["M9", 43.58, 119.0], ["M9", 43.58, 125.0], ["M9", 43.58, 131.0], ["M9", 93.58, 119.0], ["M9", 93.58, 125.0], ["M9", 93.58, 131.0], ["M9", 143.58, 119.0], ["M9", 143.58, 125.0], ["M9", 143.58, 131.0], ["M9", 193.58, 119.0], ["M9", 193.58, 125.0], ["M9", 193.58, 131.0],
    ["M9", 43.58, 169.0], ["M9", 43.58, 175.0], ["M9", 43.58, 181.0], ["M9", 93.58, 169.0], ["M9", 93.58, 175.0], ["M9", 93.58, 181.0], ["M9", 143.58, 169.0], ["M9", 143.58, 175.0], ["M9", 143.58, 181.0], ["M9", 193.58, 169.0], ["M9", 193.58, 175.0], ["M9", 193.58, 181.0],
    ["M9", 43.58, 219.0], ["M9", 43.58, 225.0], ["M9", 43.58, 231.0], ["M9", 93.58, 219.0], ["M9", 93.58, 225.0], ["M9", 93.58, 231.0], ["M9", 143.58, 219.0], ["M9", 143.58, 225.0], ["M9", 143.58, 231.0], ["M9", 193.58, 219.0], ["M9", 193.58, 225.0], ["M9", 193.58, 231.0],
    ["M9", 43.58, 269.0], ["M9", 43.58, 275.0], ["M9", 43.58, 281.0], ["M9", 93.58, 269.0], ["M9", 93.58, 275.0], ["M9", 93.58, 281.0], ["M9", 143.58, 269.0], ["M9", 143.58, 275.0], ["M9", 143.58, 281.0], ["M9", 193.58, 269.0], ["M9", 193.58, 275.0], ["M9", 193.58, 281.0],
]
sources.VSS = [
    ["M9", 31.08, 44.0], ["M9", 31.08, 50.0], ["M9", 31.08, 56.0], ["M9", 81.08, 44.0], ["M9", 81.08, 50.0], ["M9", 81.08, 56.0], ["M9", 131.08, 44.0], ["M9", 131.08, 50.0], ["M9", 131.08, 56.0], ["M9", 181.08, 44.0], ["M9", 181.08, 50.0], ["M9", 181.08, 56.0],
    ["M9", 31.08, 94.0], ["M9", 31.08, 100.0], ["M9", 31.08, 106.0], ["M9", 81.08, 94.0], ["M9", 81.08, 100.0], ["M9", 81.08, 106.0], ["M9", 131.08, 94.0], ["M9", 131.08, 100.0], ["M9", 131.08, 106.0], ["M9", 181.08, 94.0], ["M9", 181.08, 100.0], ["M9", 181.08, 106.0],
    ["M9", 31.08, 144.0], ["M9", 31.08, 150.0], ["M9", 31.08, 156.0], ["M9", 81.08, 144.0], ["M9", 81.08, 150.0], ["M9", 81.08, 156.0], ["M9", 131.08, 144.0], ["M9", 131.08, 150.0], ["M9", 131.08, 156.0], ["M9", 181.08, 144.0], ["M9", 181.08, 150.0], ["M9", 181.08, 156.0],
    ["M9", 31.08, 194.0], ["M9", 31.08, 200.0], ["M9", 31.08, 206.0], ["M9", 81.08, 194.0], ["M9", 81.08, 200.0], ["M9", 81.08, 206.0], ["M9", 131.08, 194.0], ["M9", 131.08, 200.0], ["M9", 131.08, 206.0], ["M9", 181.08, 194.0], ["M9", 181.08, 200.0], ["M9", 181.08, 206.0],
    ["M9", 31.08, 244.0], ["M9", 31.08, 250.0], ["M9", 31.08, 256.0], ["M9", 81.08, 244.0], ["M9", 81.08, 250.0], ["M9", 81.08, 256.0], ["M9", 131.08, 244.0], ["M9", 131.08, 250.0], ["M9", 131.08, 256.0], ["M9", 181.08, 244.0], ["M9", 181.08, 250.0], ["M9", 181.08, 256.0],
    ["M9", 31.08, 294.0], ["M9", 31.08, 300.0], ["M9", 31.08, 306.0], ["M9", 81.08, 294.0], ["M9", 81.08, 300.0], ["M9", 81.08, 306.0], ["M9", 131.08, 294.0], ["M9", 131.08, 300.0], ["M9", 131.08, 306.0], ["M9", 181.08, 294.0], ["M9", 181.08, 300.0], ["M9", 181.08, 306.0],
]
