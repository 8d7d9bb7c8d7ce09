# Flow settings by stage

# floorplan
set core_utilization 0.53
# outline fixed at RTL freeze: 757 rows, a 204.39 um core in a 208.71 um die
set core_rows 757
set core_margin 2.16
set window_channel 15.0
set window_pair_gap 12.0
set egress_edge_gap 15.0
# The egress gap is the macro halo rounded up to whole M4 tracks, on which the macros are placed.
set egress_gap 1.104
set north_strip 15.12
set macro_halo 1.08

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
# The floorplan places the corner and scan pins of the south edge one by one, a step apart within a
# run and a gap between runs. At 1 um and 2 um the router reaches each of them cleanly.
set south_pin_step 1.0
set south_pin_gap 2.0

# placement
set place_density 0.60

# clock tree
# Skew and slew bounds are the specification's, and a slew of 60 ps at the slow corner is about
# 45 ps at typical. A clock cell keeps 2 um from a macro's halo or a fence, and a trunk cell may
# move at most 1 um in legalization.
set clock_skew_bound 40
set clock_slew_bound 60
set clock_cell_clearance 2.0
set trunk_move_limit 1.0
# The trunks' nets run on M6 and M7, the widest and least resistive layers that the block routes
# on, for the long wire between each trunk's two inverters.
set trunk_layers {M6 M7}
# Each copy of a clock gate drives at most 12 registers within 24 um. The enable of a gate is
# captured at its clock pin, which the tree places one gate delay ahead of the registers below, so
# a light copy brings that pin closer to the registers that launch the enable. Wider groups got a
# tree buffer below the copy, which put its clock pin another 20 ps early.
set clock_gate_group_size 12
set clock_gate_group_span 24.0
# A copy behind an enable from another domain gets buffers of about 15 ps ahead of its clock pin
# until its worst enable pair is within 35 ps late at SS. With balance_enable_gates at 0 the copies
# get no such buffers, and the step only reports their enable skew.
set balance_enable_gates 1
set enable_skew_aim 35
set enable_delay_step 15
# Each forwarded clock pin is tuned toward the mean of its port registers at SS until it is within
# 5 ps, or until the next step (a level up the tree or a delay buffer) would take it further away.
set forward_offset_bound 5

# spare cells
# The spares are placed once the clock trees are built. Each cluster holds these gates and a
# flop, with every input on one tie cell. 80 clusters give 800 spares, about 1% of the placed cells. The kit has no mux, so AO22 with a spare inverter on
# its select serves as one. Drives are x1 outside the don't-use list, and x2 for the inverter,
# which an ECO often takes as a buffer. RVT keeps the spares' leakage low and out of the SLVT share.
set spare_clusters 80
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_cluster_cells {
    inv INVx2_ASAP7_75t_R 2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi21 AOI21x1_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    ao22 AO22x1_ASAP7_75t_R 1
}
set spare_tiles 8
set spare_clearance 1.0
set spare_flop_cell DFFHQNx1_ASAP7_75t_R

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# scan
set scan_chains 16

# setup repair
# The margins only keep repair off zero slack, and were not taken from a measured optimism. Before
# routing the margin is twice the routed one, because slack still moves by tens of picoseconds from
# the placement estimate to global routing.
set setup_margin_placed 10
set setup_margin_routed 5

# hold repair
# At the fast corner HB4xp67 delays about 40 ps and BUFx2 about 15 ps on a short wire, for 1.4 times
# the area, but the kit's don't-use pattern for the weakest drives bars the delay cells. Every hold
# repair frees them around its own call, so that synthesis and setup repair never take them.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Hold margins on routed wires are the router's largest optimism against sign-off where a margin
# acts, plus 6 ps by which a block's hold reads worse in flat timing at its top, rounded up. The
# margins before routing were not derived, since the placement estimate was never compared with
# sign-off.
set hold_margin_func_placed 10
set hold_margin_func_routed 10
# At global route hold is repaired to half the routed margin, since the ECO repairs it again to the
# routed margin on extracted wires.
set hold_margin_func_global_route 5
set hold_margin_shift_placed 15
set hold_margin_shift_routed 10

# design-rule repair on the routed block
# The ECO's repair judges the nets that it changes on wires estimated from the global route, which
# read up to about 18% below the extracted slew: a scan_en net that it left within 320 ps at SS
# measured 377 ps once routed and extracted. It keeps this percentage of each slew and capacitance
# limit in hand.
set eco_rule_margin 20
