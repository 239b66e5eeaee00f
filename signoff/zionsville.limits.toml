kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_video"
modes = ["func", "bist"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.462]

[[timing.clock]]
name = "clk_link"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "clk_tx_out"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_link_out"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.port]]
name = "vid_*"
modes = ["func", "bist"]
input_ns = [1.0, 6.5]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "tx_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "rx_*"
modes = ["func", "bist"]
input_ns = [2.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "aux_*"
modes = ["func", "bist"]
input_ns = [2.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [1.0, 5.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 5000
against = "pin"

[[goal]]
figure = "bench_strip_cycles"
max = 16541

[[goal]]
figure = "macro_area_um2"
min = 2952800

# Outline at RTL freeze: square core of 2,782.08 um at 53% utilization of the
# first full pass's final database, die 3,460 um square.
[[goal]]
figure = "die_area_um2"
max = 11971600
