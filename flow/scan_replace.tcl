# Scan replacement: every DFFHQN becomes the SDFH of the same drive and Vt

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_twin {master} {
    if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        return $master
    }
    return [[ord::get_db] findMaster SDFH$drive$flavour]
}

proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net $::scan_enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq [$inst getMaster]} {
            continue
        }

        # odb swaps only masters with the same pins, so the flop is built anew
        # under its own name.
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "Scan replacement: $count flops"
}
