# Linnet-DEC channel partition: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # ceiling: twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 8.51                   # 117.5 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk_dsp"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "die_area_um2"            # outline at 52% utilization of the rows, with the memory test access logic
max = 1135000
