include = "signoff/vbw_cluster.limits.toml"
design = "designs/vbw_cluster.json"
# The mode-shift timing audit alone runs for over 40 minutes at this size
patience = 3

[vars]
final = "9_final"
slice_views = "build/vbw_slice/views"
slice_typical = "build/vbw_slice/views/vbw_slice_typical.lib"
slice_fast = "build/vbw_slice/views/vbw_slice_fast.lib"

[files]
synth = "build/vbw_cluster/1_synth.v"
def = "build/vbw_cluster/$final.def"
gds = "build/vbw_cluster/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vbw_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbw_cluster.sdc"]

[timing]
max_slew_ns = 0.15
max_fanout = 32

# Hardened slice, placed eight times
[[macro]]
name = "vbw_slice"
lef = "$slice_views/vbw_slice.lef"
gds = "build/vbw_slice/9_final.gds"
lib = { slow = "$slice_views/vbw_slice_slow.lib", typical = "$slice_typical", fast = "$slice_fast" }

# The slices' SRAM, with the plain-write model
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave takes every transfer as a single word access, so burst type, protection and lock change nothing"

# HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and every transfer is taken alike
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave accepts a transfer on HTRANS[1] alone: IDLE and BUSY are no transfer, and NONSEQ and SEQ are each taken as a single word access"

# AXI4 bursts are always INCR of 32-byte beats
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_awburst", "axi_awsize"]
reason = "every burst is INCR with 256-bit beats, so AxBURST and AxSIZE are tied"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's flops become scan flops after the floorplan and are stitched into chains 32 to 36 after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain in the spine before any register uses it"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ahb.request$*"]
gated_by = ["u_spine.u_reset.spine_rst_n*"]
reason = "four-phase request from the fabric side, synchronized on core_clk; the core side's own reset clears the synchronizer"

# Scan inputs in mode func
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "the scan inputs carry data only in mode shift; in mode func the tester holds them, the SDC cuts them, and the slices' chains do not load while scan_en is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_core_regs.acknowledge$*", "u_spine.u_core_regs.busy$*", "u_spine.u_reset.in_reset$*"]
reason = "acknowledge, busy and core-reset flags from the core side, synchronized on fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_ahb.request_addr*", "u_spine.u_ahb.request_write*", "u_spine.u_ahb.request_wdata*"]
reason = "held by the fabric side while the request is up, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_spine.u_core_regs.answer_rdata*", "u_spine.u_core_regs.answer_error*"]
reason = "held by the core side while the acknowledge is up, and taken by the fabric side only on the synchronized acknowledge"

[power]
# Bump feed points, written by flow/vbw_cluster/power_sources.py from the grid stage's DEF
# 9 columns by 21 rows of bumps on a 50 um pitch, die 424.332 x 1080.540 um
sources.VDD = [
  ["M9", 4.590, 40.270],
  ["M9", 8.390, 40.270],
  ["M9", 12.190, 40.270],
  ["M9", 15.990, 40.270],
  ["M9", 19.790, 40.270],
  ["M9", 4.590, 90.270],
  ["M9", 8.390, 90.270],
  ["M9", 12.190, 90.270],
  ["M9", 15.990, 90.270],
  ["M9", 19.790, 90.270],
  ["M9", 4.590, 140.270],
  ["M9", 8.390, 140.270],
  ["M9", 12.190, 140.270],
  ["M9", 15.990, 140.270],
  ["M9", 19.790, 140.270],
  ["M9", 4.590, 190.270],
  ["M9", 8.390, 190.270],
  ["M9", 12.190, 190.270],
  ["M9", 15.990, 190.270],
  ["M9", 19.790, 190.270],
  ["M9", 4.590, 240.270],
  ["M9", 8.390, 240.270],
  ["M9", 12.190, 240.270],
  ["M9", 15.990, 240.270],
  ["M9", 19.790, 240.270],
  ["M9", 4.590, 290.270],
  ["M9", 8.390, 290.270],
  ["M9", 12.190, 290.270],
  ["M9", 15.990, 290.270],
  ["M9", 19.790, 290.270],
  ["M9", 4.590, 340.270],
  ["M9", 8.390, 340.270],
  ["M9", 12.190, 340.270],
  ["M9", 15.990, 340.270],
  ["M9", 19.790, 340.270],
  ["M9", 4.590, 390.270],
  ["M9", 8.390, 390.270],
  ["M9", 12.190, 390.270],
  ["M9", 15.990, 390.270],
  ["M9", 19.790, 390.270],
  ["M9", 4.590, 440.270],
  ["M9", 8.390, 440.270],
  ["M9", 12.190, 440.270],
  ["M9", 15.990, 440.270],
  ["M9", 19.790, 440.270],
  ["M9", 4.590, 490.270],
  ["M9", 8.390, 490.270],
  ["M9", 12.190, 490.270],
  ["M9", 15.990, 490.270],
  ["M9", 19.790, 490.270],
  ["M9", 4.590, 540.270],
  ["M9", 8.390, 540.270],
  ["M9", 12.190, 540.270],
  ["M9", 15.990, 540.270],
  ["M9", 19.790, 540.270],
  ["M9", 4.590, 590.270],
  ["M9", 8.390, 590.270],
  ["M9", 12.190, 590.270],
  ["M9", 15.990, 590.270],
  ["M9", 19.790, 590.270],
  ["M9", 4.590, 640.270],
  ["M9", 8.390, 640.270],
  ["M9", 12.190, 640.270],
  ["M9", 15.990, 640.270],
  ["M9", 19.790, 640.270],
  ["M9", 4.590, 690.270],
  ["M9", 8.390, 690.270],
  ["M9", 12.190, 690.270],
  ["M9", 15.990, 690.270],
  ["M9", 19.790, 690.270],
  ["M9", 4.590, 740.270],
  ["M9", 8.390, 740.270],
  ["M9", 12.190, 740.270],
  ["M9", 15.990, 740.270],
  ["M9", 19.790, 740.270],
  ["M9", 4.590, 790.270],
  ["M9", 8.390, 790.270],
  ["M9", 12.190, 790.270],
  ["M9", 15.990, 790.270],
  ["M9", 19.790, 790.270],
  ["M9", 4.590, 840.270],
  ["M9", 8.390, 840.270],
  ["M9", 12.190, 840.270],
  ["M9", 15.990, 840.270],
  ["M9", 19.790, 840.270],
  ["M9", 4.590, 890.270],
  ["M9", 8.390, 890.270],
  ["M9", 12.190, 890.270],
  ["M9", 15.990, 890.270],
  ["M9", 19.790, 890.270],
  ["M9", 4.590, 940.270],
  ["M9", 8.390, 940.270],
  ["M9", 12.190, 940.270],
  ["M9", 15.990, 940.270],
  ["M9", 19.790, 940.270],
  ["M9", 4.590, 990.270],
  ["M9", 8.390, 990.270],
  ["M9", 12.190, 990.270],
  ["M9", 15.990, 990.270],
  ["M9", 19.790, 990.270],
  ["M9", 4.590, 1040.270],
  ["M9", 8.390, 1040.270],
  ["M9", 12.190, 1040.270],
  ["M9", 15.990, 1040.270],
  ["M9", 19.790, 1040.270],
  ["M9", 104.590, 40.270],
  ["M9", 108.390, 40.270],
  ["M9", 112.190, 40.270],
  ["M9", 115.990, 40.270],
  ["M9", 119.790, 40.270],
  ["M9", 104.590, 90.270],
  ["M9", 108.390, 90.270],
  ["M9", 112.190, 90.270],
  ["M9", 115.990, 90.270],
  ["M9", 119.790, 90.270],
  ["M9", 104.590, 140.270],
  ["M9", 108.390, 140.270],
  ["M9", 112.190, 140.270],
  ["M9", 115.990, 140.270],
  ["M9", 119.790, 140.270],
  ["M9", 104.590, 190.270],
  ["M9", 108.390, 190.270],
  ["M9", 112.190, 190.270],
  ["M9", 115.990, 190.270],
  ["M9", 119.790, 190.270],
  ["M9", 104.590, 240.270],
  ["M9", 108.390, 240.270],
  ["M9", 112.190, 240.270],
  ["M9", 115.990, 240.270],
  ["M9", 119.790, 240.270],
  ["M9", 104.590, 290.270],
  ["M9", 108.390, 290.270],
  ["M9", 112.190, 290.270],
  ["M9", 115.990, 290.270],
  ["M9", 119.790, 290.270],
  ["M9", 104.590, 340.270],
  ["M9", 108.390, 340.270],
  ["M9", 112.190, 340.270],
  ["M9", 115.990, 340.270],
  ["M9", 119.790, 340.270],
  ["M9", 104.590, 390.270],
  ["M9", 108.390, 390.270],
  ["M9", 112.190, 390.270],
  ["M9", 115.990, 390.270],
  ["M9", 119.790, 390.270],
  ["M9", 104.590, 440.270],
  ["M9", 108.390, 440.270],
  ["M9", 112.190, 440.270],
  ["M9", 115.990, 440.270],
  ["M9", 119.790, 440.270],
  ["M9", 104.590, 490.270],
  ["M9", 108.390, 490.270],
  ["M9", 112.190, 490.270],
  ["M9", 115.990, 490.270],
  ["M9", 119.790, 490.270],
  ["M9", 104.590, 540.270],
  ["M9", 108.390, 540.270],
  ["M9", 112.190, 540.270],
  ["M9", 115.990, 540.270],
  ["M9", 119.790, 540.270],
  ["M9", 104.590, 590.270],
  ["M9", 108.390, 590.270],
  ["M9", 112.190, 590.270],
  ["M9", 115.990, 590.270],
  ["M9", 119.790, 590.270],
  ["M9", 104.590, 640.270],
  ["M9", 108.390, 640.270],
  ["M9", 112.190, 640.270],
  ["M9", 115.990, 640.270],
  ["M9", 119.790, 640.270],
  ["M9", 104.590, 690.270],
  ["M9", 108.390, 690.270],
  ["M9", 112.190, 690.270],
  ["M9", 115.990, 690.270],
  ["M9", 119.790, 690.270],
  ["M9", 104.590, 740.270],
  ["M9", 108.390, 740.270],
  ["M9", 112.190, 740.270],
  ["M9", 115.990, 740.270],
  ["M9", 119.790, 740.270],
  ["M9", 104.590, 790.270],
  ["M9", 108.390, 790.270],
  ["M9", 112.190, 790.270],
  ["M9", 115.990, 790.270],
  ["M9", 119.790, 790.270],
  ["M9", 104.590, 840.270],
  ["M9", 108.390, 840.270],
  ["M9", 112.190, 840.270],
  ["M9", 115.990, 840.270],
  ["M9", 119.790, 840.270],
  ["M9", 104.590, 890.270],
  ["M9", 108.390, 890.270],
  ["M9", 112.190, 890.270],
  ["M9", 115.990, 890.270],
  ["M9", 119.790, 890.270],
  ["M9", 104.590, 940.270],
  ["M9", 108.390, 940.270],
  ["M9", 112.190, 940.270],
  ["M9", 115.990, 940.270],
  ["M9", 119.790, 940.270],
  ["M9", 104.590, 990.270],
  ["M9", 108.390, 990.270],
  ["M9", 112.190, 990.270],
  ["M9", 115.990, 990.270],
  ["M9", 119.790, 990.270],
  ["M9", 104.590, 1040.270],
  ["M9", 108.390, 1040.270],
  ["M9", 112.190, 1040.270],
  ["M9", 115.990, 1040.270],
  ["M9", 119.790, 1040.270],
  ["M9", 204.590, 40.270],
  ["M9", 208.390, 40.270],
  ["M9", 212.190, 40.270],
  ["M9", 215.990, 40.270],
  ["M9", 219.790, 40.270],
  ["M9", 204.590, 90.270],
  ["M9", 208.390, 90.270],
  ["M9", 212.190, 90.270],
  ["M9", 215.990, 90.270],
  ["M9", 219.790, 90.270],
  ["M9", 204.590, 140.270],
  ["M9", 208.390, 140.270],
  ["M9", 212.190, 140.270],
  ["M9", 215.990, 140.270],
  ["M9", 219.790, 140.270],
  ["M9", 204.590, 190.270],
  ["M9", 208.390, 190.270],
  ["M9", 212.190, 190.270],
  ["M9", 215.990, 190.270],
  ["M9", 219.790, 190.270],
  ["M9", 204.590, 240.270],
  ["M9", 208.390, 240.270],
  ["M9", 212.190, 240.270],
  ["M9", 215.990, 240.270],
  ["M9", 219.790, 240.270],
  ["M9", 204.590, 290.270],
  ["M9", 208.390, 290.270],
  ["M9", 212.190, 290.270],
  ["M9", 215.990, 290.270],
  ["M9", 219.790, 290.270],
  ["M9", 204.590, 340.270],
  ["M9", 208.390, 340.270],
  ["M9", 212.190, 340.270],
  ["M9", 215.990, 340.270],
  ["M9", 219.790, 340.270],
  ["M9", 204.590, 390.270],
  ["M9", 208.390, 390.270],
  ["M9", 212.190, 390.270],
  ["M9", 215.990, 390.270],
  ["M9", 219.790, 390.270],
  ["M9", 204.590, 440.270],
  ["M9", 208.390, 440.270],
  ["M9", 212.190, 440.270],
  ["M9", 215.990, 440.270],
  ["M9", 219.790, 440.270],
  ["M9", 204.590, 490.270],
  ["M9", 208.390, 490.270],
  ["M9", 212.190, 490.270],
  ["M9", 215.990, 490.270],
  ["M9", 219.790, 490.270],
  ["M9", 204.590, 540.270],
  ["M9", 208.390, 540.270],
  ["M9", 212.190, 540.270],
  ["M9", 215.990, 540.270],
  ["M9", 219.790, 540.270],
  ["M9", 204.590, 590.270],
  ["M9", 208.390, 590.270],
  ["M9", 212.190, 590.270],
  ["M9", 215.990, 590.270],
  ["M9", 219.790, 590.270],
  ["M9", 204.590, 640.270],
  ["M9", 208.390, 640.270],
  ["M9", 212.190, 640.270],
  ["M9", 215.990, 640.270],
  ["M9", 219.790, 640.270],
  ["M9", 204.590, 690.270],
  ["M9", 208.390, 690.270],
  ["M9", 212.190, 690.270],
  ["M9", 215.990, 690.270],
  ["M9", 219.790, 690.270],
  ["M9", 204.590, 740.270],
  ["M9", 208.390, 740.270],
  ["M9", 212.190, 740.270],
  ["M9", 215.990, 740.270],
  ["M9", 219.790, 740.270],
  ["M9", 204.590, 790.270],
  ["M9", 208.390, 790.270],
  ["M9", 212.190, 790.270],
  ["M9", 215.990, 790.270],
  ["M9", 219.790, 790.270],
  ["M9", 204.590, 840.270],
  ["M9", 208.390, 840.270],
  ["M9", 212.190, 840.270],
  ["M9", 215.990, 840.270],
  ["M9", 219.790, 840.270],
  ["M9", 204.590, 890.270],
  ["M9", 208.390, 890.270],
  ["M9", 212.190, 890.270],
  ["M9", 215.990, 890.270],
  ["M9", 219.790, 890.270],
  ["M9", 204.590, 940.270],
  ["M9", 208.390, 940.270],
  ["M9", 212.190, 940.270],
  ["M9", 215.990, 940.270],
  ["M9", 219.790, 940.270],
  ["M9", 204.590, 990.270],
  ["M9", 208.390, 990.270],
  ["M9", 212.190, 990.270],
  ["M9", 215.990, 990.270],
  ["M9", 219.790, 990.270],
  ["M9", 204.590, 1040.270],
  ["M9", 208.390, 1040.270],
  ["M9", 212.190, 1040.270],
  ["M9", 215.990, 1040.270],
  ["M9", 219.790, 1040.270],
  ["M9", 304.590, 40.270],
  ["M9", 308.390, 40.270],
  ["M9", 312.190, 40.270],
  ["M9", 315.990, 40.270],
  ["M9", 319.790, 40.270],
  ["M9", 304.590, 90.270],
  ["M9", 308.390, 90.270],
  ["M9", 312.190, 90.270],
  ["M9", 315.990, 90.270],
  ["M9", 319.790, 90.270],
  ["M9", 304.590, 140.270],
  ["M9", 308.390, 140.270],
  ["M9", 312.190, 140.270],
  ["M9", 315.990, 140.270],
  ["M9", 319.790, 140.270],
  ["M9", 304.590, 190.270],
  ["M9", 308.390, 190.270],
  ["M9", 312.190, 190.270],
  ["M9", 315.990, 190.270],
  ["M9", 319.790, 190.270],
  ["M9", 304.590, 240.270],
  ["M9", 308.390, 240.270],
  ["M9", 312.190, 240.270],
  ["M9", 315.990, 240.270],
  ["M9", 319.790, 240.270],
  ["M9", 304.590, 290.270],
  ["M9", 308.390, 290.270],
  ["M9", 312.190, 290.270],
  ["M9", 315.990, 290.270],
  ["M9", 319.790, 290.270],
  ["M9", 304.590, 340.270],
  ["M9", 308.390, 340.270],
  ["M9", 312.190, 340.270],
  ["M9", 315.990, 340.270],
  ["M9", 319.790, 340.270],
  ["M9", 304.590, 390.270],
  ["M9", 308.390, 390.270],
  ["M9", 312.190, 390.270],
  ["M9", 315.990, 390.270],
  ["M9", 319.790, 390.270],
  ["M9", 304.590, 440.270],
  ["M9", 308.390, 440.270],
  ["M9", 312.190, 440.270],
  ["M9", 315.990, 440.270],
  ["M9", 319.790, 440.270],
  ["M9", 304.590, 490.270],
  ["M9", 308.390, 490.270],
  ["M9", 312.190, 490.270],
  ["M9", 315.990, 490.270],
  ["M9", 319.790, 490.270],
  ["M9", 304.590, 540.270],
  ["M9", 308.390, 540.270],
  ["M9", 312.190, 540.270],
  ["M9", 315.990, 540.270],
  ["M9", 319.790, 540.270],
  ["M9", 304.590, 590.270],
  ["M9", 308.390, 590.270],
  ["M9", 312.190, 590.270],
  ["M9", 315.990, 590.270],
  ["M9", 319.790, 590.270],
  ["M9", 304.590, 640.270],
  ["M9", 308.390, 640.270],
  ["M9", 312.190, 640.270],
  ["M9", 315.990, 640.270],
  ["M9", 319.790, 640.270],
  ["M9", 304.590, 690.270],
  ["M9", 308.390, 690.270],
  ["M9", 312.190, 690.270],
  ["M9", 315.990, 690.270],
  ["M9", 319.790, 690.270],
  ["M9", 304.590, 740.270],
  ["M9", 308.390, 740.270],
  ["M9", 312.190, 740.270],
  ["M9", 315.990, 740.270],
  ["M9", 319.790, 740.270],
  ["M9", 304.590, 790.270],
  ["M9", 308.390, 790.270],
  ["M9", 312.190, 790.270],
  ["M9", 315.990, 790.270],
  ["M9", 319.790, 790.270],
  ["M9", 304.590, 840.270],
  ["M9", 308.390, 840.270],
  ["M9", 312.190, 840.270],
  ["M9", 315.990, 840.270],
  ["M9", 319.790, 840.270],
  ["M9", 304.590, 890.270],
  ["M9", 308.390, 890.270],
  ["M9", 312.190, 890.270],
  ["M9", 315.990, 890.270],
  ["M9", 319.790, 890.270],
  ["M9", 304.590, 940.270],
  ["M9", 308.390, 940.270],
  ["M9", 312.190, 940.270],
  ["M9", 315.990, 940.270],
  ["M9", 319.790, 940.270],
  ["M9", 304.590, 990.270],
  ["M9", 308.390, 990.270],
  ["M9", 312.190, 990.270],
  ["M9", 315.990, 990.270],
  ["M9", 319.790, 990.270],
  ["M9", 304.590, 1040.270],
  ["M9", 308.390, 1040.270],
  ["M9", 312.190, 1040.270],
  ["M9", 315.990, 1040.270],
  ["M9", 319.790, 1040.270],
  ["M9", 404.590, 40.270],
  ["M9", 408.390, 40.270],
  ["M9", 412.190, 40.270],
  ["M9", 415.990, 40.270],
  ["M9", 419.790, 40.270],
  ["M9", 404.590, 90.270],
  ["M9", 408.390, 90.270],
  ["M9", 412.190, 90.270],
  ["M9", 415.990, 90.270],
  ["M9", 419.790, 90.270],
  ["M9", 404.590, 140.270],
  ["M9", 408.390, 140.270],
  ["M9", 412.190, 140.270],
  ["M9", 415.990, 140.270],
  ["M9", 419.790, 140.270],
  ["M9", 404.590, 190.270],
  ["M9", 408.390, 190.270],
  ["M9", 412.190, 190.270],
  ["M9", 415.990, 190.270],
  ["M9", 419.790, 190.270],
  ["M9", 404.590, 240.270],
  ["M9", 408.390, 240.270],
  ["M9", 412.190, 240.270],
  ["M9", 415.990, 240.270],
  ["M9", 419.790, 240.270],
  ["M9", 404.590, 290.270],
  ["M9", 408.390, 290.270],
  ["M9", 412.190, 290.270],
  ["M9", 415.990, 290.270],
  ["M9", 419.790, 290.270],
  ["M9", 404.590, 340.270],
  ["M9", 408.390, 340.270],
  ["M9", 412.190, 340.270],
  ["M9", 415.990, 340.270],
  ["M9", 419.790, 340.270],
  ["M9", 404.590, 390.270],
  ["M9", 408.390, 390.270],
  ["M9", 412.190, 390.270],
  ["M9", 415.990, 390.270],
  ["M9", 419.790, 390.270],
  ["M9", 404.590, 440.270],
  ["M9", 408.390, 440.270],
  ["M9", 412.190, 440.270],
  ["M9", 415.990, 440.270],
  ["M9", 419.790, 440.270],
  ["M9", 404.590, 490.270],
  ["M9", 408.390, 490.270],
  ["M9", 412.190, 490.270],
  ["M9", 415.990, 490.270],
  ["M9", 419.790, 490.270],
  ["M9", 404.590, 540.270],
  ["M9", 408.390, 540.270],
  ["M9", 412.190, 540.270],
  ["M9", 415.990, 540.270],
  ["M9", 419.790, 540.270],
  ["M9", 404.590, 590.270],
  ["M9", 408.390, 590.270],
  ["M9", 412.190, 590.270],
  ["M9", 415.990, 590.270],
  ["M9", 419.790, 590.270],
  ["M9", 404.590, 640.270],
  ["M9", 408.390, 640.270],
  ["M9", 412.190, 640.270],
  ["M9", 415.990, 640.270],
  ["M9", 419.790, 640.270],
  ["M9", 404.590, 690.270],
  ["M9", 408.390, 690.270],
  ["M9", 412.190, 690.270],
  ["M9", 415.990, 690.270],
  ["M9", 419.790, 690.270],
  ["M9", 404.590, 740.270],
  ["M9", 408.390, 740.270],
  ["M9", 412.190, 740.270],
  ["M9", 415.990, 740.270],
  ["M9", 419.790, 740.270],
  ["M9", 404.590, 790.270],
  ["M9", 408.390, 790.270],
  ["M9", 412.190, 790.270],
  ["M9", 415.990, 790.270],
  ["M9", 419.790, 790.270],
  ["M9", 404.590, 840.270],
  ["M9", 408.390, 840.270],
  ["M9", 412.190, 840.270],
  ["M9", 415.990, 840.270],
  ["M9", 419.790, 840.270],
  ["M9", 404.590, 890.270],
  ["M9", 408.390, 890.270],
  ["M9", 412.190, 890.270],
  ["M9", 415.990, 890.270],
  ["M9", 419.790, 890.270],
  ["M9", 404.590, 940.270],
  ["M9", 408.390, 940.270],
  ["M9", 412.190, 940.270],
  ["M9", 415.990, 940.270],
  ["M9", 419.790, 940.270],
  ["M9", 404.590, 990.270],
  ["M9", 408.390, 990.270],
  ["M9", 412.190, 990.270],
  ["M9", 415.990, 990.270],
  ["M9", 419.790, 990.270],
  ["M9", 404.590, 1040.270],
  ["M9", 408.390, 1040.270],
  ["M9", 412.190, 1040.270],
  ["M9", 415.990, 1040.270],
  ["M9", 419.790, 1040.270],
]
sources.VSS = [
  ["M9", 54.590, 40.270],
  ["M9", 58.390, 40.270],
  ["M9", 62.190, 40.270],
  ["M9", 65.990, 40.270],
  ["M9", 69.790, 40.270],
  ["M9", 54.590, 90.270],
  ["M9", 58.390, 90.270],
  ["M9", 62.190, 90.270],
  ["M9", 65.990, 90.270],
  ["M9", 69.790, 90.270],
  ["M9", 54.590, 140.270],
  ["M9", 58.390, 140.270],
  ["M9", 62.190, 140.270],
  ["M9", 65.990, 140.270],
  ["M9", 69.790, 140.270],
  ["M9", 54.590, 190.270],
  ["M9", 58.390, 190.270],
  ["M9", 62.190, 190.270],
  ["M9", 65.990, 190.270],
  ["M9", 69.790, 190.270],
  ["M9", 54.590, 240.270],
  ["M9", 58.390, 240.270],
  ["M9", 62.190, 240.270],
  ["M9", 65.990, 240.270],
  ["M9", 69.790, 240.270],
  ["M9", 54.590, 290.270],
  ["M9", 58.390, 290.270],
  ["M9", 62.190, 290.270],
  ["M9", 65.990, 290.270],
  ["M9", 69.790, 290.270],
  ["M9", 54.590, 340.270],
  ["M9", 58.390, 340.270],
  ["M9", 62.190, 340.270],
  ["M9", 65.990, 340.270],
  ["M9", 69.790, 340.270],
  ["M9", 54.590, 390.270],
  ["M9", 58.390, 390.270],
  ["M9", 62.190, 390.270],
  ["M9", 65.990, 390.270],
  ["M9", 69.790, 390.270],
  ["M9", 54.590, 440.270],
  ["M9", 58.390, 440.270],
  ["M9", 62.190, 440.270],
  ["M9", 65.990, 440.270],
  ["M9", 69.790, 440.270],
  ["M9", 54.590, 490.270],
  ["M9", 58.390, 490.270],
  ["M9", 62.190, 490.270],
  ["M9", 65.990, 490.270],
  ["M9", 69.790, 490.270],
  ["M9", 54.590, 540.270],
  ["M9", 58.390, 540.270],
  ["M9", 62.190, 540.270],
  ["M9", 65.990, 540.270],
  ["M9", 69.790, 540.270],
  ["M9", 54.590, 590.270],
  ["M9", 58.390, 590.270],
  ["M9", 62.190, 590.270],
  ["M9", 65.990, 590.270],
  ["M9", 69.790, 590.270],
  ["M9", 54.590, 640.270],
  ["M9", 58.390, 640.270],
  ["M9", 62.190, 640.270],
  ["M9", 65.990, 640.270],
  ["M9", 69.790, 640.270],
  ["M9", 54.590, 690.270],
  ["M9", 58.390, 690.270],
  ["M9", 62.190, 690.270],
  ["M9", 65.990, 690.270],
  ["M9", 69.790, 690.270],
  ["M9", 54.590, 740.270],
  ["M9", 58.390, 740.270],
  ["M9", 62.190, 740.270],
  ["M9", 65.990, 740.270],
  ["M9", 69.790, 740.270],
  ["M9", 54.590, 790.270],
  ["M9", 58.390, 790.270],
  ["M9", 62.190, 790.270],
  ["M9", 65.990, 790.270],
  ["M9", 69.790, 790.270],
  ["M9", 54.590, 840.270],
  ["M9", 58.390, 840.270],
  ["M9", 62.190, 840.270],
  ["M9", 65.990, 840.270],
  ["M9", 69.790, 840.270],
  ["M9", 54.590, 890.270],
  ["M9", 58.390, 890.270],
  ["M9", 62.190, 890.270],
  ["M9", 65.990, 890.270],
  ["M9", 69.790, 890.270],
  ["M9", 54.590, 940.270],
  ["M9", 58.390, 940.270],
  ["M9", 62.190, 940.270],
  ["M9", 65.990, 940.270],
  ["M9", 69.790, 940.270],
  ["M9", 54.590, 990.270],
  ["M9", 58.390, 990.270],
  ["M9", 62.190, 990.270],
  ["M9", 65.990, 990.270],
  ["M9", 69.790, 990.270],
  ["M9", 54.590, 1040.270],
  ["M9", 58.390, 1040.270],
  ["M9", 62.190, 1040.270],
  ["M9", 65.990, 1040.270],
  ["M9", 69.790, 1040.270],
  ["M9", 154.590, 40.270],
  ["M9", 158.390, 40.270],
  ["M9", 162.190, 40.270],
  ["M9", 165.990, 40.270],
  ["M9", 169.790, 40.270],
  ["M9", 154.590, 90.270],
  ["M9", 158.390, 90.270],
  ["M9", 162.190, 90.270],
  ["M9", 165.990, 90.270],
  ["M9", 169.790, 90.270],
  ["M9", 154.590, 140.270],
  ["M9", 158.390, 140.270],
  ["M9", 162.190, 140.270],
  ["M9", 165.990, 140.270],
  ["M9", 169.790, 140.270],
  ["M9", 154.590, 190.270],
  ["M9", 158.390, 190.270],
  ["M9", 162.190, 190.270],
  ["M9", 165.990, 190.270],
  ["M9", 169.790, 190.270],
  ["M9", 154.590, 240.270],
  ["M9", 158.390, 240.270],
  ["M9", 162.190, 240.270],
  ["M9", 165.990, 240.270],
  ["M9", 169.790, 240.270],
  ["M9", 154.590, 290.270],
  ["M9", 158.390, 290.270],
  ["M9", 162.190, 290.270],
  ["M9", 165.990, 290.270],
  ["M9", 169.790, 290.270],
  ["M9", 154.590, 340.270],
  ["M9", 158.390, 340.270],
  ["M9", 162.190, 340.270],
  ["M9", 165.990, 340.270],
  ["M9", 169.790, 340.270],
  ["M9", 154.590, 390.270],
  ["M9", 158.390, 390.270],
  ["M9", 162.190, 390.270],
  ["M9", 165.990, 390.270],
  ["M9", 169.790, 390.270],
  ["M9", 154.590, 440.270],
  ["M9", 158.390, 440.270],
  ["M9", 162.190, 440.270],
  ["M9", 165.990, 440.270],
  ["M9", 169.790, 440.270],
  ["M9", 154.590, 490.270],
  ["M9", 158.390, 490.270],
  ["M9", 162.190, 490.270],
  ["M9", 165.990, 490.270],
  ["M9", 169.790, 490.270],
  ["M9", 154.590, 540.270],
  ["M9", 158.390, 540.270],
  ["M9", 162.190, 540.270],
  ["M9", 165.990, 540.270],
  ["M9", 169.790, 540.270],
  ["M9", 154.590, 590.270],
  ["M9", 158.390, 590.270],
  ["M9", 162.190, 590.270],
  ["M9", 165.990, 590.270],
  ["M9", 169.790, 590.270],
  ["M9", 154.590, 640.270],
  ["M9", 158.390, 640.270],
  ["M9", 162.190, 640.270],
  ["M9", 165.990, 640.270],
  ["M9", 169.790, 640.270],
  ["M9", 154.590, 690.270],
  ["M9", 158.390, 690.270],
  ["M9", 162.190, 690.270],
  ["M9", 165.990, 690.270],
  ["M9", 169.790, 690.270],
  ["M9", 154.590, 740.270],
  ["M9", 158.390, 740.270],
  ["M9", 162.190, 740.270],
  ["M9", 165.990, 740.270],
  ["M9", 169.790, 740.270],
  ["M9", 154.590, 790.270],
  ["M9", 158.390, 790.270],
  ["M9", 162.190, 790.270],
  ["M9", 165.990, 790.270],
  ["M9", 169.790, 790.270],
  ["M9", 154.590, 840.270],
  ["M9", 158.390, 840.270],
  ["M9", 162.190, 840.270],
  ["M9", 165.990, 840.270],
  ["M9", 169.790, 840.270],
  ["M9", 154.590, 890.270],
  ["M9", 158.390, 890.270],
  ["M9", 162.190, 890.270],
  ["M9", 165.990, 890.270],
  ["M9", 169.790, 890.270],
  ["M9", 154.590, 940.270],
  ["M9", 158.390, 940.270],
  ["M9", 162.190, 940.270],
  ["M9", 165.990, 940.270],
  ["M9", 169.790, 940.270],
  ["M9", 154.590, 990.270],
  ["M9", 158.390, 990.270],
  ["M9", 162.190, 990.270],
  ["M9", 165.990, 990.270],
  ["M9", 169.790, 990.270],
  ["M9", 154.590, 1040.270],
  ["M9", 158.390, 1040.270],
  ["M9", 162.190, 1040.270],
  ["M9", 165.990, 1040.270],
  ["M9", 169.790, 1040.270],
  ["M9", 254.590, 40.270],
  ["M9", 258.390, 40.270],
  ["M9", 262.190, 40.270],
  ["M9", 265.990, 40.270],
  ["M9", 269.790, 40.270],
  ["M9", 254.590, 90.270],
  ["M9", 258.390, 90.270],
  ["M9", 262.190, 90.270],
  ["M9", 265.990, 90.270],
  ["M9", 269.790, 90.270],
  ["M9", 254.590, 140.270],
  ["M9", 258.390, 140.270],
  ["M9", 262.190, 140.270],
  ["M9", 265.990, 140.270],
  ["M9", 269.790, 140.270],
  ["M9", 254.590, 190.270],
  ["M9", 258.390, 190.270],
  ["M9", 262.190, 190.270],
  ["M9", 265.990, 190.270],
  ["M9", 269.790, 190.270],
  ["M9", 254.590, 240.270],
  ["M9", 258.390, 240.270],
  ["M9", 262.190, 240.270],
  ["M9", 265.990, 240.270],
  ["M9", 269.790, 240.270],
  ["M9", 254.590, 290.270],
  ["M9", 258.390, 290.270],
  ["M9", 262.190, 290.270],
  ["M9", 265.990, 290.270],
  ["M9", 269.790, 290.270],
  ["M9", 254.590, 340.270],
  ["M9", 258.390, 340.270],
  ["M9", 262.190, 340.270],
  ["M9", 265.990, 340.270],
  ["M9", 269.790, 340.270],
  ["M9", 254.590, 390.270],
  ["M9", 258.390, 390.270],
  ["M9", 262.190, 390.270],
  ["M9", 265.990, 390.270],
  ["M9", 269.790, 390.270],
  ["M9", 254.590, 440.270],
  ["M9", 258.390, 440.270],
  ["M9", 262.190, 440.270],
  ["M9", 265.990, 440.270],
  ["M9", 269.790, 440.270],
  ["M9", 254.590, 490.270],
  ["M9", 258.390, 490.270],
  ["M9", 262.190, 490.270],
  ["M9", 265.990, 490.270],
  ["M9", 269.790, 490.270],
  ["M9", 254.590, 540.270],
  ["M9", 258.390, 540.270],
  ["M9", 262.190, 540.270],
  ["M9", 265.990, 540.270],
  ["M9", 269.790, 540.270],
  ["M9", 254.590, 590.270],
  ["M9", 258.390, 590.270],
  ["M9", 262.190, 590.270],
  ["M9", 265.990, 590.270],
  ["M9", 269.790, 590.270],
  ["M9", 254.590, 640.270],
  ["M9", 258.390, 640.270],
  ["M9", 262.190, 640.270],
  ["M9", 265.990, 640.270],
  ["M9", 269.790, 640.270],
  ["M9", 254.590, 690.270],
  ["M9", 258.390, 690.270],
  ["M9", 262.190, 690.270],
  ["M9", 265.990, 690.270],
  ["M9", 269.790, 690.270],
  ["M9", 254.590, 740.270],
  ["M9", 258.390, 740.270],
  ["M9", 262.190, 740.270],
  ["M9", 265.990, 740.270],
  ["M9", 269.790, 740.270],
  ["M9", 254.590, 790.270],
  ["M9", 258.390, 790.270],
  ["M9", 262.190, 790.270],
  ["M9", 265.990, 790.270],
  ["M9", 269.790, 790.270],
  ["M9", 254.590, 840.270],
  ["M9", 258.390, 840.270],
  ["M9", 262.190, 840.270],
  ["M9", 265.990, 840.270],
  ["M9", 269.790, 840.270],
  ["M9", 254.590, 890.270],
  ["M9", 258.390, 890.270],
  ["M9", 262.190, 890.270],
  ["M9", 265.990, 890.270],
  ["M9", 269.790, 890.270],
  ["M9", 254.590, 940.270],
  ["M9", 258.390, 940.270],
  ["M9", 262.190, 940.270],
  ["M9", 265.990, 940.270],
  ["M9", 269.790, 940.270],
  ["M9", 254.590, 990.270],
  ["M9", 258.390, 990.270],
  ["M9", 262.190, 990.270],
  ["M9", 265.990, 990.270],
  ["M9", 269.790, 990.270],
  ["M9", 254.590, 1040.270],
  ["M9", 258.390, 1040.270],
  ["M9", 262.190, 1040.270],
  ["M9", 265.990, 1040.270],
  ["M9", 269.790, 1040.270],
  ["M9", 354.590, 40.270],
  ["M9", 358.390, 40.270],
  ["M9", 362.190, 40.270],
  ["M9", 365.990, 40.270],
  ["M9", 369.790, 40.270],
  ["M9", 354.590, 90.270],
  ["M9", 358.390, 90.270],
  ["M9", 362.190, 90.270],
  ["M9", 365.990, 90.270],
  ["M9", 369.790, 90.270],
  ["M9", 354.590, 140.270],
  ["M9", 358.390, 140.270],
  ["M9", 362.190, 140.270],
  ["M9", 365.990, 140.270],
  ["M9", 369.790, 140.270],
  ["M9", 354.590, 190.270],
  ["M9", 358.390, 190.270],
  ["M9", 362.190, 190.270],
  ["M9", 365.990, 190.270],
  ["M9", 369.790, 190.270],
  ["M9", 354.590, 240.270],
  ["M9", 358.390, 240.270],
  ["M9", 362.190, 240.270],
  ["M9", 365.990, 240.270],
  ["M9", 369.790, 240.270],
  ["M9", 354.590, 290.270],
  ["M9", 358.390, 290.270],
  ["M9", 362.190, 290.270],
  ["M9", 365.990, 290.270],
  ["M9", 369.790, 290.270],
  ["M9", 354.590, 340.270],
  ["M9", 358.390, 340.270],
  ["M9", 362.190, 340.270],
  ["M9", 365.990, 340.270],
  ["M9", 369.790, 340.270],
  ["M9", 354.590, 390.270],
  ["M9", 358.390, 390.270],
  ["M9", 362.190, 390.270],
  ["M9", 365.990, 390.270],
  ["M9", 369.790, 390.270],
  ["M9", 354.590, 440.270],
  ["M9", 358.390, 440.270],
  ["M9", 362.190, 440.270],
  ["M9", 365.990, 440.270],
  ["M9", 369.790, 440.270],
  ["M9", 354.590, 490.270],
  ["M9", 358.390, 490.270],
  ["M9", 362.190, 490.270],
  ["M9", 365.990, 490.270],
  ["M9", 369.790, 490.270],
  ["M9", 354.590, 540.270],
  ["M9", 358.390, 540.270],
  ["M9", 362.190, 540.270],
  ["M9", 365.990, 540.270],
  ["M9", 369.790, 540.270],
  ["M9", 354.590, 590.270],
  ["M9", 358.390, 590.270],
  ["M9", 362.190, 590.270],
  ["M9", 365.990, 590.270],
  ["M9", 369.790, 590.270],
  ["M9", 354.590, 640.270],
  ["M9", 358.390, 640.270],
  ["M9", 362.190, 640.270],
  ["M9", 365.990, 640.270],
  ["M9", 369.790, 640.270],
  ["M9", 354.590, 690.270],
  ["M9", 358.390, 690.270],
  ["M9", 362.190, 690.270],
  ["M9", 365.990, 690.270],
  ["M9", 369.790, 690.270],
  ["M9", 354.590, 740.270],
  ["M9", 358.390, 740.270],
  ["M9", 362.190, 740.270],
  ["M9", 365.990, 740.270],
  ["M9", 369.790, 740.270],
  ["M9", 354.590, 790.270],
  ["M9", 358.390, 790.270],
  ["M9", 362.190, 790.270],
  ["M9", 365.990, 790.270],
  ["M9", 369.790, 790.270],
  ["M9", 354.590, 840.270],
  ["M9", 358.390, 840.270],
  ["M9", 362.190, 840.270],
  ["M9", 365.990, 840.270],
  ["M9", 369.790, 840.270],
  ["M9", 354.590, 890.270],
  ["M9", 358.390, 890.270],
  ["M9", 362.190, 890.270],
  ["M9", 365.990, 890.270],
  ["M9", 369.790, 890.270],
  ["M9", 354.590, 940.270],
  ["M9", 358.390, 940.270],
  ["M9", 362.190, 940.270],
  ["M9", 365.990, 940.270],
  ["M9", 369.790, 940.270],
  ["M9", 354.590, 990.270],
  ["M9", 358.390, 990.270],
  ["M9", 362.190, 990.270],
  ["M9", 365.990, 990.270],
  ["M9", 369.790, 990.270],
  ["M9", 354.590, 1040.270],
  ["M9", 358.390, 1040.270],
  ["M9", 362.190, 1040.270],
  ["M9", 365.990, 1040.270],
  ["M9", 369.790, 1040.270],
]
# End of bump feed points

# Mutants
# The slice is a hardened block with its own bench and its own mutant check at its level, where
# exhaustion, eviction and sweep states are reached in short runs. Keeping it whole here leaves
# the draw to the spine and the cluster top.
[[mutants.keep]]
module = "vbw_slice"
reason = "hardened block, mutated and tested by its own bench at the slice level"
