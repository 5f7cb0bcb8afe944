# scn_chip: the specification's limits for the chip with its pad ring
kind = "block"
kit = "ihp-sg13g2"
cells = 36000                     # twice the top level's own estimate of 18,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[limits]
ir_drop_pct = 2.5                 # 3% per rail, shared as 2.5% top and 0.5% lane

[timing]
max_delay_ns = 11.428             # crossings and asynchronous pins: one core period

# Clocks. Shift binds every clock to 25 MHz, so it comes first.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["rx0_dclk", "rx1_dclk"]
modes = ["func"]
period_ns = 130.2
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.35]

# Ports, at the pins. Every output drives 10 pF.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["rx0_data*", "rx1_data*", "rx0_frame", "rx1_frame"]
modes = ["func"]
input_ns = [5.0, 57.1]            # 8 ns setup and 5 ns hold around each edge of 130.2 ns
both_edges = true
against = "pin"

[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [5.0, 40.0]            # 10 ns setup and 5 ns hold at the rising edge
against = "pin"
# spi_cs_n has no SCLK budget: it enters clk through a synchronizer, so it is
# an asynchronous pin bounded by max_delay_ns, and an SCLK input delay would
# count into that bound.

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 5.0]            # valid 20 ns after the falling edge
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["*"]
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_sweep_cycles"     # FIGURE sweep_cycles, a 2,400-word sweep with updates running
max = 2500

# Outline fixed at RTL freeze from 52% core utilization: die 4,472.4 um square
[[goal]]
figure = "die_area_um2"
max = 20002400
