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
# Faults caught by the extra runs
# ---------------------------------------------------------------------------
# The rounding run of tests/extra_runs.sh (make extra_runs) retrains on a
# window with decorrelation sums of each word kind half a step plus one
# above an even quotient, and reads every coefficient after the commit.
[[fault]]
patch   = "tests/faults/decor_round_rest_bit0.patch"
command = "make extra_runs"
says    = "FAIL rounding"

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
  ["M7", 1.232, 1.977], ["M7", 6.608, 1.977], ["M7", 11.984, 1.977], ["M7", 17.360, 1.977], ["M7", 22.736, 1.977], ["M7", 28.112, 1.977], ["M7", 33.488, 1.977], ["M7", 38.864, 1.977], ["M7", 44.240, 1.977], ["M7", 49.616, 1.977], ["M7", 54.992, 1.977], ["M7", 60.368, 1.977], ["M7", 65.552, 1.977], ["M7", 65.744, 1.977], ["M7", 65.936, 1.977], ["M7", 66.320, 1.977], ["M7", 66.704, 1.977], ["M7", 67.088, 1.977], ["M7", 67.472, 1.977], ["M7", 67.856, 1.977], ["M7", 68.240, 1.977], ["M7", 68.624, 1.977], ["M7", 69.008, 1.977], ["M7", 69.392, 1.977], ["M7", 69.776, 1.977], ["M7", 70.160, 1.977], ["M7", 70.544, 1.977], ["M7", 70.928, 1.977], ["M7", 71.120, 1.977], ["M7", 71.312, 1.977], ["M7", 71.696, 1.977], ["M7", 72.080, 1.977], ["M7", 72.464, 1.977], ["M7", 72.848, 1.977], ["M7", 73.232, 1.977], ["M7", 76.496, 1.977], ["M7", 81.872, 1.977], ["M7", 87.248, 1.977], ["M7", 92.624, 1.977], ["M7", 98.000, 1.977], ["M7", 103.376, 1.977], ["M7", 108.752, 1.977], ["M7", 114.128, 1.977], ["M7", 119.504, 1.977], ["M7", 124.880, 1.977], ["M7", 130.256, 1.977], ["M7", 135.632, 1.977], ["M7", 141.008, 1.977], ["M7", 146.384, 1.977], ["M7", 151.760, 1.977], ["M7", 157.136, 1.977], ["M7", 162.512, 1.977], ["M7", 167.888, 1.977], ["M7", 173.264, 1.977], ["M7", 178.640, 1.977], ["M7", 184.016, 1.977], ["M7", 189.392, 1.977], ["M7", 194.768, 1.977], ["M7", 200.144, 1.977],
  ["M7", 1.232, 12.777], ["M7", 6.608, 12.777], ["M7", 11.984, 12.777], ["M7", 17.360, 12.777], ["M7", 22.736, 12.777], ["M7", 28.112, 12.777], ["M7", 33.488, 12.777], ["M7", 38.864, 12.777], ["M7", 44.240, 12.777], ["M7", 49.616, 12.777], ["M7", 54.992, 12.777], ["M7", 60.368, 12.777], ["M7", 65.552, 12.777], ["M7", 65.744, 12.777], ["M7", 65.936, 12.777], ["M7", 66.320, 12.777], ["M7", 66.704, 12.777], ["M7", 67.088, 12.777], ["M7", 67.472, 12.777], ["M7", 67.856, 12.777], ["M7", 68.240, 12.777], ["M7", 68.624, 12.777], ["M7", 69.008, 12.777], ["M7", 69.392, 12.777], ["M7", 69.776, 12.777], ["M7", 70.160, 12.777], ["M7", 70.544, 12.777], ["M7", 70.928, 12.777], ["M7", 71.120, 12.777], ["M7", 71.312, 12.777], ["M7", 71.696, 12.777], ["M7", 72.080, 12.777], ["M7", 72.464, 12.777], ["M7", 72.848, 12.777], ["M7", 73.232, 12.777], ["M7", 76.496, 12.777], ["M7", 81.872, 12.777], ["M7", 87.248, 12.777], ["M7", 92.624, 12.777], ["M7", 98.000, 12.777], ["M7", 103.376, 12.777], ["M7", 108.752, 12.777], ["M7", 114.128, 12.777], ["M7", 119.504, 12.777], ["M7", 124.880, 12.777], ["M7", 130.256, 12.777], ["M7", 135.632, 12.777], ["M7", 141.008, 12.777], ["M7", 146.384, 12.777], ["M7", 151.760, 12.777], ["M7", 157.136, 12.777], ["M7", 162.512, 12.777], ["M7", 167.888, 12.777], ["M7", 173.264, 12.777], ["M7", 178.640, 12.777], ["M7", 184.016, 12.777], ["M7", 189.392, 12.777], ["M7", 194.768, 12.777], ["M7", 200.144, 12.777],
  ["M7", 1.232, 23.577], ["M7", 6.608, 23.577], ["M7", 11.984, 23.577], ["M7", 17.360, 23.577], ["M7", 22.736, 23.577], ["M7", 28.112, 23.577], ["M7", 33.488, 23.577], ["M7", 38.864, 23.577], ["M7", 44.240, 23.577], ["M7", 49.616, 23.577], ["M7", 54.992, 23.577], ["M7", 60.368, 23.577], ["M7", 65.552, 23.577], ["M7", 65.744, 23.577], ["M7", 65.936, 23.577], ["M7", 66.320, 23.577], ["M7", 66.704, 23.577], ["M7", 67.088, 23.577], ["M7", 67.472, 23.577], ["M7", 67.856, 23.577], ["M7", 68.240, 23.577], ["M7", 68.624, 23.577], ["M7", 69.008, 23.577], ["M7", 69.392, 23.577], ["M7", 69.776, 23.577], ["M7", 70.160, 23.577], ["M7", 70.544, 23.577], ["M7", 70.928, 23.577], ["M7", 71.120, 23.577], ["M7", 71.312, 23.577], ["M7", 71.696, 23.577], ["M7", 72.080, 23.577], ["M7", 72.464, 23.577], ["M7", 72.848, 23.577], ["M7", 73.232, 23.577], ["M7", 76.496, 23.577], ["M7", 81.872, 23.577], ["M7", 87.248, 23.577], ["M7", 92.624, 23.577], ["M7", 98.000, 23.577], ["M7", 103.376, 23.577], ["M7", 108.752, 23.577], ["M7", 114.128, 23.577], ["M7", 119.504, 23.577], ["M7", 124.880, 23.577], ["M7", 130.256, 23.577], ["M7", 135.632, 23.577], ["M7", 141.008, 23.577], ["M7", 146.384, 23.577], ["M7", 151.760, 23.577], ["M7", 157.136, 23.577], ["M7", 162.512, 23.577], ["M7", 167.888, 23.577], ["M7", 173.264, 23.577], ["M7", 178.640, 23.577], ["M7", 184.016, 23.577], ["M7", 189.392, 23.577], ["M7", 194.768, 23.577], ["M7", 200.144, 23.577],
  ["M7", 1.232, 34.377], ["M7", 6.608, 34.377], ["M7", 11.984, 34.377], ["M7", 17.360, 34.377], ["M7", 22.736, 34.377], ["M7", 28.112, 34.377], ["M7", 33.488, 34.377], ["M7", 38.864, 34.377], ["M7", 44.240, 34.377], ["M7", 49.616, 34.377], ["M7", 54.992, 34.377], ["M7", 60.368, 34.377], ["M7", 65.552, 34.377], ["M7", 65.744, 34.377], ["M7", 65.936, 34.377], ["M7", 66.320, 34.377], ["M7", 66.704, 34.377], ["M7", 67.088, 34.377], ["M7", 67.472, 34.377], ["M7", 67.856, 34.377], ["M7", 68.240, 34.377], ["M7", 68.624, 34.377], ["M7", 69.008, 34.377], ["M7", 69.392, 34.377], ["M7", 69.776, 34.377], ["M7", 70.160, 34.377], ["M7", 70.544, 34.377], ["M7", 70.928, 34.377], ["M7", 71.120, 34.377], ["M7", 71.312, 34.377], ["M7", 71.696, 34.377], ["M7", 72.080, 34.377], ["M7", 72.464, 34.377], ["M7", 72.848, 34.377], ["M7", 73.232, 34.377], ["M7", 76.496, 34.377], ["M7", 81.872, 34.377], ["M7", 87.248, 34.377], ["M7", 92.624, 34.377], ["M7", 98.000, 34.377], ["M7", 103.376, 34.377], ["M7", 108.752, 34.377], ["M7", 114.128, 34.377], ["M7", 119.504, 34.377], ["M7", 124.880, 34.377], ["M7", 130.256, 34.377], ["M7", 135.632, 34.377], ["M7", 141.008, 34.377], ["M7", 146.384, 34.377], ["M7", 151.760, 34.377], ["M7", 157.136, 34.377], ["M7", 162.512, 34.377], ["M7", 167.888, 34.377], ["M7", 173.264, 34.377], ["M7", 178.640, 34.377], ["M7", 184.016, 34.377], ["M7", 189.392, 34.377], ["M7", 194.768, 34.377], ["M7", 200.144, 34.377],
  ["M7", 1.232, 45.177], ["M7", 6.608, 45.177], ["M7", 11.984, 45.177], ["M7", 17.360, 45.177], ["M7", 22.736, 45.177], ["M7", 28.112, 45.177], ["M7", 33.488, 45.177], ["M7", 38.864, 45.177], ["M7", 44.240, 45.177], ["M7", 49.616, 45.177], ["M7", 54.992, 45.177], ["M7", 60.368, 45.177], ["M7", 65.552, 45.177], ["M7", 65.744, 45.177], ["M7", 65.936, 45.177], ["M7", 66.320, 45.177], ["M7", 66.704, 45.177], ["M7", 67.088, 45.177], ["M7", 67.472, 45.177], ["M7", 67.856, 45.177], ["M7", 68.240, 45.177], ["M7", 68.624, 45.177], ["M7", 69.008, 45.177], ["M7", 69.392, 45.177], ["M7", 69.776, 45.177], ["M7", 70.160, 45.177], ["M7", 70.544, 45.177], ["M7", 70.928, 45.177], ["M7", 71.120, 45.177], ["M7", 71.312, 45.177], ["M7", 71.696, 45.177], ["M7", 72.080, 45.177], ["M7", 72.464, 45.177], ["M7", 72.848, 45.177], ["M7", 73.232, 45.177], ["M7", 76.496, 45.177], ["M7", 81.872, 45.177], ["M7", 87.248, 45.177], ["M7", 92.624, 45.177], ["M7", 98.000, 45.177], ["M7", 103.376, 45.177], ["M7", 108.752, 45.177], ["M7", 114.128, 45.177], ["M7", 119.504, 45.177], ["M7", 124.880, 45.177], ["M7", 130.256, 45.177], ["M7", 135.632, 45.177], ["M7", 141.008, 45.177], ["M7", 146.384, 45.177], ["M7", 151.760, 45.177], ["M7", 157.136, 45.177], ["M7", 162.512, 45.177], ["M7", 167.888, 45.177], ["M7", 173.264, 45.177], ["M7", 178.640, 45.177], ["M7", 184.016, 45.177], ["M7", 189.392, 45.177], ["M7", 194.768, 45.177], ["M7", 200.144, 45.177],
  ["M7", 1.232, 55.977], ["M7", 6.608, 55.977], ["M7", 11.984, 55.977], ["M7", 17.360, 55.977], ["M7", 22.736, 55.977], ["M7", 28.112, 55.977], ["M7", 33.488, 55.977], ["M7", 38.864, 55.977], ["M7", 44.240, 55.977], ["M7", 49.616, 55.977], ["M7", 54.992, 55.977], ["M7", 60.368, 55.977], ["M7", 65.552, 55.977], ["M7", 65.744, 55.977], ["M7", 65.936, 55.977], ["M7", 66.320, 55.977], ["M7", 66.704, 55.977], ["M7", 67.088, 55.977], ["M7", 67.472, 55.977], ["M7", 67.856, 55.977], ["M7", 68.240, 55.977], ["M7", 68.624, 55.977], ["M7", 69.008, 55.977], ["M7", 69.392, 55.977], ["M7", 69.776, 55.977], ["M7", 70.160, 55.977], ["M7", 70.544, 55.977], ["M7", 70.928, 55.977], ["M7", 71.120, 55.977], ["M7", 71.312, 55.977], ["M7", 71.696, 55.977], ["M7", 72.080, 55.977], ["M7", 72.464, 55.977], ["M7", 72.848, 55.977], ["M7", 73.232, 55.977], ["M7", 76.496, 55.977], ["M7", 81.872, 55.977], ["M7", 87.248, 55.977], ["M7", 92.624, 55.977], ["M7", 98.000, 55.977], ["M7", 103.376, 55.977], ["M7", 108.752, 55.977], ["M7", 114.128, 55.977], ["M7", 119.504, 55.977], ["M7", 124.880, 55.977], ["M7", 130.256, 55.977], ["M7", 135.632, 55.977], ["M7", 141.008, 55.977], ["M7", 146.384, 55.977], ["M7", 151.760, 55.977], ["M7", 157.136, 55.977], ["M7", 162.512, 55.977], ["M7", 167.888, 55.977], ["M7", 173.264, 55.977], ["M7", 178.640, 55.977], ["M7", 184.016, 55.977], ["M7", 189.392, 55.977], ["M7", 194.768, 55.977], ["M7", 200.144, 55.977],
  ["M7", 1.232, 66.777], ["M7", 6.608, 66.777], ["M7", 11.984, 66.777], ["M7", 17.360, 66.777], ["M7", 22.736, 66.777], ["M7", 28.112, 66.777], ["M7", 33.488, 66.777], ["M7", 38.864, 66.777], ["M7", 44.240, 66.777], ["M7", 49.616, 66.777], ["M7", 54.992, 66.777], ["M7", 60.368, 66.777], ["M7", 65.552, 66.777], ["M7", 65.744, 66.777], ["M7", 65.936, 66.777], ["M7", 66.320, 66.777], ["M7", 66.704, 66.777], ["M7", 67.088, 66.777], ["M7", 67.472, 66.777], ["M7", 67.856, 66.777], ["M7", 68.240, 66.777], ["M7", 68.624, 66.777], ["M7", 69.008, 66.777], ["M7", 69.392, 66.777], ["M7", 69.776, 66.777], ["M7", 70.160, 66.777], ["M7", 70.544, 66.777], ["M7", 70.928, 66.777], ["M7", 71.120, 66.777], ["M7", 71.312, 66.777], ["M7", 71.696, 66.777], ["M7", 72.080, 66.777], ["M7", 72.464, 66.777], ["M7", 72.848, 66.777], ["M7", 73.232, 66.777], ["M7", 76.496, 66.777], ["M7", 81.872, 66.777], ["M7", 87.248, 66.777], ["M7", 92.624, 66.777], ["M7", 98.000, 66.777], ["M7", 103.376, 66.777], ["M7", 108.752, 66.777], ["M7", 114.128, 66.777], ["M7", 119.504, 66.777], ["M7", 124.880, 66.777], ["M7", 130.256, 66.777], ["M7", 135.632, 66.777], ["M7", 141.008, 66.777], ["M7", 146.384, 66.777], ["M7", 151.760, 66.777], ["M7", 157.136, 66.777], ["M7", 162.512, 66.777], ["M7", 167.888, 66.777], ["M7", 173.264, 66.777], ["M7", 178.640, 66.777], ["M7", 184.016, 66.777], ["M7", 189.392, 66.777], ["M7", 194.768, 66.777], ["M7", 200.144, 66.777],
  ["M7", 1.232, 77.577], ["M7", 6.608, 77.577], ["M7", 11.984, 77.577], ["M7", 17.360, 77.577], ["M7", 22.736, 77.577], ["M7", 28.112, 77.577], ["M7", 33.488, 77.577], ["M7", 38.864, 77.577], ["M7", 44.240, 77.577], ["M7", 49.616, 77.577], ["M7", 54.992, 77.577], ["M7", 60.368, 77.577], ["M7", 65.552, 77.577], ["M7", 65.744, 77.577], ["M7", 65.936, 77.577], ["M7", 66.320, 77.577], ["M7", 66.704, 77.577], ["M7", 67.088, 77.577], ["M7", 67.472, 77.577], ["M7", 67.856, 77.577], ["M7", 68.240, 77.577], ["M7", 68.624, 77.577], ["M7", 69.008, 77.577], ["M7", 69.392, 77.577], ["M7", 69.776, 77.577], ["M7", 70.160, 77.577], ["M7", 70.544, 77.577], ["M7", 70.928, 77.577], ["M7", 71.120, 77.577], ["M7", 71.312, 77.577], ["M7", 71.696, 77.577], ["M7", 72.080, 77.577], ["M7", 72.464, 77.577], ["M7", 72.848, 77.577], ["M7", 73.232, 77.577], ["M7", 76.496, 77.577], ["M7", 81.872, 77.577], ["M7", 87.248, 77.577], ["M7", 92.624, 77.577], ["M7", 98.000, 77.577], ["M7", 103.376, 77.577], ["M7", 108.752, 77.577], ["M7", 114.128, 77.577], ["M7", 119.504, 77.577], ["M7", 124.880, 77.577], ["M7", 130.256, 77.577], ["M7", 135.632, 77.577], ["M7", 141.008, 77.577], ["M7", 146.384, 77.577], ["M7", 151.760, 77.577], ["M7", 157.136, 77.577], ["M7", 162.512, 77.577], ["M7", 167.888, 77.577], ["M7", 173.264, 77.577], ["M7", 178.640, 77.577], ["M7", 184.016, 77.577], ["M7", 189.392, 77.577], ["M7", 194.768, 77.577], ["M7", 200.144, 77.577],
  ["M7", 1.232, 88.377], ["M7", 6.608, 88.377], ["M7", 11.984, 88.377], ["M7", 17.360, 88.377], ["M7", 22.736, 88.377], ["M7", 28.112, 88.377], ["M7", 33.488, 88.377], ["M7", 38.864, 88.377], ["M7", 44.240, 88.377], ["M7", 49.616, 88.377], ["M7", 54.992, 88.377], ["M7", 60.368, 88.377], ["M7", 65.552, 88.377], ["M7", 65.744, 88.377], ["M7", 65.936, 88.377], ["M7", 66.320, 88.377], ["M7", 66.704, 88.377], ["M7", 67.088, 88.377], ["M7", 67.472, 88.377], ["M7", 67.856, 88.377], ["M7", 68.240, 88.377], ["M7", 68.624, 88.377], ["M7", 69.008, 88.377], ["M7", 69.392, 88.377], ["M7", 69.776, 88.377], ["M7", 70.160, 88.377], ["M7", 70.544, 88.377], ["M7", 70.928, 88.377], ["M7", 71.120, 88.377], ["M7", 71.312, 88.377], ["M7", 71.696, 88.377], ["M7", 72.080, 88.377], ["M7", 72.464, 88.377], ["M7", 72.848, 88.377], ["M7", 73.232, 88.377], ["M7", 76.496, 88.377], ["M7", 81.872, 88.377], ["M7", 87.248, 88.377], ["M7", 92.624, 88.377], ["M7", 98.000, 88.377], ["M7", 103.376, 88.377], ["M7", 108.752, 88.377], ["M7", 114.128, 88.377], ["M7", 119.504, 88.377], ["M7", 124.880, 88.377], ["M7", 130.256, 88.377], ["M7", 135.632, 88.377], ["M7", 141.008, 88.377], ["M7", 146.384, 88.377], ["M7", 151.760, 88.377], ["M7", 157.136, 88.377], ["M7", 162.512, 88.377], ["M7", 167.888, 88.377], ["M7", 173.264, 88.377], ["M7", 178.640, 88.377], ["M7", 184.016, 88.377], ["M7", 189.392, 88.377], ["M7", 194.768, 88.377], ["M7", 200.144, 88.377],
  ["M7", 1.232, 99.177], ["M7", 6.608, 99.177], ["M7", 11.984, 99.177], ["M7", 17.360, 99.177], ["M7", 22.736, 99.177], ["M7", 28.112, 99.177], ["M7", 33.488, 99.177], ["M7", 38.864, 99.177], ["M7", 44.240, 99.177], ["M7", 49.616, 99.177], ["M7", 54.992, 99.177], ["M7", 60.368, 99.177], ["M7", 65.552, 99.177], ["M7", 65.744, 99.177], ["M7", 65.936, 99.177], ["M7", 66.320, 99.177], ["M7", 66.704, 99.177], ["M7", 67.088, 99.177], ["M7", 67.472, 99.177], ["M7", 67.856, 99.177], ["M7", 68.240, 99.177], ["M7", 68.624, 99.177], ["M7", 69.008, 99.177], ["M7", 69.392, 99.177], ["M7", 69.776, 99.177], ["M7", 70.160, 99.177], ["M7", 70.544, 99.177], ["M7", 70.928, 99.177], ["M7", 71.120, 99.177], ["M7", 71.312, 99.177], ["M7", 71.696, 99.177], ["M7", 72.080, 99.177], ["M7", 72.464, 99.177], ["M7", 72.848, 99.177], ["M7", 73.232, 99.177], ["M7", 76.496, 99.177], ["M7", 81.872, 99.177], ["M7", 87.248, 99.177], ["M7", 92.624, 99.177], ["M7", 98.000, 99.177], ["M7", 103.376, 99.177], ["M7", 108.752, 99.177], ["M7", 114.128, 99.177], ["M7", 119.504, 99.177], ["M7", 124.880, 99.177], ["M7", 130.256, 99.177], ["M7", 135.632, 99.177], ["M7", 141.008, 99.177], ["M7", 146.384, 99.177], ["M7", 151.760, 99.177], ["M7", 157.136, 99.177], ["M7", 162.512, 99.177], ["M7", 167.888, 99.177], ["M7", 173.264, 99.177], ["M7", 178.640, 99.177], ["M7", 184.016, 99.177], ["M7", 189.392, 99.177], ["M7", 194.768, 99.177], ["M7", 200.144, 99.177],
  ["M7", 1.232, 109.977], ["M7", 6.608, 109.977], ["M7", 11.984, 109.977], ["M7", 17.360, 109.977], ["M7", 22.736, 109.977], ["M7", 28.112, 109.977], ["M7", 33.488, 109.977], ["M7", 38.864, 109.977], ["M7", 44.240, 109.977], ["M7", 49.616, 109.977], ["M7", 54.992, 109.977], ["M7", 60.368, 109.977], ["M7", 65.552, 109.977], ["M7", 65.744, 109.977], ["M7", 65.936, 109.977], ["M7", 66.320, 109.977], ["M7", 66.704, 109.977], ["M7", 67.088, 109.977], ["M7", 67.472, 109.977], ["M7", 67.856, 109.977], ["M7", 68.240, 109.977], ["M7", 68.624, 109.977], ["M7", 69.008, 109.977], ["M7", 69.392, 109.977], ["M7", 69.776, 109.977], ["M7", 70.160, 109.977], ["M7", 70.544, 109.977], ["M7", 70.928, 109.977], ["M7", 71.120, 109.977], ["M7", 71.312, 109.977], ["M7", 71.696, 109.977], ["M7", 72.080, 109.977], ["M7", 72.464, 109.977], ["M7", 72.848, 109.977], ["M7", 73.232, 109.977], ["M7", 76.496, 109.977], ["M7", 81.872, 109.977], ["M7", 87.248, 109.977], ["M7", 92.624, 109.977], ["M7", 98.000, 109.977], ["M7", 103.376, 109.977], ["M7", 108.752, 109.977], ["M7", 114.128, 109.977], ["M7", 119.504, 109.977], ["M7", 124.880, 109.977], ["M7", 130.256, 109.977], ["M7", 135.632, 109.977], ["M7", 141.008, 109.977], ["M7", 146.384, 109.977], ["M7", 151.760, 109.977], ["M7", 157.136, 109.977], ["M7", 162.512, 109.977], ["M7", 167.888, 109.977], ["M7", 173.264, 109.977], ["M7", 178.640, 109.977], ["M7", 184.016, 109.977], ["M7", 189.392, 109.977], ["M7", 194.768, 109.977], ["M7", 200.144, 109.977],
  ["M7", 1.232, 120.777], ["M7", 6.608, 120.777], ["M7", 11.984, 120.777], ["M7", 17.360, 120.777], ["M7", 22.736, 120.777], ["M7", 28.112, 120.777], ["M7", 33.488, 120.777], ["M7", 38.864, 120.777], ["M7", 44.240, 120.777], ["M7", 49.616, 120.777], ["M7", 54.992, 120.777], ["M7", 60.368, 120.777], ["M7", 65.552, 120.777], ["M7", 65.744, 120.777], ["M7", 65.936, 120.777], ["M7", 66.320, 120.777], ["M7", 66.704, 120.777], ["M7", 67.088, 120.777], ["M7", 67.472, 120.777], ["M7", 67.856, 120.777], ["M7", 68.240, 120.777], ["M7", 68.624, 120.777], ["M7", 69.008, 120.777], ["M7", 69.392, 120.777], ["M7", 69.776, 120.777], ["M7", 70.160, 120.777], ["M7", 70.544, 120.777], ["M7", 70.928, 120.777], ["M7", 71.120, 120.777], ["M7", 71.312, 120.777], ["M7", 71.696, 120.777], ["M7", 72.080, 120.777], ["M7", 72.464, 120.777], ["M7", 72.848, 120.777], ["M7", 73.232, 120.777], ["M7", 76.496, 120.777], ["M7", 81.872, 120.777], ["M7", 87.248, 120.777], ["M7", 92.624, 120.777], ["M7", 98.000, 120.777], ["M7", 103.376, 120.777], ["M7", 108.752, 120.777], ["M7", 114.128, 120.777], ["M7", 119.504, 120.777], ["M7", 124.880, 120.777], ["M7", 130.256, 120.777], ["M7", 135.632, 120.777], ["M7", 141.008, 120.777], ["M7", 146.384, 120.777], ["M7", 151.760, 120.777], ["M7", 157.136, 120.777], ["M7", 162.512, 120.777], ["M7", 167.888, 120.777], ["M7", 173.264, 120.777], ["M7", 178.640, 120.777], ["M7", 184.016, 120.777], ["M7", 189.392, 120.777], ["M7", 194.768, 120.777], ["M7", 200.144, 120.777],
  ["M7", 1.232, 131.577], ["M7", 6.608, 131.577], ["M7", 11.984, 131.577], ["M7", 17.360, 131.577], ["M7", 22.736, 131.577], ["M7", 28.112, 131.577], ["M7", 33.488, 131.577], ["M7", 38.864, 131.577], ["M7", 44.240, 131.577], ["M7", 49.616, 131.577], ["M7", 54.992, 131.577], ["M7", 60.368, 131.577], ["M7", 65.552, 131.577], ["M7", 65.744, 131.577], ["M7", 65.936, 131.577], ["M7", 66.320, 131.577], ["M7", 66.704, 131.577], ["M7", 67.088, 131.577], ["M7", 67.472, 131.577], ["M7", 67.856, 131.577], ["M7", 68.240, 131.577], ["M7", 68.624, 131.577], ["M7", 69.008, 131.577], ["M7", 69.392, 131.577], ["M7", 69.776, 131.577], ["M7", 70.160, 131.577], ["M7", 70.544, 131.577], ["M7", 70.928, 131.577], ["M7", 71.120, 131.577], ["M7", 71.312, 131.577], ["M7", 71.696, 131.577], ["M7", 72.080, 131.577], ["M7", 72.464, 131.577], ["M7", 72.848, 131.577], ["M7", 73.232, 131.577], ["M7", 76.496, 131.577], ["M7", 81.872, 131.577], ["M7", 87.248, 131.577], ["M7", 92.624, 131.577], ["M7", 98.000, 131.577], ["M7", 103.376, 131.577], ["M7", 108.752, 131.577], ["M7", 114.128, 131.577], ["M7", 119.504, 131.577], ["M7", 124.880, 131.577], ["M7", 130.256, 131.577], ["M7", 135.632, 131.577], ["M7", 141.008, 131.577], ["M7", 146.384, 131.577], ["M7", 151.760, 131.577], ["M7", 157.136, 131.577], ["M7", 162.512, 131.577], ["M7", 167.888, 131.577], ["M7", 173.264, 131.577], ["M7", 178.640, 131.577], ["M7", 184.016, 131.577], ["M7", 189.392, 131.577], ["M7", 194.768, 131.577], ["M7", 200.144, 131.577],
]
sources.VSS = [
  ["M7", 1.296, 6.993], ["M7", 6.672, 6.993], ["M7", 12.048, 6.993], ["M7", 17.424, 6.993], ["M7", 22.800, 6.993], ["M7", 28.176, 6.993], ["M7", 33.552, 6.993], ["M7", 38.928, 6.993], ["M7", 44.304, 6.993], ["M7", 49.680, 6.993], ["M7", 55.056, 6.993], ["M7", 60.432, 6.993], ["M7", 65.616, 6.993], ["M7", 65.808, 6.993], ["M7", 66.000, 6.993], ["M7", 66.384, 6.993], ["M7", 66.768, 6.993], ["M7", 67.152, 6.993], ["M7", 67.536, 6.993], ["M7", 67.920, 6.993], ["M7", 68.304, 6.993], ["M7", 68.688, 6.993], ["M7", 69.072, 6.993], ["M7", 69.456, 6.993], ["M7", 69.840, 6.993], ["M7", 70.224, 6.993], ["M7", 70.608, 6.993], ["M7", 70.992, 6.993], ["M7", 71.184, 6.993], ["M7", 71.376, 6.993], ["M7", 71.760, 6.993], ["M7", 72.144, 6.993], ["M7", 72.528, 6.993], ["M7", 72.912, 6.993], ["M7", 73.296, 6.993], ["M7", 76.560, 6.993], ["M7", 81.936, 6.993], ["M7", 87.312, 6.993], ["M7", 92.688, 6.993], ["M7", 98.064, 6.993], ["M7", 103.440, 6.993], ["M7", 108.816, 6.993], ["M7", 114.192, 6.993], ["M7", 119.568, 6.993], ["M7", 124.944, 6.993], ["M7", 130.320, 6.993], ["M7", 135.696, 6.993], ["M7", 141.072, 6.993], ["M7", 146.448, 6.993], ["M7", 151.824, 6.993], ["M7", 157.200, 6.993], ["M7", 162.576, 6.993], ["M7", 167.952, 6.993], ["M7", 173.328, 6.993], ["M7", 178.704, 6.993], ["M7", 184.080, 6.993], ["M7", 189.456, 6.993], ["M7", 194.832, 6.993], ["M7", 200.208, 6.993],
  ["M7", 1.296, 17.793], ["M7", 6.672, 17.793], ["M7", 12.048, 17.793], ["M7", 17.424, 17.793], ["M7", 22.800, 17.793], ["M7", 28.176, 17.793], ["M7", 33.552, 17.793], ["M7", 38.928, 17.793], ["M7", 44.304, 17.793], ["M7", 49.680, 17.793], ["M7", 55.056, 17.793], ["M7", 60.432, 17.793], ["M7", 65.616, 17.793], ["M7", 65.808, 17.793], ["M7", 66.000, 17.793], ["M7", 66.384, 17.793], ["M7", 66.768, 17.793], ["M7", 67.152, 17.793], ["M7", 67.536, 17.793], ["M7", 67.920, 17.793], ["M7", 68.304, 17.793], ["M7", 68.688, 17.793], ["M7", 69.072, 17.793], ["M7", 69.456, 17.793], ["M7", 69.840, 17.793], ["M7", 70.224, 17.793], ["M7", 70.608, 17.793], ["M7", 70.992, 17.793], ["M7", 71.184, 17.793], ["M7", 71.376, 17.793], ["M7", 71.760, 17.793], ["M7", 72.144, 17.793], ["M7", 72.528, 17.793], ["M7", 72.912, 17.793], ["M7", 73.296, 17.793], ["M7", 76.560, 17.793], ["M7", 81.936, 17.793], ["M7", 87.312, 17.793], ["M7", 92.688, 17.793], ["M7", 98.064, 17.793], ["M7", 103.440, 17.793], ["M7", 108.816, 17.793], ["M7", 114.192, 17.793], ["M7", 119.568, 17.793], ["M7", 124.944, 17.793], ["M7", 130.320, 17.793], ["M7", 135.696, 17.793], ["M7", 141.072, 17.793], ["M7", 146.448, 17.793], ["M7", 151.824, 17.793], ["M7", 157.200, 17.793], ["M7", 162.576, 17.793], ["M7", 167.952, 17.793], ["M7", 173.328, 17.793], ["M7", 178.704, 17.793], ["M7", 184.080, 17.793], ["M7", 189.456, 17.793], ["M7", 194.832, 17.793], ["M7", 200.208, 17.793],
  ["M7", 1.296, 28.593], ["M7", 6.672, 28.593], ["M7", 12.048, 28.593], ["M7", 17.424, 28.593], ["M7", 22.800, 28.593], ["M7", 28.176, 28.593], ["M7", 33.552, 28.593], ["M7", 38.928, 28.593], ["M7", 44.304, 28.593], ["M7", 49.680, 28.593], ["M7", 55.056, 28.593], ["M7", 60.432, 28.593], ["M7", 65.616, 28.593], ["M7", 65.808, 28.593], ["M7", 66.000, 28.593], ["M7", 66.384, 28.593], ["M7", 66.768, 28.593], ["M7", 67.152, 28.593], ["M7", 67.536, 28.593], ["M7", 67.920, 28.593], ["M7", 68.304, 28.593], ["M7", 68.688, 28.593], ["M7", 69.072, 28.593], ["M7", 69.456, 28.593], ["M7", 69.840, 28.593], ["M7", 70.224, 28.593], ["M7", 70.608, 28.593], ["M7", 70.992, 28.593], ["M7", 71.184, 28.593], ["M7", 71.376, 28.593], ["M7", 71.760, 28.593], ["M7", 72.144, 28.593], ["M7", 72.528, 28.593], ["M7", 72.912, 28.593], ["M7", 73.296, 28.593], ["M7", 76.560, 28.593], ["M7", 81.936, 28.593], ["M7", 87.312, 28.593], ["M7", 92.688, 28.593], ["M7", 98.064, 28.593], ["M7", 103.440, 28.593], ["M7", 108.816, 28.593], ["M7", 114.192, 28.593], ["M7", 119.568, 28.593], ["M7", 124.944, 28.593], ["M7", 130.320, 28.593], ["M7", 135.696, 28.593], ["M7", 141.072, 28.593], ["M7", 146.448, 28.593], ["M7", 151.824, 28.593], ["M7", 157.200, 28.593], ["M7", 162.576, 28.593], ["M7", 167.952, 28.593], ["M7", 173.328, 28.593], ["M7", 178.704, 28.593], ["M7", 184.080, 28.593], ["M7", 189.456, 28.593], ["M7", 194.832, 28.593], ["M7", 200.208, 28.593],
  ["M7", 1.296, 39.393], ["M7", 6.672, 39.393], ["M7", 12.048, 39.393], ["M7", 17.424, 39.393], ["M7", 22.800, 39.393], ["M7", 28.176, 39.393], ["M7", 33.552, 39.393], ["M7", 38.928, 39.393], ["M7", 44.304, 39.393], ["M7", 49.680, 39.393], ["M7", 55.056, 39.393], ["M7", 60.432, 39.393], ["M7", 65.616, 39.393], ["M7", 65.808, 39.393], ["M7", 66.000, 39.393], ["M7", 66.384, 39.393], ["M7", 66.768, 39.393], ["M7", 67.152, 39.393], ["M7", 67.536, 39.393], ["M7", 67.920, 39.393], ["M7", 68.304, 39.393], ["M7", 68.688, 39.393], ["M7", 69.072, 39.393], ["M7", 69.456, 39.393], ["M7", 69.840, 39.393], ["M7", 70.224, 39.393], ["M7", 70.608, 39.393], ["M7", 70.992, 39.393], ["M7", 71.184, 39.393], ["M7", 71.376, 39.393], ["M7", 71.760, 39.393], ["M7", 72.144, 39.393], ["M7", 72.528, 39.393], ["M7", 72.912, 39.393], ["M7", 73.296, 39.393], ["M7", 76.560, 39.393], ["M7", 81.936, 39.393], ["M7", 87.312, 39.393], ["M7", 92.688, 39.393], ["M7", 98.064, 39.393], ["M7", 103.440, 39.393], ["M7", 108.816, 39.393], ["M7", 114.192, 39.393], ["M7", 119.568, 39.393], ["M7", 124.944, 39.393], ["M7", 130.320, 39.393], ["M7", 135.696, 39.393], ["M7", 141.072, 39.393], ["M7", 146.448, 39.393], ["M7", 151.824, 39.393], ["M7", 157.200, 39.393], ["M7", 162.576, 39.393], ["M7", 167.952, 39.393], ["M7", 173.328, 39.393], ["M7", 178.704, 39.393], ["M7", 184.080, 39.393], ["M7", 189.456, 39.393], ["M7", 194.832, 39.393], ["M7", 200.208, 39.393],
  ["M7", 1.296, 50.193], ["M7", 6.672, 50.193], ["M7", 12.048, 50.193], ["M7", 17.424, 50.193], ["M7", 22.800, 50.193], ["M7", 28.176, 50.193], ["M7", 33.552, 50.193], ["M7", 38.928, 50.193], ["M7", 44.304, 50.193], ["M7", 49.680, 50.193], ["M7", 55.056, 50.193], ["M7", 60.432, 50.193], ["M7", 65.616, 50.193], ["M7", 65.808, 50.193], ["M7", 66.000, 50.193], ["M7", 66.384, 50.193], ["M7", 66.768, 50.193], ["M7", 67.152, 50.193], ["M7", 67.536, 50.193], ["M7", 67.920, 50.193], ["M7", 68.304, 50.193], ["M7", 68.688, 50.193], ["M7", 69.072, 50.193], ["M7", 69.456, 50.193], ["M7", 69.840, 50.193], ["M7", 70.224, 50.193], ["M7", 70.608, 50.193], ["M7", 70.992, 50.193], ["M7", 71.184, 50.193], ["M7", 71.376, 50.193], ["M7", 71.760, 50.193], ["M7", 72.144, 50.193], ["M7", 72.528, 50.193], ["M7", 72.912, 50.193], ["M7", 73.296, 50.193], ["M7", 76.560, 50.193], ["M7", 81.936, 50.193], ["M7", 87.312, 50.193], ["M7", 92.688, 50.193], ["M7", 98.064, 50.193], ["M7", 103.440, 50.193], ["M7", 108.816, 50.193], ["M7", 114.192, 50.193], ["M7", 119.568, 50.193], ["M7", 124.944, 50.193], ["M7", 130.320, 50.193], ["M7", 135.696, 50.193], ["M7", 141.072, 50.193], ["M7", 146.448, 50.193], ["M7", 151.824, 50.193], ["M7", 157.200, 50.193], ["M7", 162.576, 50.193], ["M7", 167.952, 50.193], ["M7", 173.328, 50.193], ["M7", 178.704, 50.193], ["M7", 184.080, 50.193], ["M7", 189.456, 50.193], ["M7", 194.832, 50.193], ["M7", 200.208, 50.193],
  ["M7", 1.296, 60.993], ["M7", 6.672, 60.993], ["M7", 12.048, 60.993], ["M7", 17.424, 60.993], ["M7", 22.800, 60.993], ["M7", 28.176, 60.993], ["M7", 33.552, 60.993], ["M7", 38.928, 60.993], ["M7", 44.304, 60.993], ["M7", 49.680, 60.993], ["M7", 55.056, 60.993], ["M7", 60.432, 60.993], ["M7", 65.616, 60.993], ["M7", 65.808, 60.993], ["M7", 66.000, 60.993], ["M7", 66.384, 60.993], ["M7", 66.768, 60.993], ["M7", 67.152, 60.993], ["M7", 67.536, 60.993], ["M7", 67.920, 60.993], ["M7", 68.304, 60.993], ["M7", 68.688, 60.993], ["M7", 69.072, 60.993], ["M7", 69.456, 60.993], ["M7", 69.840, 60.993], ["M7", 70.224, 60.993], ["M7", 70.608, 60.993], ["M7", 70.992, 60.993], ["M7", 71.184, 60.993], ["M7", 71.376, 60.993], ["M7", 71.760, 60.993], ["M7", 72.144, 60.993], ["M7", 72.528, 60.993], ["M7", 72.912, 60.993], ["M7", 73.296, 60.993], ["M7", 76.560, 60.993], ["M7", 81.936, 60.993], ["M7", 87.312, 60.993], ["M7", 92.688, 60.993], ["M7", 98.064, 60.993], ["M7", 103.440, 60.993], ["M7", 108.816, 60.993], ["M7", 114.192, 60.993], ["M7", 119.568, 60.993], ["M7", 124.944, 60.993], ["M7", 130.320, 60.993], ["M7", 135.696, 60.993], ["M7", 141.072, 60.993], ["M7", 146.448, 60.993], ["M7", 151.824, 60.993], ["M7", 157.200, 60.993], ["M7", 162.576, 60.993], ["M7", 167.952, 60.993], ["M7", 173.328, 60.993], ["M7", 178.704, 60.993], ["M7", 184.080, 60.993], ["M7", 189.456, 60.993], ["M7", 194.832, 60.993], ["M7", 200.208, 60.993],
  ["M7", 1.296, 71.793], ["M7", 6.672, 71.793], ["M7", 12.048, 71.793], ["M7", 17.424, 71.793], ["M7", 22.800, 71.793], ["M7", 28.176, 71.793], ["M7", 33.552, 71.793], ["M7", 38.928, 71.793], ["M7", 44.304, 71.793], ["M7", 49.680, 71.793], ["M7", 55.056, 71.793], ["M7", 60.432, 71.793], ["M7", 65.616, 71.793], ["M7", 65.808, 71.793], ["M7", 66.000, 71.793], ["M7", 66.384, 71.793], ["M7", 66.768, 71.793], ["M7", 67.152, 71.793], ["M7", 67.536, 71.793], ["M7", 67.920, 71.793], ["M7", 68.304, 71.793], ["M7", 68.688, 71.793], ["M7", 69.072, 71.793], ["M7", 69.456, 71.793], ["M7", 69.840, 71.793], ["M7", 70.224, 71.793], ["M7", 70.608, 71.793], ["M7", 70.992, 71.793], ["M7", 71.184, 71.793], ["M7", 71.376, 71.793], ["M7", 71.760, 71.793], ["M7", 72.144, 71.793], ["M7", 72.528, 71.793], ["M7", 72.912, 71.793], ["M7", 73.296, 71.793], ["M7", 76.560, 71.793], ["M7", 81.936, 71.793], ["M7", 87.312, 71.793], ["M7", 92.688, 71.793], ["M7", 98.064, 71.793], ["M7", 103.440, 71.793], ["M7", 108.816, 71.793], ["M7", 114.192, 71.793], ["M7", 119.568, 71.793], ["M7", 124.944, 71.793], ["M7", 130.320, 71.793], ["M7", 135.696, 71.793], ["M7", 141.072, 71.793], ["M7", 146.448, 71.793], ["M7", 151.824, 71.793], ["M7", 157.200, 71.793], ["M7", 162.576, 71.793], ["M7", 167.952, 71.793], ["M7", 173.328, 71.793], ["M7", 178.704, 71.793], ["M7", 184.080, 71.793], ["M7", 189.456, 71.793], ["M7", 194.832, 71.793], ["M7", 200.208, 71.793],
  ["M7", 1.296, 82.593], ["M7", 6.672, 82.593], ["M7", 12.048, 82.593], ["M7", 17.424, 82.593], ["M7", 22.800, 82.593], ["M7", 28.176, 82.593], ["M7", 33.552, 82.593], ["M7", 38.928, 82.593], ["M7", 44.304, 82.593], ["M7", 49.680, 82.593], ["M7", 55.056, 82.593], ["M7", 60.432, 82.593], ["M7", 65.616, 82.593], ["M7", 65.808, 82.593], ["M7", 66.000, 82.593], ["M7", 66.384, 82.593], ["M7", 66.768, 82.593], ["M7", 67.152, 82.593], ["M7", 67.536, 82.593], ["M7", 67.920, 82.593], ["M7", 68.304, 82.593], ["M7", 68.688, 82.593], ["M7", 69.072, 82.593], ["M7", 69.456, 82.593], ["M7", 69.840, 82.593], ["M7", 70.224, 82.593], ["M7", 70.608, 82.593], ["M7", 70.992, 82.593], ["M7", 71.184, 82.593], ["M7", 71.376, 82.593], ["M7", 71.760, 82.593], ["M7", 72.144, 82.593], ["M7", 72.528, 82.593], ["M7", 72.912, 82.593], ["M7", 73.296, 82.593], ["M7", 76.560, 82.593], ["M7", 81.936, 82.593], ["M7", 87.312, 82.593], ["M7", 92.688, 82.593], ["M7", 98.064, 82.593], ["M7", 103.440, 82.593], ["M7", 108.816, 82.593], ["M7", 114.192, 82.593], ["M7", 119.568, 82.593], ["M7", 124.944, 82.593], ["M7", 130.320, 82.593], ["M7", 135.696, 82.593], ["M7", 141.072, 82.593], ["M7", 146.448, 82.593], ["M7", 151.824, 82.593], ["M7", 157.200, 82.593], ["M7", 162.576, 82.593], ["M7", 167.952, 82.593], ["M7", 173.328, 82.593], ["M7", 178.704, 82.593], ["M7", 184.080, 82.593], ["M7", 189.456, 82.593], ["M7", 194.832, 82.593], ["M7", 200.208, 82.593],
  ["M7", 1.296, 93.393], ["M7", 6.672, 93.393], ["M7", 12.048, 93.393], ["M7", 17.424, 93.393], ["M7", 22.800, 93.393], ["M7", 28.176, 93.393], ["M7", 33.552, 93.393], ["M7", 38.928, 93.393], ["M7", 44.304, 93.393], ["M7", 49.680, 93.393], ["M7", 55.056, 93.393], ["M7", 60.432, 93.393], ["M7", 65.616, 93.393], ["M7", 65.808, 93.393], ["M7", 66.000, 93.393], ["M7", 66.384, 93.393], ["M7", 66.768, 93.393], ["M7", 67.152, 93.393], ["M7", 67.536, 93.393], ["M7", 67.920, 93.393], ["M7", 68.304, 93.393], ["M7", 68.688, 93.393], ["M7", 69.072, 93.393], ["M7", 69.456, 93.393], ["M7", 69.840, 93.393], ["M7", 70.224, 93.393], ["M7", 70.608, 93.393], ["M7", 70.992, 93.393], ["M7", 71.184, 93.393], ["M7", 71.376, 93.393], ["M7", 71.760, 93.393], ["M7", 72.144, 93.393], ["M7", 72.528, 93.393], ["M7", 72.912, 93.393], ["M7", 73.296, 93.393], ["M7", 76.560, 93.393], ["M7", 81.936, 93.393], ["M7", 87.312, 93.393], ["M7", 92.688, 93.393], ["M7", 98.064, 93.393], ["M7", 103.440, 93.393], ["M7", 108.816, 93.393], ["M7", 114.192, 93.393], ["M7", 119.568, 93.393], ["M7", 124.944, 93.393], ["M7", 130.320, 93.393], ["M7", 135.696, 93.393], ["M7", 141.072, 93.393], ["M7", 146.448, 93.393], ["M7", 151.824, 93.393], ["M7", 157.200, 93.393], ["M7", 162.576, 93.393], ["M7", 167.952, 93.393], ["M7", 173.328, 93.393], ["M7", 178.704, 93.393], ["M7", 184.080, 93.393], ["M7", 189.456, 93.393], ["M7", 194.832, 93.393], ["M7", 200.208, 93.393],
  ["M7", 1.296, 104.193], ["M7", 6.672, 104.193], ["M7", 12.048, 104.193], ["M7", 17.424, 104.193], ["M7", 22.800, 104.193], ["M7", 28.176, 104.193], ["M7", 33.552, 104.193], ["M7", 38.928, 104.193], ["M7", 44.304, 104.193], ["M7", 49.680, 104.193], ["M7", 55.056, 104.193], ["M7", 60.432, 104.193], ["M7", 65.616, 104.193], ["M7", 65.808, 104.193], ["M7", 66.000, 104.193], ["M7", 66.384, 104.193], ["M7", 66.768, 104.193], ["M7", 67.152, 104.193], ["M7", 67.536, 104.193], ["M7", 67.920, 104.193], ["M7", 68.304, 104.193], ["M7", 68.688, 104.193], ["M7", 69.072, 104.193], ["M7", 69.456, 104.193], ["M7", 69.840, 104.193], ["M7", 70.224, 104.193], ["M7", 70.608, 104.193], ["M7", 70.992, 104.193], ["M7", 71.184, 104.193], ["M7", 71.376, 104.193], ["M7", 71.760, 104.193], ["M7", 72.144, 104.193], ["M7", 72.528, 104.193], ["M7", 72.912, 104.193], ["M7", 73.296, 104.193], ["M7", 76.560, 104.193], ["M7", 81.936, 104.193], ["M7", 87.312, 104.193], ["M7", 92.688, 104.193], ["M7", 98.064, 104.193], ["M7", 103.440, 104.193], ["M7", 108.816, 104.193], ["M7", 114.192, 104.193], ["M7", 119.568, 104.193], ["M7", 124.944, 104.193], ["M7", 130.320, 104.193], ["M7", 135.696, 104.193], ["M7", 141.072, 104.193], ["M7", 146.448, 104.193], ["M7", 151.824, 104.193], ["M7", 157.200, 104.193], ["M7", 162.576, 104.193], ["M7", 167.952, 104.193], ["M7", 173.328, 104.193], ["M7", 178.704, 104.193], ["M7", 184.080, 104.193], ["M7", 189.456, 104.193], ["M7", 194.832, 104.193], ["M7", 200.208, 104.193],
  ["M7", 1.296, 114.993], ["M7", 6.672, 114.993], ["M7", 12.048, 114.993], ["M7", 17.424, 114.993], ["M7", 22.800, 114.993], ["M7", 28.176, 114.993], ["M7", 33.552, 114.993], ["M7", 38.928, 114.993], ["M7", 44.304, 114.993], ["M7", 49.680, 114.993], ["M7", 55.056, 114.993], ["M7", 60.432, 114.993], ["M7", 65.616, 114.993], ["M7", 65.808, 114.993], ["M7", 66.000, 114.993], ["M7", 66.384, 114.993], ["M7", 66.768, 114.993], ["M7", 67.152, 114.993], ["M7", 67.536, 114.993], ["M7", 67.920, 114.993], ["M7", 68.304, 114.993], ["M7", 68.688, 114.993], ["M7", 69.072, 114.993], ["M7", 69.456, 114.993], ["M7", 69.840, 114.993], ["M7", 70.224, 114.993], ["M7", 70.608, 114.993], ["M7", 70.992, 114.993], ["M7", 71.184, 114.993], ["M7", 71.376, 114.993], ["M7", 71.760, 114.993], ["M7", 72.144, 114.993], ["M7", 72.528, 114.993], ["M7", 72.912, 114.993], ["M7", 73.296, 114.993], ["M7", 76.560, 114.993], ["M7", 81.936, 114.993], ["M7", 87.312, 114.993], ["M7", 92.688, 114.993], ["M7", 98.064, 114.993], ["M7", 103.440, 114.993], ["M7", 108.816, 114.993], ["M7", 114.192, 114.993], ["M7", 119.568, 114.993], ["M7", 124.944, 114.993], ["M7", 130.320, 114.993], ["M7", 135.696, 114.993], ["M7", 141.072, 114.993], ["M7", 146.448, 114.993], ["M7", 151.824, 114.993], ["M7", 157.200, 114.993], ["M7", 162.576, 114.993], ["M7", 167.952, 114.993], ["M7", 173.328, 114.993], ["M7", 178.704, 114.993], ["M7", 184.080, 114.993], ["M7", 189.456, 114.993], ["M7", 194.832, 114.993], ["M7", 200.208, 114.993],
  ["M7", 1.296, 125.793], ["M7", 6.672, 125.793], ["M7", 12.048, 125.793], ["M7", 17.424, 125.793], ["M7", 22.800, 125.793], ["M7", 28.176, 125.793], ["M7", 33.552, 125.793], ["M7", 38.928, 125.793], ["M7", 44.304, 125.793], ["M7", 49.680, 125.793], ["M7", 55.056, 125.793], ["M7", 60.432, 125.793], ["M7", 65.616, 125.793], ["M7", 65.808, 125.793], ["M7", 66.000, 125.793], ["M7", 66.384, 125.793], ["M7", 66.768, 125.793], ["M7", 67.152, 125.793], ["M7", 67.536, 125.793], ["M7", 67.920, 125.793], ["M7", 68.304, 125.793], ["M7", 68.688, 125.793], ["M7", 69.072, 125.793], ["M7", 69.456, 125.793], ["M7", 69.840, 125.793], ["M7", 70.224, 125.793], ["M7", 70.608, 125.793], ["M7", 70.992, 125.793], ["M7", 71.184, 125.793], ["M7", 71.376, 125.793], ["M7", 71.760, 125.793], ["M7", 72.144, 125.793], ["M7", 72.528, 125.793], ["M7", 72.912, 125.793], ["M7", 73.296, 125.793], ["M7", 76.560, 125.793], ["M7", 81.936, 125.793], ["M7", 87.312, 125.793], ["M7", 92.688, 125.793], ["M7", 98.064, 125.793], ["M7", 103.440, 125.793], ["M7", 108.816, 125.793], ["M7", 114.192, 125.793], ["M7", 119.568, 125.793], ["M7", 124.944, 125.793], ["M7", 130.320, 125.793], ["M7", 135.696, 125.793], ["M7", 141.072, 125.793], ["M7", 146.448, 125.793], ["M7", 151.824, 125.793], ["M7", 157.200, 125.793], ["M7", 162.576, 125.793], ["M7", 167.952, 125.793], ["M7", 173.328, 125.793], ["M7", 178.704, 125.793], ["M7", 184.080, 125.793], ["M7", 189.456, 125.793], ["M7", 194.832, 125.793], ["M7", 200.208, 125.793],
  ["M7", 1.296, 136.593], ["M7", 6.672, 136.593], ["M7", 12.048, 136.593], ["M7", 17.424, 136.593], ["M7", 22.800, 136.593], ["M7", 28.176, 136.593], ["M7", 33.552, 136.593], ["M7", 38.928, 136.593], ["M7", 44.304, 136.593], ["M7", 49.680, 136.593], ["M7", 55.056, 136.593], ["M7", 60.432, 136.593], ["M7", 65.616, 136.593], ["M7", 65.808, 136.593], ["M7", 66.000, 136.593], ["M7", 66.384, 136.593], ["M7", 66.768, 136.593], ["M7", 67.152, 136.593], ["M7", 67.536, 136.593], ["M7", 67.920, 136.593], ["M7", 68.304, 136.593], ["M7", 68.688, 136.593], ["M7", 69.072, 136.593], ["M7", 69.456, 136.593], ["M7", 69.840, 136.593], ["M7", 70.224, 136.593], ["M7", 70.608, 136.593], ["M7", 70.992, 136.593], ["M7", 71.184, 136.593], ["M7", 71.376, 136.593], ["M7", 71.760, 136.593], ["M7", 72.144, 136.593], ["M7", 72.528, 136.593], ["M7", 72.912, 136.593], ["M7", 73.296, 136.593], ["M7", 76.560, 136.593], ["M7", 81.936, 136.593], ["M7", 87.312, 136.593], ["M7", 92.688, 136.593], ["M7", 98.064, 136.593], ["M7", 103.440, 136.593], ["M7", 108.816, 136.593], ["M7", 114.192, 136.593], ["M7", 119.568, 136.593], ["M7", 124.944, 136.593], ["M7", 130.320, 136.593], ["M7", 135.696, 136.593], ["M7", 141.072, 136.593], ["M7", 146.448, 136.593], ["M7", 151.824, 136.593], ["M7", 157.200, 136.593], ["M7", 162.576, 136.593], ["M7", 167.952, 136.593], ["M7", 173.328, 136.593], ["M7", 178.704, 136.593], ["M7", 184.080, 136.593], ["M7", 189.456, 136.593], ["M7", 194.832, 136.593], ["M7", 200.208, 136.593],
]
