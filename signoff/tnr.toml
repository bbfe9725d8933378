# ----------------------------------------------------------------------------
# tnr.toml    Hanksite-TNR sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/tnr.limits.toml"
design  = "design.json"
patience = 4

# The database can be judged at an earlier stage (-D stage=3_place)
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/tnr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tnr/base/$stage.odb"
gds   = "build/flow/results/asap7/tnr/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tnr_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros, with the project's own models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# Registers that synthesis replaced by constants. Each has no reset and,
# with the ports that the top level ties for the fine lane and the
# decoder, loads one value only; Yosys's opt_dff takes the undefined
# power-up state as that value and drops the flop. The keep attribute of
# flow/lib/synth_names.tcl does not reach the enable-flop slices that
# opt_dff makes (reproduced on a one-register case). Synthesis of run 27
# left out these 15 and no others; what they feed rests on the rtl check's
# random runs. Registers that nothing reads, which the floorplan's dead
# logic removal takes out, need no entry.
[[retimed]]
registers = ["u_decompress.u_fine_unpack.size_log[0]", "u_decompress.u_fine_unpack.size_log[2]",
             "u_decompress.u_fine_unpack.count[10]",
             "u_decompress.u_fine_unpack.row_bit[2]", "u_decompress.u_fine_unpack.row_bit[3]",
             "u_decompress.u_fine_unpack.row_bit[4]",
             "u_decompress.u_fine_unpack.row_offset[2]", "u_decompress.u_fine_unpack.row_offset[3]",
             "u_decompress.u_fine_unpack.row_offset[4]",
             "u_decompress.u_decoder.start[3][0]",
             "u_blend.u_collapse_fine.collapsed[0]", "u_blend.u_collapse_fine.collapsed[1]",
             "u_blend.u_collapse_fine.expanded[0]", "u_blend.u_collapse_fine.expanded[1]",
             "u_blend.u_fine.blended[12]"]
reason = "synthesis replaced each by the one constant that it loads (no reset, undefined power-up state)"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]",
          "axi_arburst", "axi_awburst", "axi_arsize", "axi_awsize", "axi_wstrb"]
reason = "every burst is INCR of 128-bit beats on a 256-byte boundary, with all strobes set (Interface, section 2.3)"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "read bursts are always 16 beats and write bursts at most 16 (Interface, section 2.3)"

[[allow]]
what   = "constant_output"
names  = ["apb_pslverr", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no access gives PSLVERR, and no register has bits 31 and 30 (Interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the registers are word aligned, and no register has bits 31 and 30 (Interface, section 3)"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "both resets are asynchronous inputs, each sampled by a three-stage synchronizer in its own domain that asserts and releases it synchronously (Interface, section 1.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_apb.config_request", "u_regs.u_apb.status_acknowledge", "u_regs.u_core.config_acknowledge", "u_regs.u_core.status_request"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_apb.hold_*"]
reason = "configuration words are held in the APB domain from request to acknowledge, and the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.report_*"]
reason = "status words are held in the core domain from request to acknowledge, and the APB side takes them on the synchronized status request"

# ----------------------------------------------------------------------------
# Port environment beyond the specification's budgets
# ----------------------------------------------------------------------------

# Scan budgets are the project's own: a fifth of the period in function mode,
# where scan_in and scan_out only carry shift paths, and two fifths in shift.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name       = "scan_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In shift mode the functional ports keep their function-mode delays.
[[timing.port]]
name      = "pix_*"
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Static drop is fed at the 7 x 7 array of M9 points of the power grid plan,
# not at every strap
[power]
sources.VDD = [
  ["M9", 9.36, 9.36], ["M9", 52.56, 9.36], ["M9", 95.76, 9.36], ["M9", 138.96, 9.36], ["M9", 182.16, 9.36], ["M9", 225.36, 9.36], ["M9", 268.56, 9.36],
  ["M9", 9.36, 52.56], ["M9", 52.56, 52.56], ["M9", 95.76, 52.56], ["M9", 138.96, 52.56], ["M9", 182.16, 52.56], ["M9", 225.36, 52.56], ["M9", 268.56, 52.56],
  ["M9", 9.36, 95.76], ["M9", 52.56, 95.76], ["M9", 95.76, 95.76], ["M9", 138.96, 95.76], ["M9", 182.16, 95.76], ["M9", 225.36, 95.76], ["M9", 268.56, 95.76],
  ["M9", 9.36, 138.96], ["M9", 52.56, 138.96], ["M9", 95.76, 138.96], ["M9", 138.96, 138.96], ["M9", 182.16, 138.96], ["M9", 225.36, 138.96], ["M9", 268.56, 138.96],
  ["M9", 9.36, 182.16], ["M9", 52.56, 182.16], ["M9", 95.76, 182.16], ["M9", 138.96, 182.16], ["M9", 182.16, 182.16], ["M9", 225.36, 182.16], ["M9", 268.56, 182.16],
  ["M9", 9.36, 225.36], ["M9", 52.56, 225.36], ["M9", 95.76, 225.36], ["M9", 138.96, 225.36], ["M9", 182.16, 225.36], ["M9", 225.36, 225.36], ["M9", 268.56, 225.36],
  ["M9", 9.36, 268.56], ["M9", 52.56, 268.56], ["M9", 95.76, 268.56], ["M9", 138.96, 268.56], ["M9", 182.16, 268.56], ["M9", 225.36, 268.56], ["M9", 268.56, 268.56],
]
sources.VSS = [
  ["M9", 27.76, 27.76], ["M9", 70.96, 27.76], ["M9", 114.16, 27.76], ["M9", 157.36, 27.76], ["M9", 200.56, 27.76], ["M9", 243.76, 27.76], ["M9", 286.96, 27.76],
  ["M9", 27.76, 70.96], ["M9", 70.96, 70.96], ["M9", 114.16, 70.96], ["M9", 157.36, 70.96], ["M9", 200.56, 70.96], ["M9", 243.76, 70.96], ["M9", 286.96, 70.96],
  ["M9", 27.76, 114.16], ["M9", 70.96, 114.16], ["M9", 114.16, 114.16], ["M9", 157.36, 114.16], ["M9", 200.56, 114.16], ["M9", 243.76, 114.16], ["M9", 286.96, 114.16],
  ["M9", 27.76, 157.36], ["M9", 70.96, 157.36], ["M9", 114.16, 157.36], ["M9", 157.36, 157.36], ["M9", 200.56, 157.36], ["M9", 243.76, 157.36], ["M9", 286.96, 157.36],
  ["M9", 27.76, 200.56], ["M9", 70.96, 200.56], ["M9", 114.16, 200.56], ["M9", 157.36, 200.56], ["M9", 200.56, 200.56], ["M9", 243.76, 200.56], ["M9", 286.96, 200.56],
  ["M9", 27.76, 243.76], ["M9", 70.96, 243.76], ["M9", 114.16, 243.76], ["M9", 157.36, 243.76], ["M9", 200.56, 243.76], ["M9", 243.76, 243.76], ["M9", 286.96, 243.76],
  ["M9", 27.76, 286.96], ["M9", 70.96, 286.96], ["M9", 114.16, 286.96], ["M9", 157.36, 286.96], ["M9", 200.56, 286.96], ["M9", 243.76, 286.96], ["M9", 286.96, 286.96],
]
