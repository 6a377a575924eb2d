# pad buffers on a clock trunk, each given the buffer cell that brings the
# trunk's registers nearest to a reference clock's. a pad moves its registers
# by some 33 ps in BUFx4 RVT, the slowest of the cells below at the loads a
# pad sees; each other cell takes between 2 and 16 ps off that (own probe on
# the axi trunk of layout run 055), so pads whose cells are chosen one by one
# reach the aim within a few ps in either direction. only cells that drive at
# least as strongly as BUFx4 are offered, so no pad weakens the trunk's slew.
set ::clock_pad_cells {
  BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
  BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
}

# lead: a command that returns how far, in ps, the trunk's registers reach
# their clock ahead of the reference; pads: the pad instances' names. each
# round takes the one change of cell that leaves the smallest lead in
# magnitude, until no change makes it smaller. returns the lead at the end.
proc choose_clock_pad_cells { lead pads } {
  set now [{*}$lead]
  for { set round 0 } { $round < 2 * [llength $pads] } { incr round } {
    set best [expr { abs($now) }]
    set choice {}
    foreach pad $pads {
      set inst [get_cells $pad]
      set current [get_property $inst ref_name]
      foreach cell $::clock_pad_cells {
        if { $cell eq $current } {
          continue
        }
        replace_cell $pad $cell
        set trial [{*}$lead]
        if { abs($trial) < $best - 0.05 } {
          set best [expr { abs($trial) }]
          set choice [list $pad $cell $trial]
        }
      }
      replace_cell $pad $current
    }
    if { $choice eq {} } {
      break
    }
    lassign $choice pad cell now
    replace_cell $pad $cell
    puts [format "clock pads: %s to %s, lead %.1f ps" $pad $cell $now]
  }
  return $now
}
