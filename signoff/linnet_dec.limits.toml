# Linnet-DEC top level: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 18000                      # ceiling: twice the top's own estimate of 9,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_fab"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.30]

[[timing.port]]
name = ["mod*"]
modes = ["func"]
input_ns = [0.0, 3.4]
against = "pin"                    # launched with clk_dsp by the modulators, so timed from the clk_dsp pin

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_out_samples_per_kcycle"   # FIGURE out_samples_per_kcycle of the workload run; 2,000 is full rate
min = 1998

[[goal]]
figure = "bench_latency_cycles"           # FIGURE latency_cycles: modulator port register to FIFO write
min = 11
max = 11

[[goal]]
figure = "die_area_um2"            # 2:1 outline set by four partitions, three 25 um channels and 40 um margins
max = 6611000
