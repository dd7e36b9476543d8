# Parasitics of a routed layout, extracted as the block's sign-off extracts them, for the hand-off views and for the
# project's own power, IR-drop and clock-tree checks. OpenROAD reads the final DEF with the LEFs that sign-off
# reads, and extracts it once:
# - with the kit's extraction rules, which hold a single model;
# - with each cut layer at the resistance of the technology LEF, where the platform's setRC.tcl gives a tenth of it.
# Each corner's SPEF then carries its capacitance scale as its capacitance unit, as sign-off's corner SPEF files do:
# 1.12 times nominal at the slow corner (max RC), nominal at the typical corner, 0.88 times at the fast corner
# (min RC). The layout tool's own extraction, with the same rules and cut resistances, gave timing models up to
# 53 ps away from models built on sign-off's parasitics (runs/view_parasitics.rst), so it is not used here.
# The flow's own stages keep the platform's settings, so that their results do not move.
#
# Environment: EXTRACT_DEF, EXTRACT_LEFS (technology LEF first), SPEF_CORNERS, SPEF_PREFIX (each corner's SPEF is
# SPEF_PREFIX followed by CORNER.spef).

set capacitance_scale [dict create slow 1.12 typ 1 fast 0.88]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

foreach corner $::env(SPEF_CORNERS) {
    if {![dict exists $capacitance_scale $corner]} {
        error "extraction: no capacitance scale for corner $corner"
    }
}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances of the technology LEF
set tech_lef [lindex $::env(EXTRACT_LEFS) 0]
set lef [open $tech_lef]
set layer ""
set cut 0
set cuts 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "extraction: cut layer $layer at $ohms ohm"
        incr cuts
        set cut 0
    }
}
close $lef
if {$cuts != 7} {
    error "extraction: $cuts cut resistances read from $tech_lef, not 7"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set raw $::env(SPEF_PREFIX)nominal.spef.raw
write_spef $raw

set in [open $raw]
set text [read $in]
close $in
file delete $raw
if {![regexp {\n\*C_UNIT 1 PF\n} $text] || ![string match "*\n\*D_NET *" $text]} {
    error "extraction: the SPEF has no capacitance unit of 1 PF or no net"
}
# no time stamp, so that the files of one layout are the same from run to run
regsub {\n\*DATE "[^"\n]*"\n} $text "\n*DATE \"\"\n" text
foreach corner $::env(SPEF_CORNERS) {
    set scale [dict get $capacitance_scale $corner]
    regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled
    set out [open $::env(SPEF_PREFIX)$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "extraction: $::env(SPEF_PREFIX)$corner.spef, capacitance unit $scale PF"
}
