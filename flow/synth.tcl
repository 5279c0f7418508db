# Synthesis (yosys -c)

yosys -import
source flow/kit.tcl
set design $::env(DESIGN)
source flow/$design.tcl
set out_dir build/$design
file mkdir $out_dir/reports

# Kit cells and macros as black boxes
foreach vt $synth_vts {
    foreach lib [cell_libs $vt SS] {
        read_liberty -lib $lib
    }
}
foreach macro $macros {
    read_liberty -lib [macro_lib $macro SS]
}

read_slang -I $rtl_include --top $top_module {*}$rtl_files
hierarchy -check -top $top_module

# Clock gates, clock muxes and reset synchronizers are kit cells placed in
# the RTL. Keep them as written, with their names.
setattr -set keep 1 t:*_ASAP7_75t_*
foreach macro $macros {
    setattr -set keep 1 t:$macro
}

# Carry lookahead as Kogge-Stone trees. The default Brent-Kung tree takes
# about 2 log2(n) levels, 9 on the FFE's 17-bit product adders, against 5.
synth -top $top_module -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Readable register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Registers
# Every flop is a DFFHQN, whose scan twin SDFH replaces it after floorplan.
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
set flop_lib [lindex [cell_libs $flop_vt SS] end]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Logic
set liberty_args {}
foreach vt $synth_vts {
    foreach lib [cell_libs $vt SS] {
        lappend liberty_args -liberty $lib
    }
}
abc -D $abc_delay_ps {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Netlist clean-up for OpenROAD
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge
check -assert

# Cell count by Vt
set total [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set report [open $out_dir/reports/synth_vt.txt w]
puts $report [format "%-6s %8s %7s" flavour cells share]
foreach {vt tag} $vt_tags {
    set count [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_$tag] 0]
    set share [expr {100.0 * $count / $total}]
    puts $report [format "%-6s %8d %6.1f%%" $vt $count $share]
    if {$vt eq "SLVT"} {
        set slvt_share $share
    }
}
puts $report [format "%-6s %8d" total $total]
close $report
log -stdout [exec cat $out_dir/reports/synth_vt.txt]

# Kit cells for the floorplan to hold
set kept [open $out_dir/kept_cells.txt w]
foreach path [split [string trim [tee -q -s result.string select -list a:keep]] "\n"] {
    if {$path ne ""} {
        puts $kept [string range $path [string length $top_module/] end]
    }
}
close $kept

tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

if {$slvt_share > $slvt_share_max} {
    error "SLVT share $slvt_share% is over the limit of $slvt_share_max%"
}
