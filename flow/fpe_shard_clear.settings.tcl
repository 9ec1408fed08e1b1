# cells of the clear-on-read ECO take the flops' threshold flavour
set eco_clear_vt L

# Repairs on the new cells: the base ECO's slew margin and a setup margin of
# 30 ps, by resizing only, because every net off the new cells is held. The
# ECO's estimated wires read up to 21 ps kinder than the routed and extracted
# shard on the counters' reset paths.
set eco_clear_slew_margin 20
set eco_clear_setup_margin 30

# Hold is repaired only where it fails, as in the top's I/O ECO: the base's
# paths passed sign-off with their own margin, and their cells and nets are
# held while the repairer works.
set eco_clear_hold_margin 0

# Bits of the slot pipeline's registers, named by their flat index: each
# stage holds {entry[1:0], write_param, read_param, read_counter,
# address[3:0]}, stage 5 in bits 8:0 and stage 10 in bits 53:45.
foreach {stage base} {5 0 10 45} {
  set slot_bit($stage,address0) [expr {$base + 0}]
  set slot_bit($stage,address1) [expr {$base + 1}]
  set slot_bit($stage,address2) [expr {$base + 2}]
  set slot_bit($stage,address3) [expr {$base + 3}]
  set slot_bit($stage,read_counter) [expr {$base + 4}]
  set slot_bit($stage,entry0) [expr {$base + 7}]
  set slot_bit($stage,entry1) [expr {$base + 8}]
}

# A reset load moved ahead of a tree hold buffer keeps this much hold at
# every corner on the estimated wires of its two nets.
set eco_clear_bypass_hold_margin 10
