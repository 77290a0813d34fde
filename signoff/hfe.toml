# ------------------------------------------------------------------
# hfe.toml   header field extractor sign-off configuration
# ------------------------------------------------------------------

include = "signoff/hfe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/hfe.v"
odb   = "build/pnr/6_final.odb"
gds   = "build/pnr/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hfe_shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Project models: the kit model ORs writes into the old word
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The kit ships only an empty stub for this one
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched into eight chains after global placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch of chain 7 between its ring_clk and clk flops, open while ring_clk is low"
