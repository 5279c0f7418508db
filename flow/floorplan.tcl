# Floorplan: outline, macros, pins, scan replacement and taps

source flow/setup.tcl
source flow/scan_replace.tcl

read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
    read_lef [cell_lef $vt]
}
foreach macro $macros {
    read_lef [macro_lef $macro]
}
read_verilog $out_dir/synth.v
link_design $top_module

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Kit cells from the RTL
# A dont_touch on them stops the resizer from buffering any net that they
# load (RSZ-3006). Their masters are all dont_use or drive clocks, so nothing
# resizes them, and each one carries its master in a property for the checks.
set kept [open $out_dir/kept_cells.txt]
foreach name [split [string trim [read $kept]] "\n"] {
    # The database keeps the brackets of a generate scope escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "kept cell $name is not in the netlist"
    }
    odb::dbStringProperty_create $inst kit_cell [[$inst getMaster] getName]
}
close $kept

# Area that placement must hold, with each flop at its scan twin's size
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin [$inst getMaster]]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $sites]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
puts [format "Standard cell area with scan: %.1f um2" $cell_area]

source flow/floorplan_$level.tcl

replace_scan_flops

# Taps, with rows cut around the macros
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] \
    -halo_width_y [lindex $macro_halo 1]

global_connect
report_design_area
save_stage floorplan
