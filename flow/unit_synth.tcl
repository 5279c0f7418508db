# Synthesis of one slice unit alone, for its cell, flop and area figures (yosys -c)

yosys -import
source flow/kit.tcl
source flow/walnut_slice.tcl
set unit $::env(UNIT)
set out_dir $::env(UNIT_OUT)
file mkdir $out_dir

# Release 1.2's copies carry the module prefix release_
set top_module $unit
if {[info exists ::env(RELEASE_RTL)]} {
    set rtl_include $::env(RELEASE_RTL)
    set rtl_files [lsort [glob $rtl_include/release_walnut_slice*.v]]
    set top_module release_$unit
}

# Kit cells as black boxes
foreach vt $synth_vts {
    foreach lib [cell_libs $vt SS] {
        read_liberty -lib $lib
    }
}

read_slang -I $rtl_include --top $top_module {*}$rtl_files
hierarchy -check -top $top_module
setattr -set keep 1 t:*_ASAP7_75t_*

# Same mapping as the slice's own synthesis
synth -top $top_module -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

source flow/synth_cells.tcl

# Figures
set unmapped [lindex [tee -q -s result.string select -count {t:$*}] 0]
if {$unmapped > 0} {
    error "$unit has $unmapped cells left unmapped"
}
set cells [lindex [tee -q -s result.string select -count t:*] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*] 0]
set stat [tee -q -o $out_dir/$unit.stat -s result.string stat {*}$liberty_args]
if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $stat -> area]} {
    error "no chip area in the statistics of $unit"
}
set figures [open $out_dir/$unit.txt w]
puts $figures [format "%s %d %d %.3f" $unit $cells $flops $area]
close $figures
