# ============================================================================
# rgm_top-r22.toml: sign-off configuration of the release 2.2 top
# ============================================================================
include = ["signoff/rgm_top.limits.toml", "signoff/rgm_top-r11.floorplan.toml", "signoff/rgm_top-r22.frozen.toml"]
design = "$build/r22/src/designs/rgm_top.json"
name = "rgm_top-r22"

# Release 2.1's routed top with the sequencer's buffer tags mended in metal
# alone, on the release 2.1 lane of the same build folder. Its sources are
# the patched copy in that folder's r22/src.
[vars]
build = "build/r21"

[files]
synth = "$build/r22/synth/rgm_top.v"
def   = "$build/rgm_top_r22/9_route.def"
gds   = "$build/rgm_top_r22/rgm_top.gds"

[[mode]]
name = "func"
sdc  = ["$build/r22/src/constraints/rgm_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/r22/src/constraints/rgm_top.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["$build/r22/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["$build/r22/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["$build/r22/src/rtl/macros/fakeram7_128x64.sv"]

# The hardened lane, by its routed hand-off views
[[macro]]
name   = "rgm_lane"
lef    = "$build/rgm_lane/handoff/rgm_lane.lef"
gds    = "$build/rgm_lane/rgm_lane.gds"
report = "$build/signoff/rgm_lane_full/report.json"
lib    = { slow = "$build/rgm_lane/handoff/rgm_lane_SS.lib", typical = "$build/rgm_lane/handoff/rgm_lane_TT.lib", fast = "$build/rgm_lane/handoff/rgm_lane_FF.lib" }
model  = ["$build/r22/src/rtl/rgm_clock_gate.sv", "$build/r22/src/rtl/rgm_lane_capture.sv", "$build/r22/src/rtl/rgm_lane_reorder.sv",
          "$build/r22/src/rtl/rgm_lane_weights.sv", "$build/r22/src/rtl/rgm_lane_ssb_mult.sv", "$build/r22/src/rtl/rgm_lane_merge.sv",
          "$build/r22/src/rtl/rgm_lane.sv"]

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by location after global placement"

# Port budgets that the specification leaves to the design
[[timing.port]]
name = "div_phase*"
modes = ["func"]
output_ns = [0.0, 0.325]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.2]

# The interrupt goes to the AXI4-Lite fabric and takes its budget
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.85]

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
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, and both codes have a low bit of 0"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are 32-bit words on 4-byte boundaries, so the byte offset is not decoded"

[[allow]]
what   = "unread_input"
names  = ["cp_tdata[0]", "cp_tdata[1]", "cp_tdata[2]", "cp_tdata[3]", "cp_tdata[49]", "cp_tdata[50]", "cp_tdata[51]", "cp_tdata[52]", "cp_tdata[53]", "cp_tdata[54]"]
reason = "bits 3:0 of byte 0 and bits 6:1 of byte 6 hold, in every kind of beat, fields that the merger ignores: the eCPRI reserved and concatenation bits, filterIndex, sectionId bits 7:4, the sequence ID, udCompHdr and beamId bits 14:9"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.hand_req", "u_cplane.hand_ack", "u_cplane.fill_req", "u_seq.fill_ack", "u_regs.cps_req", "u_cplane.cps_ack"]
reason = "requests and acknowledges of the four-phase handshakes: buffer handover, buffer return and the C-plane settings access"

# Ahead of the data entries, which would otherwise take a chain's last
# flop that happens to be a held word
[[crossing]]
scheme = "other"
from   = ["u_cplane.*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "the last flops of the clk_fh chains drive scan outputs, which carry no data in the functional mode"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.hand_buf", "u_seq.hand_id"]
reason = "loaded only as hand_req rises, with no reset, and held until the next handover, which waits for hand_ack to fall; the parser takes them once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cplane.fill_buf", "u_cplane.fill_id"]
reason = "loaded only as fill_req rises, with no reset, and held until the next return, which waits for fill_ack to fall; the sequencer takes them once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cps_we", "u_regs.cps_word", "u_regs.w_data"]
reason = "cps_we and cps_word load only as cps_req rises, and w_data only with a write beat, which the port refuses until the write in progress is done; none has a reset. The parser performs the access once its synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cplane.cps_rdata"]
reason = "loaded only as cps_ack rises on a read, with no reset, and held until the next access; the registers block takes it once its synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fh_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each into its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks.u_fh_reset.sync_out"]
modes  = ["func"]
reason = "the clk_fh domain's reset state, told to the registers block through a two-flop synchronizer so that a settings access during that reset ends with SLVERR"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_fh_n"]
modes  = ["shift"]
reason = "the reset synchronizers are bypassed in the shift mode, so each reset port reaches its flops directly and is held inactive while the chains shift"

# ============================================================================
# Release 2.2 goals
# ============================================================================

# Derived in the run records ("Release 2.2 buffer tags", section 3) before
# the first sign-off of the changed top. The change takes eight spares that
# already leak in release 2.1 and reroutes 14 nets, so power stays within
# 0.2 mW of release 2.1's 147.823 mW and leakage within its goal.
[[goal]]
figure = "power_mw"
max = 148.0

[[goal]]
figure = "leakage_power_mw"
max = 3.625

# Metal alone: no cell added, removed, sized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The eight new nets, the two tags' QN nets that lose their hold pins,
# ready, accept, id_seen[0]'s QN and island c4_r3's tie
[[goal]]
figure = "nets_rerouted"
max = 14
