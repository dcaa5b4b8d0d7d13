include = "signoff/vbw_cluster.limits.toml"
design = "designs/vbw_cluster.json"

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

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the tester holds both reset pins high while the chains shift"

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_spine.u_ahb.request$*"]
reason = "four-phase request from the fabric side, synchronized on core_clk"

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
# 8 columns by 21 rows of bumps on a 50 um pitch, die 424.548 x 1064.340 um
sources.VDD = [
  ["M9", 31.274, 32.170],
  ["M9", 35.274, 32.170],
  ["M9", 39.274, 32.170],
  ["M9", 43.274, 32.170],
  ["M9", 31.274, 82.170],
  ["M9", 35.274, 82.170],
  ["M9", 39.274, 82.170],
  ["M9", 43.274, 82.170],
  ["M9", 31.274, 132.170],
  ["M9", 35.274, 132.170],
  ["M9", 39.274, 132.170],
  ["M9", 43.274, 132.170],
  ["M9", 31.274, 182.170],
  ["M9", 35.274, 182.170],
  ["M9", 39.274, 182.170],
  ["M9", 43.274, 182.170],
  ["M9", 31.274, 232.170],
  ["M9", 35.274, 232.170],
  ["M9", 39.274, 232.170],
  ["M9", 43.274, 232.170],
  ["M9", 31.274, 282.170],
  ["M9", 35.274, 282.170],
  ["M9", 39.274, 282.170],
  ["M9", 43.274, 282.170],
  ["M9", 31.274, 332.170],
  ["M9", 35.274, 332.170],
  ["M9", 39.274, 332.170],
  ["M9", 43.274, 332.170],
  ["M9", 31.274, 382.170],
  ["M9", 35.274, 382.170],
  ["M9", 39.274, 382.170],
  ["M9", 43.274, 382.170],
  ["M9", 31.274, 432.170],
  ["M9", 35.274, 432.170],
  ["M9", 39.274, 432.170],
  ["M9", 43.274, 432.170],
  ["M9", 31.274, 482.170],
  ["M9", 35.274, 482.170],
  ["M9", 39.274, 482.170],
  ["M9", 43.274, 482.170],
  ["M9", 31.274, 532.170],
  ["M9", 35.274, 532.170],
  ["M9", 39.274, 532.170],
  ["M9", 43.274, 532.170],
  ["M9", 31.274, 582.170],
  ["M9", 35.274, 582.170],
  ["M9", 39.274, 582.170],
  ["M9", 43.274, 582.170],
  ["M9", 31.274, 632.170],
  ["M9", 35.274, 632.170],
  ["M9", 39.274, 632.170],
  ["M9", 43.274, 632.170],
  ["M9", 31.274, 682.170],
  ["M9", 35.274, 682.170],
  ["M9", 39.274, 682.170],
  ["M9", 43.274, 682.170],
  ["M9", 31.274, 732.170],
  ["M9", 35.274, 732.170],
  ["M9", 39.274, 732.170],
  ["M9", 43.274, 732.170],
  ["M9", 31.274, 782.170],
  ["M9", 35.274, 782.170],
  ["M9", 39.274, 782.170],
  ["M9", 43.274, 782.170],
  ["M9", 31.274, 832.170],
  ["M9", 35.274, 832.170],
  ["M9", 39.274, 832.170],
  ["M9", 43.274, 832.170],
  ["M9", 31.274, 882.170],
  ["M9", 35.274, 882.170],
  ["M9", 39.274, 882.170],
  ["M9", 43.274, 882.170],
  ["M9", 31.274, 932.170],
  ["M9", 35.274, 932.170],
  ["M9", 39.274, 932.170],
  ["M9", 43.274, 932.170],
  ["M9", 31.274, 982.170],
  ["M9", 35.274, 982.170],
  ["M9", 39.274, 982.170],
  ["M9", 43.274, 982.170],
  ["M9", 31.274, 1032.170],
  ["M9", 35.274, 1032.170],
  ["M9", 39.274, 1032.170],
  ["M9", 43.274, 1032.170],
  ["M9", 131.274, 32.170],
  ["M9", 135.274, 32.170],
  ["M9", 139.274, 32.170],
  ["M9", 143.274, 32.170],
  ["M9", 131.274, 82.170],
  ["M9", 135.274, 82.170],
  ["M9", 139.274, 82.170],
  ["M9", 143.274, 82.170],
  ["M9", 131.274, 132.170],
  ["M9", 135.274, 132.170],
  ["M9", 139.274, 132.170],
  ["M9", 143.274, 132.170],
  ["M9", 131.274, 182.170],
  ["M9", 135.274, 182.170],
  ["M9", 139.274, 182.170],
  ["M9", 143.274, 182.170],
  ["M9", 131.274, 232.170],
  ["M9", 135.274, 232.170],
  ["M9", 139.274, 232.170],
  ["M9", 143.274, 232.170],
  ["M9", 131.274, 282.170],
  ["M9", 135.274, 282.170],
  ["M9", 139.274, 282.170],
  ["M9", 143.274, 282.170],
  ["M9", 131.274, 332.170],
  ["M9", 135.274, 332.170],
  ["M9", 139.274, 332.170],
  ["M9", 143.274, 332.170],
  ["M9", 131.274, 382.170],
  ["M9", 135.274, 382.170],
  ["M9", 139.274, 382.170],
  ["M9", 143.274, 382.170],
  ["M9", 131.274, 432.170],
  ["M9", 135.274, 432.170],
  ["M9", 139.274, 432.170],
  ["M9", 143.274, 432.170],
  ["M9", 131.274, 482.170],
  ["M9", 135.274, 482.170],
  ["M9", 139.274, 482.170],
  ["M9", 143.274, 482.170],
  ["M9", 131.274, 532.170],
  ["M9", 135.274, 532.170],
  ["M9", 139.274, 532.170],
  ["M9", 143.274, 532.170],
  ["M9", 131.274, 582.170],
  ["M9", 135.274, 582.170],
  ["M9", 139.274, 582.170],
  ["M9", 143.274, 582.170],
  ["M9", 131.274, 632.170],
  ["M9", 135.274, 632.170],
  ["M9", 139.274, 632.170],
  ["M9", 143.274, 632.170],
  ["M9", 131.274, 682.170],
  ["M9", 135.274, 682.170],
  ["M9", 139.274, 682.170],
  ["M9", 143.274, 682.170],
  ["M9", 131.274, 732.170],
  ["M9", 135.274, 732.170],
  ["M9", 139.274, 732.170],
  ["M9", 143.274, 732.170],
  ["M9", 131.274, 782.170],
  ["M9", 135.274, 782.170],
  ["M9", 139.274, 782.170],
  ["M9", 143.274, 782.170],
  ["M9", 131.274, 832.170],
  ["M9", 135.274, 832.170],
  ["M9", 139.274, 832.170],
  ["M9", 143.274, 832.170],
  ["M9", 131.274, 882.170],
  ["M9", 135.274, 882.170],
  ["M9", 139.274, 882.170],
  ["M9", 143.274, 882.170],
  ["M9", 131.274, 932.170],
  ["M9", 135.274, 932.170],
  ["M9", 139.274, 932.170],
  ["M9", 143.274, 932.170],
  ["M9", 131.274, 982.170],
  ["M9", 135.274, 982.170],
  ["M9", 139.274, 982.170],
  ["M9", 143.274, 982.170],
  ["M9", 131.274, 1032.170],
  ["M9", 135.274, 1032.170],
  ["M9", 139.274, 1032.170],
  ["M9", 143.274, 1032.170],
  ["M9", 231.274, 32.170],
  ["M9", 235.274, 32.170],
  ["M9", 239.274, 32.170],
  ["M9", 243.274, 32.170],
  ["M9", 231.274, 82.170],
  ["M9", 235.274, 82.170],
  ["M9", 239.274, 82.170],
  ["M9", 243.274, 82.170],
  ["M9", 231.274, 132.170],
  ["M9", 235.274, 132.170],
  ["M9", 239.274, 132.170],
  ["M9", 243.274, 132.170],
  ["M9", 231.274, 182.170],
  ["M9", 235.274, 182.170],
  ["M9", 239.274, 182.170],
  ["M9", 243.274, 182.170],
  ["M9", 231.274, 232.170],
  ["M9", 235.274, 232.170],
  ["M9", 239.274, 232.170],
  ["M9", 243.274, 232.170],
  ["M9", 231.274, 282.170],
  ["M9", 235.274, 282.170],
  ["M9", 239.274, 282.170],
  ["M9", 243.274, 282.170],
  ["M9", 231.274, 332.170],
  ["M9", 235.274, 332.170],
  ["M9", 239.274, 332.170],
  ["M9", 243.274, 332.170],
  ["M9", 231.274, 382.170],
  ["M9", 235.274, 382.170],
  ["M9", 239.274, 382.170],
  ["M9", 243.274, 382.170],
  ["M9", 231.274, 432.170],
  ["M9", 235.274, 432.170],
  ["M9", 239.274, 432.170],
  ["M9", 243.274, 432.170],
  ["M9", 231.274, 482.170],
  ["M9", 235.274, 482.170],
  ["M9", 239.274, 482.170],
  ["M9", 243.274, 482.170],
  ["M9", 231.274, 532.170],
  ["M9", 235.274, 532.170],
  ["M9", 239.274, 532.170],
  ["M9", 243.274, 532.170],
  ["M9", 231.274, 582.170],
  ["M9", 235.274, 582.170],
  ["M9", 239.274, 582.170],
  ["M9", 243.274, 582.170],
  ["M9", 231.274, 632.170],
  ["M9", 235.274, 632.170],
  ["M9", 239.274, 632.170],
  ["M9", 243.274, 632.170],
  ["M9", 231.274, 682.170],
  ["M9", 235.274, 682.170],
  ["M9", 239.274, 682.170],
  ["M9", 243.274, 682.170],
  ["M9", 231.274, 732.170],
  ["M9", 235.274, 732.170],
  ["M9", 239.274, 732.170],
  ["M9", 243.274, 732.170],
  ["M9", 231.274, 782.170],
  ["M9", 235.274, 782.170],
  ["M9", 239.274, 782.170],
  ["M9", 243.274, 782.170],
  ["M9", 231.274, 832.170],
  ["M9", 235.274, 832.170],
  ["M9", 239.274, 832.170],
  ["M9", 243.274, 832.170],
  ["M9", 231.274, 882.170],
  ["M9", 235.274, 882.170],
  ["M9", 239.274, 882.170],
  ["M9", 243.274, 882.170],
  ["M9", 231.274, 932.170],
  ["M9", 235.274, 932.170],
  ["M9", 239.274, 932.170],
  ["M9", 243.274, 932.170],
  ["M9", 231.274, 982.170],
  ["M9", 235.274, 982.170],
  ["M9", 239.274, 982.170],
  ["M9", 243.274, 982.170],
  ["M9", 231.274, 1032.170],
  ["M9", 235.274, 1032.170],
  ["M9", 239.274, 1032.170],
  ["M9", 243.274, 1032.170],
  ["M9", 331.274, 32.170],
  ["M9", 335.274, 32.170],
  ["M9", 339.274, 32.170],
  ["M9", 343.274, 32.170],
  ["M9", 331.274, 82.170],
  ["M9", 335.274, 82.170],
  ["M9", 339.274, 82.170],
  ["M9", 343.274, 82.170],
  ["M9", 331.274, 132.170],
  ["M9", 335.274, 132.170],
  ["M9", 339.274, 132.170],
  ["M9", 343.274, 132.170],
  ["M9", 331.274, 182.170],
  ["M9", 335.274, 182.170],
  ["M9", 339.274, 182.170],
  ["M9", 343.274, 182.170],
  ["M9", 331.274, 232.170],
  ["M9", 335.274, 232.170],
  ["M9", 339.274, 232.170],
  ["M9", 343.274, 232.170],
  ["M9", 331.274, 282.170],
  ["M9", 335.274, 282.170],
  ["M9", 339.274, 282.170],
  ["M9", 343.274, 282.170],
  ["M9", 331.274, 332.170],
  ["M9", 335.274, 332.170],
  ["M9", 339.274, 332.170],
  ["M9", 343.274, 332.170],
  ["M9", 331.274, 382.170],
  ["M9", 335.274, 382.170],
  ["M9", 339.274, 382.170],
  ["M9", 343.274, 382.170],
  ["M9", 331.274, 432.170],
  ["M9", 335.274, 432.170],
  ["M9", 339.274, 432.170],
  ["M9", 343.274, 432.170],
  ["M9", 331.274, 482.170],
  ["M9", 335.274, 482.170],
  ["M9", 339.274, 482.170],
  ["M9", 343.274, 482.170],
  ["M9", 331.274, 532.170],
  ["M9", 335.274, 532.170],
  ["M9", 339.274, 532.170],
  ["M9", 343.274, 532.170],
  ["M9", 331.274, 582.170],
  ["M9", 335.274, 582.170],
  ["M9", 339.274, 582.170],
  ["M9", 343.274, 582.170],
  ["M9", 331.274, 632.170],
  ["M9", 335.274, 632.170],
  ["M9", 339.274, 632.170],
  ["M9", 343.274, 632.170],
  ["M9", 331.274, 682.170],
  ["M9", 335.274, 682.170],
  ["M9", 339.274, 682.170],
  ["M9", 343.274, 682.170],
  ["M9", 331.274, 732.170],
  ["M9", 335.274, 732.170],
  ["M9", 339.274, 732.170],
  ["M9", 343.274, 732.170],
  ["M9", 331.274, 782.170],
  ["M9", 335.274, 782.170],
  ["M9", 339.274, 782.170],
  ["M9", 343.274, 782.170],
  ["M9", 331.274, 832.170],
  ["M9", 335.274, 832.170],
  ["M9", 339.274, 832.170],
  ["M9", 343.274, 832.170],
  ["M9", 331.274, 882.170],
  ["M9", 335.274, 882.170],
  ["M9", 339.274, 882.170],
  ["M9", 343.274, 882.170],
  ["M9", 331.274, 932.170],
  ["M9", 335.274, 932.170],
  ["M9", 339.274, 932.170],
  ["M9", 343.274, 932.170],
  ["M9", 331.274, 982.170],
  ["M9", 335.274, 982.170],
  ["M9", 339.274, 982.170],
  ["M9", 343.274, 982.170],
  ["M9", 331.274, 1032.170],
  ["M9", 335.274, 1032.170],
  ["M9", 339.274, 1032.170],
  ["M9", 343.274, 1032.170],
]
sources.VSS = [
  ["M9", 81.274, 32.170],
  ["M9", 85.274, 32.170],
  ["M9", 89.274, 32.170],
  ["M9", 93.274, 32.170],
  ["M9", 81.274, 82.170],
  ["M9", 85.274, 82.170],
  ["M9", 89.274, 82.170],
  ["M9", 93.274, 82.170],
  ["M9", 81.274, 132.170],
  ["M9", 85.274, 132.170],
  ["M9", 89.274, 132.170],
  ["M9", 93.274, 132.170],
  ["M9", 81.274, 182.170],
  ["M9", 85.274, 182.170],
  ["M9", 89.274, 182.170],
  ["M9", 93.274, 182.170],
  ["M9", 81.274, 232.170],
  ["M9", 85.274, 232.170],
  ["M9", 89.274, 232.170],
  ["M9", 93.274, 232.170],
  ["M9", 81.274, 282.170],
  ["M9", 85.274, 282.170],
  ["M9", 89.274, 282.170],
  ["M9", 93.274, 282.170],
  ["M9", 81.274, 332.170],
  ["M9", 85.274, 332.170],
  ["M9", 89.274, 332.170],
  ["M9", 93.274, 332.170],
  ["M9", 81.274, 382.170],
  ["M9", 85.274, 382.170],
  ["M9", 89.274, 382.170],
  ["M9", 93.274, 382.170],
  ["M9", 81.274, 432.170],
  ["M9", 85.274, 432.170],
  ["M9", 89.274, 432.170],
  ["M9", 93.274, 432.170],
  ["M9", 81.274, 482.170],
  ["M9", 85.274, 482.170],
  ["M9", 89.274, 482.170],
  ["M9", 93.274, 482.170],
  ["M9", 81.274, 532.170],
  ["M9", 85.274, 532.170],
  ["M9", 89.274, 532.170],
  ["M9", 93.274, 532.170],
  ["M9", 81.274, 582.170],
  ["M9", 85.274, 582.170],
  ["M9", 89.274, 582.170],
  ["M9", 93.274, 582.170],
  ["M9", 81.274, 632.170],
  ["M9", 85.274, 632.170],
  ["M9", 89.274, 632.170],
  ["M9", 93.274, 632.170],
  ["M9", 81.274, 682.170],
  ["M9", 85.274, 682.170],
  ["M9", 89.274, 682.170],
  ["M9", 93.274, 682.170],
  ["M9", 81.274, 732.170],
  ["M9", 85.274, 732.170],
  ["M9", 89.274, 732.170],
  ["M9", 93.274, 732.170],
  ["M9", 81.274, 782.170],
  ["M9", 85.274, 782.170],
  ["M9", 89.274, 782.170],
  ["M9", 93.274, 782.170],
  ["M9", 81.274, 832.170],
  ["M9", 85.274, 832.170],
  ["M9", 89.274, 832.170],
  ["M9", 93.274, 832.170],
  ["M9", 81.274, 882.170],
  ["M9", 85.274, 882.170],
  ["M9", 89.274, 882.170],
  ["M9", 93.274, 882.170],
  ["M9", 81.274, 932.170],
  ["M9", 85.274, 932.170],
  ["M9", 89.274, 932.170],
  ["M9", 93.274, 932.170],
  ["M9", 81.274, 982.170],
  ["M9", 85.274, 982.170],
  ["M9", 89.274, 982.170],
  ["M9", 93.274, 982.170],
  ["M9", 81.274, 1032.170],
  ["M9", 85.274, 1032.170],
  ["M9", 89.274, 1032.170],
  ["M9", 93.274, 1032.170],
  ["M9", 181.274, 32.170],
  ["M9", 185.274, 32.170],
  ["M9", 189.274, 32.170],
  ["M9", 193.274, 32.170],
  ["M9", 181.274, 82.170],
  ["M9", 185.274, 82.170],
  ["M9", 189.274, 82.170],
  ["M9", 193.274, 82.170],
  ["M9", 181.274, 132.170],
  ["M9", 185.274, 132.170],
  ["M9", 189.274, 132.170],
  ["M9", 193.274, 132.170],
  ["M9", 181.274, 182.170],
  ["M9", 185.274, 182.170],
  ["M9", 189.274, 182.170],
  ["M9", 193.274, 182.170],
  ["M9", 181.274, 232.170],
  ["M9", 185.274, 232.170],
  ["M9", 189.274, 232.170],
  ["M9", 193.274, 232.170],
  ["M9", 181.274, 282.170],
  ["M9", 185.274, 282.170],
  ["M9", 189.274, 282.170],
  ["M9", 193.274, 282.170],
  ["M9", 181.274, 332.170],
  ["M9", 185.274, 332.170],
  ["M9", 189.274, 332.170],
  ["M9", 193.274, 332.170],
  ["M9", 181.274, 382.170],
  ["M9", 185.274, 382.170],
  ["M9", 189.274, 382.170],
  ["M9", 193.274, 382.170],
  ["M9", 181.274, 432.170],
  ["M9", 185.274, 432.170],
  ["M9", 189.274, 432.170],
  ["M9", 193.274, 432.170],
  ["M9", 181.274, 482.170],
  ["M9", 185.274, 482.170],
  ["M9", 189.274, 482.170],
  ["M9", 193.274, 482.170],
  ["M9", 181.274, 532.170],
  ["M9", 185.274, 532.170],
  ["M9", 189.274, 532.170],
  ["M9", 193.274, 532.170],
  ["M9", 181.274, 582.170],
  ["M9", 185.274, 582.170],
  ["M9", 189.274, 582.170],
  ["M9", 193.274, 582.170],
  ["M9", 181.274, 632.170],
  ["M9", 185.274, 632.170],
  ["M9", 189.274, 632.170],
  ["M9", 193.274, 632.170],
  ["M9", 181.274, 682.170],
  ["M9", 185.274, 682.170],
  ["M9", 189.274, 682.170],
  ["M9", 193.274, 682.170],
  ["M9", 181.274, 732.170],
  ["M9", 185.274, 732.170],
  ["M9", 189.274, 732.170],
  ["M9", 193.274, 732.170],
  ["M9", 181.274, 782.170],
  ["M9", 185.274, 782.170],
  ["M9", 189.274, 782.170],
  ["M9", 193.274, 782.170],
  ["M9", 181.274, 832.170],
  ["M9", 185.274, 832.170],
  ["M9", 189.274, 832.170],
  ["M9", 193.274, 832.170],
  ["M9", 181.274, 882.170],
  ["M9", 185.274, 882.170],
  ["M9", 189.274, 882.170],
  ["M9", 193.274, 882.170],
  ["M9", 181.274, 932.170],
  ["M9", 185.274, 932.170],
  ["M9", 189.274, 932.170],
  ["M9", 193.274, 932.170],
  ["M9", 181.274, 982.170],
  ["M9", 185.274, 982.170],
  ["M9", 189.274, 982.170],
  ["M9", 193.274, 982.170],
  ["M9", 181.274, 1032.170],
  ["M9", 185.274, 1032.170],
  ["M9", 189.274, 1032.170],
  ["M9", 193.274, 1032.170],
  ["M9", 281.274, 32.170],
  ["M9", 285.274, 32.170],
  ["M9", 289.274, 32.170],
  ["M9", 293.274, 32.170],
  ["M9", 281.274, 82.170],
  ["M9", 285.274, 82.170],
  ["M9", 289.274, 82.170],
  ["M9", 293.274, 82.170],
  ["M9", 281.274, 132.170],
  ["M9", 285.274, 132.170],
  ["M9", 289.274, 132.170],
  ["M9", 293.274, 132.170],
  ["M9", 281.274, 182.170],
  ["M9", 285.274, 182.170],
  ["M9", 289.274, 182.170],
  ["M9", 293.274, 182.170],
  ["M9", 281.274, 232.170],
  ["M9", 285.274, 232.170],
  ["M9", 289.274, 232.170],
  ["M9", 293.274, 232.170],
  ["M9", 281.274, 282.170],
  ["M9", 285.274, 282.170],
  ["M9", 289.274, 282.170],
  ["M9", 293.274, 282.170],
  ["M9", 281.274, 332.170],
  ["M9", 285.274, 332.170],
  ["M9", 289.274, 332.170],
  ["M9", 293.274, 332.170],
  ["M9", 281.274, 382.170],
  ["M9", 285.274, 382.170],
  ["M9", 289.274, 382.170],
  ["M9", 293.274, 382.170],
  ["M9", 281.274, 432.170],
  ["M9", 285.274, 432.170],
  ["M9", 289.274, 432.170],
  ["M9", 293.274, 432.170],
  ["M9", 281.274, 482.170],
  ["M9", 285.274, 482.170],
  ["M9", 289.274, 482.170],
  ["M9", 293.274, 482.170],
  ["M9", 281.274, 532.170],
  ["M9", 285.274, 532.170],
  ["M9", 289.274, 532.170],
  ["M9", 293.274, 532.170],
  ["M9", 281.274, 582.170],
  ["M9", 285.274, 582.170],
  ["M9", 289.274, 582.170],
  ["M9", 293.274, 582.170],
  ["M9", 281.274, 632.170],
  ["M9", 285.274, 632.170],
  ["M9", 289.274, 632.170],
  ["M9", 293.274, 632.170],
  ["M9", 281.274, 682.170],
  ["M9", 285.274, 682.170],
  ["M9", 289.274, 682.170],
  ["M9", 293.274, 682.170],
  ["M9", 281.274, 732.170],
  ["M9", 285.274, 732.170],
  ["M9", 289.274, 732.170],
  ["M9", 293.274, 732.170],
  ["M9", 281.274, 782.170],
  ["M9", 285.274, 782.170],
  ["M9", 289.274, 782.170],
  ["M9", 293.274, 782.170],
  ["M9", 281.274, 832.170],
  ["M9", 285.274, 832.170],
  ["M9", 289.274, 832.170],
  ["M9", 293.274, 832.170],
  ["M9", 281.274, 882.170],
  ["M9", 285.274, 882.170],
  ["M9", 289.274, 882.170],
  ["M9", 293.274, 882.170],
  ["M9", 281.274, 932.170],
  ["M9", 285.274, 932.170],
  ["M9", 289.274, 932.170],
  ["M9", 293.274, 932.170],
  ["M9", 281.274, 982.170],
  ["M9", 285.274, 982.170],
  ["M9", 289.274, 982.170],
  ["M9", 293.274, 982.170],
  ["M9", 281.274, 1032.170],
  ["M9", 285.274, 1032.170],
  ["M9", 289.274, 1032.170],
  ["M9", 293.274, 1032.170],
  ["M9", 381.274, 32.170],
  ["M9", 385.274, 32.170],
  ["M9", 389.274, 32.170],
  ["M9", 393.274, 32.170],
  ["M9", 381.274, 82.170],
  ["M9", 385.274, 82.170],
  ["M9", 389.274, 82.170],
  ["M9", 393.274, 82.170],
  ["M9", 381.274, 132.170],
  ["M9", 385.274, 132.170],
  ["M9", 389.274, 132.170],
  ["M9", 393.274, 132.170],
  ["M9", 381.274, 182.170],
  ["M9", 385.274, 182.170],
  ["M9", 389.274, 182.170],
  ["M9", 393.274, 182.170],
  ["M9", 381.274, 232.170],
  ["M9", 385.274, 232.170],
  ["M9", 389.274, 232.170],
  ["M9", 393.274, 232.170],
  ["M9", 381.274, 282.170],
  ["M9", 385.274, 282.170],
  ["M9", 389.274, 282.170],
  ["M9", 393.274, 282.170],
  ["M9", 381.274, 332.170],
  ["M9", 385.274, 332.170],
  ["M9", 389.274, 332.170],
  ["M9", 393.274, 332.170],
  ["M9", 381.274, 382.170],
  ["M9", 385.274, 382.170],
  ["M9", 389.274, 382.170],
  ["M9", 393.274, 382.170],
  ["M9", 381.274, 432.170],
  ["M9", 385.274, 432.170],
  ["M9", 389.274, 432.170],
  ["M9", 393.274, 432.170],
  ["M9", 381.274, 482.170],
  ["M9", 385.274, 482.170],
  ["M9", 389.274, 482.170],
  ["M9", 393.274, 482.170],
  ["M9", 381.274, 532.170],
  ["M9", 385.274, 532.170],
  ["M9", 389.274, 532.170],
  ["M9", 393.274, 532.170],
  ["M9", 381.274, 582.170],
  ["M9", 385.274, 582.170],
  ["M9", 389.274, 582.170],
  ["M9", 393.274, 582.170],
  ["M9", 381.274, 632.170],
  ["M9", 385.274, 632.170],
  ["M9", 389.274, 632.170],
  ["M9", 393.274, 632.170],
  ["M9", 381.274, 682.170],
  ["M9", 385.274, 682.170],
  ["M9", 389.274, 682.170],
  ["M9", 393.274, 682.170],
  ["M9", 381.274, 732.170],
  ["M9", 385.274, 732.170],
  ["M9", 389.274, 732.170],
  ["M9", 393.274, 732.170],
  ["M9", 381.274, 782.170],
  ["M9", 385.274, 782.170],
  ["M9", 389.274, 782.170],
  ["M9", 393.274, 782.170],
  ["M9", 381.274, 832.170],
  ["M9", 385.274, 832.170],
  ["M9", 389.274, 832.170],
  ["M9", 393.274, 832.170],
  ["M9", 381.274, 882.170],
  ["M9", 385.274, 882.170],
  ["M9", 389.274, 882.170],
  ["M9", 393.274, 882.170],
  ["M9", 381.274, 932.170],
  ["M9", 385.274, 932.170],
  ["M9", 389.274, 932.170],
  ["M9", 393.274, 932.170],
  ["M9", 381.274, 982.170],
  ["M9", 385.274, 982.170],
  ["M9", 389.274, 982.170],
  ["M9", 393.274, 982.170],
  ["M9", 381.274, 1032.170],
  ["M9", 385.274, 1032.170],
  ["M9", 389.274, 1032.170],
  ["M9", 393.274, 1032.170],
]
# End of bump feed points

# Mutants
# The slice is a hardened block with its own bench and its own mutant check at its level, where
# exhaustion, eviction and sweep states are reached in short runs. Keeping it whole here leaves
# the draw to the spine and the cluster top.
[[mutants.keep]]
module = "vbw_slice"
reason = "hardened block, mutated and tested by its own bench at the slice level"
