# Release 1.2's top: the top re-implemented on the revised shard of release
# 1.1, for area and power (implementation plan, Release 1.2). The top's
# stages from placement on name it in FLOW_OVERRIDES, which flow/common.tcl
# sources last; the floorplan and the power grid stay those of release 1.0.

# the revised shard's abstract and its timing view a corner, each written in
# a session of its own
proc block_views {kind {corner ""}} {
  if {$kind eq "lef"} { return [list build/fpe_shard_clear/fpe_shard.lef] }
  return [list build/fpe_shard_clear/fpe_shard_[string toupper $corner].lib]
}

# Global placement keeps the buffers of its timing-driven passes, as in
# release 1.0. Kept out, with repair_design on the placed netlist in their
# place (place_global.tcl's gpl_keep_resize_below_overflow at 0), the top
# came to 30,844 cells and 5,281.8 um2 after detailed placement against
# 28,198 and 4,411.6 um2 (implementation plan, Release 1.2).
