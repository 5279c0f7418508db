# Vt swaps of the timing ECO, applied to the routed database with its patches

source flow/kit.tcl
set design $::env(DESIGN)
read_db build/$design/route.odb
set block [ord::get_db_block]

set count 0
set swaps [open build/$design/eco_swaps.txt]
foreach line [split [read $swaps] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
        continue
    }
    lassign $fields name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO swap of $name to $master_name names no instance or master"
    }
    $inst swapMaster $master
    incr count
}
close $swaps
puts "ECO swaps applied: $count"
write_db build/$design/eco.odb
