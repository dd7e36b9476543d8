# capacitance scales of sign-off's corners
set capacitance_scale [dict create slow 1.12 typ 1 fast 0.88]
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

foreach corner $::env(SPEF_CORNERS) {
    if {![dict exists $capacitance_scale $corner]} {
        error "extraction: no capacitance scale for corner $corner"
    }
}

# the final DEF with sign-off's LEFs, technology LEF first
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut layers take the technology LEF's resistances, because the platform's setRC.tcl gives a tenth of them.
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

# one extraction, since the kit's rules hold a single model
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
# each corner's scale written as its capacitance unit, as in sign-off's corner SPEF files
foreach corner $::env(SPEF_CORNERS) {
    set scale [dict get $capacitance_scale $corner]
    regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled
    set out [open $::env(SPEF_PREFIX)$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    puts "extraction: $::env(SPEF_PREFIX)$corner.spef, capacitance unit $scale PF"
}
