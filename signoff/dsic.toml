# ===========================================================================
# dsic.toml    Sign-off configuration of the dsic block
# ===========================================================================

include = "signoff/dsic.limits.toml"
design  = "design.json"

# The functional mode file: -D func_sdc=constraints/func_941.sdc times the
# block for the 1.0625 GHz grade
[vars]
func_sdc = "constraints/func.sdc"

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
[files]
synth = "build/dsic/synth/dsic.v"
def   = "build/dsic/final/dsic.def"
gds   = "build/dsic/final/dsic.gds"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# Every bench window with dropping on commits down to -36 dBFS
[[goal]]
figure = "bench_max_commit_floor_dbfs"
max    = -36

# Revision 4: release 3.0's die and 1% for the spare cells, with the
# outline by the 52% rule on the revision's own netlist and spares
# (specification, section 14.10)
[[goal]]
figure = "die_area_um2"
max    = 29500

# Release 3.0's 87.5 mW less the 15.5 mW that gating saves at any LMS duty
# (specification, section 14.6)
[[goal]]
figure = "power_mw"
max    = 72.0

# ---------------------------------------------------------------------------
# Faults of order dropping
# ---------------------------------------------------------------------------
# Each is planted in the RTL and the bench must catch it. A fault's copy of
# the project needs the case files of the fullscale and singular runs,
# which are over 1 MB.
[[fault]]
patch = "tests/faults/eco1_diagonal_root_kept.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_forced_drop.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_limit_inclusive.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_live_drop_enable.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_negative_pivot.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_order_ctrl_alias.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_order_flags_cleared.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_orders_no_core_reset.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_orders_on_fail.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

[[fault]]
patch = "tests/faults/eco1_tiny_pivot_kept.patch"
fails = "bench"
needs = ["tests/cases/fullscale/stimulus", "tests/cases/fullscale/expected",
         "tests/cases/singular/stimulus", "tests/cases/singular/expected"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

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
# Generated by flow/feed_points.py from the routed DEF: one point where
#   each M8 strap of the top (dsic Integration Notes, section 5.2) crosses
#   an M7 strap of its net, with M8 every 10.8 um a net at
#   y = 1.977 (VDD) and y = 6.993 (VSS).
sources.VDD = [
  ["M7", 1.232, 1.977], ["M7", 6.608, 1.977], ["M7", 11.984, 1.977], ["M7", 17.360, 1.977], ["M7", 22.736, 1.977], ["M7", 28.112, 1.977], ["M7", 33.488, 1.977], ["M7", 38.864, 1.977], ["M7", 44.240, 1.977], ["M7", 49.616, 1.977], ["M7", 54.992, 1.977], ["M7", 60.368, 1.977], ["M7", 65.744, 1.977], ["M7", 66.512, 1.977], ["M7", 66.896, 1.977], ["M7", 67.280, 1.977], ["M7", 67.664, 1.977], ["M7", 68.048, 1.977], ["M7", 68.432, 1.977], ["M7", 68.816, 1.977], ["M7", 69.200, 1.977], ["M7", 69.584, 1.977], ["M7", 69.968, 1.977], ["M7", 70.352, 1.977], ["M7", 70.736, 1.977], ["M7", 71.120, 1.977], ["M7", 71.504, 1.977], ["M7", 71.888, 1.977], ["M7", 72.272, 1.977], ["M7", 72.656, 1.977], ["M7", 73.040, 1.977], ["M7", 73.424, 1.977], ["M7", 73.808, 1.977], ["M7", 74.192, 1.977], ["M7", 76.496, 1.977], ["M7", 81.872, 1.977], ["M7", 87.248, 1.977], ["M7", 92.624, 1.977], ["M7", 98.000, 1.977], ["M7", 103.376, 1.977], ["M7", 108.752, 1.977], ["M7", 114.128, 1.977], ["M7", 119.504, 1.977], ["M7", 124.880, 1.977], ["M7", 130.256, 1.977], ["M7", 135.632, 1.977], ["M7", 141.008, 1.977], ["M7", 146.384, 1.977], ["M7", 151.760, 1.977], ["M7", 157.136, 1.977], ["M7", 162.512, 1.977], ["M7", 167.888, 1.977], ["M7", 173.264, 1.977], ["M7", 178.640, 1.977], ["M7", 184.016, 1.977], ["M7", 189.392, 1.977], ["M7", 194.768, 1.977], ["M7", 200.144, 1.977], ["M7", 205.520, 1.977],
  ["M7", 1.232, 12.777], ["M7", 6.608, 12.777], ["M7", 11.984, 12.777], ["M7", 17.360, 12.777], ["M7", 22.736, 12.777], ["M7", 28.112, 12.777], ["M7", 33.488, 12.777], ["M7", 38.864, 12.777], ["M7", 44.240, 12.777], ["M7", 49.616, 12.777], ["M7", 54.992, 12.777], ["M7", 60.368, 12.777], ["M7", 65.744, 12.777], ["M7", 66.512, 12.777], ["M7", 66.896, 12.777], ["M7", 67.280, 12.777], ["M7", 67.664, 12.777], ["M7", 68.048, 12.777], ["M7", 68.432, 12.777], ["M7", 68.816, 12.777], ["M7", 69.200, 12.777], ["M7", 69.584, 12.777], ["M7", 69.968, 12.777], ["M7", 70.352, 12.777], ["M7", 70.736, 12.777], ["M7", 71.120, 12.777], ["M7", 71.504, 12.777], ["M7", 71.888, 12.777], ["M7", 72.272, 12.777], ["M7", 72.656, 12.777], ["M7", 73.040, 12.777], ["M7", 73.424, 12.777], ["M7", 73.808, 12.777], ["M7", 74.192, 12.777], ["M7", 76.496, 12.777], ["M7", 81.872, 12.777], ["M7", 87.248, 12.777], ["M7", 92.624, 12.777], ["M7", 98.000, 12.777], ["M7", 103.376, 12.777], ["M7", 108.752, 12.777], ["M7", 114.128, 12.777], ["M7", 119.504, 12.777], ["M7", 124.880, 12.777], ["M7", 130.256, 12.777], ["M7", 135.632, 12.777], ["M7", 141.008, 12.777], ["M7", 146.384, 12.777], ["M7", 151.760, 12.777], ["M7", 157.136, 12.777], ["M7", 162.512, 12.777], ["M7", 167.888, 12.777], ["M7", 173.264, 12.777], ["M7", 178.640, 12.777], ["M7", 184.016, 12.777], ["M7", 189.392, 12.777], ["M7", 194.768, 12.777], ["M7", 200.144, 12.777], ["M7", 205.520, 12.777],
  ["M7", 1.232, 23.577], ["M7", 6.608, 23.577], ["M7", 11.984, 23.577], ["M7", 17.360, 23.577], ["M7", 22.736, 23.577], ["M7", 28.112, 23.577], ["M7", 33.488, 23.577], ["M7", 38.864, 23.577], ["M7", 44.240, 23.577], ["M7", 49.616, 23.577], ["M7", 54.992, 23.577], ["M7", 60.368, 23.577], ["M7", 65.744, 23.577], ["M7", 66.512, 23.577], ["M7", 66.896, 23.577], ["M7", 67.280, 23.577], ["M7", 67.664, 23.577], ["M7", 68.048, 23.577], ["M7", 68.432, 23.577], ["M7", 68.816, 23.577], ["M7", 69.200, 23.577], ["M7", 69.584, 23.577], ["M7", 69.968, 23.577], ["M7", 70.352, 23.577], ["M7", 70.736, 23.577], ["M7", 71.120, 23.577], ["M7", 71.504, 23.577], ["M7", 71.888, 23.577], ["M7", 72.272, 23.577], ["M7", 72.656, 23.577], ["M7", 73.040, 23.577], ["M7", 73.424, 23.577], ["M7", 73.808, 23.577], ["M7", 74.192, 23.577], ["M7", 76.496, 23.577], ["M7", 81.872, 23.577], ["M7", 87.248, 23.577], ["M7", 92.624, 23.577], ["M7", 98.000, 23.577], ["M7", 103.376, 23.577], ["M7", 108.752, 23.577], ["M7", 114.128, 23.577], ["M7", 119.504, 23.577], ["M7", 124.880, 23.577], ["M7", 130.256, 23.577], ["M7", 135.632, 23.577], ["M7", 141.008, 23.577], ["M7", 146.384, 23.577], ["M7", 151.760, 23.577], ["M7", 157.136, 23.577], ["M7", 162.512, 23.577], ["M7", 167.888, 23.577], ["M7", 173.264, 23.577], ["M7", 178.640, 23.577], ["M7", 184.016, 23.577], ["M7", 189.392, 23.577], ["M7", 194.768, 23.577], ["M7", 200.144, 23.577], ["M7", 205.520, 23.577],
  ["M7", 1.232, 34.377], ["M7", 6.608, 34.377], ["M7", 11.984, 34.377], ["M7", 17.360, 34.377], ["M7", 22.736, 34.377], ["M7", 28.112, 34.377], ["M7", 33.488, 34.377], ["M7", 38.864, 34.377], ["M7", 44.240, 34.377], ["M7", 49.616, 34.377], ["M7", 54.992, 34.377], ["M7", 60.368, 34.377], ["M7", 65.744, 34.377], ["M7", 66.512, 34.377], ["M7", 66.896, 34.377], ["M7", 67.280, 34.377], ["M7", 67.664, 34.377], ["M7", 68.048, 34.377], ["M7", 68.432, 34.377], ["M7", 68.816, 34.377], ["M7", 69.200, 34.377], ["M7", 69.584, 34.377], ["M7", 69.968, 34.377], ["M7", 70.352, 34.377], ["M7", 70.736, 34.377], ["M7", 71.120, 34.377], ["M7", 71.504, 34.377], ["M7", 71.888, 34.377], ["M7", 72.272, 34.377], ["M7", 72.656, 34.377], ["M7", 73.040, 34.377], ["M7", 73.424, 34.377], ["M7", 73.808, 34.377], ["M7", 74.192, 34.377], ["M7", 76.496, 34.377], ["M7", 81.872, 34.377], ["M7", 87.248, 34.377], ["M7", 92.624, 34.377], ["M7", 98.000, 34.377], ["M7", 103.376, 34.377], ["M7", 108.752, 34.377], ["M7", 114.128, 34.377], ["M7", 119.504, 34.377], ["M7", 124.880, 34.377], ["M7", 130.256, 34.377], ["M7", 135.632, 34.377], ["M7", 141.008, 34.377], ["M7", 146.384, 34.377], ["M7", 151.760, 34.377], ["M7", 157.136, 34.377], ["M7", 162.512, 34.377], ["M7", 167.888, 34.377], ["M7", 173.264, 34.377], ["M7", 178.640, 34.377], ["M7", 184.016, 34.377], ["M7", 189.392, 34.377], ["M7", 194.768, 34.377], ["M7", 200.144, 34.377], ["M7", 205.520, 34.377],
  ["M7", 1.232, 45.177], ["M7", 6.608, 45.177], ["M7", 11.984, 45.177], ["M7", 17.360, 45.177], ["M7", 22.736, 45.177], ["M7", 28.112, 45.177], ["M7", 33.488, 45.177], ["M7", 38.864, 45.177], ["M7", 44.240, 45.177], ["M7", 49.616, 45.177], ["M7", 54.992, 45.177], ["M7", 60.368, 45.177], ["M7", 65.744, 45.177], ["M7", 66.512, 45.177], ["M7", 66.896, 45.177], ["M7", 67.280, 45.177], ["M7", 67.664, 45.177], ["M7", 68.048, 45.177], ["M7", 68.432, 45.177], ["M7", 68.816, 45.177], ["M7", 69.200, 45.177], ["M7", 69.584, 45.177], ["M7", 69.968, 45.177], ["M7", 70.352, 45.177], ["M7", 70.736, 45.177], ["M7", 71.120, 45.177], ["M7", 71.504, 45.177], ["M7", 71.888, 45.177], ["M7", 72.272, 45.177], ["M7", 72.656, 45.177], ["M7", 73.040, 45.177], ["M7", 73.424, 45.177], ["M7", 73.808, 45.177], ["M7", 74.192, 45.177], ["M7", 76.496, 45.177], ["M7", 81.872, 45.177], ["M7", 87.248, 45.177], ["M7", 92.624, 45.177], ["M7", 98.000, 45.177], ["M7", 103.376, 45.177], ["M7", 108.752, 45.177], ["M7", 114.128, 45.177], ["M7", 119.504, 45.177], ["M7", 124.880, 45.177], ["M7", 130.256, 45.177], ["M7", 135.632, 45.177], ["M7", 141.008, 45.177], ["M7", 146.384, 45.177], ["M7", 151.760, 45.177], ["M7", 157.136, 45.177], ["M7", 162.512, 45.177], ["M7", 167.888, 45.177], ["M7", 173.264, 45.177], ["M7", 178.640, 45.177], ["M7", 184.016, 45.177], ["M7", 189.392, 45.177], ["M7", 194.768, 45.177], ["M7", 200.144, 45.177], ["M7", 205.520, 45.177],
  ["M7", 1.232, 55.977], ["M7", 6.608, 55.977], ["M7", 11.984, 55.977], ["M7", 17.360, 55.977], ["M7", 22.736, 55.977], ["M7", 28.112, 55.977], ["M7", 33.488, 55.977], ["M7", 38.864, 55.977], ["M7", 44.240, 55.977], ["M7", 49.616, 55.977], ["M7", 54.992, 55.977], ["M7", 60.368, 55.977], ["M7", 65.744, 55.977], ["M7", 66.512, 55.977], ["M7", 66.896, 55.977], ["M7", 67.280, 55.977], ["M7", 67.664, 55.977], ["M7", 68.048, 55.977], ["M7", 68.432, 55.977], ["M7", 68.816, 55.977], ["M7", 69.200, 55.977], ["M7", 69.584, 55.977], ["M7", 69.968, 55.977], ["M7", 70.352, 55.977], ["M7", 70.736, 55.977], ["M7", 71.120, 55.977], ["M7", 71.504, 55.977], ["M7", 71.888, 55.977], ["M7", 72.272, 55.977], ["M7", 72.656, 55.977], ["M7", 73.040, 55.977], ["M7", 73.424, 55.977], ["M7", 73.808, 55.977], ["M7", 74.192, 55.977], ["M7", 76.496, 55.977], ["M7", 81.872, 55.977], ["M7", 87.248, 55.977], ["M7", 92.624, 55.977], ["M7", 98.000, 55.977], ["M7", 103.376, 55.977], ["M7", 108.752, 55.977], ["M7", 114.128, 55.977], ["M7", 119.504, 55.977], ["M7", 124.880, 55.977], ["M7", 130.256, 55.977], ["M7", 135.632, 55.977], ["M7", 141.008, 55.977], ["M7", 146.384, 55.977], ["M7", 151.760, 55.977], ["M7", 157.136, 55.977], ["M7", 162.512, 55.977], ["M7", 167.888, 55.977], ["M7", 173.264, 55.977], ["M7", 178.640, 55.977], ["M7", 184.016, 55.977], ["M7", 189.392, 55.977], ["M7", 194.768, 55.977], ["M7", 200.144, 55.977], ["M7", 205.520, 55.977],
  ["M7", 1.232, 66.777], ["M7", 6.608, 66.777], ["M7", 11.984, 66.777], ["M7", 17.360, 66.777], ["M7", 22.736, 66.777], ["M7", 28.112, 66.777], ["M7", 33.488, 66.777], ["M7", 38.864, 66.777], ["M7", 44.240, 66.777], ["M7", 49.616, 66.777], ["M7", 54.992, 66.777], ["M7", 60.368, 66.777], ["M7", 65.744, 66.777], ["M7", 66.512, 66.777], ["M7", 66.896, 66.777], ["M7", 67.280, 66.777], ["M7", 67.664, 66.777], ["M7", 68.048, 66.777], ["M7", 68.432, 66.777], ["M7", 68.816, 66.777], ["M7", 69.200, 66.777], ["M7", 69.584, 66.777], ["M7", 69.968, 66.777], ["M7", 70.352, 66.777], ["M7", 70.736, 66.777], ["M7", 71.120, 66.777], ["M7", 71.504, 66.777], ["M7", 71.888, 66.777], ["M7", 72.272, 66.777], ["M7", 72.656, 66.777], ["M7", 73.040, 66.777], ["M7", 73.424, 66.777], ["M7", 73.808, 66.777], ["M7", 74.192, 66.777], ["M7", 76.496, 66.777], ["M7", 81.872, 66.777], ["M7", 87.248, 66.777], ["M7", 92.624, 66.777], ["M7", 98.000, 66.777], ["M7", 103.376, 66.777], ["M7", 108.752, 66.777], ["M7", 114.128, 66.777], ["M7", 119.504, 66.777], ["M7", 124.880, 66.777], ["M7", 130.256, 66.777], ["M7", 135.632, 66.777], ["M7", 141.008, 66.777], ["M7", 146.384, 66.777], ["M7", 151.760, 66.777], ["M7", 157.136, 66.777], ["M7", 162.512, 66.777], ["M7", 167.888, 66.777], ["M7", 173.264, 66.777], ["M7", 178.640, 66.777], ["M7", 184.016, 66.777], ["M7", 189.392, 66.777], ["M7", 194.768, 66.777], ["M7", 200.144, 66.777], ["M7", 205.520, 66.777],
  ["M7", 1.232, 77.577], ["M7", 6.608, 77.577], ["M7", 11.984, 77.577], ["M7", 17.360, 77.577], ["M7", 22.736, 77.577], ["M7", 28.112, 77.577], ["M7", 33.488, 77.577], ["M7", 38.864, 77.577], ["M7", 44.240, 77.577], ["M7", 49.616, 77.577], ["M7", 54.992, 77.577], ["M7", 60.368, 77.577], ["M7", 65.744, 77.577], ["M7", 66.512, 77.577], ["M7", 66.896, 77.577], ["M7", 67.280, 77.577], ["M7", 67.664, 77.577], ["M7", 68.048, 77.577], ["M7", 68.432, 77.577], ["M7", 68.816, 77.577], ["M7", 69.200, 77.577], ["M7", 69.584, 77.577], ["M7", 69.968, 77.577], ["M7", 70.352, 77.577], ["M7", 70.736, 77.577], ["M7", 71.120, 77.577], ["M7", 71.504, 77.577], ["M7", 71.888, 77.577], ["M7", 72.272, 77.577], ["M7", 72.656, 77.577], ["M7", 73.040, 77.577], ["M7", 73.424, 77.577], ["M7", 73.808, 77.577], ["M7", 74.192, 77.577], ["M7", 76.496, 77.577], ["M7", 81.872, 77.577], ["M7", 87.248, 77.577], ["M7", 92.624, 77.577], ["M7", 98.000, 77.577], ["M7", 103.376, 77.577], ["M7", 108.752, 77.577], ["M7", 114.128, 77.577], ["M7", 119.504, 77.577], ["M7", 124.880, 77.577], ["M7", 130.256, 77.577], ["M7", 135.632, 77.577], ["M7", 141.008, 77.577], ["M7", 146.384, 77.577], ["M7", 151.760, 77.577], ["M7", 157.136, 77.577], ["M7", 162.512, 77.577], ["M7", 167.888, 77.577], ["M7", 173.264, 77.577], ["M7", 178.640, 77.577], ["M7", 184.016, 77.577], ["M7", 189.392, 77.577], ["M7", 194.768, 77.577], ["M7", 200.144, 77.577], ["M7", 205.520, 77.577],
  ["M7", 1.232, 88.377], ["M7", 6.608, 88.377], ["M7", 11.984, 88.377], ["M7", 17.360, 88.377], ["M7", 22.736, 88.377], ["M7", 28.112, 88.377], ["M7", 33.488, 88.377], ["M7", 38.864, 88.377], ["M7", 44.240, 88.377], ["M7", 49.616, 88.377], ["M7", 54.992, 88.377], ["M7", 60.368, 88.377], ["M7", 65.744, 88.377], ["M7", 66.512, 88.377], ["M7", 66.896, 88.377], ["M7", 67.280, 88.377], ["M7", 67.664, 88.377], ["M7", 68.048, 88.377], ["M7", 68.432, 88.377], ["M7", 68.816, 88.377], ["M7", 69.200, 88.377], ["M7", 69.584, 88.377], ["M7", 69.968, 88.377], ["M7", 70.352, 88.377], ["M7", 70.736, 88.377], ["M7", 71.120, 88.377], ["M7", 71.504, 88.377], ["M7", 71.888, 88.377], ["M7", 72.272, 88.377], ["M7", 72.656, 88.377], ["M7", 73.040, 88.377], ["M7", 73.424, 88.377], ["M7", 73.808, 88.377], ["M7", 74.192, 88.377], ["M7", 76.496, 88.377], ["M7", 81.872, 88.377], ["M7", 87.248, 88.377], ["M7", 92.624, 88.377], ["M7", 98.000, 88.377], ["M7", 103.376, 88.377], ["M7", 108.752, 88.377], ["M7", 114.128, 88.377], ["M7", 119.504, 88.377], ["M7", 124.880, 88.377], ["M7", 130.256, 88.377], ["M7", 135.632, 88.377], ["M7", 141.008, 88.377], ["M7", 146.384, 88.377], ["M7", 151.760, 88.377], ["M7", 157.136, 88.377], ["M7", 162.512, 88.377], ["M7", 167.888, 88.377], ["M7", 173.264, 88.377], ["M7", 178.640, 88.377], ["M7", 184.016, 88.377], ["M7", 189.392, 88.377], ["M7", 194.768, 88.377], ["M7", 200.144, 88.377], ["M7", 205.520, 88.377],
  ["M7", 1.232, 99.177], ["M7", 6.608, 99.177], ["M7", 11.984, 99.177], ["M7", 17.360, 99.177], ["M7", 22.736, 99.177], ["M7", 28.112, 99.177], ["M7", 33.488, 99.177], ["M7", 38.864, 99.177], ["M7", 44.240, 99.177], ["M7", 49.616, 99.177], ["M7", 54.992, 99.177], ["M7", 60.368, 99.177], ["M7", 65.744, 99.177], ["M7", 66.512, 99.177], ["M7", 66.896, 99.177], ["M7", 67.280, 99.177], ["M7", 67.664, 99.177], ["M7", 68.048, 99.177], ["M7", 68.432, 99.177], ["M7", 68.816, 99.177], ["M7", 69.200, 99.177], ["M7", 69.584, 99.177], ["M7", 69.968, 99.177], ["M7", 70.352, 99.177], ["M7", 70.736, 99.177], ["M7", 71.120, 99.177], ["M7", 71.504, 99.177], ["M7", 71.888, 99.177], ["M7", 72.272, 99.177], ["M7", 72.656, 99.177], ["M7", 73.040, 99.177], ["M7", 73.424, 99.177], ["M7", 73.808, 99.177], ["M7", 74.192, 99.177], ["M7", 76.496, 99.177], ["M7", 81.872, 99.177], ["M7", 87.248, 99.177], ["M7", 92.624, 99.177], ["M7", 98.000, 99.177], ["M7", 103.376, 99.177], ["M7", 108.752, 99.177], ["M7", 114.128, 99.177], ["M7", 119.504, 99.177], ["M7", 124.880, 99.177], ["M7", 130.256, 99.177], ["M7", 135.632, 99.177], ["M7", 141.008, 99.177], ["M7", 146.384, 99.177], ["M7", 151.760, 99.177], ["M7", 157.136, 99.177], ["M7", 162.512, 99.177], ["M7", 167.888, 99.177], ["M7", 173.264, 99.177], ["M7", 178.640, 99.177], ["M7", 184.016, 99.177], ["M7", 189.392, 99.177], ["M7", 194.768, 99.177], ["M7", 200.144, 99.177], ["M7", 205.520, 99.177],
  ["M7", 1.232, 109.977], ["M7", 6.608, 109.977], ["M7", 11.984, 109.977], ["M7", 17.360, 109.977], ["M7", 22.736, 109.977], ["M7", 28.112, 109.977], ["M7", 33.488, 109.977], ["M7", 38.864, 109.977], ["M7", 44.240, 109.977], ["M7", 49.616, 109.977], ["M7", 54.992, 109.977], ["M7", 60.368, 109.977], ["M7", 65.744, 109.977], ["M7", 66.512, 109.977], ["M7", 66.896, 109.977], ["M7", 67.280, 109.977], ["M7", 67.664, 109.977], ["M7", 68.048, 109.977], ["M7", 68.432, 109.977], ["M7", 68.816, 109.977], ["M7", 69.200, 109.977], ["M7", 69.584, 109.977], ["M7", 69.968, 109.977], ["M7", 70.352, 109.977], ["M7", 70.736, 109.977], ["M7", 71.120, 109.977], ["M7", 71.504, 109.977], ["M7", 71.888, 109.977], ["M7", 72.272, 109.977], ["M7", 72.656, 109.977], ["M7", 73.040, 109.977], ["M7", 73.424, 109.977], ["M7", 73.808, 109.977], ["M7", 74.192, 109.977], ["M7", 76.496, 109.977], ["M7", 81.872, 109.977], ["M7", 87.248, 109.977], ["M7", 92.624, 109.977], ["M7", 98.000, 109.977], ["M7", 103.376, 109.977], ["M7", 108.752, 109.977], ["M7", 114.128, 109.977], ["M7", 119.504, 109.977], ["M7", 124.880, 109.977], ["M7", 130.256, 109.977], ["M7", 135.632, 109.977], ["M7", 141.008, 109.977], ["M7", 146.384, 109.977], ["M7", 151.760, 109.977], ["M7", 157.136, 109.977], ["M7", 162.512, 109.977], ["M7", 167.888, 109.977], ["M7", 173.264, 109.977], ["M7", 178.640, 109.977], ["M7", 184.016, 109.977], ["M7", 189.392, 109.977], ["M7", 194.768, 109.977], ["M7", 200.144, 109.977], ["M7", 205.520, 109.977],
  ["M7", 1.232, 120.777], ["M7", 6.608, 120.777], ["M7", 11.984, 120.777], ["M7", 17.360, 120.777], ["M7", 22.736, 120.777], ["M7", 28.112, 120.777], ["M7", 33.488, 120.777], ["M7", 38.864, 120.777], ["M7", 44.240, 120.777], ["M7", 49.616, 120.777], ["M7", 54.992, 120.777], ["M7", 60.368, 120.777], ["M7", 65.744, 120.777], ["M7", 66.512, 120.777], ["M7", 66.896, 120.777], ["M7", 67.280, 120.777], ["M7", 67.664, 120.777], ["M7", 68.048, 120.777], ["M7", 68.432, 120.777], ["M7", 68.816, 120.777], ["M7", 69.200, 120.777], ["M7", 69.584, 120.777], ["M7", 69.968, 120.777], ["M7", 70.352, 120.777], ["M7", 70.736, 120.777], ["M7", 71.120, 120.777], ["M7", 71.504, 120.777], ["M7", 71.888, 120.777], ["M7", 72.272, 120.777], ["M7", 72.656, 120.777], ["M7", 73.040, 120.777], ["M7", 73.424, 120.777], ["M7", 73.808, 120.777], ["M7", 74.192, 120.777], ["M7", 76.496, 120.777], ["M7", 81.872, 120.777], ["M7", 87.248, 120.777], ["M7", 92.624, 120.777], ["M7", 98.000, 120.777], ["M7", 103.376, 120.777], ["M7", 108.752, 120.777], ["M7", 114.128, 120.777], ["M7", 119.504, 120.777], ["M7", 124.880, 120.777], ["M7", 130.256, 120.777], ["M7", 135.632, 120.777], ["M7", 141.008, 120.777], ["M7", 146.384, 120.777], ["M7", 151.760, 120.777], ["M7", 157.136, 120.777], ["M7", 162.512, 120.777], ["M7", 167.888, 120.777], ["M7", 173.264, 120.777], ["M7", 178.640, 120.777], ["M7", 184.016, 120.777], ["M7", 189.392, 120.777], ["M7", 194.768, 120.777], ["M7", 200.144, 120.777], ["M7", 205.520, 120.777],
  ["M7", 1.232, 131.577], ["M7", 6.608, 131.577], ["M7", 11.984, 131.577], ["M7", 17.360, 131.577], ["M7", 22.736, 131.577], ["M7", 28.112, 131.577], ["M7", 33.488, 131.577], ["M7", 38.864, 131.577], ["M7", 44.240, 131.577], ["M7", 49.616, 131.577], ["M7", 54.992, 131.577], ["M7", 60.368, 131.577], ["M7", 65.744, 131.577], ["M7", 66.512, 131.577], ["M7", 66.896, 131.577], ["M7", 67.280, 131.577], ["M7", 67.664, 131.577], ["M7", 68.048, 131.577], ["M7", 68.432, 131.577], ["M7", 68.816, 131.577], ["M7", 69.200, 131.577], ["M7", 69.584, 131.577], ["M7", 69.968, 131.577], ["M7", 70.352, 131.577], ["M7", 70.736, 131.577], ["M7", 71.120, 131.577], ["M7", 71.504, 131.577], ["M7", 71.888, 131.577], ["M7", 72.272, 131.577], ["M7", 72.656, 131.577], ["M7", 73.040, 131.577], ["M7", 73.424, 131.577], ["M7", 73.808, 131.577], ["M7", 74.192, 131.577], ["M7", 76.496, 131.577], ["M7", 81.872, 131.577], ["M7", 87.248, 131.577], ["M7", 92.624, 131.577], ["M7", 98.000, 131.577], ["M7", 103.376, 131.577], ["M7", 108.752, 131.577], ["M7", 114.128, 131.577], ["M7", 119.504, 131.577], ["M7", 124.880, 131.577], ["M7", 130.256, 131.577], ["M7", 135.632, 131.577], ["M7", 141.008, 131.577], ["M7", 146.384, 131.577], ["M7", 151.760, 131.577], ["M7", 157.136, 131.577], ["M7", 162.512, 131.577], ["M7", 167.888, 131.577], ["M7", 173.264, 131.577], ["M7", 178.640, 131.577], ["M7", 184.016, 131.577], ["M7", 189.392, 131.577], ["M7", 194.768, 131.577], ["M7", 200.144, 131.577], ["M7", 205.520, 131.577],
]
sources.VSS = [
  ["M7", 1.296, 6.993], ["M7", 6.672, 6.993], ["M7", 12.048, 6.993], ["M7", 17.424, 6.993], ["M7", 22.800, 6.993], ["M7", 28.176, 6.993], ["M7", 33.552, 6.993], ["M7", 38.928, 6.993], ["M7", 44.304, 6.993], ["M7", 49.680, 6.993], ["M7", 55.056, 6.993], ["M7", 60.432, 6.993], ["M7", 65.808, 6.993], ["M7", 66.576, 6.993], ["M7", 66.960, 6.993], ["M7", 67.344, 6.993], ["M7", 67.728, 6.993], ["M7", 68.112, 6.993], ["M7", 68.496, 6.993], ["M7", 68.880, 6.993], ["M7", 69.264, 6.993], ["M7", 69.648, 6.993], ["M7", 70.032, 6.993], ["M7", 70.416, 6.993], ["M7", 70.800, 6.993], ["M7", 71.184, 6.993], ["M7", 71.568, 6.993], ["M7", 71.952, 6.993], ["M7", 72.336, 6.993], ["M7", 72.720, 6.993], ["M7", 73.104, 6.993], ["M7", 73.488, 6.993], ["M7", 73.872, 6.993], ["M7", 74.256, 6.993], ["M7", 76.560, 6.993], ["M7", 81.936, 6.993], ["M7", 87.312, 6.993], ["M7", 92.688, 6.993], ["M7", 98.064, 6.993], ["M7", 103.440, 6.993], ["M7", 108.816, 6.993], ["M7", 114.192, 6.993], ["M7", 119.568, 6.993], ["M7", 124.944, 6.993], ["M7", 130.320, 6.993], ["M7", 135.696, 6.993], ["M7", 141.072, 6.993], ["M7", 146.448, 6.993], ["M7", 151.824, 6.993], ["M7", 157.200, 6.993], ["M7", 162.576, 6.993], ["M7", 167.952, 6.993], ["M7", 173.328, 6.993], ["M7", 178.704, 6.993], ["M7", 184.080, 6.993], ["M7", 189.456, 6.993], ["M7", 194.832, 6.993], ["M7", 200.208, 6.993], ["M7", 205.584, 6.993],
  ["M7", 1.296, 17.793], ["M7", 6.672, 17.793], ["M7", 12.048, 17.793], ["M7", 17.424, 17.793], ["M7", 22.800, 17.793], ["M7", 28.176, 17.793], ["M7", 33.552, 17.793], ["M7", 38.928, 17.793], ["M7", 44.304, 17.793], ["M7", 49.680, 17.793], ["M7", 55.056, 17.793], ["M7", 60.432, 17.793], ["M7", 65.808, 17.793], ["M7", 66.576, 17.793], ["M7", 66.960, 17.793], ["M7", 67.344, 17.793], ["M7", 67.728, 17.793], ["M7", 68.112, 17.793], ["M7", 68.496, 17.793], ["M7", 68.880, 17.793], ["M7", 69.264, 17.793], ["M7", 69.648, 17.793], ["M7", 70.032, 17.793], ["M7", 70.416, 17.793], ["M7", 70.800, 17.793], ["M7", 71.184, 17.793], ["M7", 71.568, 17.793], ["M7", 71.952, 17.793], ["M7", 72.336, 17.793], ["M7", 72.720, 17.793], ["M7", 73.104, 17.793], ["M7", 73.488, 17.793], ["M7", 73.872, 17.793], ["M7", 74.256, 17.793], ["M7", 76.560, 17.793], ["M7", 81.936, 17.793], ["M7", 87.312, 17.793], ["M7", 92.688, 17.793], ["M7", 98.064, 17.793], ["M7", 103.440, 17.793], ["M7", 108.816, 17.793], ["M7", 114.192, 17.793], ["M7", 119.568, 17.793], ["M7", 124.944, 17.793], ["M7", 130.320, 17.793], ["M7", 135.696, 17.793], ["M7", 141.072, 17.793], ["M7", 146.448, 17.793], ["M7", 151.824, 17.793], ["M7", 157.200, 17.793], ["M7", 162.576, 17.793], ["M7", 167.952, 17.793], ["M7", 173.328, 17.793], ["M7", 178.704, 17.793], ["M7", 184.080, 17.793], ["M7", 189.456, 17.793], ["M7", 194.832, 17.793], ["M7", 200.208, 17.793], ["M7", 205.584, 17.793],
  ["M7", 1.296, 28.593], ["M7", 6.672, 28.593], ["M7", 12.048, 28.593], ["M7", 17.424, 28.593], ["M7", 22.800, 28.593], ["M7", 28.176, 28.593], ["M7", 33.552, 28.593], ["M7", 38.928, 28.593], ["M7", 44.304, 28.593], ["M7", 49.680, 28.593], ["M7", 55.056, 28.593], ["M7", 60.432, 28.593], ["M7", 65.808, 28.593], ["M7", 66.576, 28.593], ["M7", 66.960, 28.593], ["M7", 67.344, 28.593], ["M7", 67.728, 28.593], ["M7", 68.112, 28.593], ["M7", 68.496, 28.593], ["M7", 68.880, 28.593], ["M7", 69.264, 28.593], ["M7", 69.648, 28.593], ["M7", 70.032, 28.593], ["M7", 70.416, 28.593], ["M7", 70.800, 28.593], ["M7", 71.184, 28.593], ["M7", 71.568, 28.593], ["M7", 71.952, 28.593], ["M7", 72.336, 28.593], ["M7", 72.720, 28.593], ["M7", 73.104, 28.593], ["M7", 73.488, 28.593], ["M7", 73.872, 28.593], ["M7", 74.256, 28.593], ["M7", 76.560, 28.593], ["M7", 81.936, 28.593], ["M7", 87.312, 28.593], ["M7", 92.688, 28.593], ["M7", 98.064, 28.593], ["M7", 103.440, 28.593], ["M7", 108.816, 28.593], ["M7", 114.192, 28.593], ["M7", 119.568, 28.593], ["M7", 124.944, 28.593], ["M7", 130.320, 28.593], ["M7", 135.696, 28.593], ["M7", 141.072, 28.593], ["M7", 146.448, 28.593], ["M7", 151.824, 28.593], ["M7", 157.200, 28.593], ["M7", 162.576, 28.593], ["M7", 167.952, 28.593], ["M7", 173.328, 28.593], ["M7", 178.704, 28.593], ["M7", 184.080, 28.593], ["M7", 189.456, 28.593], ["M7", 194.832, 28.593], ["M7", 200.208, 28.593], ["M7", 205.584, 28.593],
  ["M7", 1.296, 39.393], ["M7", 6.672, 39.393], ["M7", 12.048, 39.393], ["M7", 17.424, 39.393], ["M7", 22.800, 39.393], ["M7", 28.176, 39.393], ["M7", 33.552, 39.393], ["M7", 38.928, 39.393], ["M7", 44.304, 39.393], ["M7", 49.680, 39.393], ["M7", 55.056, 39.393], ["M7", 60.432, 39.393], ["M7", 65.808, 39.393], ["M7", 66.576, 39.393], ["M7", 66.960, 39.393], ["M7", 67.344, 39.393], ["M7", 67.728, 39.393], ["M7", 68.112, 39.393], ["M7", 68.496, 39.393], ["M7", 68.880, 39.393], ["M7", 69.264, 39.393], ["M7", 69.648, 39.393], ["M7", 70.032, 39.393], ["M7", 70.416, 39.393], ["M7", 70.800, 39.393], ["M7", 71.184, 39.393], ["M7", 71.568, 39.393], ["M7", 71.952, 39.393], ["M7", 72.336, 39.393], ["M7", 72.720, 39.393], ["M7", 73.104, 39.393], ["M7", 73.488, 39.393], ["M7", 73.872, 39.393], ["M7", 74.256, 39.393], ["M7", 76.560, 39.393], ["M7", 81.936, 39.393], ["M7", 87.312, 39.393], ["M7", 92.688, 39.393], ["M7", 98.064, 39.393], ["M7", 103.440, 39.393], ["M7", 108.816, 39.393], ["M7", 114.192, 39.393], ["M7", 119.568, 39.393], ["M7", 124.944, 39.393], ["M7", 130.320, 39.393], ["M7", 135.696, 39.393], ["M7", 141.072, 39.393], ["M7", 146.448, 39.393], ["M7", 151.824, 39.393], ["M7", 157.200, 39.393], ["M7", 162.576, 39.393], ["M7", 167.952, 39.393], ["M7", 173.328, 39.393], ["M7", 178.704, 39.393], ["M7", 184.080, 39.393], ["M7", 189.456, 39.393], ["M7", 194.832, 39.393], ["M7", 200.208, 39.393], ["M7", 205.584, 39.393],
  ["M7", 1.296, 50.193], ["M7", 6.672, 50.193], ["M7", 12.048, 50.193], ["M7", 17.424, 50.193], ["M7", 22.800, 50.193], ["M7", 28.176, 50.193], ["M7", 33.552, 50.193], ["M7", 38.928, 50.193], ["M7", 44.304, 50.193], ["M7", 49.680, 50.193], ["M7", 55.056, 50.193], ["M7", 60.432, 50.193], ["M7", 65.808, 50.193], ["M7", 66.576, 50.193], ["M7", 66.960, 50.193], ["M7", 67.344, 50.193], ["M7", 67.728, 50.193], ["M7", 68.112, 50.193], ["M7", 68.496, 50.193], ["M7", 68.880, 50.193], ["M7", 69.264, 50.193], ["M7", 69.648, 50.193], ["M7", 70.032, 50.193], ["M7", 70.416, 50.193], ["M7", 70.800, 50.193], ["M7", 71.184, 50.193], ["M7", 71.568, 50.193], ["M7", 71.952, 50.193], ["M7", 72.336, 50.193], ["M7", 72.720, 50.193], ["M7", 73.104, 50.193], ["M7", 73.488, 50.193], ["M7", 73.872, 50.193], ["M7", 74.256, 50.193], ["M7", 76.560, 50.193], ["M7", 81.936, 50.193], ["M7", 87.312, 50.193], ["M7", 92.688, 50.193], ["M7", 98.064, 50.193], ["M7", 103.440, 50.193], ["M7", 108.816, 50.193], ["M7", 114.192, 50.193], ["M7", 119.568, 50.193], ["M7", 124.944, 50.193], ["M7", 130.320, 50.193], ["M7", 135.696, 50.193], ["M7", 141.072, 50.193], ["M7", 146.448, 50.193], ["M7", 151.824, 50.193], ["M7", 157.200, 50.193], ["M7", 162.576, 50.193], ["M7", 167.952, 50.193], ["M7", 173.328, 50.193], ["M7", 178.704, 50.193], ["M7", 184.080, 50.193], ["M7", 189.456, 50.193], ["M7", 194.832, 50.193], ["M7", 200.208, 50.193], ["M7", 205.584, 50.193],
  ["M7", 1.296, 60.993], ["M7", 6.672, 60.993], ["M7", 12.048, 60.993], ["M7", 17.424, 60.993], ["M7", 22.800, 60.993], ["M7", 28.176, 60.993], ["M7", 33.552, 60.993], ["M7", 38.928, 60.993], ["M7", 44.304, 60.993], ["M7", 49.680, 60.993], ["M7", 55.056, 60.993], ["M7", 60.432, 60.993], ["M7", 65.808, 60.993], ["M7", 66.576, 60.993], ["M7", 66.960, 60.993], ["M7", 67.344, 60.993], ["M7", 67.728, 60.993], ["M7", 68.112, 60.993], ["M7", 68.496, 60.993], ["M7", 68.880, 60.993], ["M7", 69.264, 60.993], ["M7", 69.648, 60.993], ["M7", 70.032, 60.993], ["M7", 70.416, 60.993], ["M7", 70.800, 60.993], ["M7", 71.184, 60.993], ["M7", 71.568, 60.993], ["M7", 71.952, 60.993], ["M7", 72.336, 60.993], ["M7", 72.720, 60.993], ["M7", 73.104, 60.993], ["M7", 73.488, 60.993], ["M7", 73.872, 60.993], ["M7", 74.256, 60.993], ["M7", 76.560, 60.993], ["M7", 81.936, 60.993], ["M7", 87.312, 60.993], ["M7", 92.688, 60.993], ["M7", 98.064, 60.993], ["M7", 103.440, 60.993], ["M7", 108.816, 60.993], ["M7", 114.192, 60.993], ["M7", 119.568, 60.993], ["M7", 124.944, 60.993], ["M7", 130.320, 60.993], ["M7", 135.696, 60.993], ["M7", 141.072, 60.993], ["M7", 146.448, 60.993], ["M7", 151.824, 60.993], ["M7", 157.200, 60.993], ["M7", 162.576, 60.993], ["M7", 167.952, 60.993], ["M7", 173.328, 60.993], ["M7", 178.704, 60.993], ["M7", 184.080, 60.993], ["M7", 189.456, 60.993], ["M7", 194.832, 60.993], ["M7", 200.208, 60.993], ["M7", 205.584, 60.993],
  ["M7", 1.296, 71.793], ["M7", 6.672, 71.793], ["M7", 12.048, 71.793], ["M7", 17.424, 71.793], ["M7", 22.800, 71.793], ["M7", 28.176, 71.793], ["M7", 33.552, 71.793], ["M7", 38.928, 71.793], ["M7", 44.304, 71.793], ["M7", 49.680, 71.793], ["M7", 55.056, 71.793], ["M7", 60.432, 71.793], ["M7", 65.808, 71.793], ["M7", 66.576, 71.793], ["M7", 66.960, 71.793], ["M7", 67.344, 71.793], ["M7", 67.728, 71.793], ["M7", 68.112, 71.793], ["M7", 68.496, 71.793], ["M7", 68.880, 71.793], ["M7", 69.264, 71.793], ["M7", 69.648, 71.793], ["M7", 70.032, 71.793], ["M7", 70.416, 71.793], ["M7", 70.800, 71.793], ["M7", 71.184, 71.793], ["M7", 71.568, 71.793], ["M7", 71.952, 71.793], ["M7", 72.336, 71.793], ["M7", 72.720, 71.793], ["M7", 73.104, 71.793], ["M7", 73.488, 71.793], ["M7", 73.872, 71.793], ["M7", 74.256, 71.793], ["M7", 76.560, 71.793], ["M7", 81.936, 71.793], ["M7", 87.312, 71.793], ["M7", 92.688, 71.793], ["M7", 98.064, 71.793], ["M7", 103.440, 71.793], ["M7", 108.816, 71.793], ["M7", 114.192, 71.793], ["M7", 119.568, 71.793], ["M7", 124.944, 71.793], ["M7", 130.320, 71.793], ["M7", 135.696, 71.793], ["M7", 141.072, 71.793], ["M7", 146.448, 71.793], ["M7", 151.824, 71.793], ["M7", 157.200, 71.793], ["M7", 162.576, 71.793], ["M7", 167.952, 71.793], ["M7", 173.328, 71.793], ["M7", 178.704, 71.793], ["M7", 184.080, 71.793], ["M7", 189.456, 71.793], ["M7", 194.832, 71.793], ["M7", 200.208, 71.793], ["M7", 205.584, 71.793],
  ["M7", 1.296, 82.593], ["M7", 6.672, 82.593], ["M7", 12.048, 82.593], ["M7", 17.424, 82.593], ["M7", 22.800, 82.593], ["M7", 28.176, 82.593], ["M7", 33.552, 82.593], ["M7", 38.928, 82.593], ["M7", 44.304, 82.593], ["M7", 49.680, 82.593], ["M7", 55.056, 82.593], ["M7", 60.432, 82.593], ["M7", 65.808, 82.593], ["M7", 66.576, 82.593], ["M7", 66.960, 82.593], ["M7", 67.344, 82.593], ["M7", 67.728, 82.593], ["M7", 68.112, 82.593], ["M7", 68.496, 82.593], ["M7", 68.880, 82.593], ["M7", 69.264, 82.593], ["M7", 69.648, 82.593], ["M7", 70.032, 82.593], ["M7", 70.416, 82.593], ["M7", 70.800, 82.593], ["M7", 71.184, 82.593], ["M7", 71.568, 82.593], ["M7", 71.952, 82.593], ["M7", 72.336, 82.593], ["M7", 72.720, 82.593], ["M7", 73.104, 82.593], ["M7", 73.488, 82.593], ["M7", 73.872, 82.593], ["M7", 74.256, 82.593], ["M7", 76.560, 82.593], ["M7", 81.936, 82.593], ["M7", 87.312, 82.593], ["M7", 92.688, 82.593], ["M7", 98.064, 82.593], ["M7", 103.440, 82.593], ["M7", 108.816, 82.593], ["M7", 114.192, 82.593], ["M7", 119.568, 82.593], ["M7", 124.944, 82.593], ["M7", 130.320, 82.593], ["M7", 135.696, 82.593], ["M7", 141.072, 82.593], ["M7", 146.448, 82.593], ["M7", 151.824, 82.593], ["M7", 157.200, 82.593], ["M7", 162.576, 82.593], ["M7", 167.952, 82.593], ["M7", 173.328, 82.593], ["M7", 178.704, 82.593], ["M7", 184.080, 82.593], ["M7", 189.456, 82.593], ["M7", 194.832, 82.593], ["M7", 200.208, 82.593], ["M7", 205.584, 82.593],
  ["M7", 1.296, 93.393], ["M7", 6.672, 93.393], ["M7", 12.048, 93.393], ["M7", 17.424, 93.393], ["M7", 22.800, 93.393], ["M7", 28.176, 93.393], ["M7", 33.552, 93.393], ["M7", 38.928, 93.393], ["M7", 44.304, 93.393], ["M7", 49.680, 93.393], ["M7", 55.056, 93.393], ["M7", 60.432, 93.393], ["M7", 65.808, 93.393], ["M7", 66.576, 93.393], ["M7", 66.960, 93.393], ["M7", 67.344, 93.393], ["M7", 67.728, 93.393], ["M7", 68.112, 93.393], ["M7", 68.496, 93.393], ["M7", 68.880, 93.393], ["M7", 69.264, 93.393], ["M7", 69.648, 93.393], ["M7", 70.032, 93.393], ["M7", 70.416, 93.393], ["M7", 70.800, 93.393], ["M7", 71.184, 93.393], ["M7", 71.568, 93.393], ["M7", 71.952, 93.393], ["M7", 72.336, 93.393], ["M7", 72.720, 93.393], ["M7", 73.104, 93.393], ["M7", 73.488, 93.393], ["M7", 73.872, 93.393], ["M7", 74.256, 93.393], ["M7", 76.560, 93.393], ["M7", 81.936, 93.393], ["M7", 87.312, 93.393], ["M7", 92.688, 93.393], ["M7", 98.064, 93.393], ["M7", 103.440, 93.393], ["M7", 108.816, 93.393], ["M7", 114.192, 93.393], ["M7", 119.568, 93.393], ["M7", 124.944, 93.393], ["M7", 130.320, 93.393], ["M7", 135.696, 93.393], ["M7", 141.072, 93.393], ["M7", 146.448, 93.393], ["M7", 151.824, 93.393], ["M7", 157.200, 93.393], ["M7", 162.576, 93.393], ["M7", 167.952, 93.393], ["M7", 173.328, 93.393], ["M7", 178.704, 93.393], ["M7", 184.080, 93.393], ["M7", 189.456, 93.393], ["M7", 194.832, 93.393], ["M7", 200.208, 93.393], ["M7", 205.584, 93.393],
  ["M7", 1.296, 104.193], ["M7", 6.672, 104.193], ["M7", 12.048, 104.193], ["M7", 17.424, 104.193], ["M7", 22.800, 104.193], ["M7", 28.176, 104.193], ["M7", 33.552, 104.193], ["M7", 38.928, 104.193], ["M7", 44.304, 104.193], ["M7", 49.680, 104.193], ["M7", 55.056, 104.193], ["M7", 60.432, 104.193], ["M7", 65.808, 104.193], ["M7", 66.576, 104.193], ["M7", 66.960, 104.193], ["M7", 67.344, 104.193], ["M7", 67.728, 104.193], ["M7", 68.112, 104.193], ["M7", 68.496, 104.193], ["M7", 68.880, 104.193], ["M7", 69.264, 104.193], ["M7", 69.648, 104.193], ["M7", 70.032, 104.193], ["M7", 70.416, 104.193], ["M7", 70.800, 104.193], ["M7", 71.184, 104.193], ["M7", 71.568, 104.193], ["M7", 71.952, 104.193], ["M7", 72.336, 104.193], ["M7", 72.720, 104.193], ["M7", 73.104, 104.193], ["M7", 73.488, 104.193], ["M7", 73.872, 104.193], ["M7", 74.256, 104.193], ["M7", 76.560, 104.193], ["M7", 81.936, 104.193], ["M7", 87.312, 104.193], ["M7", 92.688, 104.193], ["M7", 98.064, 104.193], ["M7", 103.440, 104.193], ["M7", 108.816, 104.193], ["M7", 114.192, 104.193], ["M7", 119.568, 104.193], ["M7", 124.944, 104.193], ["M7", 130.320, 104.193], ["M7", 135.696, 104.193], ["M7", 141.072, 104.193], ["M7", 146.448, 104.193], ["M7", 151.824, 104.193], ["M7", 157.200, 104.193], ["M7", 162.576, 104.193], ["M7", 167.952, 104.193], ["M7", 173.328, 104.193], ["M7", 178.704, 104.193], ["M7", 184.080, 104.193], ["M7", 189.456, 104.193], ["M7", 194.832, 104.193], ["M7", 200.208, 104.193], ["M7", 205.584, 104.193],
  ["M7", 1.296, 114.993], ["M7", 6.672, 114.993], ["M7", 12.048, 114.993], ["M7", 17.424, 114.993], ["M7", 22.800, 114.993], ["M7", 28.176, 114.993], ["M7", 33.552, 114.993], ["M7", 38.928, 114.993], ["M7", 44.304, 114.993], ["M7", 49.680, 114.993], ["M7", 55.056, 114.993], ["M7", 60.432, 114.993], ["M7", 65.808, 114.993], ["M7", 66.576, 114.993], ["M7", 66.960, 114.993], ["M7", 67.344, 114.993], ["M7", 67.728, 114.993], ["M7", 68.112, 114.993], ["M7", 68.496, 114.993], ["M7", 68.880, 114.993], ["M7", 69.264, 114.993], ["M7", 69.648, 114.993], ["M7", 70.032, 114.993], ["M7", 70.416, 114.993], ["M7", 70.800, 114.993], ["M7", 71.184, 114.993], ["M7", 71.568, 114.993], ["M7", 71.952, 114.993], ["M7", 72.336, 114.993], ["M7", 72.720, 114.993], ["M7", 73.104, 114.993], ["M7", 73.488, 114.993], ["M7", 73.872, 114.993], ["M7", 74.256, 114.993], ["M7", 76.560, 114.993], ["M7", 81.936, 114.993], ["M7", 87.312, 114.993], ["M7", 92.688, 114.993], ["M7", 98.064, 114.993], ["M7", 103.440, 114.993], ["M7", 108.816, 114.993], ["M7", 114.192, 114.993], ["M7", 119.568, 114.993], ["M7", 124.944, 114.993], ["M7", 130.320, 114.993], ["M7", 135.696, 114.993], ["M7", 141.072, 114.993], ["M7", 146.448, 114.993], ["M7", 151.824, 114.993], ["M7", 157.200, 114.993], ["M7", 162.576, 114.993], ["M7", 167.952, 114.993], ["M7", 173.328, 114.993], ["M7", 178.704, 114.993], ["M7", 184.080, 114.993], ["M7", 189.456, 114.993], ["M7", 194.832, 114.993], ["M7", 200.208, 114.993], ["M7", 205.584, 114.993],
  ["M7", 1.296, 125.793], ["M7", 6.672, 125.793], ["M7", 12.048, 125.793], ["M7", 17.424, 125.793], ["M7", 22.800, 125.793], ["M7", 28.176, 125.793], ["M7", 33.552, 125.793], ["M7", 38.928, 125.793], ["M7", 44.304, 125.793], ["M7", 49.680, 125.793], ["M7", 55.056, 125.793], ["M7", 60.432, 125.793], ["M7", 65.808, 125.793], ["M7", 66.576, 125.793], ["M7", 66.960, 125.793], ["M7", 67.344, 125.793], ["M7", 67.728, 125.793], ["M7", 68.112, 125.793], ["M7", 68.496, 125.793], ["M7", 68.880, 125.793], ["M7", 69.264, 125.793], ["M7", 69.648, 125.793], ["M7", 70.032, 125.793], ["M7", 70.416, 125.793], ["M7", 70.800, 125.793], ["M7", 71.184, 125.793], ["M7", 71.568, 125.793], ["M7", 71.952, 125.793], ["M7", 72.336, 125.793], ["M7", 72.720, 125.793], ["M7", 73.104, 125.793], ["M7", 73.488, 125.793], ["M7", 73.872, 125.793], ["M7", 74.256, 125.793], ["M7", 76.560, 125.793], ["M7", 81.936, 125.793], ["M7", 87.312, 125.793], ["M7", 92.688, 125.793], ["M7", 98.064, 125.793], ["M7", 103.440, 125.793], ["M7", 108.816, 125.793], ["M7", 114.192, 125.793], ["M7", 119.568, 125.793], ["M7", 124.944, 125.793], ["M7", 130.320, 125.793], ["M7", 135.696, 125.793], ["M7", 141.072, 125.793], ["M7", 146.448, 125.793], ["M7", 151.824, 125.793], ["M7", 157.200, 125.793], ["M7", 162.576, 125.793], ["M7", 167.952, 125.793], ["M7", 173.328, 125.793], ["M7", 178.704, 125.793], ["M7", 184.080, 125.793], ["M7", 189.456, 125.793], ["M7", 194.832, 125.793], ["M7", 200.208, 125.793], ["M7", 205.584, 125.793],
  ["M7", 1.296, 136.593], ["M7", 6.672, 136.593], ["M7", 12.048, 136.593], ["M7", 17.424, 136.593], ["M7", 22.800, 136.593], ["M7", 28.176, 136.593], ["M7", 33.552, 136.593], ["M7", 38.928, 136.593], ["M7", 44.304, 136.593], ["M7", 49.680, 136.593], ["M7", 55.056, 136.593], ["M7", 60.432, 136.593], ["M7", 65.808, 136.593], ["M7", 66.576, 136.593], ["M7", 66.960, 136.593], ["M7", 67.344, 136.593], ["M7", 67.728, 136.593], ["M7", 68.112, 136.593], ["M7", 68.496, 136.593], ["M7", 68.880, 136.593], ["M7", 69.264, 136.593], ["M7", 69.648, 136.593], ["M7", 70.032, 136.593], ["M7", 70.416, 136.593], ["M7", 70.800, 136.593], ["M7", 71.184, 136.593], ["M7", 71.568, 136.593], ["M7", 71.952, 136.593], ["M7", 72.336, 136.593], ["M7", 72.720, 136.593], ["M7", 73.104, 136.593], ["M7", 73.488, 136.593], ["M7", 73.872, 136.593], ["M7", 74.256, 136.593], ["M7", 76.560, 136.593], ["M7", 81.936, 136.593], ["M7", 87.312, 136.593], ["M7", 92.688, 136.593], ["M7", 98.064, 136.593], ["M7", 103.440, 136.593], ["M7", 108.816, 136.593], ["M7", 114.192, 136.593], ["M7", 119.568, 136.593], ["M7", 124.944, 136.593], ["M7", 130.320, 136.593], ["M7", 135.696, 136.593], ["M7", 141.072, 136.593], ["M7", 146.448, 136.593], ["M7", 151.824, 136.593], ["M7", 157.200, 136.593], ["M7", 162.576, 136.593], ["M7", 167.952, 136.593], ["M7", 173.328, 136.593], ["M7", 178.704, 136.593], ["M7", 184.080, 136.593], ["M7", 189.456, 136.593], ["M7", 194.832, 136.593], ["M7", 200.208, 136.593], ["M7", 205.584, 136.593],
]
