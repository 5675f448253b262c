# Deliberate fault for the utilization check: a floorplan that has lost the vector RAM.
read_db $::env(DAMAGED_FROM)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_vector_ram.* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed != 1} {
    error "expected one vector RAM macro, found $removed"
}
write_db $::env(DAMAGED_TO)
