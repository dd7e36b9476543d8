set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_db $::env(ROUTED_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# before the tree is built the clocks stay ideal
set tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
puts "clocks [expr {$tree_built ? {propagated} : {ideal}}]"
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# classes
set single_port [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set two_port [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_2P_256x32_c2_bm_bist"]
set classes [dict create \
    "single-port reads" [list -from [get_pins -of_objects $single_port -filter "direction == output"]] \
    "two-port reads" [list -from [get_pins -of_objects $two_port -filter "direction == output"]] \
    "single-port inputs" [list -to [get_pins -of_objects $single_port -filter "direction == input"]] \
    "two-port inputs" [list -to [get_pins -of_objects $two_port -filter "direction == input"]] \
    "lookup decode" [list -from [get_cells u_lookup.g_bank*.u_bank.entry*]] \
    "s_axis_tvalid" [list -from [get_ports s_axis_tvalid]] \
    "m_axis_tready" [list -from [get_ports m_axis_tready]] \
    "other stream inputs" [list -from [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast}]] \
    "stream outputs" [list -to [get_ports {s_axis_tready m_axis_*}]] \
    "register interface inputs" [list -from [get_ports {s_axil_aw* s_axil_w* s_axil_bready s_axil_ar* s_axil_rready}]] \
    "register interface outputs" [list -to [get_ports {s_axil_awready s_axil_wready s_axil_b* s_axil_arready s_axil_r*}]] \
    "clk to s_axil_aclk" [list -from [get_clocks clk] -to [get_clocks s_axil_aclk]] \
    "s_axil_aclk to clk" [list -from [get_clocks s_axil_aclk] -to [get_clocks clk]] \
    "core reset" [list -from [get_pins u_reset_core_delay.stage2*/CLK] -to [get_pins */RESET_B]] \
    "all" {}]

foreach delay {max min} {
    dict for {name arguments} $classes {
        with_output_to_variable text {report_checks -path_delay $delay {*}$arguments -sort_by_slack -group_path_count 1 -format full -digits 3}
        if {![regexp {Startpoint: (\S+)} $text -> startpoint] || ![regexp {Endpoint: (\S+)} $text -> endpoint]
                || ![regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack]} {
            puts [format "%-5s %-28s no path" $delay $name]
            continue
        }
        puts [format "%-5s %-28s %8.3f ns  %s -> %s" $delay $name $slack $startpoint $endpoint]
    }
}

# early clock of each single-port macro against the mean of its capture registers
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
foreach macro $single_port {
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set arrivals {}
    foreach cell [get_fanout -from $outputs -endpoints_only -only_cells] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne ""} {
            lappend arrivals [clock_arrival $clock_pin]
        }
    }
    set macro_arrival [clock_arrival [get_pins [get_full_name $macro]/A_CLK]]
    puts [format "lead  %-44s %6.3f ns  clock pin at %.3f ns, %d capture registers at %.3f ns mean" [get_full_name $macro] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_arrival}] $macro_arrival [llength $arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
