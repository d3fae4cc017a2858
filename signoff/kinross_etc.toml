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
sources.VDD = [["M9", 9.180, 126.648], ["M9", 9.180, 129.648], ["M9", 9.180, 132.648], ["M9", 9.180, 135.648], ["M9", 9.180, 138.648], ["M9", 30.780, 126.648], ["M9", 30.780, 129.648], ["M9", 30.780, 132.648], ["M9", 30.780, 135.648], ["M9", 30.780, 138.648], ["M9", 52.380, 126.648], ["M9", 52.380, 129.648], ["M9", 52.380, 132.648], ["M9", 52.380, 135.648], ["M9", 52.380, 138.648], ["M9", 73.980, 126.648], ["M9", 73.980, 129.648], ["M9", 73.980, 132.648], ["M9", 73.980, 135.648], ["M9", 73.980, 138.648], ["M9", 95.580, 126.648], ["M9", 95.580, 129.648], ["M9", 95.580, 132.648], ["M9", 95.580, 135.648], ["M9", 95.580, 138.648], ["M9", 117.180, 126.648], ["M9", 117.180, 129.648], ["M9", 117.180, 132.648], ["M9", 117.180, 135.648], ["M9", 117.180, 138.648], ["M9", 138.780, 126.648], ["M9", 138.780, 129.648], ["M9", 138.780, 132.648], ["M9", 138.780, 135.648], ["M9", 138.780, 138.648], ["M9", 160.380, 126.648], ["M9", 160.380, 129.648], ["M9", 160.380, 132.648], ["M9", 160.380, 135.648], ["M9", 160.380, 138.648], ["M9", 181.980, 126.648], ["M9", 181.980, 129.648], ["M9", 181.980, 132.648], ["M9", 181.980, 135.648], ["M9", 181.980, 138.648], ["M9", 203.580, 126.648], ["M9", 203.580, 129.648], ["M9", 203.580, 132.648], ["M9", 203.580, 135.648], ["M9", 203.580, 138.648], ["M9", 225.180, 126.648], ["M9", 225.180, 129.648], ["M9", 225.180, 132.648], ["M9", 225.180, 135.648], ["M9", 225.180, 138.648], ["M9", 246.780, 126.648], ["M9", 246.780, 129.648], ["M9", 246.780, 132.648], ["M9", 246.780, 135.648], ["M9", 246.780, 138.648], ["M9", 268.380, 126.648], ["M9", 268.380, 129.648], ["M9", 268.380, 132.648], ["M9", 268.380, 135.648], ["M9", 268.380, 138.648], ["M9", 289.980, 126.648], ["M9", 289.980, 129.648], ["M9", 289.980, 132.648], ["M9", 289.980, 135.648], ["M9", 289.980, 138.648], ["M9", 311.580, 126.648], ["M9", 311.580, 129.648], ["M9", 311.580, 132.648], ["M9", 311.580, 135.648], ["M9", 311.580, 138.648], ["M9", 333.180, 126.648], ["M9", 333.180, 129.648], ["M9", 333.180, 132.648], ["M9", 333.180, 135.648], ["M9", 333.180, 138.648], ["M9", 354.780, 126.648], ["M9", 354.780, 129.648], ["M9", 354.780, 132.648], ["M9", 354.780, 135.648], ["M9", 354.780, 138.648], ["M9", 9.180, 94.648], ["M9", 9.180, 97.648], ["M9", 9.180, 100.648], ["M9", 9.180, 103.648], ["M9", 9.180, 106.648], ["M9", 30.780, 94.648], ["M9", 30.780, 97.648], ["M9", 30.780, 100.648], ["M9", 30.780, 103.648], ["M9", 30.780, 106.648], ["M9", 52.380, 94.648], ["M9", 52.380, 97.648], ["M9", 52.380, 100.648], ["M9", 52.380, 103.648], ["M9", 52.380, 106.648], ["M9", 73.980, 94.648], ["M9", 73.980, 97.648], ["M9", 73.980, 100.648], ["M9", 73.980, 103.648], ["M9", 73.980, 106.648], ["M9", 95.580, 94.648], ["M9", 95.580, 97.648], ["M9", 95.580, 100.648], ["M9", 95.580, 103.648], ["M9", 95.580, 106.648], ["M9", 117.180, 94.648], ["M9", 117.180, 97.648], ["M9", 117.180, 100.648], ["M9", 117.180, 103.648], ["M9", 117.180, 106.648], ["M9", 138.780, 94.648], ["M9", 138.780, 97.648], ["M9", 138.780, 100.648], ["M9", 138.780, 103.648], ["M9", 138.780, 106.648], ["M9", 160.380, 94.648], ["M9", 160.380, 97.648], ["M9", 160.380, 100.648], ["M9", 160.380, 103.648], ["M9", 160.380, 106.648], ["M9", 181.980, 94.648], ["M9", 181.980, 97.648], ["M9", 181.980, 100.648], ["M9", 181.980, 103.648], ["M9", 181.980, 106.648], ["M9", 203.580, 94.648], ["M9", 203.580, 97.648], ["M9", 203.580, 100.648], ["M9", 203.580, 103.648], ["M9", 203.580, 106.648], ["M9", 225.180, 94.648], ["M9", 225.180, 97.648], ["M9", 225.180, 100.648], ["M9", 225.180, 103.648], ["M9", 225.180, 106.648], ["M9", 246.780, 94.648], ["M9", 246.780, 97.648], ["M9", 246.780, 100.648], ["M9", 246.780, 103.648], ["M9", 246.780, 106.648], ["M9", 268.380, 94.648], ["M9", 268.380, 97.648], ["M9", 268.380, 100.648], ["M9", 268.380, 103.648], ["M9", 268.380, 106.648], ["M9", 289.980, 94.648], ["M9", 289.980, 97.648], ["M9", 289.980, 100.648], ["M9", 289.980, 103.648], ["M9", 289.980, 106.648], ["M9", 311.580, 94.648], ["M9", 311.580, 97.648], ["M9", 311.580, 100.648], ["M9", 311.580, 103.648], ["M9", 311.580, 106.648], ["M9", 333.180, 94.648], ["M9", 333.180, 97.648], ["M9", 333.180, 100.648], ["M9", 333.180, 103.648], ["M9", 333.180, 106.648], ["M9", 354.780, 94.648], ["M9", 354.780, 97.648], ["M9", 354.780, 100.648], ["M9", 354.780, 103.648], ["M9", 354.780, 106.648], ["M9", 9.180, 51.448], ["M9", 9.180, 54.448], ["M9", 9.180, 57.448], ["M9", 9.180, 60.448], ["M9", 9.180, 63.448], ["M9", 52.380, 51.448], ["M9", 52.380, 54.448], ["M9", 52.380, 57.448], ["M9", 52.380, 60.448], ["M9", 52.380, 63.448], ["M9", 95.580, 51.448], ["M9", 95.580, 54.448], ["M9", 95.580, 57.448], ["M9", 95.580, 60.448], ["M9", 95.580, 63.448], ["M9", 138.780, 51.448], ["M9", 138.780, 54.448], ["M9", 138.780, 57.448], ["M9", 138.780, 60.448], ["M9", 138.780, 63.448], ["M9", 181.980, 51.448], ["M9", 181.980, 54.448], ["M9", 181.980, 57.448], ["M9", 181.980, 60.448], ["M9", 181.980, 63.448], ["M9", 225.180, 51.448], ["M9", 225.180, 54.448], ["M9", 225.180, 57.448], ["M9", 225.180, 60.448], ["M9", 225.180, 63.448], ["M9", 268.380, 51.448], ["M9", 268.380, 54.448], ["M9", 268.380, 57.448], ["M9", 268.380, 60.448], ["M9", 268.380, 63.448], ["M9", 311.580, 51.448], ["M9", 311.580, 54.448], ["M9", 311.580, 57.448], ["M9", 311.580, 60.448], ["M9", 311.580, 63.448], ["M9", 354.780, 51.448], ["M9", 354.780, 54.448], ["M9", 354.780, 57.448], ["M9", 354.780, 60.448], ["M9", 354.780, 63.448], ["M9", 9.180, 8.248], ["M9", 9.180, 11.248], ["M9", 9.180, 14.248], ["M9", 9.180, 17.248], ["M9", 9.180, 20.248], ["M9", 52.380, 8.248], ["M9", 52.380, 11.248], ["M9", 52.380, 14.248], ["M9", 52.380, 17.248], ["M9", 52.380, 20.248], ["M9", 95.580, 8.248], ["M9", 95.580, 11.248], ["M9", 95.580, 14.248], ["M9", 95.580, 17.248], ["M9", 95.580, 20.248], ["M9", 138.780, 8.248], ["M9", 138.780, 11.248], ["M9", 138.780, 14.248], ["M9", 138.780, 17.248], ["M9", 138.780, 20.248], ["M9", 181.980, 8.248], ["M9", 181.980, 11.248], ["M9", 181.980, 14.248], ["M9", 181.980, 17.248], ["M9", 181.980, 20.248], ["M9", 225.180, 8.248], ["M9", 225.180, 11.248], ["M9", 225.180, 14.248], ["M9", 225.180, 17.248], ["M9", 225.180, 20.248], ["M9", 268.380, 8.248], ["M9", 268.380, 11.248], ["M9", 268.380, 14.248], ["M9", 268.380, 17.248], ["M9", 268.380, 20.248], ["M9", 311.580, 8.248], ["M9", 311.580, 11.248], ["M9", 311.580, 14.248], ["M9", 311.580, 17.248], ["M9", 311.580, 20.248], ["M9", 354.780, 8.248], ["M9", 354.780, 11.248], ["M9", 354.780, 14.248], ["M9", 354.780, 17.248], ["M9", 354.780, 20.248]]
sources.VSS = [["M9", 14.580, 142.648], ["M9", 14.580, 145.648], ["M9", 14.580, 148.648], ["M9", 14.580, 151.648], ["M9", 14.580, 154.648], ["M9", 36.180, 142.648], ["M9", 36.180, 145.648], ["M9", 36.180, 148.648], ["M9", 36.180, 151.648], ["M9", 36.180, 154.648], ["M9", 57.780, 142.648], ["M9", 57.780, 145.648], ["M9", 57.780, 148.648], ["M9", 57.780, 151.648], ["M9", 57.780, 154.648], ["M9", 79.380, 142.648], ["M9", 79.380, 145.648], ["M9", 79.380, 148.648], ["M9", 79.380, 151.648], ["M9", 79.380, 154.648], ["M9", 100.980, 142.648], ["M9", 100.980, 145.648], ["M9", 100.980, 148.648], ["M9", 100.980, 151.648], ["M9", 100.980, 154.648], ["M9", 122.580, 142.648], ["M9", 122.580, 145.648], ["M9", 122.580, 148.648], ["M9", 122.580, 151.648], ["M9", 122.580, 154.648], ["M9", 144.180, 142.648], ["M9", 144.180, 145.648], ["M9", 144.180, 148.648], ["M9", 144.180, 151.648], ["M9", 144.180, 154.648], ["M9", 165.780, 142.648], ["M9", 165.780, 145.648], ["M9", 165.780, 148.648], ["M9", 165.780, 151.648], ["M9", 165.780, 154.648], ["M9", 187.380, 142.648], ["M9", 187.380, 145.648], ["M9", 187.380, 148.648], ["M9", 187.380, 151.648], ["M9", 187.380, 154.648], ["M9", 208.980, 142.648], ["M9", 208.980, 145.648], ["M9", 208.980, 148.648], ["M9", 208.980, 151.648], ["M9", 208.980, 154.648], ["M9", 230.580, 142.648], ["M9", 230.580, 145.648], ["M9", 230.580, 148.648], ["M9", 230.580, 151.648], ["M9", 230.580, 154.648], ["M9", 252.180, 142.648], ["M9", 252.180, 145.648], ["M9", 252.180, 148.648], ["M9", 252.180, 151.648], ["M9", 252.180, 154.648], ["M9", 273.780, 142.648], ["M9", 273.780, 145.648], ["M9", 273.780, 148.648], ["M9", 273.780, 151.648], ["M9", 273.780, 154.648], ["M9", 295.380, 142.648], ["M9", 295.380, 145.648], ["M9", 295.380, 148.648], ["M9", 295.380, 151.648], ["M9", 295.380, 154.648], ["M9", 316.980, 142.648], ["M9", 316.980, 145.648], ["M9", 316.980, 148.648], ["M9", 316.980, 151.648], ["M9", 316.980, 154.648], ["M9", 338.580, 142.648], ["M9", 338.580, 145.648], ["M9", 338.580, 148.648], ["M9", 338.580, 151.648], ["M9", 338.580, 154.648], ["M9", 14.580, 110.648], ["M9", 14.580, 113.648], ["M9", 14.580, 116.648], ["M9", 14.580, 119.648], ["M9", 14.580, 122.648], ["M9", 36.180, 110.648], ["M9", 36.180, 113.648], ["M9", 36.180, 116.648], ["M9", 36.180, 119.648], ["M9", 36.180, 122.648], ["M9", 57.780, 110.648], ["M9", 57.780, 113.648], ["M9", 57.780, 116.648], ["M9", 57.780, 119.648], ["M9", 57.780, 122.648], ["M9", 79.380, 110.648], ["M9", 79.380, 113.648], ["M9", 79.380, 116.648], ["M9", 79.380, 119.648], ["M9", 79.380, 122.648], ["M9", 100.980, 110.648], ["M9", 100.980, 113.648], ["M9", 100.980, 116.648], ["M9", 100.980, 119.648], ["M9", 100.980, 122.648], ["M9", 122.580, 110.648], ["M9", 122.580, 113.648], ["M9", 122.580, 116.648], ["M9", 122.580, 119.648], ["M9", 122.580, 122.648], ["M9", 144.180, 110.648], ["M9", 144.180, 113.648], ["M9", 144.180, 116.648], ["M9", 144.180, 119.648], ["M9", 144.180, 122.648], ["M9", 165.780, 110.648], ["M9", 165.780, 113.648], ["M9", 165.780, 116.648], ["M9", 165.780, 119.648], ["M9", 165.780, 122.648], ["M9", 187.380, 110.648], ["M9", 187.380, 113.648], ["M9", 187.380, 116.648], ["M9", 187.380, 119.648], ["M9", 187.380, 122.648], ["M9", 208.980, 110.648], ["M9", 208.980, 113.648], ["M9", 208.980, 116.648], ["M9", 208.980, 119.648], ["M9", 208.980, 122.648], ["M9", 230.580, 110.648], ["M9", 230.580, 113.648], ["M9", 230.580, 116.648], ["M9", 230.580, 119.648], ["M9", 230.580, 122.648], ["M9", 252.180, 110.648], ["M9", 252.180, 113.648], ["M9", 252.180, 116.648], ["M9", 252.180, 119.648], ["M9", 252.180, 122.648], ["M9", 273.780, 110.648], ["M9", 273.780, 113.648], ["M9", 273.780, 116.648], ["M9", 273.780, 119.648], ["M9", 273.780, 122.648], ["M9", 295.380, 110.648], ["M9", 295.380, 113.648], ["M9", 295.380, 116.648], ["M9", 295.380, 119.648], ["M9", 295.380, 122.648], ["M9", 316.980, 110.648], ["M9", 316.980, 113.648], ["M9", 316.980, 116.648], ["M9", 316.980, 119.648], ["M9", 316.980, 122.648], ["M9", 338.580, 110.648], ["M9", 338.580, 113.648], ["M9", 338.580, 116.648], ["M9", 338.580, 119.648], ["M9", 338.580, 122.648], ["M9", 25.380, 73.048], ["M9", 25.380, 76.048], ["M9", 25.380, 79.048], ["M9", 25.380, 82.048], ["M9", 25.380, 85.048], ["M9", 68.580, 73.048], ["M9", 68.580, 76.048], ["M9", 68.580, 79.048], ["M9", 68.580, 82.048], ["M9", 68.580, 85.048], ["M9", 111.780, 73.048], ["M9", 111.780, 76.048], ["M9", 111.780, 79.048], ["M9", 111.780, 82.048], ["M9", 111.780, 85.048], ["M9", 154.980, 73.048], ["M9", 154.980, 76.048], ["M9", 154.980, 79.048], ["M9", 154.980, 82.048], ["M9", 154.980, 85.048], ["M9", 198.180, 73.048], ["M9", 198.180, 76.048], ["M9", 198.180, 79.048], ["M9", 198.180, 82.048], ["M9", 198.180, 85.048], ["M9", 241.380, 73.048], ["M9", 241.380, 76.048], ["M9", 241.380, 79.048], ["M9", 241.380, 82.048], ["M9", 241.380, 85.048], ["M9", 284.580, 73.048], ["M9", 284.580, 76.048], ["M9", 284.580, 79.048], ["M9", 284.580, 82.048], ["M9", 284.580, 85.048], ["M9", 327.780, 73.048], ["M9", 327.780, 76.048], ["M9", 327.780, 79.048], ["M9", 327.780, 82.048], ["M9", 327.780, 85.048], ["M9", 25.380, 29.848], ["M9", 25.380, 32.848], ["M9", 25.380, 35.848], ["M9", 25.380, 38.848], ["M9", 25.380, 41.848], ["M9", 68.580, 29.848], ["M9", 68.580, 32.848], ["M9", 68.580, 35.848], ["M9", 68.580, 38.848], ["M9", 68.580, 41.848], ["M9", 111.780, 29.848], ["M9", 111.780, 32.848], ["M9", 111.780, 35.848], ["M9", 111.780, 38.848], ["M9", 111.780, 41.848], ["M9", 154.980, 29.848], ["M9", 154.980, 32.848], ["M9", 154.980, 35.848], ["M9", 154.980, 38.848], ["M9", 154.980, 41.848], ["M9", 198.180, 29.848], ["M9", 198.180, 32.848], ["M9", 198.180, 35.848], ["M9", 198.180, 38.848], ["M9", 198.180, 41.848], ["M9", 241.380, 29.848], ["M9", 241.380, 32.848], ["M9", 241.380, 35.848], ["M9", 241.380, 38.848], ["M9", 241.380, 41.848], ["M9", 284.580, 29.848], ["M9", 284.580, 32.848], ["M9", 284.580, 35.848], ["M9", 284.580, 38.848], ["M9", 284.580, 41.848], ["M9", 327.780, 29.848], ["M9", 327.780, 32.848], ["M9", 327.780, 35.848], ["M9", 327.780, 38.848], ["M9", 327.780, 41.848]]
