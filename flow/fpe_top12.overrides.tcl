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

# Global placement's timing-driven passes keep the buffers of their repair
# once overflow is below this value. At the default of 1.0, release 1.0's
# placement kept them from the first pass, at an overflow of 0.635, where
# cells still lie far from their final places: 4,931 and then 2,646 buffers,
# 803.7 um2 (+15.7%), of which 4,807 cells reached the final layout. Here
# the passes only weight nets, and repair_design buffers the placed netlist.
set gpl_keep_resize_below_overflow 0.0
