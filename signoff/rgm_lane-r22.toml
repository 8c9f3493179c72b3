# ============================================================================
# rgm_lane-r22.toml: sign-off configuration of the release 2.2 lane
# ============================================================================
include = "signoff/rgm_lane.limits.toml"
design = "$build/r22/src/designs/rgm_lane.json"
name = "rgm_lane-r22"

# Release 2.1's routed lane, which release 2.2 keeps as it is. Its sources are
# the patched copy in the build folder's r22/src.
[vars]
build = "build/r21"

[files]
synth = "$build/rgm_lane/synth/rgm_lane.v"
def   = "$build/rgm_lane/9_route.def"
gds   = "$build/rgm_lane/rgm_lane.gds"

[[mode]]
name = "func"
sdc  = ["$build/r22/src/constraints/rgm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/r22/src/constraints/rgm_lane.shift.sdc"]

# The grid banks stand at the top; the bench simulates them with the project's model
[[macro]]
name  = "fakeram_256x64"
model = ["$build/r22/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$build/r22/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$build/r22/src/rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after global placement"

# Port budgets at the lane's pins, from the boundary budget table of the plan
[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 2.66]

[[timing.port]]
name = "ssb_*"
modes = ["func"]
input_ns = [0.0, 2.07]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.07]

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "div_phase*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = "gb*_rd*"
modes = ["func"]
input_ns = [0.196, 0.39]

[[timing.port]]
name = "gb*"
modes = ["func"]
output_ns = [-0.05, 0.5]

[[timing.port]]
name = "ifft_*"
modes = ["func"]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 1.03]

[[timing.port]]
name = "gb*_rd*"
modes = ["shift"]
input_ns = [0.196, 2.0]

[[timing.port]]
name = "gb*"
modes = ["shift"]
output_ns = [-0.05, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ============================================================================
# Release 2.2 goals
# ============================================================================

# Derived in the run records ("Release 2.2 buffer tags", section 3): the
# lane is release 2.1's routed database, unchanged, so its figures are
# those of release 2.1's run of record (5.406 mW, 22.8 uW of leakage at TT).
# With no change there is no start to compare, so the lane has no [frozen]
# table.
[[goal]]
figure = "power_mw"
max = 5.41

[[goal]]
figure = "leakage_power_mw"
max = 0.0229
