# ------------------------------------------------------------------
# scan_order.tcl : scan chains in clock-leaf order, after the tree
# ------------------------------------------------------------------

# The scan stitch orders each chain along a serpentine before the tree is
# built, so neighbouring flops often hang on different tree leaves, and
# each such scan connection carries the skew between the two leaves into
# its hold check. On F1's first layout hold repair put 1,455 of its 1,827
# hold buffers on these connections (make f1-spend on a7b23b1). Once the
# tree stands, each chain keeps its flops, its first and its last flop,
# and visits the flops of each tree leaf one after another: the leaves in
# the order in which the serpentine first reaches them, the flops of a
# leaf in serpentine order. A scan connection then crosses leaves only
# where the chain moves on to the next leaf. The scan stage's chain table
# is read, and the new order written beside it.

# The net that a chain flop hands on to the next scan input: its Q net,
# or an output register's branch (flow/f1/port_branch.tcl)
proc f1_scan_next_net {inst} {
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match f1_port_branch_* [$load getName]]} {
            return [[$load findITerm X] getNet]
        }
    }
    return $net
}

proc f1_scan_reorder {chain_file new_file} {
    set block [ord::get_db_block]
    if {![file exists $chain_file]} {
        puts stderr "Error: $chain_file is missing"
        exit 1
    }
    set handle [open $chain_file]
    set header [gets $handle]
    if {$header ne "chain\tclock\tposition\tflop"} {
        puts stderr "Error: $chain_file: unexpected header '$header'"
        exit 1
    }
    set chains [dict create]
    set clocks [dict create]
    while {[gets $handle line] >= 0} {
        if {[llength [split $line \t]] != 4} {
            puts stderr "Error: $chain_file: cannot read '$line'"
            exit 1
        }
        lassign [split $line \t] k clock position name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts stderr "Error: chain $k flop $name is not in the design"
            exit 1
        }
        dict lappend chains $k $inst
        dict set clocks $k $clock
    }
    close $handle

    # Every chain must stand as the file says before it is changed: each
    # flop's scan input on its predecessor's net, through repeaters at most
    set cut 0
    set reordered 0
    set leaves_before 0
    set leaves_after 0
    set removed {}
    set out [open $new_file.new w]
    puts $out "chain\tclock\tposition\tflop"
    foreach k [lsort -integer [dict keys $chains]] {
        set members [dict get $chains $k]
        for {set i 1} {$i < [llength $members]} {incr i} {
            set previous [lindex $members [expr {$i - 1}]]
            set net [[[lindex $members $i] findITerm SCD] getNet]
            set driver [$net getFirstDriverInst]
            while {$driver ne "NULL" && $driver ne $previous && [f1_is_repeater $driver]
                   && ![string match f1_port_branch_* [$driver getName]]} {
                set net [[$driver findITerm A] getNet]
                set driver [$net getFirstDriverInst]
            }
            if {$driver eq "NULL" || ($driver ne $previous && ![string match f1_port_branch_* [$driver getName]])} {
                puts stderr "Error: chain $k position $i: [[lindex $members $i] getName] is not fed by [$previous getName]"
                exit 1
            }
        }
        # Leaf of each flop: the clock net at its clock pin
        set leaf_of [dict create]
        set order {}
        foreach inst $members {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict set leaf_of [$inst getName] $leaf
        }
        set previous_leaf ""
        foreach inst $members {
            set leaf [dict get $leaf_of [$inst getName]]
            if {$leaf ne $previous_leaf} {
                incr leaves_before
            }
            set previous_leaf $leaf
        }
        # Interior flops grouped by leaf, leaves in order of first reach
        set first [lindex $members 0]
        set last [lindex $members end]
        set groups [dict create]
        foreach inst [lrange $members 1 end-1] {
            dict lappend groups [dict get $leaf_of [$inst getName]] $inst
        }
        set new_order [list $first]
        dict for {leaf insts} $groups {
            lappend new_order {*}$insts
        }
        lappend new_order $last
        set previous_leaf ""
        foreach inst $new_order {
            set leaf [dict get $leaf_of [$inst getName]]
            if {$leaf ne $previous_leaf} {
                incr leaves_after
            }
            set previous_leaf $leaf
        }
        # Reconnect the scan inputs that change their predecessor
        for {set i 1} {$i < [llength $new_order]} {incr i} {
            set inst [lindex $new_order $i]
            set wanted [f1_scan_next_net [lindex $new_order [expr {$i - 1}]]]
            set scd [$inst findITerm SCD]
            set old [$scd getNet]
            if {$old eq $wanted} {
                continue
            }
            set driver [$old getFirstDriverInst]
            $scd disconnect
            $scd connect $wanted
            incr cut
            if {$driver ne "NULL"} {
                lappend removed [$driver getName]
            }
        }
        if {$new_order ne $members} {
            incr reordered
        }
        set position 0
        foreach inst $new_order {
            puts $out "$k\t[dict get $clocks $k]\t$position\t[$inst getName]"
            incr position
        }
    }
    close $out
    # Repeaters that fed only a scan input now drive nothing
    set gone [f1_remove_unloaded $removed]
    file rename -force $new_file.new $new_file
    puts [format "scan order: %d chains reordered, %d scan inputs moved, %d repeaters removed, leaf changes along the chains %d -> %d" \
        $reordered $cut $gone $leaves_before $leaves_after]
}
