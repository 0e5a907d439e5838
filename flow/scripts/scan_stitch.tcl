# ----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement within clock domains
# ----------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_domains.tcl

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set chain_count 32
set lane_chains {lane0 0 lane1 1 lane2 2 lane3 3}
set core_chains [expr {$chain_count - [dict size $lane_chains]}]

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops [scan_domains::domain $inst] $inst
    }
}
if {[dict exists $flops none]} {
    error "[llength [dict get $flops none]] scan flops have no traced clock, such as [[lindex [dict get $flops none] 0] getName]"
}

# Rows of flops, 10 um high, taken west to east and east to west in turn
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / (10.0 * $::dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# Splits a list into so many runs of nearly equal length
proc split_even {items count} {
    set runs {}
    set total [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        lappend runs [lrange $items [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    }
    return $runs
}

set chains {}
dict for {domain chain} $lane_chains {
    dict set chains $chain [list $domain [serpentine [dict get $flops $domain]]]
}
set index [dict size $lane_chains]
foreach run [split_even [serpentine [dict get $flops core]] $core_chains] {
    dict set chains $index [list core $run]
    incr index
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

dict for {chain entry} $chains {
    lassign $entry domain run

    # A chain must not end on a synchronizer's first stage, which would then
    # drive a port: such a flop trades places with the one before it.
    set last [expr {[llength $run] - 1}]
    while {$last > 0 && [scan_domains::first_stage [lindex $run $last] $domain]} {
        incr last -1
    }
    set run [concat [lrange $run 0 $last-1] [lrange $run $last+1 end] [lindex $run $last]]

    set scan_in [$::block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $run {
        [$flop findITerm SI] connect $previous
        set previous [net_of [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # scan_out is tied low until now; the port moves to the last flop's QN.
    set scan_out [$::block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        } else {
            # Synthesis shares the port's tie with constant pins elsewhere.
            # The net keeps them but loses the port's name, which netlists
            # would otherwise give to a constant that is no longer the port.
            $tie_net rename "scan_tie_low_$chain"
        }
    }
    puts [format "scan chain %2d  %-5s  %5d flops" $chain $domain [llength $run]]
}
