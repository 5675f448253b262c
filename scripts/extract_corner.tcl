# Extraction of the routed wires at one corner, as the block is signed: the kit's rules
# (ECO_RULES, libs.tech/librelane/openrcx/IHP_rcx_patterns.rules), which are nominal, with the
# capacitance scaled by ECO_CAP_SCALE_SLOW (1.12, maximum RC) at the slow corner, left at 1 at the
# typical corner and scaled by ECO_CAP_SCALE_FAST (0.88, minimum RC) at the fast corner. The repair
# after routing, the hold stage and the views use the same rules and scales.
#
# extract_corner CORNER SPEF: CORNER is slow, typical (or typ) or fast. Writes the nominal extraction
# to SPEF, the scaled one beside it, reads the scaled one, and returns a line that names the rules and
# the scale.
proc corner_cap_scale {corner} {
    switch -- $corner {
        slow {return $::env(ECO_CAP_SCALE_SLOW)}
        typ - typical {return 1}
        fast {return $::env(ECO_CAP_SCALE_FAST)}
        default {error "extract_corner: unknown corner $corner"}
    }
}

proc extract_corner {corner spef} {
    set scale [corner_cap_scale $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $spef
    set read_file $spef
    if {$scale != 1} {
        set file [open $spef]
        set text [read $file]
        close $file
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
            error "extract_corner: no capacitance unit in $spef"
        }
        set read_file [file rootname $spef]_scaled.spef
        set file [open $read_file w]
        puts -nonewline $file $text
        close $file
    }
    read_spef $read_file
    set rc [dict get {slow "maximum RC" typ "nominal RC" typical "nominal RC" fast "minimum RC"} $corner]
    return "extracted, $rc: [file tail $::env(ECO_RULES)] with capacitance times $scale"
}
