# ----------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops swapped for their scan twins
# ----------------------------------------------------------------------------

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both store the
# complement on QN, so the data path keeps its polarity. The reset
# synchronizers' flops have an asynchronous reset and no scan twin, so they
# stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for $master"
    }

    # The scan flop has two pins more, so the instance is made anew under
    # the same name and takes over the nets of D, CLK and QN. CLK is a clock
    # pin in the LEF, not a signal one.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "swapped $swapped flops for scan flops"

# Clock gates that synthesis inferred hold their test enable low. In test
# mode every gate must pass the clock, so every SE pin that is not on the
# test_mode port's own net joins it. The wrapper's gates already take
# test_mode, through buffers that the floorplan's repair may have put in.
# Tie cells left without loads go.
set test_mode [[$block findBTerm test_mode] getNet]
set joined 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $test_mode} {
        continue
    }
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                dict set ties [[$iterm getInst] getName] $net
            }
        }
        $test_pin disconnect
    }
    $test_pin connect $test_mode
    incr joined
}
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
}
puts "joined the test enable of $joined clock gates to the test_mode port"
