include = "signoff/kinross_etc.limits.toml"
design = "designs/kinross_etc.json"

[files]
synth = "build/kinross_etc/synth/netlist.v"
def = "build/kinross_etc/final/final.def"
gds = "build/kinross_etc/final/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kinross_etc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kinross_etc.shift.sdc"]

# MACROS
[[macro]]
name = "etc_channel"
lef = "build/etc_channel/views/etc_channel.lef"
gds = "build/etc_channel/final/final.gds"
lib = { slow = "build/etc_channel/views/etc_channel_slow.lib", typical = "build/etc_channel/views/etc_channel_typical.lib", fast = "build/etc_channel/views/etc_channel_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, synchronized on core_clk"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
reason = "asynchronous AXI4-Lite reset, synchronized on csr_clk"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
reason = "asynchronous lane resets, which go straight to the channel partitions and are synchronized there"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after the floorplan"

# POWER
# The bump feed points on the M9 straps are added once the top's power grid is drawn.
[power]
mode = "func"
