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
# 8 columns by 21 rows of bumps on a 50 um pitch, die 424.332 x 1064.340 um
sources.VDD = [
  ["M9", 31.166, 32.170],
  ["M9", 35.166, 32.170],
  ["M9", 39.166, 32.170],
  ["M9", 43.166, 32.170],
  ["M9", 31.166, 82.170],
  ["M9", 35.166, 82.170],
  ["M9", 39.166, 82.170],
  ["M9", 43.166, 82.170],
  ["M9", 31.166, 132.170],
  ["M9", 35.166, 132.170],
  ["M9", 39.166, 132.170],
  ["M9", 43.166, 132.170],
  ["M9", 31.166, 182.170],
  ["M9", 35.166, 182.170],
  ["M9", 39.166, 182.170],
  ["M9", 43.166, 182.170],
  ["M9", 31.166, 232.170],
  ["M9", 35.166, 232.170],
  ["M9", 39.166, 232.170],
  ["M9", 43.166, 232.170],
  ["M9", 31.166, 282.170],
  ["M9", 35.166, 282.170],
  ["M9", 39.166, 282.170],
  ["M9", 43.166, 282.170],
  ["M9", 31.166, 332.170],
  ["M9", 35.166, 332.170],
  ["M9", 39.166, 332.170],
  ["M9", 43.166, 332.170],
  ["M9", 31.166, 382.170],
  ["M9", 35.166, 382.170],
  ["M9", 39.166, 382.170],
  ["M9", 43.166, 382.170],
  ["M9", 31.166, 432.170],
  ["M9", 35.166, 432.170],
  ["M9", 39.166, 432.170],
  ["M9", 43.166, 432.170],
  ["M9", 31.166, 482.170],
  ["M9", 35.166, 482.170],
  ["M9", 39.166, 482.170],
  ["M9", 43.166, 482.170],
  ["M9", 31.166, 532.170],
  ["M9", 35.166, 532.170],
  ["M9", 39.166, 532.170],
  ["M9", 43.166, 532.170],
  ["M9", 31.166, 582.170],
  ["M9", 35.166, 582.170],
  ["M9", 39.166, 582.170],
  ["M9", 43.166, 582.170],
  ["M9", 31.166, 632.170],
  ["M9", 35.166, 632.170],
  ["M9", 39.166, 632.170],
  ["M9", 43.166, 632.170],
  ["M9", 31.166, 682.170],
  ["M9", 35.166, 682.170],
  ["M9", 39.166, 682.170],
  ["M9", 43.166, 682.170],
  ["M9", 31.166, 732.170],
  ["M9", 35.166, 732.170],
  ["M9", 39.166, 732.170],
  ["M9", 43.166, 732.170],
  ["M9", 31.166, 782.170],
  ["M9", 35.166, 782.170],
  ["M9", 39.166, 782.170],
  ["M9", 43.166, 782.170],
  ["M9", 31.166, 832.170],
  ["M9", 35.166, 832.170],
  ["M9", 39.166, 832.170],
  ["M9", 43.166, 832.170],
  ["M9", 31.166, 882.170],
  ["M9", 35.166, 882.170],
  ["M9", 39.166, 882.170],
  ["M9", 43.166, 882.170],
  ["M9", 31.166, 932.170],
  ["M9", 35.166, 932.170],
  ["M9", 39.166, 932.170],
  ["M9", 43.166, 932.170],
  ["M9", 31.166, 982.170],
  ["M9", 35.166, 982.170],
  ["M9", 39.166, 982.170],
  ["M9", 43.166, 982.170],
  ["M9", 31.166, 1032.170],
  ["M9", 35.166, 1032.170],
  ["M9", 39.166, 1032.170],
  ["M9", 43.166, 1032.170],
  ["M9", 131.166, 32.170],
  ["M9", 135.166, 32.170],
  ["M9", 139.166, 32.170],
  ["M9", 143.166, 32.170],
  ["M9", 131.166, 82.170],
  ["M9", 135.166, 82.170],
  ["M9", 139.166, 82.170],
  ["M9", 143.166, 82.170],
  ["M9", 131.166, 132.170],
  ["M9", 135.166, 132.170],
  ["M9", 139.166, 132.170],
  ["M9", 143.166, 132.170],
  ["M9", 131.166, 182.170],
  ["M9", 135.166, 182.170],
  ["M9", 139.166, 182.170],
  ["M9", 143.166, 182.170],
  ["M9", 131.166, 232.170],
  ["M9", 135.166, 232.170],
  ["M9", 139.166, 232.170],
  ["M9", 143.166, 232.170],
  ["M9", 131.166, 282.170],
  ["M9", 135.166, 282.170],
  ["M9", 139.166, 282.170],
  ["M9", 143.166, 282.170],
  ["M9", 131.166, 332.170],
  ["M9", 135.166, 332.170],
  ["M9", 139.166, 332.170],
  ["M9", 143.166, 332.170],
  ["M9", 131.166, 382.170],
  ["M9", 135.166, 382.170],
  ["M9", 139.166, 382.170],
  ["M9", 143.166, 382.170],
  ["M9", 131.166, 432.170],
  ["M9", 135.166, 432.170],
  ["M9", 139.166, 432.170],
  ["M9", 143.166, 432.170],
  ["M9", 131.166, 482.170],
  ["M9", 135.166, 482.170],
  ["M9", 139.166, 482.170],
  ["M9", 143.166, 482.170],
  ["M9", 131.166, 532.170],
  ["M9", 135.166, 532.170],
  ["M9", 139.166, 532.170],
  ["M9", 143.166, 532.170],
  ["M9", 131.166, 582.170],
  ["M9", 135.166, 582.170],
  ["M9", 139.166, 582.170],
  ["M9", 143.166, 582.170],
  ["M9", 131.166, 632.170],
  ["M9", 135.166, 632.170],
  ["M9", 139.166, 632.170],
  ["M9", 143.166, 632.170],
  ["M9", 131.166, 682.170],
  ["M9", 135.166, 682.170],
  ["M9", 139.166, 682.170],
  ["M9", 143.166, 682.170],
  ["M9", 131.166, 732.170],
  ["M9", 135.166, 732.170],
  ["M9", 139.166, 732.170],
  ["M9", 143.166, 732.170],
  ["M9", 131.166, 782.170],
  ["M9", 135.166, 782.170],
  ["M9", 139.166, 782.170],
  ["M9", 143.166, 782.170],
  ["M9", 131.166, 832.170],
  ["M9", 135.166, 832.170],
  ["M9", 139.166, 832.170],
  ["M9", 143.166, 832.170],
  ["M9", 131.166, 882.170],
  ["M9", 135.166, 882.170],
  ["M9", 139.166, 882.170],
  ["M9", 143.166, 882.170],
  ["M9", 131.166, 932.170],
  ["M9", 135.166, 932.170],
  ["M9", 139.166, 932.170],
  ["M9", 143.166, 932.170],
  ["M9", 131.166, 982.170],
  ["M9", 135.166, 982.170],
  ["M9", 139.166, 982.170],
  ["M9", 143.166, 982.170],
  ["M9", 131.166, 1032.170],
  ["M9", 135.166, 1032.170],
  ["M9", 139.166, 1032.170],
  ["M9", 143.166, 1032.170],
  ["M9", 231.166, 32.170],
  ["M9", 235.166, 32.170],
  ["M9", 239.166, 32.170],
  ["M9", 243.166, 32.170],
  ["M9", 231.166, 82.170],
  ["M9", 235.166, 82.170],
  ["M9", 239.166, 82.170],
  ["M9", 243.166, 82.170],
  ["M9", 231.166, 132.170],
  ["M9", 235.166, 132.170],
  ["M9", 239.166, 132.170],
  ["M9", 243.166, 132.170],
  ["M9", 231.166, 182.170],
  ["M9", 235.166, 182.170],
  ["M9", 239.166, 182.170],
  ["M9", 243.166, 182.170],
  ["M9", 231.166, 232.170],
  ["M9", 235.166, 232.170],
  ["M9", 239.166, 232.170],
  ["M9", 243.166, 232.170],
  ["M9", 231.166, 282.170],
  ["M9", 235.166, 282.170],
  ["M9", 239.166, 282.170],
  ["M9", 243.166, 282.170],
  ["M9", 231.166, 332.170],
  ["M9", 235.166, 332.170],
  ["M9", 239.166, 332.170],
  ["M9", 243.166, 332.170],
  ["M9", 231.166, 382.170],
  ["M9", 235.166, 382.170],
  ["M9", 239.166, 382.170],
  ["M9", 243.166, 382.170],
  ["M9", 231.166, 432.170],
  ["M9", 235.166, 432.170],
  ["M9", 239.166, 432.170],
  ["M9", 243.166, 432.170],
  ["M9", 231.166, 482.170],
  ["M9", 235.166, 482.170],
  ["M9", 239.166, 482.170],
  ["M9", 243.166, 482.170],
  ["M9", 231.166, 532.170],
  ["M9", 235.166, 532.170],
  ["M9", 239.166, 532.170],
  ["M9", 243.166, 532.170],
  ["M9", 231.166, 582.170],
  ["M9", 235.166, 582.170],
  ["M9", 239.166, 582.170],
  ["M9", 243.166, 582.170],
  ["M9", 231.166, 632.170],
  ["M9", 235.166, 632.170],
  ["M9", 239.166, 632.170],
  ["M9", 243.166, 632.170],
  ["M9", 231.166, 682.170],
  ["M9", 235.166, 682.170],
  ["M9", 239.166, 682.170],
  ["M9", 243.166, 682.170],
  ["M9", 231.166, 732.170],
  ["M9", 235.166, 732.170],
  ["M9", 239.166, 732.170],
  ["M9", 243.166, 732.170],
  ["M9", 231.166, 782.170],
  ["M9", 235.166, 782.170],
  ["M9", 239.166, 782.170],
  ["M9", 243.166, 782.170],
  ["M9", 231.166, 832.170],
  ["M9", 235.166, 832.170],
  ["M9", 239.166, 832.170],
  ["M9", 243.166, 832.170],
  ["M9", 231.166, 882.170],
  ["M9", 235.166, 882.170],
  ["M9", 239.166, 882.170],
  ["M9", 243.166, 882.170],
  ["M9", 231.166, 932.170],
  ["M9", 235.166, 932.170],
  ["M9", 239.166, 932.170],
  ["M9", 243.166, 932.170],
  ["M9", 231.166, 982.170],
  ["M9", 235.166, 982.170],
  ["M9", 239.166, 982.170],
  ["M9", 243.166, 982.170],
  ["M9", 231.166, 1032.170],
  ["M9", 235.166, 1032.170],
  ["M9", 239.166, 1032.170],
  ["M9", 243.166, 1032.170],
  ["M9", 331.166, 32.170],
  ["M9", 335.166, 32.170],
  ["M9", 339.166, 32.170],
  ["M9", 343.166, 32.170],
  ["M9", 331.166, 82.170],
  ["M9", 335.166, 82.170],
  ["M9", 339.166, 82.170],
  ["M9", 343.166, 82.170],
  ["M9", 331.166, 132.170],
  ["M9", 335.166, 132.170],
  ["M9", 339.166, 132.170],
  ["M9", 343.166, 132.170],
  ["M9", 331.166, 182.170],
  ["M9", 335.166, 182.170],
  ["M9", 339.166, 182.170],
  ["M9", 343.166, 182.170],
  ["M9", 331.166, 232.170],
  ["M9", 335.166, 232.170],
  ["M9", 339.166, 232.170],
  ["M9", 343.166, 232.170],
  ["M9", 331.166, 282.170],
  ["M9", 335.166, 282.170],
  ["M9", 339.166, 282.170],
  ["M9", 343.166, 282.170],
  ["M9", 331.166, 332.170],
  ["M9", 335.166, 332.170],
  ["M9", 339.166, 332.170],
  ["M9", 343.166, 332.170],
  ["M9", 331.166, 382.170],
  ["M9", 335.166, 382.170],
  ["M9", 339.166, 382.170],
  ["M9", 343.166, 382.170],
  ["M9", 331.166, 432.170],
  ["M9", 335.166, 432.170],
  ["M9", 339.166, 432.170],
  ["M9", 343.166, 432.170],
  ["M9", 331.166, 482.170],
  ["M9", 335.166, 482.170],
  ["M9", 339.166, 482.170],
  ["M9", 343.166, 482.170],
  ["M9", 331.166, 532.170],
  ["M9", 335.166, 532.170],
  ["M9", 339.166, 532.170],
  ["M9", 343.166, 532.170],
  ["M9", 331.166, 582.170],
  ["M9", 335.166, 582.170],
  ["M9", 339.166, 582.170],
  ["M9", 343.166, 582.170],
  ["M9", 331.166, 632.170],
  ["M9", 335.166, 632.170],
  ["M9", 339.166, 632.170],
  ["M9", 343.166, 632.170],
  ["M9", 331.166, 682.170],
  ["M9", 335.166, 682.170],
  ["M9", 339.166, 682.170],
  ["M9", 343.166, 682.170],
  ["M9", 331.166, 732.170],
  ["M9", 335.166, 732.170],
  ["M9", 339.166, 732.170],
  ["M9", 343.166, 732.170],
  ["M9", 331.166, 782.170],
  ["M9", 335.166, 782.170],
  ["M9", 339.166, 782.170],
  ["M9", 343.166, 782.170],
  ["M9", 331.166, 832.170],
  ["M9", 335.166, 832.170],
  ["M9", 339.166, 832.170],
  ["M9", 343.166, 832.170],
  ["M9", 331.166, 882.170],
  ["M9", 335.166, 882.170],
  ["M9", 339.166, 882.170],
  ["M9", 343.166, 882.170],
  ["M9", 331.166, 932.170],
  ["M9", 335.166, 932.170],
  ["M9", 339.166, 932.170],
  ["M9", 343.166, 932.170],
  ["M9", 331.166, 982.170],
  ["M9", 335.166, 982.170],
  ["M9", 339.166, 982.170],
  ["M9", 343.166, 982.170],
  ["M9", 331.166, 1032.170],
  ["M9", 335.166, 1032.170],
  ["M9", 339.166, 1032.170],
  ["M9", 343.166, 1032.170],
]
sources.VSS = [
  ["M9", 81.166, 32.170],
  ["M9", 85.166, 32.170],
  ["M9", 89.166, 32.170],
  ["M9", 93.166, 32.170],
  ["M9", 81.166, 82.170],
  ["M9", 85.166, 82.170],
  ["M9", 89.166, 82.170],
  ["M9", 93.166, 82.170],
  ["M9", 81.166, 132.170],
  ["M9", 85.166, 132.170],
  ["M9", 89.166, 132.170],
  ["M9", 93.166, 132.170],
  ["M9", 81.166, 182.170],
  ["M9", 85.166, 182.170],
  ["M9", 89.166, 182.170],
  ["M9", 93.166, 182.170],
  ["M9", 81.166, 232.170],
  ["M9", 85.166, 232.170],
  ["M9", 89.166, 232.170],
  ["M9", 93.166, 232.170],
  ["M9", 81.166, 282.170],
  ["M9", 85.166, 282.170],
  ["M9", 89.166, 282.170],
  ["M9", 93.166, 282.170],
  ["M9", 81.166, 332.170],
  ["M9", 85.166, 332.170],
  ["M9", 89.166, 332.170],
  ["M9", 93.166, 332.170],
  ["M9", 81.166, 382.170],
  ["M9", 85.166, 382.170],
  ["M9", 89.166, 382.170],
  ["M9", 93.166, 382.170],
  ["M9", 81.166, 432.170],
  ["M9", 85.166, 432.170],
  ["M9", 89.166, 432.170],
  ["M9", 93.166, 432.170],
  ["M9", 81.166, 482.170],
  ["M9", 85.166, 482.170],
  ["M9", 89.166, 482.170],
  ["M9", 93.166, 482.170],
  ["M9", 81.166, 532.170],
  ["M9", 85.166, 532.170],
  ["M9", 89.166, 532.170],
  ["M9", 93.166, 532.170],
  ["M9", 81.166, 582.170],
  ["M9", 85.166, 582.170],
  ["M9", 89.166, 582.170],
  ["M9", 93.166, 582.170],
  ["M9", 81.166, 632.170],
  ["M9", 85.166, 632.170],
  ["M9", 89.166, 632.170],
  ["M9", 93.166, 632.170],
  ["M9", 81.166, 682.170],
  ["M9", 85.166, 682.170],
  ["M9", 89.166, 682.170],
  ["M9", 93.166, 682.170],
  ["M9", 81.166, 732.170],
  ["M9", 85.166, 732.170],
  ["M9", 89.166, 732.170],
  ["M9", 93.166, 732.170],
  ["M9", 81.166, 782.170],
  ["M9", 85.166, 782.170],
  ["M9", 89.166, 782.170],
  ["M9", 93.166, 782.170],
  ["M9", 81.166, 832.170],
  ["M9", 85.166, 832.170],
  ["M9", 89.166, 832.170],
  ["M9", 93.166, 832.170],
  ["M9", 81.166, 882.170],
  ["M9", 85.166, 882.170],
  ["M9", 89.166, 882.170],
  ["M9", 93.166, 882.170],
  ["M9", 81.166, 932.170],
  ["M9", 85.166, 932.170],
  ["M9", 89.166, 932.170],
  ["M9", 93.166, 932.170],
  ["M9", 81.166, 982.170],
  ["M9", 85.166, 982.170],
  ["M9", 89.166, 982.170],
  ["M9", 93.166, 982.170],
  ["M9", 81.166, 1032.170],
  ["M9", 85.166, 1032.170],
  ["M9", 89.166, 1032.170],
  ["M9", 93.166, 1032.170],
  ["M9", 181.166, 32.170],
  ["M9", 185.166, 32.170],
  ["M9", 189.166, 32.170],
  ["M9", 193.166, 32.170],
  ["M9", 181.166, 82.170],
  ["M9", 185.166, 82.170],
  ["M9", 189.166, 82.170],
  ["M9", 193.166, 82.170],
  ["M9", 181.166, 132.170],
  ["M9", 185.166, 132.170],
  ["M9", 189.166, 132.170],
  ["M9", 193.166, 132.170],
  ["M9", 181.166, 182.170],
  ["M9", 185.166, 182.170],
  ["M9", 189.166, 182.170],
  ["M9", 193.166, 182.170],
  ["M9", 181.166, 232.170],
  ["M9", 185.166, 232.170],
  ["M9", 189.166, 232.170],
  ["M9", 193.166, 232.170],
  ["M9", 181.166, 282.170],
  ["M9", 185.166, 282.170],
  ["M9", 189.166, 282.170],
  ["M9", 193.166, 282.170],
  ["M9", 181.166, 332.170],
  ["M9", 185.166, 332.170],
  ["M9", 189.166, 332.170],
  ["M9", 193.166, 332.170],
  ["M9", 181.166, 382.170],
  ["M9", 185.166, 382.170],
  ["M9", 189.166, 382.170],
  ["M9", 193.166, 382.170],
  ["M9", 181.166, 432.170],
  ["M9", 185.166, 432.170],
  ["M9", 189.166, 432.170],
  ["M9", 193.166, 432.170],
  ["M9", 181.166, 482.170],
  ["M9", 185.166, 482.170],
  ["M9", 189.166, 482.170],
  ["M9", 193.166, 482.170],
  ["M9", 181.166, 532.170],
  ["M9", 185.166, 532.170],
  ["M9", 189.166, 532.170],
  ["M9", 193.166, 532.170],
  ["M9", 181.166, 582.170],
  ["M9", 185.166, 582.170],
  ["M9", 189.166, 582.170],
  ["M9", 193.166, 582.170],
  ["M9", 181.166, 632.170],
  ["M9", 185.166, 632.170],
  ["M9", 189.166, 632.170],
  ["M9", 193.166, 632.170],
  ["M9", 181.166, 682.170],
  ["M9", 185.166, 682.170],
  ["M9", 189.166, 682.170],
  ["M9", 193.166, 682.170],
  ["M9", 181.166, 732.170],
  ["M9", 185.166, 732.170],
  ["M9", 189.166, 732.170],
  ["M9", 193.166, 732.170],
  ["M9", 181.166, 782.170],
  ["M9", 185.166, 782.170],
  ["M9", 189.166, 782.170],
  ["M9", 193.166, 782.170],
  ["M9", 181.166, 832.170],
  ["M9", 185.166, 832.170],
  ["M9", 189.166, 832.170],
  ["M9", 193.166, 832.170],
  ["M9", 181.166, 882.170],
  ["M9", 185.166, 882.170],
  ["M9", 189.166, 882.170],
  ["M9", 193.166, 882.170],
  ["M9", 181.166, 932.170],
  ["M9", 185.166, 932.170],
  ["M9", 189.166, 932.170],
  ["M9", 193.166, 932.170],
  ["M9", 181.166, 982.170],
  ["M9", 185.166, 982.170],
  ["M9", 189.166, 982.170],
  ["M9", 193.166, 982.170],
  ["M9", 181.166, 1032.170],
  ["M9", 185.166, 1032.170],
  ["M9", 189.166, 1032.170],
  ["M9", 193.166, 1032.170],
  ["M9", 281.166, 32.170],
  ["M9", 285.166, 32.170],
  ["M9", 289.166, 32.170],
  ["M9", 293.166, 32.170],
  ["M9", 281.166, 82.170],
  ["M9", 285.166, 82.170],
  ["M9", 289.166, 82.170],
  ["M9", 293.166, 82.170],
  ["M9", 281.166, 132.170],
  ["M9", 285.166, 132.170],
  ["M9", 289.166, 132.170],
  ["M9", 293.166, 132.170],
  ["M9", 281.166, 182.170],
  ["M9", 285.166, 182.170],
  ["M9", 289.166, 182.170],
  ["M9", 293.166, 182.170],
  ["M9", 281.166, 232.170],
  ["M9", 285.166, 232.170],
  ["M9", 289.166, 232.170],
  ["M9", 293.166, 232.170],
  ["M9", 281.166, 282.170],
  ["M9", 285.166, 282.170],
  ["M9", 289.166, 282.170],
  ["M9", 293.166, 282.170],
  ["M9", 281.166, 332.170],
  ["M9", 285.166, 332.170],
  ["M9", 289.166, 332.170],
  ["M9", 293.166, 332.170],
  ["M9", 281.166, 382.170],
  ["M9", 285.166, 382.170],
  ["M9", 289.166, 382.170],
  ["M9", 293.166, 382.170],
  ["M9", 281.166, 432.170],
  ["M9", 285.166, 432.170],
  ["M9", 289.166, 432.170],
  ["M9", 293.166, 432.170],
  ["M9", 281.166, 482.170],
  ["M9", 285.166, 482.170],
  ["M9", 289.166, 482.170],
  ["M9", 293.166, 482.170],
  ["M9", 281.166, 532.170],
  ["M9", 285.166, 532.170],
  ["M9", 289.166, 532.170],
  ["M9", 293.166, 532.170],
  ["M9", 281.166, 582.170],
  ["M9", 285.166, 582.170],
  ["M9", 289.166, 582.170],
  ["M9", 293.166, 582.170],
  ["M9", 281.166, 632.170],
  ["M9", 285.166, 632.170],
  ["M9", 289.166, 632.170],
  ["M9", 293.166, 632.170],
  ["M9", 281.166, 682.170],
  ["M9", 285.166, 682.170],
  ["M9", 289.166, 682.170],
  ["M9", 293.166, 682.170],
  ["M9", 281.166, 732.170],
  ["M9", 285.166, 732.170],
  ["M9", 289.166, 732.170],
  ["M9", 293.166, 732.170],
  ["M9", 281.166, 782.170],
  ["M9", 285.166, 782.170],
  ["M9", 289.166, 782.170],
  ["M9", 293.166, 782.170],
  ["M9", 281.166, 832.170],
  ["M9", 285.166, 832.170],
  ["M9", 289.166, 832.170],
  ["M9", 293.166, 832.170],
  ["M9", 281.166, 882.170],
  ["M9", 285.166, 882.170],
  ["M9", 289.166, 882.170],
  ["M9", 293.166, 882.170],
  ["M9", 281.166, 932.170],
  ["M9", 285.166, 932.170],
  ["M9", 289.166, 932.170],
  ["M9", 293.166, 932.170],
  ["M9", 281.166, 982.170],
  ["M9", 285.166, 982.170],
  ["M9", 289.166, 982.170],
  ["M9", 293.166, 982.170],
  ["M9", 281.166, 1032.170],
  ["M9", 285.166, 1032.170],
  ["M9", 289.166, 1032.170],
  ["M9", 293.166, 1032.170],
  ["M9", 381.166, 32.170],
  ["M9", 385.166, 32.170],
  ["M9", 389.166, 32.170],
  ["M9", 393.166, 32.170],
  ["M9", 381.166, 82.170],
  ["M9", 385.166, 82.170],
  ["M9", 389.166, 82.170],
  ["M9", 393.166, 82.170],
  ["M9", 381.166, 132.170],
  ["M9", 385.166, 132.170],
  ["M9", 389.166, 132.170],
  ["M9", 393.166, 132.170],
  ["M9", 381.166, 182.170],
  ["M9", 385.166, 182.170],
  ["M9", 389.166, 182.170],
  ["M9", 393.166, 182.170],
  ["M9", 381.166, 232.170],
  ["M9", 385.166, 232.170],
  ["M9", 389.166, 232.170],
  ["M9", 393.166, 232.170],
  ["M9", 381.166, 282.170],
  ["M9", 385.166, 282.170],
  ["M9", 389.166, 282.170],
  ["M9", 393.166, 282.170],
  ["M9", 381.166, 332.170],
  ["M9", 385.166, 332.170],
  ["M9", 389.166, 332.170],
  ["M9", 393.166, 332.170],
  ["M9", 381.166, 382.170],
  ["M9", 385.166, 382.170],
  ["M9", 389.166, 382.170],
  ["M9", 393.166, 382.170],
  ["M9", 381.166, 432.170],
  ["M9", 385.166, 432.170],
  ["M9", 389.166, 432.170],
  ["M9", 393.166, 432.170],
  ["M9", 381.166, 482.170],
  ["M9", 385.166, 482.170],
  ["M9", 389.166, 482.170],
  ["M9", 393.166, 482.170],
  ["M9", 381.166, 532.170],
  ["M9", 385.166, 532.170],
  ["M9", 389.166, 532.170],
  ["M9", 393.166, 532.170],
  ["M9", 381.166, 582.170],
  ["M9", 385.166, 582.170],
  ["M9", 389.166, 582.170],
  ["M9", 393.166, 582.170],
  ["M9", 381.166, 632.170],
  ["M9", 385.166, 632.170],
  ["M9", 389.166, 632.170],
  ["M9", 393.166, 632.170],
  ["M9", 381.166, 682.170],
  ["M9", 385.166, 682.170],
  ["M9", 389.166, 682.170],
  ["M9", 393.166, 682.170],
  ["M9", 381.166, 732.170],
  ["M9", 385.166, 732.170],
  ["M9", 389.166, 732.170],
  ["M9", 393.166, 732.170],
  ["M9", 381.166, 782.170],
  ["M9", 385.166, 782.170],
  ["M9", 389.166, 782.170],
  ["M9", 393.166, 782.170],
  ["M9", 381.166, 832.170],
  ["M9", 385.166, 832.170],
  ["M9", 389.166, 832.170],
  ["M9", 393.166, 832.170],
  ["M9", 381.166, 882.170],
  ["M9", 385.166, 882.170],
  ["M9", 389.166, 882.170],
  ["M9", 393.166, 882.170],
  ["M9", 381.166, 932.170],
  ["M9", 385.166, 932.170],
  ["M9", 389.166, 932.170],
  ["M9", 393.166, 932.170],
  ["M9", 381.166, 982.170],
  ["M9", 385.166, 982.170],
  ["M9", 389.166, 982.170],
  ["M9", 393.166, 982.170],
  ["M9", 381.166, 1032.170],
  ["M9", 385.166, 1032.170],
  ["M9", 389.166, 1032.170],
  ["M9", 393.166, 1032.170],
]
# End of bump feed points

# Mutants
# The slice is a hardened block with its own bench and its own mutant check at its level, where
# exhaustion, eviction and sweep states are reached in short runs. Keeping it whole here leaves
# the draw to the spine and the cluster top.
[[mutants.keep]]
module = "vbw_slice"
reason = "hardened block, mutated and tested by its own bench at the slice level"
