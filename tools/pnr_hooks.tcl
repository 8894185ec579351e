# the layout tool's command for the routing layers of given nets
proc route_on_layers {nets layers} {
  set_net_routing -layers [join $layers -] [get_nets $nets]
}

# hold repair pads only the ends that miss the margin; by default the layout tool
# also keeps slack in hand at ends that meet it
proc hold_repair_options {} {
  return {-hold_missed_only}
}

# timing views: the inputs of a gate that one signal drives are timed one by one,
# as the sign-off's timer does; the layout tool's default times them as switching
# together, which made the slice's views up to 26 ps pessimistic (runs/views-1.rst)
proc view_timing_options {} {
  set_joint_inputs 0
}

# the layout tool's repair also sharpens the edges of nets into and over the slices
# against switching neighbours, which no limit asks for (runs/repair-census-1.rst)
proc repair_settings {} {
  set_signoff_parts -noise_cures 0
}

# a reading of the routed wires as sign-off's tables would give it (share 1, early 1,
# stacks 0, ports 0), with on = 1 also what switching neighbours do: late edges later,
# early edges earlier, by each net's coupling capacitance in the parasitics that were
# read and the timing windows of its neighbours; with on = 0 no crosstalk at all.
# The crosstalk terms are named, so that a part set off elsewhere does not hide them.
# Give it after the constraints; timing updates on the next report (runs/crosstalk-1.rst)
proc coupling_reading {on} {
  if {$on} {
    set_signoff_aim -placed -coupling 2
    set_signoff_parts -crosstalk_terms 1
  } else {
    set_signoff_aim -placed
  }
}

# back to the plain reading of the routed wires, with no aim kept in the database
proc plain_reading {} {
  set_signoff_aim -off
}

# wire capacitance of the design and the part of it that couples to other nets, in fF,
# from the layout tool's coupling report on parasitics read with their couplings kept
proc coupling_capacitance {} {
  sta::redirect_string_begin
  report_net_couplings -digits 2
  set couplings [sta::redirect_string_end]
  if {![regexp {Wires have ([0-9.]+) fF, coupled ([0-9.]+)} $couplings -> wire_ff coupled_ff]} {
    error "no summary in the coupling report: $couplings"
  }
  return [list $wire_ff $coupled_ff]
}

# a change that can be taken back whole, its wiring with it: begin_change, then
# end_change 1 keeps it and end_change 0 takes it back
proc begin_change {} {
  begin_trial
}

proc end_change {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
