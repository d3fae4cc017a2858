include = "signoff/etc_channel.limits.toml"
design = "designs/etc_channel_1_2.json"

# Release 1.2 is a functional ECO on the routed partition of release 1.0. The netlist is the
# synthesis of the patched RTL, and the layout is the ECO stage's.
[files]
synth = "build/eco2/synth/netlist.v"
def = "build/eco2/final/final.def"
gds = "build/eco2/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["eco/constraints/etc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/etc_channel.shift.sdc"]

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
files = ["build/eco2/src/tree/tests/channel/etc_channel_unit_tb.sv"]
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

# FROZEN
# Against the routed partition of release 1.0. Ports, pins, outline and every placed cell stay,
# apart from the ECO's own cells, the gates that it sweeps and the registers that it renames. The
# clock tree keeps its cells, and its sinks apart from the new registers.
[frozen]
start = "build/etc_channel/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The list is written by scripts/eco_frozen_except.py from the ECO stage's edit list and record.
except = [
  # swept
  "_11757_",
  "_11760_",
  "_11759_",
  "_11778_",
  "_11774_",
  "_11768_",
  "_11770_",
  "u_ecc_decoder._2628_",
  "u_tag_queue._2841_",
  "_11758_",
  "_11776_",
  "_11773_",
  "_11777_",
  "_11769_",
  "u_tag_queue._2840_",
  "remap2005",
  "remap2004",
  # renamed, old and new
  "u_elastic_buffer.overflow_toggle$_DFFE_PP_",
  "u_elastic_buffer.write_stopped$_DFFE_PP_",
  "u_lane_state.rx_release[0]$_DFF_P_",
  "u_lane_state.rx_release[0]$_SDFF_PP0_",
  "u_lane_state.u_rx_core_reset.stage2$_DFF_P_",
  "u_lane_state.u_rx_core_reset.stage2$_SDFF_PP1_",
  "u_lane_state.u_rx_core_reset.stage1$_DFF_P_",
  "u_lane_state.u_rx_core_reset.stage1$_SDFF_PP1_",
  "u_lane_state.core_reset_launch$_DFF_P_",
  "u_lane_state.core_reset_launch$_SDFF_PP1_",
  "u_elastic_buffer.underflow$_SDFF_PP0_",
  "u_elastic_buffer.underflow$_DFF_P_",
  "u_elastic_buffer.overflow_toggle_last$_DFF_P_",
  "u_elastic_buffer.overflow_last$_DFF_P_",
  # added registers
  "u_elastic_buffer.read_stopped$_DFFE_PP_",
  "u_elastic_buffer.lap_next$_DFF_P_",
  "u_lane_state.fault_down$_SDFFE_PP0P_",
  "u_elastic_buffer.late_flush$_SDFF_PP0_",
  "u_elastic_buffer.entry_lap[0]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[1]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[2]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[3]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[4]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[5]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[6]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[7]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[8]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[9]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[10]$_DFFE_PP_",
  "u_elastic_buffer.entry_lap[11]$_DFFE_PP_",
]
reason = "release 1.2 changes only the elastic buffer's write pointer, stop flags, lap bits and checks, the decoder's error output and the lane state's fault request"

# ECO TARGETS
# What the change needs (record eco_release_1_2): 419 gates copied from the resynthesis, 16 new
# registers, one gate on the captured valid and a few hold buffers, with the 7 renamed registers
# counted again; 17 swept gates of the old cones and the 7 old names; no released cell moved or
# resized; the changed nets and the neighbours that the router rewires with them.
[[goal]]
figure = "cells_added"
max = 460

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700
