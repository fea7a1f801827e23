# Aube-JDC channel, 1.25 GHz grade: the specification's sign-off limits
kind = "block"
kit = "asap7"

# Ceiling for the size check: twice the planned 50,000 cells, because synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% per rail at 1.25 times peak-workload power; drop is linear in current, and the check runs at the workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full access rate, added to each instance: the figures stated for
# 1.125 GHz, scaled by 1.25/1.125 for the faster access rate and rounded up
[power.macro_mw]
fakeram_256x128 = 4.45
fakeram7_64x256 = 3.34
fakeregfile_64x64 = 2.23

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Port drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Port budgets, functional mode
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ref_in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_cycles_per_line"
max = 2048

[[goal]]
figure = "bench_latency_cycles"
max = 40

# The released outline, so that the chip's floorplan takes either grade in each slot
[[goal]]
figure = "die_area_um2"
max = 47322
