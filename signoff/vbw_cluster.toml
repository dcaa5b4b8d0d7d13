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
# 8 columns by 21 rows of bumps on a 50 um pitch, die 424.332 x 1080.540 um
sources.VDD = [
  ["M9", 29.566, 40.270],
  ["M9", 33.366, 40.270],
  ["M9", 37.166, 40.270],
  ["M9", 40.966, 40.270],
  ["M9", 44.766, 40.270],
  ["M9", 29.566, 90.270],
  ["M9", 33.366, 90.270],
  ["M9", 37.166, 90.270],
  ["M9", 40.966, 90.270],
  ["M9", 44.766, 90.270],
  ["M9", 29.566, 140.270],
  ["M9", 33.366, 140.270],
  ["M9", 37.166, 140.270],
  ["M9", 40.966, 140.270],
  ["M9", 44.766, 140.270],
  ["M9", 29.566, 190.270],
  ["M9", 33.366, 190.270],
  ["M9", 37.166, 190.270],
  ["M9", 40.966, 190.270],
  ["M9", 44.766, 190.270],
  ["M9", 29.566, 240.270],
  ["M9", 33.366, 240.270],
  ["M9", 37.166, 240.270],
  ["M9", 40.966, 240.270],
  ["M9", 44.766, 240.270],
  ["M9", 29.566, 290.270],
  ["M9", 33.366, 290.270],
  ["M9", 37.166, 290.270],
  ["M9", 40.966, 290.270],
  ["M9", 44.766, 290.270],
  ["M9", 29.566, 340.270],
  ["M9", 33.366, 340.270],
  ["M9", 37.166, 340.270],
  ["M9", 40.966, 340.270],
  ["M9", 44.766, 340.270],
  ["M9", 29.566, 390.270],
  ["M9", 33.366, 390.270],
  ["M9", 37.166, 390.270],
  ["M9", 40.966, 390.270],
  ["M9", 44.766, 390.270],
  ["M9", 29.566, 440.270],
  ["M9", 33.366, 440.270],
  ["M9", 37.166, 440.270],
  ["M9", 40.966, 440.270],
  ["M9", 44.766, 440.270],
  ["M9", 29.566, 490.270],
  ["M9", 33.366, 490.270],
  ["M9", 37.166, 490.270],
  ["M9", 40.966, 490.270],
  ["M9", 44.766, 490.270],
  ["M9", 29.566, 540.270],
  ["M9", 33.366, 540.270],
  ["M9", 37.166, 540.270],
  ["M9", 40.966, 540.270],
  ["M9", 44.766, 540.270],
  ["M9", 29.566, 590.270],
  ["M9", 33.366, 590.270],
  ["M9", 37.166, 590.270],
  ["M9", 40.966, 590.270],
  ["M9", 44.766, 590.270],
  ["M9", 29.566, 640.270],
  ["M9", 33.366, 640.270],
  ["M9", 37.166, 640.270],
  ["M9", 40.966, 640.270],
  ["M9", 44.766, 640.270],
  ["M9", 29.566, 690.270],
  ["M9", 33.366, 690.270],
  ["M9", 37.166, 690.270],
  ["M9", 40.966, 690.270],
  ["M9", 44.766, 690.270],
  ["M9", 29.566, 740.270],
  ["M9", 33.366, 740.270],
  ["M9", 37.166, 740.270],
  ["M9", 40.966, 740.270],
  ["M9", 44.766, 740.270],
  ["M9", 29.566, 790.270],
  ["M9", 33.366, 790.270],
  ["M9", 37.166, 790.270],
  ["M9", 40.966, 790.270],
  ["M9", 44.766, 790.270],
  ["M9", 29.566, 840.270],
  ["M9", 33.366, 840.270],
  ["M9", 37.166, 840.270],
  ["M9", 40.966, 840.270],
  ["M9", 44.766, 840.270],
  ["M9", 29.566, 890.270],
  ["M9", 33.366, 890.270],
  ["M9", 37.166, 890.270],
  ["M9", 40.966, 890.270],
  ["M9", 44.766, 890.270],
  ["M9", 29.566, 940.270],
  ["M9", 33.366, 940.270],
  ["M9", 37.166, 940.270],
  ["M9", 40.966, 940.270],
  ["M9", 44.766, 940.270],
  ["M9", 29.566, 990.270],
  ["M9", 33.366, 990.270],
  ["M9", 37.166, 990.270],
  ["M9", 40.966, 990.270],
  ["M9", 44.766, 990.270],
  ["M9", 29.566, 1040.270],
  ["M9", 33.366, 1040.270],
  ["M9", 37.166, 1040.270],
  ["M9", 40.966, 1040.270],
  ["M9", 44.766, 1040.270],
  ["M9", 129.566, 40.270],
  ["M9", 133.366, 40.270],
  ["M9", 137.166, 40.270],
  ["M9", 140.966, 40.270],
  ["M9", 144.766, 40.270],
  ["M9", 129.566, 90.270],
  ["M9", 133.366, 90.270],
  ["M9", 137.166, 90.270],
  ["M9", 140.966, 90.270],
  ["M9", 144.766, 90.270],
  ["M9", 129.566, 140.270],
  ["M9", 133.366, 140.270],
  ["M9", 137.166, 140.270],
  ["M9", 140.966, 140.270],
  ["M9", 144.766, 140.270],
  ["M9", 129.566, 190.270],
  ["M9", 133.366, 190.270],
  ["M9", 137.166, 190.270],
  ["M9", 140.966, 190.270],
  ["M9", 144.766, 190.270],
  ["M9", 129.566, 240.270],
  ["M9", 133.366, 240.270],
  ["M9", 137.166, 240.270],
  ["M9", 140.966, 240.270],
  ["M9", 144.766, 240.270],
  ["M9", 129.566, 290.270],
  ["M9", 133.366, 290.270],
  ["M9", 137.166, 290.270],
  ["M9", 140.966, 290.270],
  ["M9", 144.766, 290.270],
  ["M9", 129.566, 340.270],
  ["M9", 133.366, 340.270],
  ["M9", 137.166, 340.270],
  ["M9", 140.966, 340.270],
  ["M9", 144.766, 340.270],
  ["M9", 129.566, 390.270],
  ["M9", 133.366, 390.270],
  ["M9", 137.166, 390.270],
  ["M9", 140.966, 390.270],
  ["M9", 144.766, 390.270],
  ["M9", 129.566, 440.270],
  ["M9", 133.366, 440.270],
  ["M9", 137.166, 440.270],
  ["M9", 140.966, 440.270],
  ["M9", 144.766, 440.270],
  ["M9", 129.566, 490.270],
  ["M9", 133.366, 490.270],
  ["M9", 137.166, 490.270],
  ["M9", 140.966, 490.270],
  ["M9", 144.766, 490.270],
  ["M9", 129.566, 540.270],
  ["M9", 133.366, 540.270],
  ["M9", 137.166, 540.270],
  ["M9", 140.966, 540.270],
  ["M9", 144.766, 540.270],
  ["M9", 129.566, 590.270],
  ["M9", 133.366, 590.270],
  ["M9", 137.166, 590.270],
  ["M9", 140.966, 590.270],
  ["M9", 144.766, 590.270],
  ["M9", 129.566, 640.270],
  ["M9", 133.366, 640.270],
  ["M9", 137.166, 640.270],
  ["M9", 140.966, 640.270],
  ["M9", 144.766, 640.270],
  ["M9", 129.566, 690.270],
  ["M9", 133.366, 690.270],
  ["M9", 137.166, 690.270],
  ["M9", 140.966, 690.270],
  ["M9", 144.766, 690.270],
  ["M9", 129.566, 740.270],
  ["M9", 133.366, 740.270],
  ["M9", 137.166, 740.270],
  ["M9", 140.966, 740.270],
  ["M9", 144.766, 740.270],
  ["M9", 129.566, 790.270],
  ["M9", 133.366, 790.270],
  ["M9", 137.166, 790.270],
  ["M9", 140.966, 790.270],
  ["M9", 144.766, 790.270],
  ["M9", 129.566, 840.270],
  ["M9", 133.366, 840.270],
  ["M9", 137.166, 840.270],
  ["M9", 140.966, 840.270],
  ["M9", 144.766, 840.270],
  ["M9", 129.566, 890.270],
  ["M9", 133.366, 890.270],
  ["M9", 137.166, 890.270],
  ["M9", 140.966, 890.270],
  ["M9", 144.766, 890.270],
  ["M9", 129.566, 940.270],
  ["M9", 133.366, 940.270],
  ["M9", 137.166, 940.270],
  ["M9", 140.966, 940.270],
  ["M9", 144.766, 940.270],
  ["M9", 129.566, 990.270],
  ["M9", 133.366, 990.270],
  ["M9", 137.166, 990.270],
  ["M9", 140.966, 990.270],
  ["M9", 144.766, 990.270],
  ["M9", 129.566, 1040.270],
  ["M9", 133.366, 1040.270],
  ["M9", 137.166, 1040.270],
  ["M9", 140.966, 1040.270],
  ["M9", 144.766, 1040.270],
  ["M9", 229.566, 40.270],
  ["M9", 233.366, 40.270],
  ["M9", 237.166, 40.270],
  ["M9", 240.966, 40.270],
  ["M9", 244.766, 40.270],
  ["M9", 229.566, 90.270],
  ["M9", 233.366, 90.270],
  ["M9", 237.166, 90.270],
  ["M9", 240.966, 90.270],
  ["M9", 244.766, 90.270],
  ["M9", 229.566, 140.270],
  ["M9", 233.366, 140.270],
  ["M9", 237.166, 140.270],
  ["M9", 240.966, 140.270],
  ["M9", 244.766, 140.270],
  ["M9", 229.566, 190.270],
  ["M9", 233.366, 190.270],
  ["M9", 237.166, 190.270],
  ["M9", 240.966, 190.270],
  ["M9", 244.766, 190.270],
  ["M9", 229.566, 240.270],
  ["M9", 233.366, 240.270],
  ["M9", 237.166, 240.270],
  ["M9", 240.966, 240.270],
  ["M9", 244.766, 240.270],
  ["M9", 229.566, 290.270],
  ["M9", 233.366, 290.270],
  ["M9", 237.166, 290.270],
  ["M9", 240.966, 290.270],
  ["M9", 244.766, 290.270],
  ["M9", 229.566, 340.270],
  ["M9", 233.366, 340.270],
  ["M9", 237.166, 340.270],
  ["M9", 240.966, 340.270],
  ["M9", 244.766, 340.270],
  ["M9", 229.566, 390.270],
  ["M9", 233.366, 390.270],
  ["M9", 237.166, 390.270],
  ["M9", 240.966, 390.270],
  ["M9", 244.766, 390.270],
  ["M9", 229.566, 440.270],
  ["M9", 233.366, 440.270],
  ["M9", 237.166, 440.270],
  ["M9", 240.966, 440.270],
  ["M9", 244.766, 440.270],
  ["M9", 229.566, 490.270],
  ["M9", 233.366, 490.270],
  ["M9", 237.166, 490.270],
  ["M9", 240.966, 490.270],
  ["M9", 244.766, 490.270],
  ["M9", 229.566, 540.270],
  ["M9", 233.366, 540.270],
  ["M9", 237.166, 540.270],
  ["M9", 240.966, 540.270],
  ["M9", 244.766, 540.270],
  ["M9", 229.566, 590.270],
  ["M9", 233.366, 590.270],
  ["M9", 237.166, 590.270],
  ["M9", 240.966, 590.270],
  ["M9", 244.766, 590.270],
  ["M9", 229.566, 640.270],
  ["M9", 233.366, 640.270],
  ["M9", 237.166, 640.270],
  ["M9", 240.966, 640.270],
  ["M9", 244.766, 640.270],
  ["M9", 229.566, 690.270],
  ["M9", 233.366, 690.270],
  ["M9", 237.166, 690.270],
  ["M9", 240.966, 690.270],
  ["M9", 244.766, 690.270],
  ["M9", 229.566, 740.270],
  ["M9", 233.366, 740.270],
  ["M9", 237.166, 740.270],
  ["M9", 240.966, 740.270],
  ["M9", 244.766, 740.270],
  ["M9", 229.566, 790.270],
  ["M9", 233.366, 790.270],
  ["M9", 237.166, 790.270],
  ["M9", 240.966, 790.270],
  ["M9", 244.766, 790.270],
  ["M9", 229.566, 840.270],
  ["M9", 233.366, 840.270],
  ["M9", 237.166, 840.270],
  ["M9", 240.966, 840.270],
  ["M9", 244.766, 840.270],
  ["M9", 229.566, 890.270],
  ["M9", 233.366, 890.270],
  ["M9", 237.166, 890.270],
  ["M9", 240.966, 890.270],
  ["M9", 244.766, 890.270],
  ["M9", 229.566, 940.270],
  ["M9", 233.366, 940.270],
  ["M9", 237.166, 940.270],
  ["M9", 240.966, 940.270],
  ["M9", 244.766, 940.270],
  ["M9", 229.566, 990.270],
  ["M9", 233.366, 990.270],
  ["M9", 237.166, 990.270],
  ["M9", 240.966, 990.270],
  ["M9", 244.766, 990.270],
  ["M9", 229.566, 1040.270],
  ["M9", 233.366, 1040.270],
  ["M9", 237.166, 1040.270],
  ["M9", 240.966, 1040.270],
  ["M9", 244.766, 1040.270],
  ["M9", 329.566, 40.270],
  ["M9", 333.366, 40.270],
  ["M9", 337.166, 40.270],
  ["M9", 340.966, 40.270],
  ["M9", 344.766, 40.270],
  ["M9", 329.566, 90.270],
  ["M9", 333.366, 90.270],
  ["M9", 337.166, 90.270],
  ["M9", 340.966, 90.270],
  ["M9", 344.766, 90.270],
  ["M9", 329.566, 140.270],
  ["M9", 333.366, 140.270],
  ["M9", 337.166, 140.270],
  ["M9", 340.966, 140.270],
  ["M9", 344.766, 140.270],
  ["M9", 329.566, 190.270],
  ["M9", 333.366, 190.270],
  ["M9", 337.166, 190.270],
  ["M9", 340.966, 190.270],
  ["M9", 344.766, 190.270],
  ["M9", 329.566, 240.270],
  ["M9", 333.366, 240.270],
  ["M9", 337.166, 240.270],
  ["M9", 340.966, 240.270],
  ["M9", 344.766, 240.270],
  ["M9", 329.566, 290.270],
  ["M9", 333.366, 290.270],
  ["M9", 337.166, 290.270],
  ["M9", 340.966, 290.270],
  ["M9", 344.766, 290.270],
  ["M9", 329.566, 340.270],
  ["M9", 333.366, 340.270],
  ["M9", 337.166, 340.270],
  ["M9", 340.966, 340.270],
  ["M9", 344.766, 340.270],
  ["M9", 329.566, 390.270],
  ["M9", 333.366, 390.270],
  ["M9", 337.166, 390.270],
  ["M9", 340.966, 390.270],
  ["M9", 344.766, 390.270],
  ["M9", 329.566, 440.270],
  ["M9", 333.366, 440.270],
  ["M9", 337.166, 440.270],
  ["M9", 340.966, 440.270],
  ["M9", 344.766, 440.270],
  ["M9", 329.566, 490.270],
  ["M9", 333.366, 490.270],
  ["M9", 337.166, 490.270],
  ["M9", 340.966, 490.270],
  ["M9", 344.766, 490.270],
  ["M9", 329.566, 540.270],
  ["M9", 333.366, 540.270],
  ["M9", 337.166, 540.270],
  ["M9", 340.966, 540.270],
  ["M9", 344.766, 540.270],
  ["M9", 329.566, 590.270],
  ["M9", 333.366, 590.270],
  ["M9", 337.166, 590.270],
  ["M9", 340.966, 590.270],
  ["M9", 344.766, 590.270],
  ["M9", 329.566, 640.270],
  ["M9", 333.366, 640.270],
  ["M9", 337.166, 640.270],
  ["M9", 340.966, 640.270],
  ["M9", 344.766, 640.270],
  ["M9", 329.566, 690.270],
  ["M9", 333.366, 690.270],
  ["M9", 337.166, 690.270],
  ["M9", 340.966, 690.270],
  ["M9", 344.766, 690.270],
  ["M9", 329.566, 740.270],
  ["M9", 333.366, 740.270],
  ["M9", 337.166, 740.270],
  ["M9", 340.966, 740.270],
  ["M9", 344.766, 740.270],
  ["M9", 329.566, 790.270],
  ["M9", 333.366, 790.270],
  ["M9", 337.166, 790.270],
  ["M9", 340.966, 790.270],
  ["M9", 344.766, 790.270],
  ["M9", 329.566, 840.270],
  ["M9", 333.366, 840.270],
  ["M9", 337.166, 840.270],
  ["M9", 340.966, 840.270],
  ["M9", 344.766, 840.270],
  ["M9", 329.566, 890.270],
  ["M9", 333.366, 890.270],
  ["M9", 337.166, 890.270],
  ["M9", 340.966, 890.270],
  ["M9", 344.766, 890.270],
  ["M9", 329.566, 940.270],
  ["M9", 333.366, 940.270],
  ["M9", 337.166, 940.270],
  ["M9", 340.966, 940.270],
  ["M9", 344.766, 940.270],
  ["M9", 329.566, 990.270],
  ["M9", 333.366, 990.270],
  ["M9", 337.166, 990.270],
  ["M9", 340.966, 990.270],
  ["M9", 344.766, 990.270],
  ["M9", 329.566, 1040.270],
  ["M9", 333.366, 1040.270],
  ["M9", 337.166, 1040.270],
  ["M9", 340.966, 1040.270],
  ["M9", 344.766, 1040.270],
]
sources.VSS = [
  ["M9", 79.566, 40.270],
  ["M9", 83.366, 40.270],
  ["M9", 87.166, 40.270],
  ["M9", 90.966, 40.270],
  ["M9", 94.766, 40.270],
  ["M9", 79.566, 90.270],
  ["M9", 83.366, 90.270],
  ["M9", 87.166, 90.270],
  ["M9", 90.966, 90.270],
  ["M9", 94.766, 90.270],
  ["M9", 79.566, 140.270],
  ["M9", 83.366, 140.270],
  ["M9", 87.166, 140.270],
  ["M9", 90.966, 140.270],
  ["M9", 94.766, 140.270],
  ["M9", 79.566, 190.270],
  ["M9", 83.366, 190.270],
  ["M9", 87.166, 190.270],
  ["M9", 90.966, 190.270],
  ["M9", 94.766, 190.270],
  ["M9", 79.566, 240.270],
  ["M9", 83.366, 240.270],
  ["M9", 87.166, 240.270],
  ["M9", 90.966, 240.270],
  ["M9", 94.766, 240.270],
  ["M9", 79.566, 290.270],
  ["M9", 83.366, 290.270],
  ["M9", 87.166, 290.270],
  ["M9", 90.966, 290.270],
  ["M9", 94.766, 290.270],
  ["M9", 79.566, 340.270],
  ["M9", 83.366, 340.270],
  ["M9", 87.166, 340.270],
  ["M9", 90.966, 340.270],
  ["M9", 94.766, 340.270],
  ["M9", 79.566, 390.270],
  ["M9", 83.366, 390.270],
  ["M9", 87.166, 390.270],
  ["M9", 90.966, 390.270],
  ["M9", 94.766, 390.270],
  ["M9", 79.566, 440.270],
  ["M9", 83.366, 440.270],
  ["M9", 87.166, 440.270],
  ["M9", 90.966, 440.270],
  ["M9", 94.766, 440.270],
  ["M9", 79.566, 490.270],
  ["M9", 83.366, 490.270],
  ["M9", 87.166, 490.270],
  ["M9", 90.966, 490.270],
  ["M9", 94.766, 490.270],
  ["M9", 79.566, 540.270],
  ["M9", 83.366, 540.270],
  ["M9", 87.166, 540.270],
  ["M9", 90.966, 540.270],
  ["M9", 94.766, 540.270],
  ["M9", 79.566, 590.270],
  ["M9", 83.366, 590.270],
  ["M9", 87.166, 590.270],
  ["M9", 90.966, 590.270],
  ["M9", 94.766, 590.270],
  ["M9", 79.566, 640.270],
  ["M9", 83.366, 640.270],
  ["M9", 87.166, 640.270],
  ["M9", 90.966, 640.270],
  ["M9", 94.766, 640.270],
  ["M9", 79.566, 690.270],
  ["M9", 83.366, 690.270],
  ["M9", 87.166, 690.270],
  ["M9", 90.966, 690.270],
  ["M9", 94.766, 690.270],
  ["M9", 79.566, 740.270],
  ["M9", 83.366, 740.270],
  ["M9", 87.166, 740.270],
  ["M9", 90.966, 740.270],
  ["M9", 94.766, 740.270],
  ["M9", 79.566, 790.270],
  ["M9", 83.366, 790.270],
  ["M9", 87.166, 790.270],
  ["M9", 90.966, 790.270],
  ["M9", 94.766, 790.270],
  ["M9", 79.566, 840.270],
  ["M9", 83.366, 840.270],
  ["M9", 87.166, 840.270],
  ["M9", 90.966, 840.270],
  ["M9", 94.766, 840.270],
  ["M9", 79.566, 890.270],
  ["M9", 83.366, 890.270],
  ["M9", 87.166, 890.270],
  ["M9", 90.966, 890.270],
  ["M9", 94.766, 890.270],
  ["M9", 79.566, 940.270],
  ["M9", 83.366, 940.270],
  ["M9", 87.166, 940.270],
  ["M9", 90.966, 940.270],
  ["M9", 94.766, 940.270],
  ["M9", 79.566, 990.270],
  ["M9", 83.366, 990.270],
  ["M9", 87.166, 990.270],
  ["M9", 90.966, 990.270],
  ["M9", 94.766, 990.270],
  ["M9", 79.566, 1040.270],
  ["M9", 83.366, 1040.270],
  ["M9", 87.166, 1040.270],
  ["M9", 90.966, 1040.270],
  ["M9", 94.766, 1040.270],
  ["M9", 179.566, 40.270],
  ["M9", 183.366, 40.270],
  ["M9", 187.166, 40.270],
  ["M9", 190.966, 40.270],
  ["M9", 194.766, 40.270],
  ["M9", 179.566, 90.270],
  ["M9", 183.366, 90.270],
  ["M9", 187.166, 90.270],
  ["M9", 190.966, 90.270],
  ["M9", 194.766, 90.270],
  ["M9", 179.566, 140.270],
  ["M9", 183.366, 140.270],
  ["M9", 187.166, 140.270],
  ["M9", 190.966, 140.270],
  ["M9", 194.766, 140.270],
  ["M9", 179.566, 190.270],
  ["M9", 183.366, 190.270],
  ["M9", 187.166, 190.270],
  ["M9", 190.966, 190.270],
  ["M9", 194.766, 190.270],
  ["M9", 179.566, 240.270],
  ["M9", 183.366, 240.270],
  ["M9", 187.166, 240.270],
  ["M9", 190.966, 240.270],
  ["M9", 194.766, 240.270],
  ["M9", 179.566, 290.270],
  ["M9", 183.366, 290.270],
  ["M9", 187.166, 290.270],
  ["M9", 190.966, 290.270],
  ["M9", 194.766, 290.270],
  ["M9", 179.566, 340.270],
  ["M9", 183.366, 340.270],
  ["M9", 187.166, 340.270],
  ["M9", 190.966, 340.270],
  ["M9", 194.766, 340.270],
  ["M9", 179.566, 390.270],
  ["M9", 183.366, 390.270],
  ["M9", 187.166, 390.270],
  ["M9", 190.966, 390.270],
  ["M9", 194.766, 390.270],
  ["M9", 179.566, 440.270],
  ["M9", 183.366, 440.270],
  ["M9", 187.166, 440.270],
  ["M9", 190.966, 440.270],
  ["M9", 194.766, 440.270],
  ["M9", 179.566, 490.270],
  ["M9", 183.366, 490.270],
  ["M9", 187.166, 490.270],
  ["M9", 190.966, 490.270],
  ["M9", 194.766, 490.270],
  ["M9", 179.566, 540.270],
  ["M9", 183.366, 540.270],
  ["M9", 187.166, 540.270],
  ["M9", 190.966, 540.270],
  ["M9", 194.766, 540.270],
  ["M9", 179.566, 590.270],
  ["M9", 183.366, 590.270],
  ["M9", 187.166, 590.270],
  ["M9", 190.966, 590.270],
  ["M9", 194.766, 590.270],
  ["M9", 179.566, 640.270],
  ["M9", 183.366, 640.270],
  ["M9", 187.166, 640.270],
  ["M9", 190.966, 640.270],
  ["M9", 194.766, 640.270],
  ["M9", 179.566, 690.270],
  ["M9", 183.366, 690.270],
  ["M9", 187.166, 690.270],
  ["M9", 190.966, 690.270],
  ["M9", 194.766, 690.270],
  ["M9", 179.566, 740.270],
  ["M9", 183.366, 740.270],
  ["M9", 187.166, 740.270],
  ["M9", 190.966, 740.270],
  ["M9", 194.766, 740.270],
  ["M9", 179.566, 790.270],
  ["M9", 183.366, 790.270],
  ["M9", 187.166, 790.270],
  ["M9", 190.966, 790.270],
  ["M9", 194.766, 790.270],
  ["M9", 179.566, 840.270],
  ["M9", 183.366, 840.270],
  ["M9", 187.166, 840.270],
  ["M9", 190.966, 840.270],
  ["M9", 194.766, 840.270],
  ["M9", 179.566, 890.270],
  ["M9", 183.366, 890.270],
  ["M9", 187.166, 890.270],
  ["M9", 190.966, 890.270],
  ["M9", 194.766, 890.270],
  ["M9", 179.566, 940.270],
  ["M9", 183.366, 940.270],
  ["M9", 187.166, 940.270],
  ["M9", 190.966, 940.270],
  ["M9", 194.766, 940.270],
  ["M9", 179.566, 990.270],
  ["M9", 183.366, 990.270],
  ["M9", 187.166, 990.270],
  ["M9", 190.966, 990.270],
  ["M9", 194.766, 990.270],
  ["M9", 179.566, 1040.270],
  ["M9", 183.366, 1040.270],
  ["M9", 187.166, 1040.270],
  ["M9", 190.966, 1040.270],
  ["M9", 194.766, 1040.270],
  ["M9", 279.566, 40.270],
  ["M9", 283.366, 40.270],
  ["M9", 287.166, 40.270],
  ["M9", 290.966, 40.270],
  ["M9", 294.766, 40.270],
  ["M9", 279.566, 90.270],
  ["M9", 283.366, 90.270],
  ["M9", 287.166, 90.270],
  ["M9", 290.966, 90.270],
  ["M9", 294.766, 90.270],
  ["M9", 279.566, 140.270],
  ["M9", 283.366, 140.270],
  ["M9", 287.166, 140.270],
  ["M9", 290.966, 140.270],
  ["M9", 294.766, 140.270],
  ["M9", 279.566, 190.270],
  ["M9", 283.366, 190.270],
  ["M9", 287.166, 190.270],
  ["M9", 290.966, 190.270],
  ["M9", 294.766, 190.270],
  ["M9", 279.566, 240.270],
  ["M9", 283.366, 240.270],
  ["M9", 287.166, 240.270],
  ["M9", 290.966, 240.270],
  ["M9", 294.766, 240.270],
  ["M9", 279.566, 290.270],
  ["M9", 283.366, 290.270],
  ["M9", 287.166, 290.270],
  ["M9", 290.966, 290.270],
  ["M9", 294.766, 290.270],
  ["M9", 279.566, 340.270],
  ["M9", 283.366, 340.270],
  ["M9", 287.166, 340.270],
  ["M9", 290.966, 340.270],
  ["M9", 294.766, 340.270],
  ["M9", 279.566, 390.270],
  ["M9", 283.366, 390.270],
  ["M9", 287.166, 390.270],
  ["M9", 290.966, 390.270],
  ["M9", 294.766, 390.270],
  ["M9", 279.566, 440.270],
  ["M9", 283.366, 440.270],
  ["M9", 287.166, 440.270],
  ["M9", 290.966, 440.270],
  ["M9", 294.766, 440.270],
  ["M9", 279.566, 490.270],
  ["M9", 283.366, 490.270],
  ["M9", 287.166, 490.270],
  ["M9", 290.966, 490.270],
  ["M9", 294.766, 490.270],
  ["M9", 279.566, 540.270],
  ["M9", 283.366, 540.270],
  ["M9", 287.166, 540.270],
  ["M9", 290.966, 540.270],
  ["M9", 294.766, 540.270],
  ["M9", 279.566, 590.270],
  ["M9", 283.366, 590.270],
  ["M9", 287.166, 590.270],
  ["M9", 290.966, 590.270],
  ["M9", 294.766, 590.270],
  ["M9", 279.566, 640.270],
  ["M9", 283.366, 640.270],
  ["M9", 287.166, 640.270],
  ["M9", 290.966, 640.270],
  ["M9", 294.766, 640.270],
  ["M9", 279.566, 690.270],
  ["M9", 283.366, 690.270],
  ["M9", 287.166, 690.270],
  ["M9", 290.966, 690.270],
  ["M9", 294.766, 690.270],
  ["M9", 279.566, 740.270],
  ["M9", 283.366, 740.270],
  ["M9", 287.166, 740.270],
  ["M9", 290.966, 740.270],
  ["M9", 294.766, 740.270],
  ["M9", 279.566, 790.270],
  ["M9", 283.366, 790.270],
  ["M9", 287.166, 790.270],
  ["M9", 290.966, 790.270],
  ["M9", 294.766, 790.270],
  ["M9", 279.566, 840.270],
  ["M9", 283.366, 840.270],
  ["M9", 287.166, 840.270],
  ["M9", 290.966, 840.270],
  ["M9", 294.766, 840.270],
  ["M9", 279.566, 890.270],
  ["M9", 283.366, 890.270],
  ["M9", 287.166, 890.270],
  ["M9", 290.966, 890.270],
  ["M9", 294.766, 890.270],
  ["M9", 279.566, 940.270],
  ["M9", 283.366, 940.270],
  ["M9", 287.166, 940.270],
  ["M9", 290.966, 940.270],
  ["M9", 294.766, 940.270],
  ["M9", 279.566, 990.270],
  ["M9", 283.366, 990.270],
  ["M9", 287.166, 990.270],
  ["M9", 290.966, 990.270],
  ["M9", 294.766, 990.270],
  ["M9", 279.566, 1040.270],
  ["M9", 283.366, 1040.270],
  ["M9", 287.166, 1040.270],
  ["M9", 290.966, 1040.270],
  ["M9", 294.766, 1040.270],
  ["M9", 379.566, 40.270],
  ["M9", 383.366, 40.270],
  ["M9", 387.166, 40.270],
  ["M9", 390.966, 40.270],
  ["M9", 394.766, 40.270],
  ["M9", 379.566, 90.270],
  ["M9", 383.366, 90.270],
  ["M9", 387.166, 90.270],
  ["M9", 390.966, 90.270],
  ["M9", 394.766, 90.270],
  ["M9", 379.566, 140.270],
  ["M9", 383.366, 140.270],
  ["M9", 387.166, 140.270],
  ["M9", 390.966, 140.270],
  ["M9", 394.766, 140.270],
  ["M9", 379.566, 190.270],
  ["M9", 383.366, 190.270],
  ["M9", 387.166, 190.270],
  ["M9", 390.966, 190.270],
  ["M9", 394.766, 190.270],
  ["M9", 379.566, 240.270],
  ["M9", 383.366, 240.270],
  ["M9", 387.166, 240.270],
  ["M9", 390.966, 240.270],
  ["M9", 394.766, 240.270],
  ["M9", 379.566, 290.270],
  ["M9", 383.366, 290.270],
  ["M9", 387.166, 290.270],
  ["M9", 390.966, 290.270],
  ["M9", 394.766, 290.270],
  ["M9", 379.566, 340.270],
  ["M9", 383.366, 340.270],
  ["M9", 387.166, 340.270],
  ["M9", 390.966, 340.270],
  ["M9", 394.766, 340.270],
  ["M9", 379.566, 390.270],
  ["M9", 383.366, 390.270],
  ["M9", 387.166, 390.270],
  ["M9", 390.966, 390.270],
  ["M9", 394.766, 390.270],
  ["M9", 379.566, 440.270],
  ["M9", 383.366, 440.270],
  ["M9", 387.166, 440.270],
  ["M9", 390.966, 440.270],
  ["M9", 394.766, 440.270],
  ["M9", 379.566, 490.270],
  ["M9", 383.366, 490.270],
  ["M9", 387.166, 490.270],
  ["M9", 390.966, 490.270],
  ["M9", 394.766, 490.270],
  ["M9", 379.566, 540.270],
  ["M9", 383.366, 540.270],
  ["M9", 387.166, 540.270],
  ["M9", 390.966, 540.270],
  ["M9", 394.766, 540.270],
  ["M9", 379.566, 590.270],
  ["M9", 383.366, 590.270],
  ["M9", 387.166, 590.270],
  ["M9", 390.966, 590.270],
  ["M9", 394.766, 590.270],
  ["M9", 379.566, 640.270],
  ["M9", 383.366, 640.270],
  ["M9", 387.166, 640.270],
  ["M9", 390.966, 640.270],
  ["M9", 394.766, 640.270],
  ["M9", 379.566, 690.270],
  ["M9", 383.366, 690.270],
  ["M9", 387.166, 690.270],
  ["M9", 390.966, 690.270],
  ["M9", 394.766, 690.270],
  ["M9", 379.566, 740.270],
  ["M9", 383.366, 740.270],
  ["M9", 387.166, 740.270],
  ["M9", 390.966, 740.270],
  ["M9", 394.766, 740.270],
  ["M9", 379.566, 790.270],
  ["M9", 383.366, 790.270],
  ["M9", 387.166, 790.270],
  ["M9", 390.966, 790.270],
  ["M9", 394.766, 790.270],
  ["M9", 379.566, 840.270],
  ["M9", 383.366, 840.270],
  ["M9", 387.166, 840.270],
  ["M9", 390.966, 840.270],
  ["M9", 394.766, 840.270],
  ["M9", 379.566, 890.270],
  ["M9", 383.366, 890.270],
  ["M9", 387.166, 890.270],
  ["M9", 390.966, 890.270],
  ["M9", 394.766, 890.270],
  ["M9", 379.566, 940.270],
  ["M9", 383.366, 940.270],
  ["M9", 387.166, 940.270],
  ["M9", 390.966, 940.270],
  ["M9", 394.766, 940.270],
  ["M9", 379.566, 990.270],
  ["M9", 383.366, 990.270],
  ["M9", 387.166, 990.270],
  ["M9", 390.966, 990.270],
  ["M9", 394.766, 990.270],
  ["M9", 379.566, 1040.270],
  ["M9", 383.366, 1040.270],
  ["M9", 387.166, 1040.270],
  ["M9", 390.966, 1040.270],
  ["M9", 394.766, 1040.270],
]
# End of bump feed points

# Mutants
# The slice is a hardened block with its own bench and its own mutant check at its level, where
# exhaustion, eviction and sweep states are reached in short runs. Keeping it whole here leaves
# the draw to the spine and the cluster top.
[[mutants.keep]]
module = "vbw_slice"
reason = "hardened block, mutated and tested by its own bench at the slice level"
