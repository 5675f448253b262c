# Holds a placed database to what CI asks of the flow in one mode: every constraint matches an
# object, no endpoint is unconstrained, every macro is legal and every supply pin is connected.
# Usage: openroad -exit scripts/check_flow.tcl, with CHECKED_ODB and CHECKED_SDC in the environment.
source scripts/libraries.tcl
read_db $::env(CHECKED_ODB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

# CONSTRAINTS
# The reader only warns on a name that matches nothing, so its messages are read back.
utl::teeStringBegin
read_sdc $::env(CHECKED_SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:STA-0(?:349|350|351|352|353|363|366|367|471)|not found).*$} $messages]
judge [expr {![llength $unmatched]}] sdc/matches "[llength $unmatched] constraints that match nothing in $::env(CHECKED_SDC)"

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
set findings [regexp -all -inline -line {^.*(?:unconstrained|no clock|loop|Warning).*$|^  \S+$} $messages]

# The asynchronous inputs carry a set_max_delay bound in place of an input delay. check_setup counts
# an endpoint that only such an input reaches as unconstrained, since the path has no launching
# clock; it is bounded when the timer finds max-delay paths to it, every one starting at an
# asynchronous input and with a finite slack.
proc bounded_by_asynchronous_input {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 0
    }
    set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        return 0
    }
    foreach path $paths {
        if {[get_full_name [get_property $path startpoint]] ni $::env(ASYNCHRONOUS_INPUTS)} {
            return 0
        }
        set required [get_property $path slack]
        if {![string is double -strict $required] || abs($required) > 1e6} {
            return 0
        }
    }
    return 1
}
set bounded {}
set findings [lmap line $findings {
    if {[string match "*missing set_input_delay*" $line] || [string trim $line] in $::env(ASYNCHRONOUS_INPUTS)} continue
    if {[regexp {^  (\S+)$} $line -> name] && [bounded_by_asynchronous_input $name]} {
        lappend bounded $name
        continue
    }
    set line
}]
set open_endpoints [llength [lsearch -all -regexp $findings {^  \S+$}]]
if {[llength $bounded] && !$open_endpoints} {
    set findings [lsearch -all -inline -not -regexp $findings {unconstrained endpoint}]
}
judge 1 sdc/bounded "[llength $bounded] endpoints reached only from asynchronous inputs under their set_max_delay: $bounded"
judge [expr {![llength $findings]}] sdc/constrained "[llength $findings] findings of check_setup: [lrange $findings 0 4]"

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps 0
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr overlaps
        }
    }
    judge [expr {$inside && $grid && $fixed && !$overlaps}] macro/[$inst getName] \
        "inside the core $inside, on the manufacturing grid $grid, [$inst getPlacementStatus], $overlaps overlaps"
}
judge [expr {[llength $macros] == 8}] macro/count "[llength $macros] macros (8)"

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge [expr {![llength $open]}] supply/pins "[llength $open] supply pins off their supply net [lrange $open 0 4]"
# Cells from global placement stand off the rows until legalized, so the grid is checked on its
# own here and every cell's supply pins by their nets above.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pinned [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    set connected [expr {$net ne "NULL" && ![catch {check_power_grid -net $name -floorplanning}]}]
    judge [expr {$pinned && $connected}] supply/$name "block pins $pinned, grid in one piece $connected"
}

puts "\n$failures failed"
if {$failures} {
    exit 1
}
