# ------------------------------------------------------------------
# dcmp.toml   sign-off configuration of the top level
# ------------------------------------------------------------------

include  = "signoff/dcmp.limits.toml"
design   = "designs/dcmp.json"
patience = 4

[files]
synth = "build/dcmp/1_synth.v"
odb   = "build/dcmp/6_final.odb"
gds   = "build/dcmp/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcmp.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp.sdc"]

# ------------------------------------------------------------------
# Drivers, loads and scan port budgets
# ------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "dcmp_lane"
lef  = "build/dcmp_lane/views/dcmp_lane.lef"
gds  = "build/dcmp_lane/6_final.gds"
lib  = { slow = "build/dcmp_lane/views/dcmp_lane_slow.lib", typical = "build/dcmp_lane/views/dcmp_lane_typical.lib", fast = "build/dcmp_lane/views/dcmp_lane_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
