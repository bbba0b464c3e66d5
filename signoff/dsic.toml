# ===========================================================================
# dsic.toml    Sign-off configuration of the dsic block
# ===========================================================================

include = "signoff/dsic.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
[files]
synth = "build/dsic/synth/dsic.v"
def   = "build/dsic/final/dsic.def"
gds   = "build/dsic/final/dsic.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
# Test modes come first: scan_mode bypasses the reset synchronizers there.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every synchronous reset straight from the pin"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken by two-flop reset synchronizers in the domains it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request"]
reason = "request level of the four-phase handshake, clk_reg to clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.write_flag", "u_reg_bridge.address", "u_reg_bridge.write_data"]
reason = "request words held stable while the request level is high, taken when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.core_ack"]
reason = "acknowledge level of the four-phase handshake, clk_core to clk_reg"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.core_rdata"]
reason = "read data held stable while the acknowledge level is high, taken when the synchronized acknowledge is seen"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]"]
reason = "no register of the register map has a writable bit 31, so synthesis drops the bridge's copy of it"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram7_256x32 = 1.5, fakeregfile_32x46 = 1.0 }
