# ------------------------------------------------------------------
# scan_stitch.tcl : F1 scan chains, output registers on their branches
# ------------------------------------------------------------------

# A0's stitch in placement order, then the next flop's scan input behind
# each output register moves from the register's net to the register's
# branch (flow/f1/port_branch.tcl), where hold repair may pad it. On F1's
# first layout that connection left u_regs.irq on a net kept from repair.

source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] port_branch.tcl]

f1_port_branch scan
save_design 3_3_scan
