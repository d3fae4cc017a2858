include = "signoff/etc_channel.limits.toml"
design = "designs/etc_channel.json"

[files]
synth = "build/etc_channel/synth/netlist.v"
def = "build/etc_channel/final/final.def"
gds = "build/etc_channel/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/etc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/etc_channel.shift.sdc"]

# PORT BUDGETS
# The read window is exactly the top's, counted from the strobe edge at the pin.
[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.110, 0.375]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The TSV ports pass straight to the top's south-edge pins, so they take the top's budget.
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Every core-side port has a register at both ends, so the 970 ps that the setup uncertainty
# leaves are shared. The top takes 600 ps for its register's clock-to-output and up to about
# 200 um of buffered wire between a partition's north edge and the scheduler. The partition
# keeps 370 ps between its pin and its own register.
[[timing.port]]
name = ["iss_*", "wrq_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ret_*", "done_*", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The top drives the synchronized core reset from its own register, 200 ps to the pin, which
# leaves the partition most of the cycle for the reset's fanout.
[[timing.port]]
name = "core_rst"
modes = ["func"]
input_ns = [0.0, 0.200]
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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer*write_gray*"]
to = ["*u_write_pointer_sync*"]
gated_by = ["*u_lane_state*u_write_side_reset*"]
reason = "Gray-coded write pointer of the elastic buffer, from rx_clk into core_clk; cleared by the read side's reset, which a lane fault also raises"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer*read_gray*"]
to = ["*u_read_pointer_sync*"]
gated_by = ["*u_lane_state*rx_release*"]
reason = "Gray-coded read pointer of the elastic buffer, from core_clk into rx_clk; cleared by the write side's reset, which a lane fault also raises"

[[crossing]]
scheme = "qualified"
from = ["*u_elastic_buffer*entry*"]
to = ["*u_elastic_buffer*read_data*"]
reason = "buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["*u_elastic_buffer*entry_lap*"]
to = ["*u_elastic_buffer*lap_next*", "*u_elastic_buffer*late_flush*"]
reason = "lap bits of the buffer words, sampled through the read select a cycle before a read to let it go ahead and a cycle after it to catch an overwrite"

[[crossing]]
scheme = "synchroniser"
from = ["*u_elastic_buffer*write_stopped*"]
to = ["*u_overflow_sync*"]
gated_by = ["*u_lane_state*u_write_side_reset*"]
reason = "write side's stop flag, a level that holds until the write side is reset"

[[crossing]]
scheme = "reset"
from = ["*u_lane_state*rx_release*"]
to = ["*u_write_side_reset*"]
reason = "release of the write side, which resets the read pointer through a core_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*u_lane_state*core_reset_launch*"]
to = ["*u_rx_core_reset*"]
reason = "registered core reset, which resets the strobe domain through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "asynchronous lane reset, synchronized in each of its two domains"

# EXTRA BENCH
# The channel unit testbench drives the partition's own ports, which the top never does in some
# ways: commands to a busy subarray, completions that end together, lane resets around the drain
# time and a strobe flood.
[[extra_bench]]
top = "etc_channel_unit_tb"
files = ["tests/channel/etc_channel_unit_tb.sv"]
plusargs = ["+verilator+seed+1", "+verilator+seed+2"]
timescale = "1ps/1ps"

# MACROS OF THE TOP'S RTL
# The testbench runs the whole top, so its memories need their models here.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no clock mux or test bypass, so the scan mode pin that every level carries has no load inside it"

# RELEASE 2.0 TARGETS
# Power on the workload after clock gating: four partitions at 8.0 mW, the top's own cells at
# 17.0 mW and the SRAMs' 101 mW keep the block within 150 mW (review E3-5).
[[goal]]
figure = "power_mw"
max = 8.0

# Margins stay within 10 ps of release 1.2's partition: +63.2 ps setup at SS and +11.9 ps hold
# at FF.
[[goal]]
figure = "setup_slack_ns"
min = 0.0532

[[goal]]
figure = "hold_slack_ns"
min = 0.0019

