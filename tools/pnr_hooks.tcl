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
