source flow/strict_spef.tcl
source flow/views.tcl
