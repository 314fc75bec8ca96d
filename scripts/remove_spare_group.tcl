# A copy of a database without one spare group, for the target check's failing
# case: SPARE_DB in, SPARE_GROUP removed, SPARE_OUT written.
source [file join [file dirname [info script]] .. flow common.tcl]
read_libraries
read_db $::env(SPARE_DB)
set removed 0
foreach inst [[block] getInsts] {
    if {[string match "spare_$::env(SPARE_GROUP)_*" [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    fail "no cell of spare group $::env(SPARE_GROUP)"
}
puts "removed $removed cells of spare group $::env(SPARE_GROUP)"
write_db $::env(SPARE_OUT)
