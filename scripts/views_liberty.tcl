set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set model $::env(VIEW_MODEL)
set library [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

# KIT VOLTAGE
set file [open $library]
set header [read $file 20000]
close $file
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $header -> kit_voltage]} {
    error "no nom_voltage in $library"
}

# SUPPLY GROUPS
set file [open $model]
set text [read $file]
close $file
set maps {}
foreach {match name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)} $text] {
    dict set maps $name $value
}
judge [expr {[dict exists $maps VDD] && abs([dict get $maps VDD] - $kit_voltage) < 1e-6
    && [dict exists $maps VSS] && [dict get $maps VSS] == 0 && [dict size $maps] == 2}] liberty/voltage_map \
    "voltage maps $maps, kit's $corner cell library at $kit_voltage V"

foreach {supply type} {VDD primary_power VSS primary_ground} {
    set groups [regexp -all -inline "pg_pin\\(\"$supply\"\\) \\{(\[^\}\]*)\\}" $text]
    set body [lindex $groups 1]
    set name ""
    set found ""
    regexp {voltage_name\s*:\s*(\w+)\s*;} $body -> name
    regexp {pg_type\s*:\s*(\w+)\s*;} $body -> found
    judge [expr {[llength $groups] == 2 && $name eq $supply && [dict exists $maps $name] && $found eq $type}] liberty/pg_pin/$supply \
        "[expr {[llength $groups] / 2}] pg_pin groups, voltage_name '$name', pg_type '$found' (wanted $type)"
}
set plain [regexp -all {\n\s+pin\("(?:VDD|VSS)"\)} $text]
set related [regexp -all {related_power_pin : VDD;\s*related_ground_pin : VSS;} $text]
set signal [regexp -all {\n\s+pin\("[^"]+"\) \{} $text]
judge [expr {!$plain && $signal > 0 && $related == $signal}] liberty/related \
    "$signal signal pins, $related with related_power_pin VDD and related_ground_pin VSS, $plain supply pins as signal pins"

# READER
utl::teeStringBegin
set error [catch {read_liberty $model} message]
set messages [utl::teeStringEnd]
set complaints [regexp -all -inline -line {^.*(?:ERROR|Error|WARNING|Warning).*$} $messages]
if {$error} {
    lappend complaints $message
}
judge [expr {!$error && ![llength $complaints]}] liberty/read "read_liberty at the $corner corner: [llength $complaints] errors and warnings [lrange $complaints 0 2]"

set cells [get_lib_cells -quiet */$design]
set supplies [get_lib_pins -quiet */$design/VDD]
lappend supplies {*}[get_lib_pins -quiet */$design/VSS]
judge [expr {[llength $cells] == 1 && ![llength $supplies]}] liberty/cell \
    "[llength $cells] cells $design, [llength [get_lib_pins -quiet */$design/*]] signal pins and buses, [llength $supplies] of them VDD or VSS"

puts "\n$failures failed"
exit [expr {$failures ? 1 : 0}]
