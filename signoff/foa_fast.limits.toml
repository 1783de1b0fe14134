# Muroran-FOA hard macro, 122.88 MHz speed grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size, held as a ceiling at twice the estimate of 95,000 cells
cells = 190000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode: 122.88 MHz (2,400 x 51.2 kHz) on clk, 48 MHz on clk_reg
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.833
uncertainty_ns = [0.05, 0.6]

# scan shift mode, 25 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# sample stream, against clk
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# result stream, against clk
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# register port, against clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.4]
output_ns = [0.0, 9.4]

# every other port and mode: 40% of its clock's period each way
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained engine throughput: cycles per frame in the workload run
[[goal]]
figure = "bench_frame_cycles"
max = 1150

# every frame at the rated load is processed
[[goal]]
figure = "bench_dropped_frames"
max = 0

# the outline of the 110.592 MHz grade, 2800.32 x 2154.60 um, so that either
# grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 6040000
