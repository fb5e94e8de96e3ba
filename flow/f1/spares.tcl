# ------------------------------------------------------------------
# spares.tcl : F1 spare groups, output register nets opened for scan
# ------------------------------------------------------------------

# B0's spare step, then the output registers' nets, kept from repair since
# the placement stage, are opened for the scan stitch, which joins the
# next flop's scan input to them; the scan stage moves that input to the
# register's branch and keeps the nets again (flow/f1/port_branch.tcl).

source [file join [file dirname [info script]] .. b0 spares.tcl]
source [file join [file dirname [info script]] port_branch.tcl]

f1_port_open spares
save_design 3_2_spares
