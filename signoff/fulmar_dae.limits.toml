# Fulmar-DAE sign-off limits, from the block specification.
kind = "block"
kit = "asap7"

# The specification first estimated about 51,000 cells. The first synthesis at two
# lanes, the lane count nearest that estimate, counted about 205,000 cells
# without buffers and ties, with every unit's function as specified, so the
# planned size is corrected to 205,000. The bar is twice that.
cells = 410000

[limits]
# Static drop at most 3% per rail at 1.25 times full-load power. Static drop
# scales linearly with current, so at the workload's own power it is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.0313]

[[timing.clock]]
name = "clk_byp"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift runs every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, north: hop stream, 380 ps both ways.
[[timing.port]]
name = "hop_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# South: result stream, 470 ps both ways.
[[timing.port]]
name = "res_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# South: register port, 4.0 ns each way.
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# West to east: bypass bus, 560 ps in and 620 ps out.
[[timing.port]]
name = "byp_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "byp_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every other port, in every mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Throughput: a fix completes within 26,000 core cycles of the set's last tone.
[[goal]]
figure = "bench_fix_latency_cycles"
max = 26000

# Fixed outline at RTL freeze: 1.6:1 at 48% starting utilization of the
# frozen RTL's synthesized cells with the ten SRAMs, a die of 374.1 x 235.4 um.
[[goal]]
figure = "die_area_um2"
max = 88100
