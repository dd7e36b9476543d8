read_db $::env(ROUTED_DB)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl

# The platform gives every via a tenth of the technology LEF's resistance. Sign-off extracts with the LEF's own cut
# resistances, so they are set here too.
set lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        set cut 0
    }
}
close $lef

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF_OUT)
