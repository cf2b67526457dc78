# ---------------------------------------------------------------------------
# op_cache.toml  Sign-off configuration of the op_cache block
# ---------------------------------------------------------------------------
include = "signoff/op_cache.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Scan added after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
[[coverage.exclude]]
module = "register_core_side"
text   = ["counter[index] <= sum[16] ? 16'hFFFF : sum[15:0];"]
reason = "saturation needs 65,535 events of one kind, far beyond the bench's run budget"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["register_port.core_side.access_acknowledge", "register_port.core_side.core_down",
          "register_port.core_side.inject_used", "register_port.fabric_side.access_request",
          "register_port.fabric_side.control_cache_enable", "register_port.fabric_side.core_release",
          "register_port.fabric_side.inject_arm"]
reason = "single-bit controls and handshake levels between hclk and clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["register_port.fabric_side.access_write", "register_port.fabric_side.access_select",
          "register_port.fabric_side.access_data"]
reason = "register access fields have no reset and load at a core-register address phase, before its request rises; held stable while the request crosses, across a fabric reset too, and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["register_port.fabric_side.fetch_chunk", "register_port.fabric_side.store_op"]
reason = "injection positions have no reset and are locked while their arm bit is set; held stable while the arm bit crosses, across a fabric reset too, and captured under the synchronized arm bit"

[[crossing]]
scheme = "qualified"
from   = ["register_port.core_side.snapshot"]
reason = "counter snapshot has no reset and loads only at the clk edge at which a read's acknowledge rises; held until the next request is served, across a core reset too, and read under the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]",
          "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]",
          "hrdata[30]", "hrdata[31]"]
reason = "every register is at most 16 bits wide; the upper read data bits read 0"

[[allow]]
what   = "constant_output"
names  = ["op_flag[1]", "op_flag[2]", "op_flag[3]"]
reason = "a repeated error is flagged only on the op at the refetched PC, which is always in slot 0"

[[allow]]
what   = "unread_input"
names  = ["redirect_pc"]
reason = "the new stream's PC is taken from fetch_pc of its first window; redirect_pc is informational"

[[allow]]
what   = "unread_input"
names  = ["fetch_pc[0]", "haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "instruction PCs are halfword aligned; registers are word accessed and every size is taken as a word; SEQ and NONSEQ are served alike"

[[allow]]
what   = "unread_input"
names  = ["hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[11]", "hwdata[15]",
          "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]",
          "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]",
          "hwdata[30]", "hwdata[31]"]
reason = "write data bits that no register field holds"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# The full-load window of the workload run is the miss stream: the decoder runs four wide, a fill
# lands every other cycle and lookups go on.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# SRAM power for IR, as the statement of work gives it for a macro enabled every cycle (64x256 2.5 mW,
# 64x64 1.2 mW), scaled by the full-load enable rates of the specification, section 10.3, which
# scripts/power_ratios counts in the workload run (data 1.000 and tag 2.500 macro-cycles a cycle).
# A data macro takes 0.125 (one fill every other cycle writes 2 of 8, no reads). A tag macro takes
# 0.625 (a lookup read every other cycle, 0.5, and a write for one fill in four, 0.125).
macro_mw.fakeram7_64x256   = 0.31
macro_mw.fakeregfile_64x64 = 0.75

# Bumps at a 50 um pitch for each rail, VSS half a pitch from VDD in x and y, 18 of each over the
# block; three feed points on the M9 strap under each bump's pad. Written by scripts/bump_sources.tcl
# from the power grid database; the grid is fixed by flow/settings.tcl.
sources.VDD = [
    ["M9", 24.750, 3.151], ["M9", 24.750, 8.780], ["M9", 24.750, 15.780],
    ["M9", 24.750, 51.780], ["M9", 24.750, 58.780], ["M9", 24.750, 65.780],
    ["M9", 24.750, 101.780], ["M9", 24.750, 108.780], ["M9", 24.750, 115.780],
    ["M9", 74.750, 3.151], ["M9", 74.750, 8.780], ["M9", 74.750, 15.780],
    ["M9", 74.750, 51.780], ["M9", 74.750, 58.780], ["M9", 74.750, 65.780],
    ["M9", 74.750, 101.780], ["M9", 74.750, 108.780], ["M9", 74.750, 115.780],
    ["M9", 124.750, 3.151], ["M9", 124.750, 8.780], ["M9", 124.750, 15.780],
    ["M9", 124.750, 51.780], ["M9", 124.750, 58.780], ["M9", 124.750, 65.780],
    ["M9", 124.750, 101.780], ["M9", 124.750, 108.780], ["M9", 124.750, 115.780],
    ["M9", 174.750, 3.151], ["M9", 174.750, 8.780], ["M9", 174.750, 15.780],
    ["M9", 174.750, 51.780], ["M9", 174.750, 58.780], ["M9", 174.750, 65.780],
    ["M9", 174.750, 101.780], ["M9", 174.750, 108.780], ["M9", 174.750, 115.780],
    ["M9", 224.750, 3.151], ["M9", 224.750, 8.780], ["M9", 224.750, 15.780],
    ["M9", 224.750, 51.780], ["M9", 224.750, 58.780], ["M9", 224.750, 65.780],
    ["M9", 224.750, 101.780], ["M9", 224.750, 108.780], ["M9", 224.750, 115.780],
    ["M9", 274.750, 3.151], ["M9", 274.750, 8.780], ["M9", 274.750, 15.780],
    ["M9", 274.750, 51.780], ["M9", 274.750, 58.780], ["M9", 274.750, 65.780],
    ["M9", 274.750, 101.780], ["M9", 274.750, 108.780], ["M9", 274.750, 115.780],
]
sources.VSS = [
    ["M9", 6.000, 26.780], ["M9", 6.000, 33.780], ["M9", 6.000, 40.780],
    ["M9", 6.000, 76.780], ["M9", 6.000, 83.780], ["M9", 6.000, 90.780],
    ["M9", 6.000, 126.780], ["M9", 6.000, 133.780], ["M9", 6.000, 139.409],
    ["M9", 56.000, 26.780], ["M9", 56.000, 33.780], ["M9", 56.000, 40.780],
    ["M9", 56.000, 76.780], ["M9", 56.000, 83.780], ["M9", 56.000, 90.780],
    ["M9", 56.000, 126.780], ["M9", 56.000, 133.780], ["M9", 56.000, 139.409],
    ["M9", 106.000, 26.780], ["M9", 106.000, 33.780], ["M9", 106.000, 40.780],
    ["M9", 106.000, 76.780], ["M9", 106.000, 83.780], ["M9", 106.000, 90.780],
    ["M9", 106.000, 126.780], ["M9", 106.000, 133.780], ["M9", 106.000, 139.409],
    ["M9", 156.000, 26.780], ["M9", 156.000, 33.780], ["M9", 156.000, 40.780],
    ["M9", 156.000, 76.780], ["M9", 156.000, 83.780], ["M9", 156.000, 90.780],
    ["M9", 156.000, 126.780], ["M9", 156.000, 133.780], ["M9", 156.000, 139.409],
    ["M9", 206.000, 26.780], ["M9", 206.000, 33.780], ["M9", 206.000, 40.780],
    ["M9", 206.000, 76.780], ["M9", 206.000, 83.780], ["M9", 206.000, 90.780],
    ["M9", 206.000, 126.780], ["M9", 206.000, 133.780], ["M9", 206.000, 139.409],
    ["M9", 256.000, 26.780], ["M9", 256.000, 33.780], ["M9", 256.000, 40.780],
    ["M9", 256.000, 76.780], ["M9", 256.000, 83.780], ["M9", 256.000, 90.780],
    ["M9", 256.000, 126.780], ["M9", 256.000, 133.780], ["M9", 256.000, 139.409],
]
