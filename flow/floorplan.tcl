source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78
set halo 10.0

set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set scan_flop_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set macro_area 0.0
set cell_area 0.0
set flop_count 0
set band_area 0.0
set band_units {u_ingress u_realigner u_egress}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
        set area $scan_flop_area
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
    if {[lindex [split [$inst getName] .] 0] in $band_units} {
        set band_area [expr {$band_area + $area}]
    }
}

# The outline is frozen with the RTL (see the specification, Outline): the die and core below are the
# figures that the first synthesis at twelve contexts gave at 52% utilization and 2:1, and they no longer
# follow the netlist. The starting utilization on this outline is reported here and judged by the
# floorplan check.
set utilization 0.52
set die_width 3141.12
set die_height 1570.56
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$row_height * floor(($die_height - 2 * $margin_y) / $row_height)}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$band_area == 0.0} {
    error "no cells of $band_units found to size the south band"
}
set band_height [expr {$row_height * ceil($band_area / $utilization / $core_width / $row_height)}]
puts [format "floorplan: cells %.0f um2 (%d flops at %.2f um2), macros %.0f um2, starting utilization %.3f (target %.2f)" \
    $cell_area $flop_count $scan_flop_area $macro_area $start_utilization $utilization]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, south band %.2f um from %.0f um2" \
    $core_width $core_height $die_width $die_height $band_height $band_area]

# outline
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers

set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

proc instances_of {master_name} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}
proc snap {value pitch} {
    expr {$pitch * round($value / $pitch)}
}
proc place_at {name x y orientation} {
    place_macro -macro_name $name -location [list [snap $x 0.48] [snap $y 0.42]] -orientation $orientation -exact
    [$::block findInst $name] setPlacementStatus FIRM
}

# pins
# Every pin keeps release 1.1's place, which the parser, the queue manager and the control hub were built to.
set places [open [file join $flow_dir pin_places.txt]]
set placed 0
foreach line [split [read $places] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line pin layer x0 y0 x1 y1
    if {[$block findBTerm $pin] eq "NULL"} {
        error "pin_places.txt: no port $pin"
    }
    place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
close $places
if {$placed != [llength [$block getBTerms]]} {
    error "pin_places.txt places $placed pins of [llength [$block getBTerms]]"
}

# frame fifo row
set fifo_master [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_width [expr {[$fifo_master getWidth] / double($dbu)}]
set fifo_height [expr {[$fifo_master getHeight] / double($dbu)}]
set fifo_slices [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set fifo_bottom [expr {$core_bottom + $band_height + $halo}]

# The m_axis pins lie under the FIFO row, which blocks Metal1 to Metal4 above the band. The egress output register
# and the drivers of its enable must reach m_axis_tready within the 3.49 ns stream share, so the row's spare width
# goes into one gap just west of those pins, where egress logic can stand and its nets can pass north. The other
# gaps keep 36 um, two halos and a 16 um channel.
set narrow_gap 36.0
set egress_west $core_right
foreach port [$block getBTerms] {
    if {[string match m_axis_* [$port getName]]} {
        set egress_west [expr {min($egress_west, [[$port getBBox] xMin] / double($dbu))}]
    }
}
set wide_gap [expr {$core_width - [llength $fifo_slices] * ($fifo_width + $narrow_gap)}]
set west_slices 0
while {$west_slices < [llength $fifo_slices]
        && $core_left + ($west_slices + 1) * ($narrow_gap + $fifo_width) + $wide_gap <= $egress_west} {
    incr west_slices
}
set x [expr {$core_left + $narrow_gap}]
set slice 0
foreach name $fifo_slices {
    place_at $name $x $fifo_bottom R0
    incr slice
    set x [expr {$x + $fifo_width + ($slice == $west_slices ? $wide_gap : $narrow_gap)}]
}
puts [format "floorplan: fifo gap of %.2f um after slice %d, the m_axis pins from %.2f um" $wide_gap [expr {$west_slices - 1}] $egress_west]
set fifo_top [expr {$fifo_bottom + $fifo_height}]

# incoming-label columns
set bank_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set channel 120.0
set groups {}
foreach name [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    dict lappend groups [regsub -all {\\?\[[0-9]+\\?\]} $name {}] $name
}
set groups [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
set banks [lindex $groups 1]
set tunnels [lindex $groups 3]
set column_x [list [expr {$core_left + $halo}] [expr {$core_right - $halo - $bank_width}]]
set column_orientations {{R0 MX} {MY R180}}
set channels {}
foreach column {0 1} {
    set x [lindex $column_x $column]
    lassign [lindex $column_orientations $column] above below
    set top [expr {$core_top - $halo}]
    foreach pair {0 1} {
        set upper [lindex $banks [expr {4 * $column + 2 * $pair}]]
        set lower [lindex $banks [expr {4 * $column + 2 * $pair + 1}]]
        set upper_y [expr {$top - $bank_height}]
        set lower_y [expr {$upper_y - $channel - $bank_height}]
        place_at $upper $x $upper_y $above
        place_at $lower $x $lower_y $below
        lappend channels [list $x [expr {$lower_y + $bank_height}] [expr {$x + $bank_width}] $upper_y]
        set top [expr {$lower_y - 2 * $halo}]
    }
}
set column_bottom [expr {$top + 2 * $halo}]

# tunnel banks
set tunnel_channel [expr {$channel / 2}]
set x [expr {$core_left + ($core_width - $bank_width) / 2}]
set y [expr {$core_top - $halo - $bank_height}]
foreach name $tunnels {
    place_at $name $x $y R0
    set y [expr {$y - $tunnel_channel - $bank_height}]
}

puts [format "floorplan: fifo row %.2f to %.2f um, columns %.2f to %.2f um, centre gap %.2f um" \
    $fifo_bottom $fifo_top $column_bottom [expr {$core_top - $halo}] [expr {$column_bottom - $halo - $fifo_top - $halo}]]
if {$column_bottom - $halo < $fifo_top + $halo} {
    error "bank columns overlap the fifo row"
}

# halos and channels
cut_rows -halo_width_x $halo -halo_width_y $halo
set pin_strip 30.0
foreach box $channels {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($y0 + $halo + $pin_strip) * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round(($y1 - $halo - $pin_strip) * $dbu)}]]
    $blockage setSoft
}

save_stage 1_floorplan

# scan flops
set scan_step swap
source [file join $flow_dir scan.tcl]
save_stage 2_scan
