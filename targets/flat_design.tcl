# Flat walnut_rx in OpenSTA: both levels' netlists and parasitics, one corner, one mode

source flow/kit.tcl
source flow/walnut_rx.tcl
suppress_msg 1212

# Inputs
if {![info exists corner]} {
    set corner [setting CORNER SS]
}
if {![info exists mode]} {
    set mode [setting MODE func]
}
# A SPEF path may hold {corner}, for extractions that write one file per corner.
set top_netlist [setting TOP_NETLIST build/walnut_rx/final.v]
set slice_netlist [setting SLICE_NETLIST build/walnut_slice/final.v]
set top_spef [string map [list {{corner}} $corner] [setting TOP_SPEF build/walnut_rx/final.spef]]
set slice_spef [string map [list {{corner}} $corner] [setting SLICE_SPEF build/walnut_slice/final.spef]]
file mkdir $out_dir
set sdc [dict get [list func $sdc_func shift $sdc_shift] $mode]

set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries {*}[cell_libs $vt $corner]
}
lappend libraries [macro_lib $sram_master $corner]
foreach file [concat $libraries [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc]] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
note "Inputs"
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
    note "  $file, [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]"
}

# Netlists
foreach lib $libraries {
    read_liberty $lib
}
read_verilog $top_netlist
read_verilog $slice_netlist
link_design $top_module

set slices [get_cells -filter "ref_name == $slice_master" *]
if {![llength $slices]} {
    error "no instance of $slice_master in $top_netlist"
}

# Parasitics
# A SPEF net or pin that the netlist lacks is reported as a warning, and
# counts as a mismatch.
sta::redirect_string_begin
read_spef $top_spef
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
}
set spef_warnings [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {Warning|Error}]

# A driver without parasitics is a failure unless its net has no load, as on
# the clock tree's dummy loads and on unused input ports.
proc driver_has_loads {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set loads 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr loads
        }
    }
    $edges finish
    return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set lines [split [string trim [sta::redirect_string_end]] "\n"]
set missing {}
set unparsed {}
foreach line $lines {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        continue
    }
    if {[regexp {^  \S+$} $line]} {
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        lappend unparsed $line
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        lappend unparsed $line
    } elseif {[driver_has_loads $pin]} {
        lappend missing $name
    }
}
set parasitics_key flat_parasitics_${mode}_$corner
if {[llength $unparsed]} {
    refuse $parasitics_key "unparsed annotation report line: [lindex $unparsed 0]"
} else {
    set faults [expr {[llength $missing] + [llength $spef_warnings]}]
    record $parasitics_key $faults 0 [expr {!$faults}]
}
note "Parasitics: [get_full_name [lindex $slices 0]] and [expr {[llength $slices] - 1}] more slices read with\
    -path, [llength $spef_warnings] SPEF warnings, [llength $missing] loaded drivers without full parasitics"
foreach line [lrange $spef_warnings 0 9] {
    note "  $line"
}
foreach name [lrange $missing 0 9] {
    note "  no parasitics on the net of $name"
}

source flow/test_mode_case.tcl

set ::clock_tree_built 1
sta::redirect_string_begin
set code [catch {read_sdc_gates_open $sdc} message]
set sdc_messages [sta::redirect_string_end]
if {$code} {
    error "$sdc: $message"
}
set sdc_key flat_constraints_${mode}_$corner
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages "\n"] {Warning|Error}]
record $sdc_key [llength $sdc_warnings] 0 [expr {![llength $sdc_warnings]}]
foreach line [lrange $sdc_warnings 0 9] {
    note "  $line"
}
note "Constraints: $sdc read with propagated clocks"
if {[llength $released_enables]} {
    note "Mode: $test_mode_port held at 1 on $held_loads loads of its tree, released on\
        [llength $released_enables] clock-gate test enables"
}
