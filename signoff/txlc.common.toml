# TXLC sign-off settings that every release shares

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan cells after floorplan and stitched into eight chains after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch (DLLx1 on reg_clk) between the reg_clk flip-flops that lead chain 0 and its core_clk flip-flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "No register field uses write data bits 31 to 24, so synthesis removes their holds. The port keeps the full width of the register bus."

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.ack_flag"]
reason = "Request and acknowledge of the register port, each through a two flip-flop synchronizer into the other clock"

[[crossing]]
scheme = "other"
from = ["u_reg_port.address_hold"]
to = ["u_capture.car1_take_held", "u_capture.car2_take_held", "u_capture.residual_take_held"]
reason = "The capture read's select, one flip-flop per memory and 32-bit slice, is registered in every core_clk cycle from the address hold, which is stable from the request until the acknowledge. The registered select is used only when the access completes (pending and capture_wait), two or more core_clk cycles after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.address_hold", "u_reg_port.wdata_hold", "u_reg_port.write_hold"]
reason = "The address, data and direction holds load with the request and stay until the acknowledge returns. The core reads them only under the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "The read data hold is stable before the acknowledge flag rises, and reg_rdata takes it only under the synchronized acknowledge."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "The core reset asserts asynchronously and is released through its two flip-flop reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.first_stage", "u_reg_reset_sync.second_stage"]
modes = ["func"]
reason = "The register reset asserts asynchronously and is released through its two flip-flop reset synchronizer."

# Drop analysis fed from the top's M8 grid, assumed as horizontal straps at a
# 21.6 um pitch for each rail (VDD at y = 10.8 um + k x 21.6 um, VSS 10.8 um
# above each), at every crossing with the block's M7 straps
[power]
sources.VDD = [
  ["M7", 5.948, 10.8], ["M7", 16.748, 10.8], ["M7", 27.548, 10.8], ["M7", 38.348, 10.8], ["M7", 49.148, 10.8], ["M7", 59.948, 10.8], ["M7", 70.748, 10.8], ["M7", 81.548, 10.8], ["M7", 92.348, 10.8], ["M7", 103.148, 10.8], ["M7", 113.948, 10.8], ["M7", 124.748, 10.8], ["M7", 135.548, 10.8], ["M7", 146.348, 10.8], ["M7", 157.148, 10.8], ["M7", 167.948, 10.8], ["M7", 178.748, 10.8], ["M7", 189.548, 10.8], ["M7", 200.348, 10.8], ["M7", 211.148, 10.8], ["M7", 221.948, 10.8], ["M7", 232.748, 10.8], ["M7", 243.548, 10.8], ["M7", 254.348, 10.8], ["M7", 265.148, 10.8], ["M7", 275.948, 10.8], ["M7", 286.748, 10.8], ["M7", 297.548, 10.8], ["M7", 308.348, 10.8], ["M7", 319.148, 10.8], ["M7", 329.948, 10.8],
  ["M7", 5.948, 32.4], ["M7", 16.748, 32.4], ["M7", 27.548, 32.4], ["M7", 38.348, 32.4], ["M7", 49.148, 32.4], ["M7", 59.948, 32.4], ["M7", 70.748, 32.4], ["M7", 81.548, 32.4], ["M7", 92.348, 32.4], ["M7", 103.148, 32.4], ["M7", 113.948, 32.4], ["M7", 124.748, 32.4], ["M7", 135.548, 32.4], ["M7", 146.348, 32.4], ["M7", 157.148, 32.4], ["M7", 167.948, 32.4], ["M7", 178.748, 32.4], ["M7", 189.548, 32.4], ["M7", 200.348, 32.4], ["M7", 211.148, 32.4], ["M7", 221.948, 32.4], ["M7", 232.748, 32.4], ["M7", 243.548, 32.4], ["M7", 254.348, 32.4], ["M7", 265.148, 32.4], ["M7", 275.948, 32.4], ["M7", 286.748, 32.4], ["M7", 297.548, 32.4], ["M7", 308.348, 32.4], ["M7", 319.148, 32.4], ["M7", 329.948, 32.4],
  ["M7", 5.948, 54], ["M7", 16.748, 54], ["M7", 27.548, 54], ["M7", 38.348, 54], ["M7", 49.148, 54], ["M7", 59.948, 54], ["M7", 70.748, 54], ["M7", 81.548, 54], ["M7", 92.348, 54], ["M7", 103.148, 54], ["M7", 113.948, 54], ["M7", 124.748, 54], ["M7", 135.548, 54], ["M7", 146.348, 54], ["M7", 157.148, 54], ["M7", 167.948, 54], ["M7", 178.748, 54], ["M7", 189.548, 54], ["M7", 200.348, 54], ["M7", 211.148, 54], ["M7", 221.948, 54], ["M7", 232.748, 54], ["M7", 243.548, 54], ["M7", 254.348, 54], ["M7", 265.148, 54], ["M7", 275.948, 54], ["M7", 286.748, 54], ["M7", 297.548, 54], ["M7", 308.348, 54], ["M7", 319.148, 54], ["M7", 329.948, 54],
  ["M7", 5.948, 75.6], ["M7", 16.748, 75.6], ["M7", 27.548, 75.6], ["M7", 38.348, 75.6], ["M7", 49.148, 75.6], ["M7", 59.948, 75.6], ["M7", 70.748, 75.6], ["M7", 81.548, 75.6], ["M7", 92.348, 75.6], ["M7", 103.148, 75.6], ["M7", 113.948, 75.6], ["M7", 124.748, 75.6], ["M7", 135.548, 75.6], ["M7", 146.348, 75.6], ["M7", 157.148, 75.6], ["M7", 167.948, 75.6], ["M7", 178.748, 75.6], ["M7", 189.548, 75.6], ["M7", 200.348, 75.6], ["M7", 211.148, 75.6], ["M7", 221.948, 75.6], ["M7", 232.748, 75.6], ["M7", 243.548, 75.6], ["M7", 254.348, 75.6], ["M7", 265.148, 75.6], ["M7", 275.948, 75.6], ["M7", 286.748, 75.6], ["M7", 297.548, 75.6], ["M7", 308.348, 75.6], ["M7", 319.148, 75.6], ["M7", 329.948, 75.6],
]
sources.VSS = [
  ["M7", 4.86, 21.6], ["M7", 15.66, 21.6], ["M7", 26.46, 21.6], ["M7", 37.26, 21.6], ["M7", 48.06, 21.6], ["M7", 58.86, 21.6], ["M7", 69.66, 21.6], ["M7", 80.46, 21.6], ["M7", 91.26, 21.6], ["M7", 102.06, 21.6], ["M7", 112.86, 21.6], ["M7", 123.66, 21.6], ["M7", 134.46, 21.6], ["M7", 145.26, 21.6], ["M7", 156.06, 21.6], ["M7", 166.86, 21.6], ["M7", 177.66, 21.6], ["M7", 188.46, 21.6], ["M7", 199.26, 21.6], ["M7", 210.06, 21.6], ["M7", 220.86, 21.6], ["M7", 231.66, 21.6], ["M7", 242.46, 21.6], ["M7", 253.26, 21.6], ["M7", 264.06, 21.6], ["M7", 274.86, 21.6], ["M7", 285.66, 21.6], ["M7", 296.46, 21.6], ["M7", 307.26, 21.6], ["M7", 318.06, 21.6], ["M7", 328.86, 21.6], ["M7", 339.66, 21.6],
  ["M7", 4.86, 43.2], ["M7", 15.66, 43.2], ["M7", 26.46, 43.2], ["M7", 37.26, 43.2], ["M7", 48.06, 43.2], ["M7", 58.86, 43.2], ["M7", 69.66, 43.2], ["M7", 80.46, 43.2], ["M7", 91.26, 43.2], ["M7", 102.06, 43.2], ["M7", 112.86, 43.2], ["M7", 123.66, 43.2], ["M7", 134.46, 43.2], ["M7", 145.26, 43.2], ["M7", 156.06, 43.2], ["M7", 166.86, 43.2], ["M7", 177.66, 43.2], ["M7", 188.46, 43.2], ["M7", 199.26, 43.2], ["M7", 210.06, 43.2], ["M7", 220.86, 43.2], ["M7", 231.66, 43.2], ["M7", 242.46, 43.2], ["M7", 253.26, 43.2], ["M7", 264.06, 43.2], ["M7", 274.86, 43.2], ["M7", 285.66, 43.2], ["M7", 296.46, 43.2], ["M7", 307.26, 43.2], ["M7", 318.06, 43.2], ["M7", 328.86, 43.2], ["M7", 339.66, 43.2],
  ["M7", 4.86, 64.8], ["M7", 15.66, 64.8], ["M7", 26.46, 64.8], ["M7", 37.26, 64.8], ["M7", 48.06, 64.8], ["M7", 58.86, 64.8], ["M7", 69.66, 64.8], ["M7", 80.46, 64.8], ["M7", 91.26, 64.8], ["M7", 102.06, 64.8], ["M7", 112.86, 64.8], ["M7", 123.66, 64.8], ["M7", 134.46, 64.8], ["M7", 145.26, 64.8], ["M7", 156.06, 64.8], ["M7", 166.86, 64.8], ["M7", 177.66, 64.8], ["M7", 188.46, 64.8], ["M7", 199.26, 64.8], ["M7", 210.06, 64.8], ["M7", 220.86, 64.8], ["M7", 231.66, 64.8], ["M7", 242.46, 64.8], ["M7", 253.26, 64.8], ["M7", 264.06, 64.8], ["M7", 274.86, 64.8], ["M7", 285.66, 64.8], ["M7", 296.46, 64.8], ["M7", 307.26, 64.8], ["M7", 318.06, 64.8], ["M7", 328.86, 64.8], ["M7", 339.66, 64.8],
  ["M7", 4.86, 86.4], ["M7", 15.66, 86.4], ["M7", 26.46, 86.4], ["M7", 37.26, 86.4], ["M7", 48.06, 86.4], ["M7", 58.86, 86.4], ["M7", 69.66, 86.4], ["M7", 80.46, 86.4], ["M7", 91.26, 86.4], ["M7", 102.06, 86.4], ["M7", 112.86, 86.4], ["M7", 123.66, 86.4], ["M7", 134.46, 86.4], ["M7", 145.26, 86.4], ["M7", 156.06, 86.4], ["M7", 166.86, 86.4], ["M7", 177.66, 86.4], ["M7", 188.46, 86.4], ["M7", 199.26, 86.4], ["M7", 210.06, 86.4], ["M7", 220.86, 86.4], ["M7", 231.66, 86.4], ["M7", 242.46, 86.4], ["M7", 253.26, 86.4], ["M7", 264.06, 86.4], ["M7", 274.86, 86.4], ["M7", 285.66, 86.4], ["M7", 296.46, 86.4], ["M7", 307.26, 86.4], ["M7", 318.06, 86.4], ["M7", 328.86, 86.4], ["M7", 339.66, 86.4],
]

# Release 1.3's own target: power on the workload, against release 1.2's
# 49.2 mW with every SRAM clocked in every cycle
[[goal]]
figure = "power_mw"
max = 40.0

# Clock gating bench: history line, pruning table, ring and capture memories
[[extra_bench]]
top = "txlc_gating_tb"
files = ["tests/txlc_gating_tb.sv"]
plusargs = ["+test=gated_history", "+test=gated_ring", "+test=gated_capture"]

# Clock edge bench: gated clocks and chip enables in every cycle, through
# probes bound to the clock gate and SRAM cell types
[[extra_bench]]
top = "txlc_clock_edges_tb"
files = ["tests/txlc_clock_edges_tb.sv"]
plusargs = ["+test=stream", "+test=resets", "+test=capture"]
