# A pin that the SPEF reader cannot find (STA-1652) loses its net's
# parasitics, and the net is then timed on estimates. Every read stops on
# the first such pin.
rename read_spef read_spef_unchecked
proc read_spef {args} {
  tee -quiet -variable text [list read_spef_unchecked {*}$args]
  puts -nonewline $text
  set missing [regexp -all -inline {\[WARNING STA-1652\][^\n]*} $text]
  if {[llength $missing]} {
    error "read_spef [lindex $args end]: [llength $missing] pins not found, the first: [lindex $missing 0]"
  }
}
