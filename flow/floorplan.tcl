# Floorplan stage

source flow/setup.tcl
source flow/channels.tcl
source flow/scan.tcl

read_verilog $flow_dir/synth.v
link_design $design_top
read_sdc constraints/itasca_seq.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# Flops count at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> edge size flavour]} {
        set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    if {[$library findSite asap7sc7p5t] ne "NULL"} { set site [$library findSite asap7sc7p5t] }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
# The outline was sized at the starting utilization up to RTL freeze and is fixed since; the size
# the present netlist would give is printed beside it.
set sized_rows [expr {int(ceil(sqrt(($cell_area + $macro_area) / $core_utilization) / $row_height))}]
set core_size [expr {$core_rows * $row_height}]
set die_size [expr {$core_size + 2 * $core_margin}]
puts [format "outline: cells %.0f um2 with scan, macros %.0f um2, core %.2f um square (%.2f um at %.0f%%)" \
    $cell_area $macro_area $core_size [expr {$sized_rows * $row_height}] [expr {100 * $core_utilization}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_size}] [expr {$core_margin + $core_size}]]
source $platform/openRoad/make_tracks.tcl

replace_scan_flops

set core_low $core_margin
set core_high [expr {$core_margin + $core_size}]

# window macros
# Units on one feed port (u mod 4) sit next to each other: ports 0 and 1 in the north row and
# ports 2 and 3 in the south row. Each row is built of facing pairs, a mirrored macro with its
# pins east and an unrotated one with its pins west, around a channel for their slot registers.
set windows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        regexp {\[([0-9]+)} [$inst getName] -> unit
        lappend windows [list [expr {$unit % 4}] $unit $inst]
    }
}
set windows [lsort -integer -index 0 [lsort -integer -index 1 $windows]]
set north_row {}
set south_row {}
foreach window $windows {
    if {[lindex $window 0] < 2} { lappend north_row [lindex $window 2] } else { lappend south_row [lindex $window 2] }
}

set window_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {double([$window_master getWidth]) / $dbu}]
set macro_height [expr {double([$window_master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $window_channel}]

set egress_master [[ord::get_db] findMaster fakeram_256x64]
set egress_x [expr {$core_high - $egress_edge_gap - double([$egress_master getWidth]) / $dbu}]

set pairs [expr {(max([llength $north_row], [llength $south_row]) + 1) / 2}]
set field_width [expr {$pairs * $pair_width + ($pairs - 1) * $window_pair_gap}]
set field_x [expr {$core_low + ($egress_x - $core_low - $field_width) / 2}]

if {2 * $macro_height + $north_strip > $core_size || $field_x < $core_low} {
    error "floorplan: the window field does not fit a core of $core_size um"
}

set channels {}
foreach row [list $north_row $south_row] y [list [expr {$core_high - $north_strip - $macro_height}] $core_low] {
    set x $field_x
    foreach {west east} $row {
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
        set channel [list [expr {$x + $macro_width}] $y [expr {$x + $macro_width + $window_channel}] [expr {$y + $macro_height}]]
        set members [list $west]
        if {$east ne ""} {
            place_macro -macro_name [$east getName] -location [list [lindex $channel 2] $y] -orientation R0
            lappend members $east
        }
        lappend channels [list $channel $members]
        set x [expr {$x + $pair_width + $window_pair_gap}]
    }
}

# egress macros
# One column at mid-height, set in from the east edge, pins facing west toward the merge.
# The macros stand apart by a gap, because the clock pin at the top of each west edge is too
# close to an abutting neighbour's obstruction for the router to reach it cleanly.
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
set egress_height [expr {double([$egress_master getHeight]) / $dbu}]
set column_height [expr {[llength $buffers] * $egress_height + ([llength $buffers] - 1) * $egress_gap}]
set egress_y [expr {$core_low + ($core_size - $column_height) / 2}]
foreach name $buffers {
    place_macro -macro_name $name -location [list $egress_x $egress_y] -orientation R0
    set egress_y [expr {$egress_y + $egress_height + $egress_gap}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# channel fences
# Only the slot and capture registers of the pair, and the gates between them and the macro
# pins, may stand in a channel; every other cell is kept out.
set fence_count 0
foreach entry $channels {
    lassign $entry box members
    set region [odb::dbRegion_create $block channel_$fence_count]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box { expr {int(round($value * $dbu))} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region channel_$fence_count]
    set fenced 0
    foreach macro $members {
        foreach cell [concat [macro_drivers $macro] [macro_readers $macro]] {
            if {[$cell getGroup] eq "NULL"} {
                $group addInst $cell
                incr fenced
            }
        }
    }
    puts "channel_$fence_count: $fenced cells"
    incr fence_count
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Each interface keeps its bit order along its edge. The clock, reset and scan clock pins sit at
# the south-west corner, and the scan ports on the south edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
            lappend names $port
        }
    }
    return $names
}

# Pin bands are taken from the macros and channels as placed above.
proc macro_box {master_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lmap value [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] \
                     [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
                     [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] \
                     [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]] { expr {double($value) / $dbu} }
}

# The five record ports share the west edge in bands of equal length. The gap-fill band is centred
# on the space between the two window rows, and the feed ports of each row share the edge beside it.
set south_top -Inf
set north_bottom Inf
foreach inst [concat $north_row $south_row] {
    set box [$inst getBBox]
    if {[$box yMin] == int(round($core_low * $dbu))} {
        set south_top [expr {max($south_top, double([$box yMax]) / $dbu)}]
    } else {
        set north_bottom [expr {min($north_bottom, double([$box yMin]) / $dbu)}]
    }
}
set edge_span [expr {($core_high - $core_low) / 5.0}]
set gapfill_low [expr {($south_top + $north_bottom - $edge_span) / 2}]
set gapfill_high [expr {$gapfill_low + $edge_span}]
set south_span [expr {($gapfill_low - $core_low) / 2}]
set north_span [expr {($core_high - $gapfill_high) / 2}]
foreach port {feed3 feed2 gapfill feed1 feed0} low [list $core_low [expr {$core_low + $south_span}] $gapfill_low \
        $gapfill_high [expr {$gapfill_high + $north_span}]] high [list [expr {$core_low + $south_span}] $gapfill_low \
        $gapfill_high [expr {$gapfill_high + $north_span}] $core_high] {
    set_io_pin_constraint -pin_names [port_names [list ${port}_valid ${port}_ready ${port}_unit* ${port}_seq* ${port}_record*]] \
        -region left:[expr {$low + 1}]-[expr {$high - 1}] -group -order
}
set_io_pin_constraint -pin_names clk_i_out_west -region left:[expr {$gapfill_high - 0.5}]-[expr {$gapfill_high + 0.5}]

# The egress pins stand beside the middle bank of the egress column, from one gap below it to one
# gap above, so that the output registers sit in the strip between the column and the edge. The
# gap-request pins take the upper two thirds of the edge below the column, clear of the corner, and
# each forwarded clock stands at the end of its interface's band.
lassign [macro_box fakeram_256x64] column_x0 column_y0 column_x1 column_y1
set bank_height [expr {double([$egress_master getHeight]) / $dbu}]
set column_middle [expr {($column_y0 + $column_y1) / 2}]
set egress_low [expr {$column_middle - $bank_height / 2 - $egress_gap}]
set egress_high [expr {$column_middle + $bank_height / 2 + $egress_gap}]
set_io_pin_constraint -pin_names [port_names {egress_valid egress_ready egress_unit* egress_seq* egress_record*}] \
    -region right:$egress_low-$egress_high -group -order
set_io_pin_constraint -pin_names clk_m_out -region right:[expr {$egress_high + 1}]-[expr {$egress_high + 2}]

set gapreq_low [expr {$core_low + ($column_y0 - $core_low) / 3}]
set gapreq_high [expr {$column_y0 - 3}]
set_io_pin_constraint -pin_names [port_names {gapreq_valid gapreq_ready gapreq_unit* gapreq_first* gapreq_count*}] \
    -region right:$gapreq_low-$gapreq_high -group -order
set_io_pin_constraint -pin_names clk_i_out_east -region right:[expr {$gapreq_high + 1}]-[expr {$gapreq_high + 2}]

# The AHB pins span the north row from the channel of its west pair to that of its east pair,
# above the strip where the register file stands.
set north_channels {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        if {[$box yMin] > int(round($core_low * $dbu))} {
            lappend north_channels [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
set north_channels [lsort -real $north_channels]
set_io_pin_constraint -pin_names [port_names {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}] \
    -region top:[lindex $north_channels 0]-[lindex $north_channels end] -group -order

# corner pins
# The clock, reset and scan control pins stand a step apart from the core's west edge on, clk_w
# first, nearest the chip's PLL.
set south_layer [lindex $pin_layers_vertical 0]
set x $core_low
foreach pin {clk_w rst_n scan_clk scan_mode scan_en} {
    set x [expr {$x + $south_pin_step}]
    place_pin -pin_name $pin -layer $south_layer -location [list $x 0] -force_to_die_boundary
}
set corner_end $x

# The hclk chain, numbered last, has its ports at the east end of the edge, a gap apart and two
# gaps in from the core's east edge.
set chain [expr {$scan_chains - 1}]
set hclk_chain_start [expr {$core_high - 3 * $south_pin_gap}]
place_pin -pin_name scan_in\[$chain\] -layer $south_layer -location [list $hclk_chain_start 0] -force_to_die_boundary
place_pin -pin_name scan_out\[$chain\] -layer $south_layer -location [list [expr {$hclk_chain_start + $south_pin_gap}] 0] \
    -force_to_die_boundary

# scan ports
# Each chain's ports would sit below its strip, but the edge margin under a macro or channel that
# stands on the core's south edge cannot carry their wires, and global routing was congested there.
# So the ports keep their order and are spread over the stretches of the edge left open.
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == int(round($core_low * $dbu))} {
        lappend blocked [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}]]
    }
}
foreach entry $channels {
    lassign [lindex $entry 0] x0 y0 x1 y1
    if {$y0 == $core_low} { lappend blocked [list $x0 $x1] }
}
set open_spans {}
set span_start [expr {$corner_end + $south_pin_gap}]
foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$low > $span_start} { lappend open_spans [list $span_start $low] }
    set span_start [expr {max($span_start, $high)}]
}
lappend open_spans [list $span_start [expr {$hclk_chain_start - $south_pin_gap}]]
set open_length 0.0
foreach span $open_spans {
    set open_length [expr {$open_length + [lindex $span 1] - [lindex $span 0]}]
}

for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    foreach pin [list scan_in\[$chain\] scan_out\[$chain\]] share [list [expr {$chain + 0.25}] [expr {$chain + 0.75}]] {
        set offset [expr {$share / ($scan_chains - 1) * $open_length}]
        foreach span $open_spans {
            lassign $span low high
            if {$offset <= $high - $low} break
            set offset [expr {$offset - ($high - $low)}]
        }
        place_pin -pin_name $pin -layer $south_layer -location [list [expr {$low + $offset}] 0] -force_to_die_boundary
    }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

source flow/pdn.tcl

save_stage floorplan
