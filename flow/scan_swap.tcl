# ------------------------------------------------------------------
# scan_swap.tcl : replace every flop with its scan flop
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_design 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# The kit's scan flops keep the reset, outputs and drive of the plain ones
# and add a scan mux (SCD, SCE). sg13g2_sdfbbp_1 also has a set pin, which
# no flop of the design uses, so it is not a target.
foreach {plain scan} $scan_cell_map {
    if {[$db findMaster $plain] eq "NULL" || [$db findMaster $scan] eq "NULL"} {
        puts stderr "Error: scan pair $plain $scan is not in the library"
        exit 1
    }
}

set scan_enable [$block findBTerm $scan_enable_port]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
    puts stderr "Error: port $scan_enable_port has no net"
    exit 1
}
set scan_enable_net [$scan_enable getNet]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The scan input is tied to the flop's own output until the chains are
# stitched, so that no input floats and placement is not drawn anywhere.
set swapped [dict create]
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_cell_map $plain]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_cell_map $plain]]
    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    set area_before [expr {$area_before + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $links {
        [$flop findITerm $pin] connect $net
    }
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_scan_q]
        $output connect $net
    }
    [$flop findITerm SCD] connect [$output getNet]
    [$flop findITerm SCE] connect $scan_enable_net
    set area_after [expr {$area_after + [um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    dict incr swapped $plain
}

# ------------------------------------------------------------------
# Checks and report
# ------------------------------------------------------------------

set plain_left 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_cell_map [$master getName]]} {
        incr plain_left
    }
    set test_enable [$inst findITerm SCE]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        incr gates
        if {[$test_enable getNet] ne $scan_enable_net} {
            puts stderr "Error: clock gate [$inst getName] has its test enable off $scan_enable_port"
            exit 1
        }
    }
}
if {$plain_left > 0} {
    puts stderr "Error: $plain_left flops were not swapped"
    exit 1
}

dict for {plain count} $swapped {
    puts [format "%-18s -> %-18s %6d" $plain [dict get $scan_cell_map $plain] $count]
}
puts [format "flop area %.0f -> %.0f um2 (+%.0f), %d clock gates on %s" \
    $area_before $area_after [expr {$area_after - $area_before}] $gates $scan_enable_port]

save_design 2_1_scan
