# ------------------------------------------------------------------
# hfe.limits.toml   header field extractor sign-off limits
# ------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 47,000 instances, since synthesis
# settings alone move the count by about half.
cells = 94000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Stream from the abutting flow classifier
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Records to the descriptor builder, which sits farther away
[[timing.port]]
name      = ["m_rec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8.0

# Register ring
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan ports, in both modes
[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Every port during scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load of clocks, resets and any other port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------
# Throughput and latency from the testbench
# ------------------------------------------------------------------

# Sustained workload, fetches and write-backs spread over the banks
[[goal]]
figure = "bench_beat_rate_pct"
min    = 100

# Every fetch and write-back in one bank
[[goal]]
figure = "bench_min_beat_rate_pct"
min    = 50

# Beat to field record, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max    = 8

# Outline fixed at RTL freeze: 192.240 x 211.680 um die for 46% starting
# utilization, height to width 1.10
[[goal]]
figure = "die_area_um2"
max    = 40694
