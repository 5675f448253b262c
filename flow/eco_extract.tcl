source scripts/libraries.tcl
read_db build/flow/route.odb

# EXTRACTION
# The kit's rules, capacitance scaled for the slow and fast corners. The database is not written
# again, since extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef build/flow/eco_before.spef
set file [open build/flow/eco_before.spef]
set text [read $file]
close $file
foreach {corner scale} [list slow $::env(ECO_CAP_SCALE_SLOW) fast $::env(ECO_CAP_SCALE_FAST)] {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit in build/flow/eco_before.spef"
    }
    set file [open build/flow/eco_before_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}
puts "eco: routes extracted"
