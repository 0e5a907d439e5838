# ----------------------------------------------------------------------------
# scan_domains.tcl
# Clock domains and synchronizer stages of scan flops
# ----------------------------------------------------------------------------

namespace eval scan_domains {
    variable domains {}
}

# The instance that drives a net, or NULL for a port or an undriven net
proc scan_domains::driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

# First input pin of a buffer, inverter or clock gate, which the trace passes
proc scan_domains::through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB\d|CKINV|ICG)} $master]} {
        foreach pin {A CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
    }
    return NULL
}

# Domain of a flop: the clock mux that its clock comes from, as core or
# lane0 to lane3, or "none". Clock nets before the tree reach thousands of
# flops, so each net is traced once.
proc scan_domains::domain {flop} {
    variable domains
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return none
    }
    set key [$net getName]
    if {![dict exists $domains $key]} {
        dict set domains $key [trace_clock $net]
    }
    return [dict get $domains $key]
}

proc scan_domains::trace_clock {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set inst [driver $net]
        if {$inst eq "NULL"} {
            return none
        }
        set name [$inst getName]
        if {[string match u_core_clock_mux* $name]} {
            return core
        }
        if {[regexp {^u_lane_clock_mux_(\d)} $name -> lane]} {
            return lane$lane
        }
        set iterm [through $inst]
        if {$iterm eq "NULL"} {
            return none
        }
        set net [$iterm getNet]
    }
    return none
}

proc scan_domains::is_flop {inst} {
    regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# A first stage takes its data, through buffers and inverters only, from a
# flop of another domain or straight from a port. A scan chain must not end
# there.
proc scan_domains::first_stage {flop own_domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} {
            return 0
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set inst [driver $net]
        if {$inst eq "NULL"} {
            return 0
        }
        if {[is_flop $inst]} {
            return [expr {[domain $inst] ne $own_domain}]
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB\d)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}
