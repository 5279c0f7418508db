# CI check of a placed level: constraints, macros and supplies

source flow/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "global_place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
load_stage $stage
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

# Constraints
# Every object that the SDC names must exist, so any warning while reading it
# is a failure.
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
sta::redirect_string_begin
if {$mode eq "func"} {
    set code [catch {read_sdc $sdc} result]
} else {
    set code [catch {read_shift_constraints} result]
}
set messages [sta::redirect_string_end]
if {$code} {
    fail "$sdc: $result"
}
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "$sdc: $line"
    }
}

# Ports without a delay are listed for information. Reset pins, for example,
# are bounded by set_max_delay instead.
check_setup -verbose -no_input_delay -no_output_delay
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]

# The gates' test enables, released in shift mode with their checks
# disabled, are the only endpoints that may stay unconstrained.
if {$mode eq "shift"} {
    set released [lmap pin $::released_enables {get_full_name $pin}]
    set kept {}
    foreach line [split $messages "\n"] {
        if {[lsearch -exact $released [string trim $line]] < 0} {
            lappend kept $line
        }
    }
    set left [lsearch -all -inline -not -regexp $kept {^\s*$|^Warning: There are \d+ unconstrained endpoints\.$}]
    set messages [expr {[llength $left] ? [join $kept "\n"] : ""}]
    puts "Released clock-gate test enables not counted: [llength $released]"
}
if {[string trim $messages] ne ""} {
    puts $messages
    fail "check_setup in $mode mode"
}

# Macros: placed, fixed, inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "Macros checked: [llength $macros]"

# Supplies: every supply pin on its net, and both grids connected
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins off their nets"
}
# Cells are on rows only once legalized, so a global placement is checked
# for the grid shapes alone.
set grid_scope [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        fail "power grid of $net: $message"
    }
}

if {$failures} {
    puts "check_design: $failures failures in $design ($stage, $mode)"
    exit 1
}
puts "check_design: $design ($stage, $mode) passed"
