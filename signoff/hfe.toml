# ------------------------------------------------------------------
# hfe.toml   header field extractor sign-off configuration
# ------------------------------------------------------------------

include = ["signoff/hfe.limits.toml", "signoff/hfe_power.toml"]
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
what   = "constant_output"
names  = ["m_rec_mask[7]", "m_rec_mask[15]", "m_rec_mask[23]"]
reason = "mask bit 7 of each lane marks the chunk's last byte, which is the field's last byte in every record, so it is always 1"

[[allow]]
what   = "latch"
names  = ["scan_lockup_7"]
reason = "lockup latch of chain 7 between its ring_clk and clk flops, open while ring_clk is low"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["cmd_req", "u_ring_cdc.ack"]
reason = "request and acknowledge toggles of the ring command handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into the reset synchronizers of both domains"

[[crossing]]
scheme = "qualified"
from   = ["cmd_op", "cmd_index", "cmd_data"]
reason = "command holding register, unchanged from the request toggle until the acknowledge returns; the core reads it only after the request has passed u_ring_cdc.u_req_sync"

[[crossing]]
scheme = "qualified"
from   = ["rd_data"]
reason = "template read data, held by the core from the acknowledge toggle until the next request; the ring node reads it only after the acknowledge has passed u_ring_cdc.u_ack_sync"

# ------------------------------------------------------------------
# Further bench runs
# ------------------------------------------------------------------

# Second seed of the gaps run. The bench holds twelve runs at most and the
# full-beat run took this one's place, so it stays for coverage and mutants.
[[extra_bench]]
top       = "hfe_tb"
files     = ["tb/hfe_ref_pkg.sv", "tb/hfe_stim_pkg.sv", "tb/hfe_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=gaps +seed=12"]
