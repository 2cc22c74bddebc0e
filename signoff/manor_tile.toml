include = "signoff/manor_tile.limits.toml"
design = "designs/manor_tile.json"

[files]
synth = "build/manor_tile/synth.v"
odb = "build/manor_tile/final.odb"
gds = "build/manor_tile/final.gds"

# the top's bench runs the SRAMs beside the tile
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tile/manor_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/manor_tile.sdc"]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["in_valid", "in_hit"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["in_ready", "in_stall", "stat_*"]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["out_valid", "out_cluster", "out_time", "out_mark"]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchroniser to bypass; the port keeps its interface equal to the top's test controls"
