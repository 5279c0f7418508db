# ASAP7 views used by every stage (read by Yosys and OpenROAD)

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_copy build/kit

set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# Vt flavours by the tag in their cell names
set vt_tags {LVT L RVT R SLVT SL}

proc cell_lef {vt} {
    return $::kit_dir/lef/asap7sc7p5t_28_[dict get $::vt_tags $vt]_1x_220121a.lef
}

# Liberty of one Vt at one corner (SS, TT or FF). The kit ships most of it
# gzipped; ABC reads plain text only, so make unpacks them into build/kit.
proc cell_libs {vt corner} {
    set files {}
    foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend files $::kit_copy/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib
    }
    return $files
}

# Ignored by synthesis and the resizer: weak cells, as in the kit's own flow,
# and every flop, latch and clock gate except DFFHQN, the one flop with a scan
# twin that has no reset
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

set sites asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Macro views. The SRAM has a typical view only, which serves every corner.
# A hardened block has the views that its own abstract stage wrote.
proc macro_lef {name} {
    if {[string match fakeram* $name]} {
        return $::kit_dir/lef/$name.lef
    }
    return build/$name/$name.lef
}

# The top is synthesized and placed against a block's placed views, and
# timed from its clock tree on against the routed ones (macro_views final).
# The routed block has a late and an early view at each corner.
proc macro_lib {name corner {extreme late}} {
    if {[string match fakeram* $name]} {
        return $::kit_dir/lib/NLDM/$name.lib
    }
    if {[info exists ::macro_views] && $::macro_views eq "final"} {
        return build/$name/final/${name}_$corner[expr {$extreme eq "early" ? "_early" : ""}].lib
    }
    return build/$name/${name}_$corner.lib
}

# A macro's views at one corner: the late one for setup and the early one
# for hold, where it has both
proc read_macro_lib {name corner {corner_option {}}} {
    set late [macro_lib $name $corner late]
    set early [macro_lib $name $corner early]
    if {$early eq $late} {
        read_liberty {*}$corner_option $late
    } else {
        read_liberty {*}$corner_option -max $late
        read_liberty {*}$corner_option -min $early
    }
}

# Every cell and macro view of one corner
proc read_corner_libs {corner {corner_option {}}} {
    foreach vt {LVT RVT SLVT} {
        foreach lib [cell_libs $vt $corner] {
            read_liberty {*}$corner_option $lib
        }
    }
    foreach macro $::macros {
        read_macro_lib $macro $corner $corner_option
    }
}
