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

# Cell name, source and register of every flop in a dump
proc dump_flops {selection} {
    set flops {}
    set source ""
    set register ""
    foreach line [split [tee -q -s result.string dump {*}$selection] "\n"] {
        if {[regexp {^\s*attribute \\src "(.*)"$} $line -> source]} {
            continue
        }
        if {[regexp {^\s*attribute \\register "(.*)"$} $line -> register]} {
            continue
        }
        if {[regexp {^\s*cell \S+ (\S+)$} $line -> cell]} {
            lappend flops [list $cell $source $register]
            set source ""
            set register ""
        }
    }
    return $flops
}

# RTL register of every flop
# Synthesis names a flop after one of the nets that it drives, which can be
# another unit's port, so each register keeps its own name in an attribute
# for the owners list. read_slang names the cell of a register after its
# hierarchical name with the prefix $driver$, and a kit flop keeps its
# instance name.
foreach flop [dump_flops {t:$*dff* t:DFF*_ASAP7_75t_* %u}] {
    lassign $flop cell source
    regsub {^(\\|\$driver\$)} $cell {} register
    set register_source($register) $source
    tee -q setattr -set register "\"$register\"" $top_module/$cell
}

# Carry lookahead as Kogge-Stone trees. The default Brent-Kung tree takes
# about 2 log2(n) levels, 9 on the FFE's 17-bit product adders, against 5.
synth -top $top_module -flatten -booth -noabc -extra-map +/choices/kogge-stone.v

# fsm_map builds a state register anew and without attributes. Its flops
# still drive the state wire, which has the register's name.
foreach cell [split [string trim [tee -q -s result.string select -list t:\$_*DFF* a:register %d]] "\n"] {
    set wire [string trim [tee -q -s result.string select -list $cell {%co:+[Q]} w:* %i]]
    set register [string range $wire [string length $top_module/] end]
    if {[info exists register_source($register)]} {
        tee -q setattr -set register "\"$register\"" -set src "\"$register_source($register)\"" $cell
    }
}

opt_clean -purge

# Readable register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

source flow/synth_cells.tcl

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

# Flop owners
set owners {}
foreach flop [dump_flops t:DFF*_ASAP7_75t_*] {
    lassign $flop cell source register
    if {[string index $cell 0] ne "\\" || $source eq "" || $register eq ""} {
        error "flop $cell lacks a public name, a source or a register"
    }
    lappend owners [list [string range $cell 1 end] $source $register]
}
set owners [lsort -index 0 $owners]
set report [open $out_dir/reports/flop_owners.txt w]
puts $report "instance\tsource\tregister"
foreach owner $owners {
    puts $report [join $owner "\t"]
}
close $report

# The list must name exactly the netlist's flops. On a mismatch the netlist
# is removed as well, so that make runs synthesis again.
set netlist [open $out_dir/synth.v]
set written {}
foreach {line name} [regexp -all -inline -line {^\s+DFF\S*_ASAP7_75t_\S+\s+\\?(\S+)\s+\($} [read $netlist]] {
    lappend written $name
}
close $netlist
if {[lsort $written] ne [lmap owner $owners {lindex $owner 0}]} {
    file delete $out_dir/synth.v
    error "flop_owners.txt lists [llength $owners] flops and synth.v has [llength $written], or their names differ"
}

if {$slvt_share > $slvt_share_max} {
    error "SLVT share $slvt_share% is over the limit of $slvt_share_max%"
}
