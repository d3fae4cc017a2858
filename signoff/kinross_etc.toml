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
# Each bump feeds its M9 strap at five points 3 um apart, under its 14 um pad. The points come
# from the final layout (make kinross_etc-power-sources).
[power]
mode = "func"
sources.VDD = [["M9", 9.180, 120.424], ["M9", 9.180, 123.424], ["M9", 9.180, 126.424], ["M9", 9.180, 129.424], ["M9", 9.180, 132.424], ["M9", 30.780, 120.424], ["M9", 30.780, 123.424], ["M9", 30.780, 126.424], ["M9", 30.780, 129.424], ["M9", 30.780, 132.424], ["M9", 52.380, 120.424], ["M9", 52.380, 123.424], ["M9", 52.380, 126.424], ["M9", 52.380, 129.424], ["M9", 52.380, 132.424], ["M9", 73.980, 120.424], ["M9", 73.980, 123.424], ["M9", 73.980, 126.424], ["M9", 73.980, 129.424], ["M9", 73.980, 132.424], ["M9", 95.580, 120.424], ["M9", 95.580, 123.424], ["M9", 95.580, 126.424], ["M9", 95.580, 129.424], ["M9", 95.580, 132.424], ["M9", 117.180, 120.424], ["M9", 117.180, 123.424], ["M9", 117.180, 126.424], ["M9", 117.180, 129.424], ["M9", 117.180, 132.424], ["M9", 138.780, 120.424], ["M9", 138.780, 123.424], ["M9", 138.780, 126.424], ["M9", 138.780, 129.424], ["M9", 138.780, 132.424], ["M9", 160.380, 120.424], ["M9", 160.380, 123.424], ["M9", 160.380, 126.424], ["M9", 160.380, 129.424], ["M9", 160.380, 132.424], ["M9", 181.980, 120.424], ["M9", 181.980, 123.424], ["M9", 181.980, 126.424], ["M9", 181.980, 129.424], ["M9", 181.980, 132.424], ["M9", 203.580, 120.424], ["M9", 203.580, 123.424], ["M9", 203.580, 126.424], ["M9", 203.580, 129.424], ["M9", 203.580, 132.424], ["M9", 225.180, 120.424], ["M9", 225.180, 123.424], ["M9", 225.180, 126.424], ["M9", 225.180, 129.424], ["M9", 225.180, 132.424], ["M9", 246.780, 120.424], ["M9", 246.780, 123.424], ["M9", 246.780, 126.424], ["M9", 246.780, 129.424], ["M9", 246.780, 132.424], ["M9", 268.380, 120.424], ["M9", 268.380, 123.424], ["M9", 268.380, 126.424], ["M9", 268.380, 129.424], ["M9", 268.380, 132.424], ["M9", 289.980, 120.424], ["M9", 289.980, 123.424], ["M9", 289.980, 126.424], ["M9", 289.980, 129.424], ["M9", 289.980, 132.424], ["M9", 311.580, 120.424], ["M9", 311.580, 123.424], ["M9", 311.580, 126.424], ["M9", 311.580, 129.424], ["M9", 311.580, 132.424], ["M9", 333.180, 120.424], ["M9", 333.180, 123.424], ["M9", 333.180, 126.424], ["M9", 333.180, 129.424], ["M9", 333.180, 132.424], ["M9", 354.780, 120.424], ["M9", 354.780, 123.424], ["M9", 354.780, 126.424], ["M9", 354.780, 129.424], ["M9", 354.780, 132.424], ["M9", 9.180, 88.424], ["M9", 9.180, 91.424], ["M9", 9.180, 94.424], ["M9", 9.180, 97.424], ["M9", 9.180, 100.424], ["M9", 30.780, 88.424], ["M9", 30.780, 91.424], ["M9", 30.780, 94.424], ["M9", 30.780, 97.424], ["M9", 30.780, 100.424], ["M9", 52.380, 88.424], ["M9", 52.380, 91.424], ["M9", 52.380, 94.424], ["M9", 52.380, 97.424], ["M9", 52.380, 100.424], ["M9", 73.980, 88.424], ["M9", 73.980, 91.424], ["M9", 73.980, 94.424], ["M9", 73.980, 97.424], ["M9", 73.980, 100.424], ["M9", 95.580, 88.424], ["M9", 95.580, 91.424], ["M9", 95.580, 94.424], ["M9", 95.580, 97.424], ["M9", 95.580, 100.424], ["M9", 117.180, 88.424], ["M9", 117.180, 91.424], ["M9", 117.180, 94.424], ["M9", 117.180, 97.424], ["M9", 117.180, 100.424], ["M9", 138.780, 88.424], ["M9", 138.780, 91.424], ["M9", 138.780, 94.424], ["M9", 138.780, 97.424], ["M9", 138.780, 100.424], ["M9", 160.380, 88.424], ["M9", 160.380, 91.424], ["M9", 160.380, 94.424], ["M9", 160.380, 97.424], ["M9", 160.380, 100.424], ["M9", 181.980, 88.424], ["M9", 181.980, 91.424], ["M9", 181.980, 94.424], ["M9", 181.980, 97.424], ["M9", 181.980, 100.424], ["M9", 203.580, 88.424], ["M9", 203.580, 91.424], ["M9", 203.580, 94.424], ["M9", 203.580, 97.424], ["M9", 203.580, 100.424], ["M9", 225.180, 88.424], ["M9", 225.180, 91.424], ["M9", 225.180, 94.424], ["M9", 225.180, 97.424], ["M9", 225.180, 100.424], ["M9", 246.780, 88.424], ["M9", 246.780, 91.424], ["M9", 246.780, 94.424], ["M9", 246.780, 97.424], ["M9", 246.780, 100.424], ["M9", 268.380, 88.424], ["M9", 268.380, 91.424], ["M9", 268.380, 94.424], ["M9", 268.380, 97.424], ["M9", 268.380, 100.424], ["M9", 289.980, 88.424], ["M9", 289.980, 91.424], ["M9", 289.980, 94.424], ["M9", 289.980, 97.424], ["M9", 289.980, 100.424], ["M9", 311.580, 88.424], ["M9", 311.580, 91.424], ["M9", 311.580, 94.424], ["M9", 311.580, 97.424], ["M9", 311.580, 100.424], ["M9", 333.180, 88.424], ["M9", 333.180, 91.424], ["M9", 333.180, 94.424], ["M9", 333.180, 97.424], ["M9", 333.180, 100.424], ["M9", 354.780, 88.424], ["M9", 354.780, 91.424], ["M9", 354.780, 94.424], ["M9", 354.780, 97.424], ["M9", 354.780, 100.424], ["M9", 9.180, 45.224], ["M9", 9.180, 48.224], ["M9", 9.180, 51.224], ["M9", 9.180, 54.224], ["M9", 9.180, 57.224], ["M9", 52.380, 45.224], ["M9", 52.380, 48.224], ["M9", 52.380, 51.224], ["M9", 52.380, 54.224], ["M9", 52.380, 57.224], ["M9", 95.580, 45.224], ["M9", 95.580, 48.224], ["M9", 95.580, 51.224], ["M9", 95.580, 54.224], ["M9", 95.580, 57.224], ["M9", 138.780, 45.224], ["M9", 138.780, 48.224], ["M9", 138.780, 51.224], ["M9", 138.780, 54.224], ["M9", 138.780, 57.224], ["M9", 181.980, 45.224], ["M9", 181.980, 48.224], ["M9", 181.980, 51.224], ["M9", 181.980, 54.224], ["M9", 181.980, 57.224], ["M9", 225.180, 45.224], ["M9", 225.180, 48.224], ["M9", 225.180, 51.224], ["M9", 225.180, 54.224], ["M9", 225.180, 57.224], ["M9", 268.380, 45.224], ["M9", 268.380, 48.224], ["M9", 268.380, 51.224], ["M9", 268.380, 54.224], ["M9", 268.380, 57.224], ["M9", 311.580, 45.224], ["M9", 311.580, 48.224], ["M9", 311.580, 51.224], ["M9", 311.580, 54.224], ["M9", 311.580, 57.224], ["M9", 354.780, 45.224], ["M9", 354.780, 48.224], ["M9", 354.780, 51.224], ["M9", 354.780, 54.224], ["M9", 354.780, 57.224], ["M9", 9.180, 2.024], ["M9", 9.180, 5.024], ["M9", 9.180, 8.024], ["M9", 9.180, 11.024], ["M9", 9.180, 14.024], ["M9", 52.380, 2.024], ["M9", 52.380, 5.024], ["M9", 52.380, 8.024], ["M9", 52.380, 11.024], ["M9", 52.380, 14.024], ["M9", 95.580, 2.024], ["M9", 95.580, 5.024], ["M9", 95.580, 8.024], ["M9", 95.580, 11.024], ["M9", 95.580, 14.024], ["M9", 138.780, 2.024], ["M9", 138.780, 5.024], ["M9", 138.780, 8.024], ["M9", 138.780, 11.024], ["M9", 138.780, 14.024], ["M9", 181.980, 2.024], ["M9", 181.980, 5.024], ["M9", 181.980, 8.024], ["M9", 181.980, 11.024], ["M9", 181.980, 14.024], ["M9", 225.180, 2.024], ["M9", 225.180, 5.024], ["M9", 225.180, 8.024], ["M9", 225.180, 11.024], ["M9", 225.180, 14.024], ["M9", 268.380, 2.024], ["M9", 268.380, 5.024], ["M9", 268.380, 8.024], ["M9", 268.380, 11.024], ["M9", 268.380, 14.024], ["M9", 311.580, 2.024], ["M9", 311.580, 5.024], ["M9", 311.580, 8.024], ["M9", 311.580, 11.024], ["M9", 311.580, 14.024], ["M9", 354.780, 2.024], ["M9", 354.780, 5.024], ["M9", 354.780, 8.024], ["M9", 354.780, 11.024], ["M9", 354.780, 14.024]]
sources.VSS = [["M9", 14.580, 136.424], ["M9", 14.580, 139.424], ["M9", 14.580, 142.424], ["M9", 14.580, 145.424], ["M9", 14.580, 148.424], ["M9", 36.180, 136.424], ["M9", 36.180, 139.424], ["M9", 36.180, 142.424], ["M9", 36.180, 145.424], ["M9", 36.180, 148.424], ["M9", 57.780, 136.424], ["M9", 57.780, 139.424], ["M9", 57.780, 142.424], ["M9", 57.780, 145.424], ["M9", 57.780, 148.424], ["M9", 79.380, 136.424], ["M9", 79.380, 139.424], ["M9", 79.380, 142.424], ["M9", 79.380, 145.424], ["M9", 79.380, 148.424], ["M9", 100.980, 136.424], ["M9", 100.980, 139.424], ["M9", 100.980, 142.424], ["M9", 100.980, 145.424], ["M9", 100.980, 148.424], ["M9", 122.580, 136.424], ["M9", 122.580, 139.424], ["M9", 122.580, 142.424], ["M9", 122.580, 145.424], ["M9", 122.580, 148.424], ["M9", 144.180, 136.424], ["M9", 144.180, 139.424], ["M9", 144.180, 142.424], ["M9", 144.180, 145.424], ["M9", 144.180, 148.424], ["M9", 165.780, 136.424], ["M9", 165.780, 139.424], ["M9", 165.780, 142.424], ["M9", 165.780, 145.424], ["M9", 165.780, 148.424], ["M9", 187.380, 136.424], ["M9", 187.380, 139.424], ["M9", 187.380, 142.424], ["M9", 187.380, 145.424], ["M9", 187.380, 148.424], ["M9", 208.980, 136.424], ["M9", 208.980, 139.424], ["M9", 208.980, 142.424], ["M9", 208.980, 145.424], ["M9", 208.980, 148.424], ["M9", 230.580, 136.424], ["M9", 230.580, 139.424], ["M9", 230.580, 142.424], ["M9", 230.580, 145.424], ["M9", 230.580, 148.424], ["M9", 252.180, 136.424], ["M9", 252.180, 139.424], ["M9", 252.180, 142.424], ["M9", 252.180, 145.424], ["M9", 252.180, 148.424], ["M9", 273.780, 136.424], ["M9", 273.780, 139.424], ["M9", 273.780, 142.424], ["M9", 273.780, 145.424], ["M9", 273.780, 148.424], ["M9", 295.380, 136.424], ["M9", 295.380, 139.424], ["M9", 295.380, 142.424], ["M9", 295.380, 145.424], ["M9", 295.380, 148.424], ["M9", 316.980, 136.424], ["M9", 316.980, 139.424], ["M9", 316.980, 142.424], ["M9", 316.980, 145.424], ["M9", 316.980, 148.424], ["M9", 338.580, 136.424], ["M9", 338.580, 139.424], ["M9", 338.580, 142.424], ["M9", 338.580, 145.424], ["M9", 338.580, 148.424], ["M9", 14.580, 104.424], ["M9", 14.580, 107.424], ["M9", 14.580, 110.424], ["M9", 14.580, 113.424], ["M9", 14.580, 116.424], ["M9", 36.180, 104.424], ["M9", 36.180, 107.424], ["M9", 36.180, 110.424], ["M9", 36.180, 113.424], ["M9", 36.180, 116.424], ["M9", 57.780, 104.424], ["M9", 57.780, 107.424], ["M9", 57.780, 110.424], ["M9", 57.780, 113.424], ["M9", 57.780, 116.424], ["M9", 79.380, 104.424], ["M9", 79.380, 107.424], ["M9", 79.380, 110.424], ["M9", 79.380, 113.424], ["M9", 79.380, 116.424], ["M9", 100.980, 104.424], ["M9", 100.980, 107.424], ["M9", 100.980, 110.424], ["M9", 100.980, 113.424], ["M9", 100.980, 116.424], ["M9", 122.580, 104.424], ["M9", 122.580, 107.424], ["M9", 122.580, 110.424], ["M9", 122.580, 113.424], ["M9", 122.580, 116.424], ["M9", 144.180, 104.424], ["M9", 144.180, 107.424], ["M9", 144.180, 110.424], ["M9", 144.180, 113.424], ["M9", 144.180, 116.424], ["M9", 165.780, 104.424], ["M9", 165.780, 107.424], ["M9", 165.780, 110.424], ["M9", 165.780, 113.424], ["M9", 165.780, 116.424], ["M9", 187.380, 104.424], ["M9", 187.380, 107.424], ["M9", 187.380, 110.424], ["M9", 187.380, 113.424], ["M9", 187.380, 116.424], ["M9", 208.980, 104.424], ["M9", 208.980, 107.424], ["M9", 208.980, 110.424], ["M9", 208.980, 113.424], ["M9", 208.980, 116.424], ["M9", 230.580, 104.424], ["M9", 230.580, 107.424], ["M9", 230.580, 110.424], ["M9", 230.580, 113.424], ["M9", 230.580, 116.424], ["M9", 252.180, 104.424], ["M9", 252.180, 107.424], ["M9", 252.180, 110.424], ["M9", 252.180, 113.424], ["M9", 252.180, 116.424], ["M9", 273.780, 104.424], ["M9", 273.780, 107.424], ["M9", 273.780, 110.424], ["M9", 273.780, 113.424], ["M9", 273.780, 116.424], ["M9", 295.380, 104.424], ["M9", 295.380, 107.424], ["M9", 295.380, 110.424], ["M9", 295.380, 113.424], ["M9", 295.380, 116.424], ["M9", 316.980, 104.424], ["M9", 316.980, 107.424], ["M9", 316.980, 110.424], ["M9", 316.980, 113.424], ["M9", 316.980, 116.424], ["M9", 338.580, 104.424], ["M9", 338.580, 107.424], ["M9", 338.580, 110.424], ["M9", 338.580, 113.424], ["M9", 338.580, 116.424], ["M9", 25.380, 66.824], ["M9", 25.380, 69.824], ["M9", 25.380, 72.824], ["M9", 25.380, 75.824], ["M9", 25.380, 78.824], ["M9", 68.580, 66.824], ["M9", 68.580, 69.824], ["M9", 68.580, 72.824], ["M9", 68.580, 75.824], ["M9", 68.580, 78.824], ["M9", 111.780, 66.824], ["M9", 111.780, 69.824], ["M9", 111.780, 72.824], ["M9", 111.780, 75.824], ["M9", 111.780, 78.824], ["M9", 154.980, 66.824], ["M9", 154.980, 69.824], ["M9", 154.980, 72.824], ["M9", 154.980, 75.824], ["M9", 154.980, 78.824], ["M9", 198.180, 66.824], ["M9", 198.180, 69.824], ["M9", 198.180, 72.824], ["M9", 198.180, 75.824], ["M9", 198.180, 78.824], ["M9", 241.380, 66.824], ["M9", 241.380, 69.824], ["M9", 241.380, 72.824], ["M9", 241.380, 75.824], ["M9", 241.380, 78.824], ["M9", 284.580, 66.824], ["M9", 284.580, 69.824], ["M9", 284.580, 72.824], ["M9", 284.580, 75.824], ["M9", 284.580, 78.824], ["M9", 327.780, 66.824], ["M9", 327.780, 69.824], ["M9", 327.780, 72.824], ["M9", 327.780, 75.824], ["M9", 327.780, 78.824], ["M9", 25.380, 23.624], ["M9", 25.380, 26.624], ["M9", 25.380, 29.624], ["M9", 25.380, 32.624], ["M9", 25.380, 35.624], ["M9", 68.580, 23.624], ["M9", 68.580, 26.624], ["M9", 68.580, 29.624], ["M9", 68.580, 32.624], ["M9", 68.580, 35.624], ["M9", 111.780, 23.624], ["M9", 111.780, 26.624], ["M9", 111.780, 29.624], ["M9", 111.780, 32.624], ["M9", 111.780, 35.624], ["M9", 154.980, 23.624], ["M9", 154.980, 26.624], ["M9", 154.980, 29.624], ["M9", 154.980, 32.624], ["M9", 154.980, 35.624], ["M9", 198.180, 23.624], ["M9", 198.180, 26.624], ["M9", 198.180, 29.624], ["M9", 198.180, 32.624], ["M9", 198.180, 35.624], ["M9", 241.380, 23.624], ["M9", 241.380, 26.624], ["M9", 241.380, 29.624], ["M9", 241.380, 32.624], ["M9", 241.380, 35.624], ["M9", 284.580, 23.624], ["M9", 284.580, 26.624], ["M9", 284.580, 29.624], ["M9", 284.580, 32.624], ["M9", 284.580, 35.624], ["M9", 327.780, 23.624], ["M9", 327.780, 26.624], ["M9", 327.780, 29.624], ["M9", 327.780, 32.624], ["M9", 327.780, 35.624]]

# RELEASE 2.0 TARGETS
# Power on the workload after clock gating: the top's own cells (power_mw less macro_power_mw,
# which holds the partitions and SRAMs) at most 17.0 mW, and the block at most 150 mW (review
# E3-5).
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 17.0

[[goal]]
figure = "power_mw"
max = 150.0

# Margins stay within 10 ps of release 1.2's top: +51.4 ps setup at SS and +10.3 ps hold at FF.
[[goal]]
figure = "setup_slack_ns"
min = 0.0414

[[goal]]
figure = "hold_slack_ns"
min = 0.0003

