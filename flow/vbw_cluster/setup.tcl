# vbw_cluster settings by stage

# Libraries
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN*}
set macro_master vbw_slice

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set signal_layers M2-M6
set clock_layers M4-M6

# Scan
# Chains 0 to 31 are the slices' own, wired to the cluster ports in the RTL. The spine's core_clk flops form
# chains 32 to 35 and its fabric_clk flops chain 36.
set scan_swap {{^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} {SDFHx\1_ASAP7_75t_\2}}
set scan_enable scan_en
set spine_chains {32 core_clk 33 core_clk 34 core_clk 35 core_clk 36 fabric_clk}
set synchronizer_first_stage *first_stage*

# Placement
# The spine is mostly wire, so its cells spread along the links at a low density.
set place_density 0.5
set port_buffer BUFx4_ASAP7_75t_L

# Clock tree
# The trunk climbs the spine on M5. The slices' clock pins count with their own insertion delay, which their
# timing view gives, so the tree balances the slices' registers against the spine's.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_cell ICGx2_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_segment 140
set clock_wire_layer M5
set clock_skew 25
set clock_slew 50
# Clock gates further than this from their tree buffer get a buffer of their own.
set clock_load_reach 60
set clock_split_buffer BUFx6f_ASAP7_75t_SL

# Timing repair
set setup_margin 5
set hold_margin 4
# Every port path and every path between the spine and a slice crosses a clock tree of about 900 ps, whose
# 5% derates leave hold short by up to 90 ps at the quad and AXI4 inputs, so hold repair needs more buffers
# than its default cap.
set hold_buffer_percent 50

# Routing
set route_layers {M2 M6}
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
