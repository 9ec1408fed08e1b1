# Touch-up after the post-route passes (flow/touchup.sh): margins over
# sign-off's 0, in ps. The listing session times the paths as sign-off does,
# on the same extraction (the flow's SPEF of run top_route_7's base was
# byte-for-byte sign-off's but for its date), so the margins only cover the
# legalizer's moves and the route of the nets that the touch-up changes.
set touch_hold_margin_ps 2.0
set touch_setup_margin_ps 2.0
# setup slack is listed for endpoints within this much of failing, so that a
# delay cell is put only where the setup path can take it
set touch_budget_ps 150.0
# a delay cell at SS takes about this many times its delay at FF (the kit's
# HB cells at light load), and setup keeps this margin after it
set touch_ss_over_ff 2.2
set touch_budget_margin_ps 10.0
# delay cells by the hold they add at FF, smallest first (ps, at light load,
# below what run top_route_7's reports show for each)
set touch_delay_cells {
  HB1xp67_ASAP7_75t_R 12
  HB2xp67_ASAP7_75t_R 20
  HB3xp67_ASAP7_75t_R 26
  HB4xp67_ASAP7_75t_R 32
}
# cells that a setup touch-up never swaps: registers, clock gates, latches,
# SRAMs and the shards
set touch_fixed_cells {^(DFF|SDF|ICG|DHL|DLL|fake|fpe_shard)}
# A failing setup path whose last hop's wire takes this long (ps, at SS)
# gets a repeater halfway along it: run top_route_7's base missed by 0.5 ps
# on scan_in[28] to u_shard7 through six SLVT BUFx12f, the last wire taking
# 50 ps and reaching the shard's pin at 154 ps of slew, where the shard's
# setup time is read from its slew table.
set touch_split_wire_ps 20.0
set touch_split_cell BUFx12f_ASAP7_75t_SL
# Input pins at SS within this much of the kit's 320 ps slew limit have their
# driver take its SLVT twin, or the next size of its family where it is SLVT
# already.
set touch_slew_limit_ps 320.0
set touch_slew_margin_ps 20.0
# rounds of list and edit before the stage stops
set touch_rounds 3
# Port registers: sign-off holds the registers on port paths within 5% of
# their clock's period of the clock's mean arrival, at every corner. A port
# register later than that less touch_skew_margin_ps is listed, and its leaf
# buffer and the buffers ahead of it that drive nothing else take their
# SLVT twins (skew_chain, below). (Release run 5's base top: lane 1's input
# descriptor registers 63.7 ps after the mean at SS on an LVT leaf, and
# tlm_data[14]'s register 107.1 ps after it, alone at the end of a branch of
# two LVT tree buffers and three SLVT repair buffers. Moving that register's
# clock pin to a nearby leaf instead, with the branch removed, left the
# router with 29 markers after its last iteration.)
set touch_skew_share 0.05
set touch_skew_margin_ps 8.0

# The clock buffers that speed up a late port register's clock: its leaf and
# the buffers ahead of it that drive nothing but the next of them, those
# not yet SLVT (their twins keep footprint and pins, so nothing is routed
# again).
proc skew_chain {leaf} {
  set chain {}
  set inst $leaf
  while {1} {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} break
    if {[regexp {_(L|R)$} $master]} { lappend chain $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
    set inst [$driver getInst]
  }
  return $chain
}
