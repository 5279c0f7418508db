# Detailed route of the electrical ECO again, after the router stopped on a
# pin without an access point (DRT-1231)
#
# Such a cell routes cleanly once its nets' wires are gone, so the wires of
# the named cell's signal nets are destroyed and the route runs again on
# the database from before the first attempt.

set corners {SS FF}
set macro_views final
source flow/setup.tcl
source flow/report.tcl
set target $::env(ECO_TARGET)
load_stage ${target}_unrouted
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set log [open $::env(ROUTE_LOG)]
set stops [regexp -all -inline {DRT-1231\] Pin (\S+)/\S+ does not have access point} [read $log]]
close $log
if {![llength $stops]} {
    error "no DRT-1231 stop in $::env(ROUTE_LOG)"
}
foreach {- inst_name} $stops {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts "Wires of [$net getName] destroyed ($inst_name)"
        }
    }
}
save_stage ${target}_unrouted
set_routing_layers -signal $signal_layers -clock $clock_layers
route_and_check $target
save_stage $target
