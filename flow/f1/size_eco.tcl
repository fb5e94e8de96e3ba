# ------------------------------------------------------------------
# size_eco.tcl : cells sized up on the routed layout's late paths
# ------------------------------------------------------------------

# Timing repair on the routed layout takes back every step it tries once
# its price of area per period outweighs the gain: on F1's trial sl1 it
# left +0.389 ns at u_estimator.g_lane[0].u_lane.wr_data_b[15], whose last
# net (0.164 pF across the lane) a buf_2 drove, which the global-route
# stage's repair had sized down from buf_4; a buf_8 there gives +0.726 ns.
# This step walks the worst path under the margin, tries each of its
# cells one to three sizes larger in the same cell family, keeps the one
# change that gains most on that path without taking the design's worst
# setup slack down, and starts again, until every path meets the margin,
# no cell gains any more, or the step limit is reached. Nets and their
# wires stay as they are: the ECO route that follows legalizes the larger
# cells and routes their nets again.

proc f1_size_family {master} {
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
        return {}
    }
    set larger {}
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[regexp "^${family}_(\[0-9\]+)\$" $name -> size] && $size > $drive} {
                set barred 0
                foreach pattern $::dont_use_cells {
                    if {[string match $pattern $name]} {
                        set barred 1
                    }
                }
                if {!$barred} {
                    lappend larger [list $size $name]
                }
            }
        }
    }
    return [lrange [lmap item [lsort -integer -index 0 $larger] {lindex $item 1}] 0 2]
}

proc f1_endpoint_slack {pin} {
    set ends [find_timing_paths -path_delay max -to $pin -scenes slow]
    if {![llength $ends]} {
        return 1e9
    }
    return [get_property [lindex $ends 0] slack]
}

proc f1_size_eco {margin steps} {
    set block [ord::get_db_block]
    set stuck [dict create]
    set sized 0
    set start [worst_slack -max -corner slow]
    for {set step 0} {$step < $steps} {incr step} {
        set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack]
        set path ""
        foreach candidate $ends {
            if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} {
            break
        }
        set endpoint [get_property $path endpoint]
        set before [get_property $path slack]
        set floor [worst_slack -max -corner slow]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"
                || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
                continue
            }
            lappend cells $inst
        }
        set best ""
        foreach inst $cells {
            set old [[$inst getMaster] getName]
            foreach cell [f1_size_family $old] {
                $inst swapMaster [[ord::get_db] findMaster $cell]
                set gain [expr {[f1_endpoint_slack $endpoint] - $before}]
                if {$gain > 0.002 && [worst_slack -max -corner slow] >= min($floor, $before) - 0.001
                    && ($best eq "" || $gain > [lindex $best 2])} {
                    set best [list $inst $cell $gain $old]
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $old]
        }
        if {$best eq ""} {
            dict set stuck [get_full_name $endpoint] 1
            continue
        }
        lassign $best inst cell gain old
        $inst swapMaster [[ord::get_db] findMaster $cell]
        incr sized
    }
    set left [llength [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]]
    puts [format "size eco: %d cells sized up in %d steps, worst setup %.3f -> %.3f ns, %d endpoints under %.2f ns left, %d of them without a gain" \
        $sized $step $start [worst_slack -max -corner slow] $left $margin [dict size $stuck]]
}

# Hold buffers that earlier repair put on a path now under the setup
# margin are taken out where the hold they served keeps f1_eco_hold_keep
# without them, read at the fast corner over the paths through the buffer,
# less the buffer's own delay there. On F1's candidate of 01199e8 two hold
# buffers on res_ready's paths (0.27 ns at the slow corner) stood where
# those paths kept +0.165 ns of hold, counted as sign-off counts it.
proc f1_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL"} {
                lappend cells [$iterm getInst]
            }
        }
    }
    return $cells
}

proc f1_pin_arrival {path name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $name} {
            return [get_property $point arrival]
        }
    }
    return ""
}

proc f1_unpad_eco {margin keep} {
    set removed {}
    set checked [dict create]
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack]
    foreach path $ends {
        foreach inst [f1_path_cells $path] {
            set name [$inst getName]
            if {![regexp {^hold[0-9]+$} $name] || [dict exists $checked $name] || [$inst isDoNotTouch]} {
                continue
            }
            dict set checked $name 1
            set holds [find_timing_paths -path_delay min -through [get_pins $name/X] -scenes fast \
                -group_path_count 1 -sort_by_slack]
            if {![llength $holds]} {
                continue
            }
            set hold [lindex $holds 0]
            set in [f1_pin_arrival $hold $name/A]
            set out [f1_pin_arrival $hold $name/X]
            if {$in eq "" || $out eq ""} {
                continue
            }
            if {[get_property $hold slack] - ($out - $in) >= $keep} {
                lappend removed $name
            }
        }
    }
    if {[llength $removed]} {
        remove_buffers $removed
    }
    puts [format "hold buffers on late paths: %d read, %d taken out, worst setup now %.3f ns, worst hold %.3f ns" \
        [dict size $checked] [llength $removed] [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
