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
  ["M9", 31.166, 40.270],
  ["M9", 35.166, 40.270],
  ["M9", 39.166, 40.270],
  ["M9", 43.166, 40.270],
  ["M9", 31.166, 90.270],
  ["M9", 35.166, 90.270],
  ["M9", 39.166, 90.270],
  ["M9", 43.166, 90.270],
  ["M9", 31.166, 140.270],
  ["M9", 35.166, 140.270],
  ["M9", 39.166, 140.270],
  ["M9", 43.166, 140.270],
  ["M9", 31.166, 190.270],
  ["M9", 35.166, 190.270],
  ["M9", 39.166, 190.270],
  ["M9", 43.166, 190.270],
  ["M9", 31.166, 240.270],
  ["M9", 35.166, 240.270],
  ["M9", 39.166, 240.270],
  ["M9", 43.166, 240.270],
  ["M9", 31.166, 290.270],
  ["M9", 35.166, 290.270],
  ["M9", 39.166, 290.270],
  ["M9", 43.166, 290.270],
  ["M9", 31.166, 340.270],
  ["M9", 35.166, 340.270],
  ["M9", 39.166, 340.270],
  ["M9", 43.166, 340.270],
  ["M9", 31.166, 390.270],
  ["M9", 35.166, 390.270],
  ["M9", 39.166, 390.270],
  ["M9", 43.166, 390.270],
  ["M9", 31.166, 440.270],
  ["M9", 35.166, 440.270],
  ["M9", 39.166, 440.270],
  ["M9", 43.166, 440.270],
  ["M9", 31.166, 490.270],
  ["M9", 35.166, 490.270],
  ["M9", 39.166, 490.270],
  ["M9", 43.166, 490.270],
  ["M9", 31.166, 540.270],
  ["M9", 35.166, 540.270],
  ["M9", 39.166, 540.270],
  ["M9", 43.166, 540.270],
  ["M9", 31.166, 590.270],
  ["M9", 35.166, 590.270],
  ["M9", 39.166, 590.270],
  ["M9", 43.166, 590.270],
  ["M9", 31.166, 640.270],
  ["M9", 35.166, 640.270],
  ["M9", 39.166, 640.270],
  ["M9", 43.166, 640.270],
  ["M9", 31.166, 690.270],
  ["M9", 35.166, 690.270],
  ["M9", 39.166, 690.270],
  ["M9", 43.166, 690.270],
  ["M9", 31.166, 740.270],
  ["M9", 35.166, 740.270],
  ["M9", 39.166, 740.270],
  ["M9", 43.166, 740.270],
  ["M9", 31.166, 790.270],
  ["M9", 35.166, 790.270],
  ["M9", 39.166, 790.270],
  ["M9", 43.166, 790.270],
  ["M9", 31.166, 840.270],
  ["M9", 35.166, 840.270],
  ["M9", 39.166, 840.270],
  ["M9", 43.166, 840.270],
  ["M9", 31.166, 890.270],
  ["M9", 35.166, 890.270],
  ["M9", 39.166, 890.270],
  ["M9", 43.166, 890.270],
  ["M9", 31.166, 940.270],
  ["M9", 35.166, 940.270],
  ["M9", 39.166, 940.270],
  ["M9", 43.166, 940.270],
  ["M9", 31.166, 990.270],
  ["M9", 35.166, 990.270],
  ["M9", 39.166, 990.270],
  ["M9", 43.166, 990.270],
  ["M9", 31.166, 1040.270],
  ["M9", 35.166, 1040.270],
  ["M9", 39.166, 1040.270],
  ["M9", 43.166, 1040.270],
  ["M9", 131.166, 40.270],
  ["M9", 135.166, 40.270],
  ["M9", 139.166, 40.270],
  ["M9", 143.166, 40.270],
  ["M9", 131.166, 90.270],
  ["M9", 135.166, 90.270],
  ["M9", 139.166, 90.270],
  ["M9", 143.166, 90.270],
  ["M9", 131.166, 140.270],
  ["M9", 135.166, 140.270],
  ["M9", 139.166, 140.270],
  ["M9", 143.166, 140.270],
  ["M9", 131.166, 190.270],
  ["M9", 135.166, 190.270],
  ["M9", 139.166, 190.270],
  ["M9", 143.166, 190.270],
  ["M9", 131.166, 240.270],
  ["M9", 135.166, 240.270],
  ["M9", 139.166, 240.270],
  ["M9", 143.166, 240.270],
  ["M9", 131.166, 290.270],
  ["M9", 135.166, 290.270],
  ["M9", 139.166, 290.270],
  ["M9", 143.166, 290.270],
  ["M9", 131.166, 340.270],
  ["M9", 135.166, 340.270],
  ["M9", 139.166, 340.270],
  ["M9", 143.166, 340.270],
  ["M9", 131.166, 390.270],
  ["M9", 135.166, 390.270],
  ["M9", 139.166, 390.270],
  ["M9", 143.166, 390.270],
  ["M9", 131.166, 440.270],
  ["M9", 135.166, 440.270],
  ["M9", 139.166, 440.270],
  ["M9", 143.166, 440.270],
  ["M9", 131.166, 490.270],
  ["M9", 135.166, 490.270],
  ["M9", 139.166, 490.270],
  ["M9", 143.166, 490.270],
  ["M9", 131.166, 540.270],
  ["M9", 135.166, 540.270],
  ["M9", 139.166, 540.270],
  ["M9", 143.166, 540.270],
  ["M9", 131.166, 590.270],
  ["M9", 135.166, 590.270],
  ["M9", 139.166, 590.270],
  ["M9", 143.166, 590.270],
  ["M9", 131.166, 640.270],
  ["M9", 135.166, 640.270],
  ["M9", 139.166, 640.270],
  ["M9", 143.166, 640.270],
  ["M9", 131.166, 690.270],
  ["M9", 135.166, 690.270],
  ["M9", 139.166, 690.270],
  ["M9", 143.166, 690.270],
  ["M9", 131.166, 740.270],
  ["M9", 135.166, 740.270],
  ["M9", 139.166, 740.270],
  ["M9", 143.166, 740.270],
  ["M9", 131.166, 790.270],
  ["M9", 135.166, 790.270],
  ["M9", 139.166, 790.270],
  ["M9", 143.166, 790.270],
  ["M9", 131.166, 840.270],
  ["M9", 135.166, 840.270],
  ["M9", 139.166, 840.270],
  ["M9", 143.166, 840.270],
  ["M9", 131.166, 890.270],
  ["M9", 135.166, 890.270],
  ["M9", 139.166, 890.270],
  ["M9", 143.166, 890.270],
  ["M9", 131.166, 940.270],
  ["M9", 135.166, 940.270],
  ["M9", 139.166, 940.270],
  ["M9", 143.166, 940.270],
  ["M9", 131.166, 990.270],
  ["M9", 135.166, 990.270],
  ["M9", 139.166, 990.270],
  ["M9", 143.166, 990.270],
  ["M9", 131.166, 1040.270],
  ["M9", 135.166, 1040.270],
  ["M9", 139.166, 1040.270],
  ["M9", 143.166, 1040.270],
  ["M9", 231.166, 40.270],
  ["M9", 235.166, 40.270],
  ["M9", 239.166, 40.270],
  ["M9", 243.166, 40.270],
  ["M9", 231.166, 90.270],
  ["M9", 235.166, 90.270],
  ["M9", 239.166, 90.270],
  ["M9", 243.166, 90.270],
  ["M9", 231.166, 140.270],
  ["M9", 235.166, 140.270],
  ["M9", 239.166, 140.270],
  ["M9", 243.166, 140.270],
  ["M9", 231.166, 190.270],
  ["M9", 235.166, 190.270],
  ["M9", 239.166, 190.270],
  ["M9", 243.166, 190.270],
  ["M9", 231.166, 240.270],
  ["M9", 235.166, 240.270],
  ["M9", 239.166, 240.270],
  ["M9", 243.166, 240.270],
  ["M9", 231.166, 290.270],
  ["M9", 235.166, 290.270],
  ["M9", 239.166, 290.270],
  ["M9", 243.166, 290.270],
  ["M9", 231.166, 340.270],
  ["M9", 235.166, 340.270],
  ["M9", 239.166, 340.270],
  ["M9", 243.166, 340.270],
  ["M9", 231.166, 390.270],
  ["M9", 235.166, 390.270],
  ["M9", 239.166, 390.270],
  ["M9", 243.166, 390.270],
  ["M9", 231.166, 440.270],
  ["M9", 235.166, 440.270],
  ["M9", 239.166, 440.270],
  ["M9", 243.166, 440.270],
  ["M9", 231.166, 490.270],
  ["M9", 235.166, 490.270],
  ["M9", 239.166, 490.270],
  ["M9", 243.166, 490.270],
  ["M9", 231.166, 540.270],
  ["M9", 235.166, 540.270],
  ["M9", 239.166, 540.270],
  ["M9", 243.166, 540.270],
  ["M9", 231.166, 590.270],
  ["M9", 235.166, 590.270],
  ["M9", 239.166, 590.270],
  ["M9", 243.166, 590.270],
  ["M9", 231.166, 640.270],
  ["M9", 235.166, 640.270],
  ["M9", 239.166, 640.270],
  ["M9", 243.166, 640.270],
  ["M9", 231.166, 690.270],
  ["M9", 235.166, 690.270],
  ["M9", 239.166, 690.270],
  ["M9", 243.166, 690.270],
  ["M9", 231.166, 740.270],
  ["M9", 235.166, 740.270],
  ["M9", 239.166, 740.270],
  ["M9", 243.166, 740.270],
  ["M9", 231.166, 790.270],
  ["M9", 235.166, 790.270],
  ["M9", 239.166, 790.270],
  ["M9", 243.166, 790.270],
  ["M9", 231.166, 840.270],
  ["M9", 235.166, 840.270],
  ["M9", 239.166, 840.270],
  ["M9", 243.166, 840.270],
  ["M9", 231.166, 890.270],
  ["M9", 235.166, 890.270],
  ["M9", 239.166, 890.270],
  ["M9", 243.166, 890.270],
  ["M9", 231.166, 940.270],
  ["M9", 235.166, 940.270],
  ["M9", 239.166, 940.270],
  ["M9", 243.166, 940.270],
  ["M9", 231.166, 990.270],
  ["M9", 235.166, 990.270],
  ["M9", 239.166, 990.270],
  ["M9", 243.166, 990.270],
  ["M9", 231.166, 1040.270],
  ["M9", 235.166, 1040.270],
  ["M9", 239.166, 1040.270],
  ["M9", 243.166, 1040.270],
  ["M9", 331.166, 40.270],
  ["M9", 335.166, 40.270],
  ["M9", 339.166, 40.270],
  ["M9", 343.166, 40.270],
  ["M9", 331.166, 90.270],
  ["M9", 335.166, 90.270],
  ["M9", 339.166, 90.270],
  ["M9", 343.166, 90.270],
  ["M9", 331.166, 140.270],
  ["M9", 335.166, 140.270],
  ["M9", 339.166, 140.270],
  ["M9", 343.166, 140.270],
  ["M9", 331.166, 190.270],
  ["M9", 335.166, 190.270],
  ["M9", 339.166, 190.270],
  ["M9", 343.166, 190.270],
  ["M9", 331.166, 240.270],
  ["M9", 335.166, 240.270],
  ["M9", 339.166, 240.270],
  ["M9", 343.166, 240.270],
  ["M9", 331.166, 290.270],
  ["M9", 335.166, 290.270],
  ["M9", 339.166, 290.270],
  ["M9", 343.166, 290.270],
  ["M9", 331.166, 340.270],
  ["M9", 335.166, 340.270],
  ["M9", 339.166, 340.270],
  ["M9", 343.166, 340.270],
  ["M9", 331.166, 390.270],
  ["M9", 335.166, 390.270],
  ["M9", 339.166, 390.270],
  ["M9", 343.166, 390.270],
  ["M9", 331.166, 440.270],
  ["M9", 335.166, 440.270],
  ["M9", 339.166, 440.270],
  ["M9", 343.166, 440.270],
  ["M9", 331.166, 490.270],
  ["M9", 335.166, 490.270],
  ["M9", 339.166, 490.270],
  ["M9", 343.166, 490.270],
  ["M9", 331.166, 540.270],
  ["M9", 335.166, 540.270],
  ["M9", 339.166, 540.270],
  ["M9", 343.166, 540.270],
  ["M9", 331.166, 590.270],
  ["M9", 335.166, 590.270],
  ["M9", 339.166, 590.270],
  ["M9", 343.166, 590.270],
  ["M9", 331.166, 640.270],
  ["M9", 335.166, 640.270],
  ["M9", 339.166, 640.270],
  ["M9", 343.166, 640.270],
  ["M9", 331.166, 690.270],
  ["M9", 335.166, 690.270],
  ["M9", 339.166, 690.270],
  ["M9", 343.166, 690.270],
  ["M9", 331.166, 740.270],
  ["M9", 335.166, 740.270],
  ["M9", 339.166, 740.270],
  ["M9", 343.166, 740.270],
  ["M9", 331.166, 790.270],
  ["M9", 335.166, 790.270],
  ["M9", 339.166, 790.270],
  ["M9", 343.166, 790.270],
  ["M9", 331.166, 840.270],
  ["M9", 335.166, 840.270],
  ["M9", 339.166, 840.270],
  ["M9", 343.166, 840.270],
  ["M9", 331.166, 890.270],
  ["M9", 335.166, 890.270],
  ["M9", 339.166, 890.270],
  ["M9", 343.166, 890.270],
  ["M9", 331.166, 940.270],
  ["M9", 335.166, 940.270],
  ["M9", 339.166, 940.270],
  ["M9", 343.166, 940.270],
  ["M9", 331.166, 990.270],
  ["M9", 335.166, 990.270],
  ["M9", 339.166, 990.270],
  ["M9", 343.166, 990.270],
  ["M9", 331.166, 1040.270],
  ["M9", 335.166, 1040.270],
  ["M9", 339.166, 1040.270],
  ["M9", 343.166, 1040.270],
]
sources.VSS = [
  ["M9", 81.166, 40.270],
  ["M9", 85.166, 40.270],
  ["M9", 89.166, 40.270],
  ["M9", 93.166, 40.270],
  ["M9", 81.166, 90.270],
  ["M9", 85.166, 90.270],
  ["M9", 89.166, 90.270],
  ["M9", 93.166, 90.270],
  ["M9", 81.166, 140.270],
  ["M9", 85.166, 140.270],
  ["M9", 89.166, 140.270],
  ["M9", 93.166, 140.270],
  ["M9", 81.166, 190.270],
  ["M9", 85.166, 190.270],
  ["M9", 89.166, 190.270],
  ["M9", 93.166, 190.270],
  ["M9", 81.166, 240.270],
  ["M9", 85.166, 240.270],
  ["M9", 89.166, 240.270],
  ["M9", 93.166, 240.270],
  ["M9", 81.166, 290.270],
  ["M9", 85.166, 290.270],
  ["M9", 89.166, 290.270],
  ["M9", 93.166, 290.270],
  ["M9", 81.166, 340.270],
  ["M9", 85.166, 340.270],
  ["M9", 89.166, 340.270],
  ["M9", 93.166, 340.270],
  ["M9", 81.166, 390.270],
  ["M9", 85.166, 390.270],
  ["M9", 89.166, 390.270],
  ["M9", 93.166, 390.270],
  ["M9", 81.166, 440.270],
  ["M9", 85.166, 440.270],
  ["M9", 89.166, 440.270],
  ["M9", 93.166, 440.270],
  ["M9", 81.166, 490.270],
  ["M9", 85.166, 490.270],
  ["M9", 89.166, 490.270],
  ["M9", 93.166, 490.270],
  ["M9", 81.166, 540.270],
  ["M9", 85.166, 540.270],
  ["M9", 89.166, 540.270],
  ["M9", 93.166, 540.270],
  ["M9", 81.166, 590.270],
  ["M9", 85.166, 590.270],
  ["M9", 89.166, 590.270],
  ["M9", 93.166, 590.270],
  ["M9", 81.166, 640.270],
  ["M9", 85.166, 640.270],
  ["M9", 89.166, 640.270],
  ["M9", 93.166, 640.270],
  ["M9", 81.166, 690.270],
  ["M9", 85.166, 690.270],
  ["M9", 89.166, 690.270],
  ["M9", 93.166, 690.270],
  ["M9", 81.166, 740.270],
  ["M9", 85.166, 740.270],
  ["M9", 89.166, 740.270],
  ["M9", 93.166, 740.270],
  ["M9", 81.166, 790.270],
  ["M9", 85.166, 790.270],
  ["M9", 89.166, 790.270],
  ["M9", 93.166, 790.270],
  ["M9", 81.166, 840.270],
  ["M9", 85.166, 840.270],
  ["M9", 89.166, 840.270],
  ["M9", 93.166, 840.270],
  ["M9", 81.166, 890.270],
  ["M9", 85.166, 890.270],
  ["M9", 89.166, 890.270],
  ["M9", 93.166, 890.270],
  ["M9", 81.166, 940.270],
  ["M9", 85.166, 940.270],
  ["M9", 89.166, 940.270],
  ["M9", 93.166, 940.270],
  ["M9", 81.166, 990.270],
  ["M9", 85.166, 990.270],
  ["M9", 89.166, 990.270],
  ["M9", 93.166, 990.270],
  ["M9", 81.166, 1040.270],
  ["M9", 85.166, 1040.270],
  ["M9", 89.166, 1040.270],
  ["M9", 93.166, 1040.270],
  ["M9", 181.166, 40.270],
  ["M9", 185.166, 40.270],
  ["M9", 189.166, 40.270],
  ["M9", 193.166, 40.270],
  ["M9", 181.166, 90.270],
  ["M9", 185.166, 90.270],
  ["M9", 189.166, 90.270],
  ["M9", 193.166, 90.270],
  ["M9", 181.166, 140.270],
  ["M9", 185.166, 140.270],
  ["M9", 189.166, 140.270],
  ["M9", 193.166, 140.270],
  ["M9", 181.166, 190.270],
  ["M9", 185.166, 190.270],
  ["M9", 189.166, 190.270],
  ["M9", 193.166, 190.270],
  ["M9", 181.166, 240.270],
  ["M9", 185.166, 240.270],
  ["M9", 189.166, 240.270],
  ["M9", 193.166, 240.270],
  ["M9", 181.166, 290.270],
  ["M9", 185.166, 290.270],
  ["M9", 189.166, 290.270],
  ["M9", 193.166, 290.270],
  ["M9", 181.166, 340.270],
  ["M9", 185.166, 340.270],
  ["M9", 189.166, 340.270],
  ["M9", 193.166, 340.270],
  ["M9", 181.166, 390.270],
  ["M9", 185.166, 390.270],
  ["M9", 189.166, 390.270],
  ["M9", 193.166, 390.270],
  ["M9", 181.166, 440.270],
  ["M9", 185.166, 440.270],
  ["M9", 189.166, 440.270],
  ["M9", 193.166, 440.270],
  ["M9", 181.166, 490.270],
  ["M9", 185.166, 490.270],
  ["M9", 189.166, 490.270],
  ["M9", 193.166, 490.270],
  ["M9", 181.166, 540.270],
  ["M9", 185.166, 540.270],
  ["M9", 189.166, 540.270],
  ["M9", 193.166, 540.270],
  ["M9", 181.166, 590.270],
  ["M9", 185.166, 590.270],
  ["M9", 189.166, 590.270],
  ["M9", 193.166, 590.270],
  ["M9", 181.166, 640.270],
  ["M9", 185.166, 640.270],
  ["M9", 189.166, 640.270],
  ["M9", 193.166, 640.270],
  ["M9", 181.166, 690.270],
  ["M9", 185.166, 690.270],
  ["M9", 189.166, 690.270],
  ["M9", 193.166, 690.270],
  ["M9", 181.166, 740.270],
  ["M9", 185.166, 740.270],
  ["M9", 189.166, 740.270],
  ["M9", 193.166, 740.270],
  ["M9", 181.166, 790.270],
  ["M9", 185.166, 790.270],
  ["M9", 189.166, 790.270],
  ["M9", 193.166, 790.270],
  ["M9", 181.166, 840.270],
  ["M9", 185.166, 840.270],
  ["M9", 189.166, 840.270],
  ["M9", 193.166, 840.270],
  ["M9", 181.166, 890.270],
  ["M9", 185.166, 890.270],
  ["M9", 189.166, 890.270],
  ["M9", 193.166, 890.270],
  ["M9", 181.166, 940.270],
  ["M9", 185.166, 940.270],
  ["M9", 189.166, 940.270],
  ["M9", 193.166, 940.270],
  ["M9", 181.166, 990.270],
  ["M9", 185.166, 990.270],
  ["M9", 189.166, 990.270],
  ["M9", 193.166, 990.270],
  ["M9", 181.166, 1040.270],
  ["M9", 185.166, 1040.270],
  ["M9", 189.166, 1040.270],
  ["M9", 193.166, 1040.270],
  ["M9", 281.166, 40.270],
  ["M9", 285.166, 40.270],
  ["M9", 289.166, 40.270],
  ["M9", 293.166, 40.270],
  ["M9", 281.166, 90.270],
  ["M9", 285.166, 90.270],
  ["M9", 289.166, 90.270],
  ["M9", 293.166, 90.270],
  ["M9", 281.166, 140.270],
  ["M9", 285.166, 140.270],
  ["M9", 289.166, 140.270],
  ["M9", 293.166, 140.270],
  ["M9", 281.166, 190.270],
  ["M9", 285.166, 190.270],
  ["M9", 289.166, 190.270],
  ["M9", 293.166, 190.270],
  ["M9", 281.166, 240.270],
  ["M9", 285.166, 240.270],
  ["M9", 289.166, 240.270],
  ["M9", 293.166, 240.270],
  ["M9", 281.166, 290.270],
  ["M9", 285.166, 290.270],
  ["M9", 289.166, 290.270],
  ["M9", 293.166, 290.270],
  ["M9", 281.166, 340.270],
  ["M9", 285.166, 340.270],
  ["M9", 289.166, 340.270],
  ["M9", 293.166, 340.270],
  ["M9", 281.166, 390.270],
  ["M9", 285.166, 390.270],
  ["M9", 289.166, 390.270],
  ["M9", 293.166, 390.270],
  ["M9", 281.166, 440.270],
  ["M9", 285.166, 440.270],
  ["M9", 289.166, 440.270],
  ["M9", 293.166, 440.270],
  ["M9", 281.166, 490.270],
  ["M9", 285.166, 490.270],
  ["M9", 289.166, 490.270],
  ["M9", 293.166, 490.270],
  ["M9", 281.166, 540.270],
  ["M9", 285.166, 540.270],
  ["M9", 289.166, 540.270],
  ["M9", 293.166, 540.270],
  ["M9", 281.166, 590.270],
  ["M9", 285.166, 590.270],
  ["M9", 289.166, 590.270],
  ["M9", 293.166, 590.270],
  ["M9", 281.166, 640.270],
  ["M9", 285.166, 640.270],
  ["M9", 289.166, 640.270],
  ["M9", 293.166, 640.270],
  ["M9", 281.166, 690.270],
  ["M9", 285.166, 690.270],
  ["M9", 289.166, 690.270],
  ["M9", 293.166, 690.270],
  ["M9", 281.166, 740.270],
  ["M9", 285.166, 740.270],
  ["M9", 289.166, 740.270],
  ["M9", 293.166, 740.270],
  ["M9", 281.166, 790.270],
  ["M9", 285.166, 790.270],
  ["M9", 289.166, 790.270],
  ["M9", 293.166, 790.270],
  ["M9", 281.166, 840.270],
  ["M9", 285.166, 840.270],
  ["M9", 289.166, 840.270],
  ["M9", 293.166, 840.270],
  ["M9", 281.166, 890.270],
  ["M9", 285.166, 890.270],
  ["M9", 289.166, 890.270],
  ["M9", 293.166, 890.270],
  ["M9", 281.166, 940.270],
  ["M9", 285.166, 940.270],
  ["M9", 289.166, 940.270],
  ["M9", 293.166, 940.270],
  ["M9", 281.166, 990.270],
  ["M9", 285.166, 990.270],
  ["M9", 289.166, 990.270],
  ["M9", 293.166, 990.270],
  ["M9", 281.166, 1040.270],
  ["M9", 285.166, 1040.270],
  ["M9", 289.166, 1040.270],
  ["M9", 293.166, 1040.270],
  ["M9", 381.166, 40.270],
  ["M9", 385.166, 40.270],
  ["M9", 389.166, 40.270],
  ["M9", 393.166, 40.270],
  ["M9", 381.166, 90.270],
  ["M9", 385.166, 90.270],
  ["M9", 389.166, 90.270],
  ["M9", 393.166, 90.270],
  ["M9", 381.166, 140.270],
  ["M9", 385.166, 140.270],
  ["M9", 389.166, 140.270],
  ["M9", 393.166, 140.270],
  ["M9", 381.166, 190.270],
  ["M9", 385.166, 190.270],
  ["M9", 389.166, 190.270],
  ["M9", 393.166, 190.270],
  ["M9", 381.166, 240.270],
  ["M9", 385.166, 240.270],
  ["M9", 389.166, 240.270],
  ["M9", 393.166, 240.270],
  ["M9", 381.166, 290.270],
  ["M9", 385.166, 290.270],
  ["M9", 389.166, 290.270],
  ["M9", 393.166, 290.270],
  ["M9", 381.166, 340.270],
  ["M9", 385.166, 340.270],
  ["M9", 389.166, 340.270],
  ["M9", 393.166, 340.270],
  ["M9", 381.166, 390.270],
  ["M9", 385.166, 390.270],
  ["M9", 389.166, 390.270],
  ["M9", 393.166, 390.270],
  ["M9", 381.166, 440.270],
  ["M9", 385.166, 440.270],
  ["M9", 389.166, 440.270],
  ["M9", 393.166, 440.270],
  ["M9", 381.166, 490.270],
  ["M9", 385.166, 490.270],
  ["M9", 389.166, 490.270],
  ["M9", 393.166, 490.270],
  ["M9", 381.166, 540.270],
  ["M9", 385.166, 540.270],
  ["M9", 389.166, 540.270],
  ["M9", 393.166, 540.270],
  ["M9", 381.166, 590.270],
  ["M9", 385.166, 590.270],
  ["M9", 389.166, 590.270],
  ["M9", 393.166, 590.270],
  ["M9", 381.166, 640.270],
  ["M9", 385.166, 640.270],
  ["M9", 389.166, 640.270],
  ["M9", 393.166, 640.270],
  ["M9", 381.166, 690.270],
  ["M9", 385.166, 690.270],
  ["M9", 389.166, 690.270],
  ["M9", 393.166, 690.270],
  ["M9", 381.166, 740.270],
  ["M9", 385.166, 740.270],
  ["M9", 389.166, 740.270],
  ["M9", 393.166, 740.270],
  ["M9", 381.166, 790.270],
  ["M9", 385.166, 790.270],
  ["M9", 389.166, 790.270],
  ["M9", 393.166, 790.270],
  ["M9", 381.166, 840.270],
  ["M9", 385.166, 840.270],
  ["M9", 389.166, 840.270],
  ["M9", 393.166, 840.270],
  ["M9", 381.166, 890.270],
  ["M9", 385.166, 890.270],
  ["M9", 389.166, 890.270],
  ["M9", 393.166, 890.270],
  ["M9", 381.166, 940.270],
  ["M9", 385.166, 940.270],
  ["M9", 389.166, 940.270],
  ["M9", 393.166, 940.270],
  ["M9", 381.166, 990.270],
  ["M9", 385.166, 990.270],
  ["M9", 389.166, 990.270],
  ["M9", 393.166, 990.270],
  ["M9", 381.166, 1040.270],
  ["M9", 385.166, 1040.270],
  ["M9", 389.166, 1040.270],
  ["M9", 393.166, 1040.270],
]
# End of bump feed points

# Mutants
# The slice is a hardened block with its own bench and its own mutant check at its level, where
# exhaustion, eviction and sweep states are reached in short runs. Keeping it whole here leaves
# the draw to the spine and the cluster top.
[[mutants.keep]]
module = "vbw_slice"
reason = "hardened block, mutated and tested by its own bench at the slice level"
