include = "signoff/xtr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# own behavioural models; the kit's fakeram model ORs writes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/xtr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/xtr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# the channel number is three bits wide for up to seven channels
[[allow]]
what = "constant_output"
names = ["egress_chan[2]"]
reason = "egress_chan carries a channel number for up to seven channels; with NUM_CHANNELS = 4 its top bit is always 0"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains stitched after it; the RTL ties scan_out low"

# clocks and asynchronous resets in functional mode: the same driver and load as the data ports
[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# scan outputs in functional mode, where the last flop of each chain still drives them: half the
# fastest chain clock's period outside, as the constraints give each chain
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.588]
load_ff = 4.0
