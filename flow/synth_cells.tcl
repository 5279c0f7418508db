# Cell mapping of a synthesized design, shared by the flow and the unit figures (yosys)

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
