include = "signoff/agg_part.limits.toml"
design = "designs/agg_part.json"

[files]
synth = "build/agg_part/1_synth.v"
odb = "build/agg_part/final.odb"
gds = "build/agg_part/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# PARTITION BENCH
# Drives the partition's own ports, so that it can hold back the result and partial
# credits and time the mean scaling, which the tile's bench cannot see.
[[extra_bench]]
top = "agg_part_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/models/ICGx1_ASAP7_75t_R.v", "tb/agg_part_tb.sv"]
plusargs = ["+test=credits", "+test=mean"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/agg_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_part.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/agg_part.sdc"]

# PORT BUDGETS
# One set for all four instances: the spine side gets 65% of the period and
# the partition 35%, counted from the mean clock arrival at its registers.
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by location after synthesis"

