# Placed database with a loose overlapping macro and a tap cell off its supply, which the
# placed-design audit must report

source flow/setup.tcl
read_db $flow_dir/place.odb
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 2000}] $y

foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $flow_dir/test_checks/broken.odb
