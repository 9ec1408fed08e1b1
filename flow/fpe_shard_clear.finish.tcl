source flow/strict_spef.tcl
source flow/finish.tcl
