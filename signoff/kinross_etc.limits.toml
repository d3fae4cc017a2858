kind = "block"
kit = "asap7"
cells = 36000

[timing]
max_delay_ns = 0.64

[[timing.clock]]
name = "csr_clk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["func"]
input_ns = [0.110, 0.375]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wbc_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 2.0, fakeram_256x64 = 4.0 }

[[goal]]
figure = "bench_read_vectors_per_kcycle"
min = 950

[[goal]]
figure = "die_area_um2"
max = 54400
