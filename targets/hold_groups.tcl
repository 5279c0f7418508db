# Endpoint groups of the top's hold buffers, and clock arrivals at FF,
# shared by the hold reports

# Endpoint groups
set groups {sram_in slice_in reg_from_slice reg_from_port reg_from_reg reg_from_sram out_port other shared}
set titles {
    sram_in        "SRAM inputs"
    slice_in       "slice inputs"
    reg_from_slice "top registers, launched by a slice"
    reg_from_port  "top registers, launched by an input port"
    reg_from_reg   "top registers, launched by a top register"
    reg_from_sram  "top registers, launched by an SRAM"
    out_port       "output ports"
    other          "other (clock-gate enables, unconstrained)"
    shared         "shared (nearest endpoints in several groups)"
}

# Clock arrival at FF at a clock pin (ps), early or midway between early
# and late (as the tree scripts and the port budgets measure it)
proc clock_at {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    if {$side eq "mid"} {
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
            lappend times [dict get $corners FF]
        }
    } else {
        dict for {key time} [::clock_arrival::edges $vertex rise min] {
            if {[lindex $key 1] eq "FF"} {
                lappend times $time
            }
        }
    }
    if {![llength $times]} {
        error "no clock arrival at FF at [get_full_name $pin]"
    }
    return [expr {1e12 * [tcl::mathfunc::min {*}$times]}]
}

# A stage's database with its parasitics: the placement estimate after the
# tree, global routing's estimate from the guides saved in its database, or
# the final extraction
proc load_hold_stage {stage spef} {
    load_stage $stage
    set ::clock_tree_built 1
    switch -glob $stage {
        cts* {
            set_clock_wire_rc
            estimate_parasitics -placement
        }
        global_route {
            estimate_parasitics -global_routing
        }
        final {
            foreach corner $::corners {
                read_spef -corner $corner $spef
            }
        }
        default {
            error "no parasitics known for stage $stage"
        }
    }
}
