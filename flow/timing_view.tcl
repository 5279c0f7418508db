# Late and early timing views of a routed level at one corner
#
# write_timing_model gives each arc one table from the latest path, timed
# without derates, so its early clock-to-output is the latest one and its
# check arcs leave out on-chip variation. Each corner therefore gets two
# views: NAME_CORNER.lib keeps the late clock-to-output, and
# NAME_CORNER_early.lib takes every output's own earliest arrival. The top
# derates both by its 5% as it derates any cell, so they stay underated
# here. The check arcs at the inputs carry no derate at the top, so in both
# views they are timed again with the level's derates in place (late data
# and early clock for setup, early data and late clock for hold).

proc path_arrival {path} {
    return [get_property [lindex [get_property $path points] end] arrival]
}

# Latest and earliest underated arrival at each output, per output edge,
# from the level's registers
proc output_arrivals {} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set launch [all_registers -clock_pins]
    set arrivals {}
    foreach edge {rise fall} {
        foreach {delay extreme} {max late min early} {
            set paths [find_timing_paths -from $launch -${edge}_to [all_outputs] -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1]
            foreach path $paths {
                set port [get_full_name [get_property $path endpoint]]
                dict set arrivals $port $edge $extreme [path_arrival $path]
            }
        }
    }
    return $arrivals
}

# Setup and hold margins at each input, per input edge, from an input
# delay of 0 on the clock of its check arcs and no uncertainty:
# margin = data - clock + setup, and clock - data + hold
proc input_margins {input_clocks} {
    set_clock_uncertainty 0 [all_clocks]
    set margins {}
    dict for {name clock} $input_clocks {
        set port [get_ports $name]
        set period [get_property $clock period]
        unset_input_delay $port
        set_input_delay -clock $clock 0 $port
        foreach edge {rise fall} {
            foreach {delay check} {max setup min hold} {
                set path [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1]
                if {![llength $path] || [get_property [get_property $path endpoint] is_port]} {
                    continue
                }
                set slack [get_property $path slack]
                set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
                dict set margins $name $edge $check $margin
            }
        }
    }
    return $margins
}

# Inputs with check arcs in a model, each with the clock of its arcs
proc model_check_clocks {file} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] $clock
        }
    }
    set in [open $file]
    set pin ""
    set related ""
    set found {}
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line]} {
            if {![dict exists $clocks $related]} {
                close $in
                error "check arc of $pin against $related, which is no clock source"
            }
            dict set found $pin [dict get $clocks $related]
        }
    }
    close $in
    return $found
}

# Check tables of a model, by pin, edge and check
proc model_margins {file} {
    set in [open $file]
    set margins {}
    set pin ""
    set check ""
    set edge ""
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
            set check ""
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
            set check [expr {[dict exists {setup_rising setup hold_rising hold} $type] ? [dict get {setup_rising setup hold_rising hold} $type] : ""}]
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        } elseif {$check ne "" && [regexp {^\s*values\("([-0-9.]+)"\);} $line -> value]} {
            dict set margins $pin $edge $check $value
        }
    }
    close $in
    return $margins
}

# Copy of a Liberty model with its clock-to-output tables moved to the
# chosen extreme and its check arcs replaced by the derated margins. Every
# clock-to-output and check table must find its figure.
proc patch_view {source target library arrivals margins extreme} {
    set in [open $source]
    set text [read $in]
    close $in
    set out [open $target w]
    set pin ""
    set type ""
    set table ""
    set patched 0
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {[regexp {^library \((\S+)\)} $line -> name]} {
            set line [string map [list $name $library] $line]
        } elseif {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")(.*)("\);)$} $line -> head numbers tail]} {
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            if {$type eq "rising_edge"} {
                if {![dict exists $arrivals $pin $edge late] || ![dict exists $arrivals $pin $edge $extreme]} {
                    error "no $edge arrival at $pin for $target"
                }
                set shift [expr {[dict get $arrivals $pin $edge $extreme] - [dict get $arrivals $pin $edge late]}]
                set values [lmap value [split $numbers ","] {format %.5f [expr {[string trim $value] + $shift}]}]
                set line "$head[join $values ,]$tail"
                incr patched
            } elseif {$type in {setup_rising hold_rising}} {
                set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
                if {![dict exists $margins $pin $edge $check]} {
                    error "no $check margin for $edge at $pin for $target"
                }
                set line "$head[format %.5f [dict get $margins $pin $edge $check]]$tail"
                incr patched
            }
        }
        puts $out $line
    }
    close $out
    return $patched
}

# The constraints' derates, set again
proc restore_derates {sdc} {
    set source [open $sdc]
    set command ""
    foreach line [split [read $source] "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        if {[regexp {^\s*set_timing_derate\M} $command]} {
            eval $command
        }
        set command ""
    }
    close $source
}

# Both views, from the model that flow/abstract.tcl wrote. The margins are
# first timed without derates, where they must equal the model's own.
proc write_views {late_lib early_lib library} {
    set model ${late_lib}.model
    if {![file exists $model]} {
        file rename $late_lib $model
    }
    set input_clocks [model_check_clocks $model]
    set arrivals [output_arrivals]
    set plain [input_margins $input_clocks]
    set worst 0.0
    dict for {pin edges} [model_margins $model] {
        dict for {edge checks} $edges {
            dict for {check value} $checks {
                if {![dict exists $plain $pin $edge $check]} {
                    error "no $check path for $edge at $pin"
                }
                set worst [expr {max($worst, abs([dict get $plain $pin $edge $check] - $value))}]
            }
        }
    }
    puts [format "Timing views: underated margins within %.2f ps of the model's" $worst]
    if {$worst > 0.5} {
        error "underated margins differ from the model's by $worst ps"
    }
    restore_derates $::view_dir/abstract_$::corner.sdc
    set margins [input_margins $input_clocks]
    set late_count [patch_view $model $late_lib $library $arrivals $margins late]
    set early_count [patch_view $model $early_lib ${library}_early $arrivals $margins early]
    file delete $model
    puts "Timing views: $late_count tables in [file tail $late_lib], $early_count in [file tail $early_lib]"
}

source flow/level_session.tcl
load_routed_level $view_dir/abstract_$corner.sdc
free_scan_ports
write_views $view_dir/${design}_$corner.lib $view_dir/${design}_${corner}_early.lib ${design}_$corner
