source $::env(FLOW_DIR)/common.tcl

read_timing slow
read_physical
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set repair_pattern {^(load_slew|rebuffer|max_length|wire|split)\d+$}

proc is_repair {inst} {
  return [regexp $::repair_pattern [$inst getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# each repair tree from its first driver that is no repair cell
set roots [dict create]
foreach inst [$block getInsts] {
  if {![is_repair $inst]} {
    continue
  }
  set net [[input_iterm $inst] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_repair [$driver getInst]]} {
      break
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  dict set roots [$net getName] 1
}

set out [open $::env(CENSUS_FILE) w]
puts $out "root,driver,driver_master,buffers,kinds,sinks,sink_names,block_sinks,port_sinks,nets,buffer_names,slew_ps"
set removable {}
set tree_sinks [dict create]
foreach root_name [dict keys $roots] {
  set root [$block findNet $root_name]
  set driver [driver_iterm $root]
  if {$driver eq "NULL"} {
    set driver_name [lindex [lmap bterm [$root getBTerms] {$bterm getName}] 0]
    set driver_master port
  } else {
    set driver_name [$driver getName /]
    set driver_master [[[$driver getInst] getMaster] getName]
  }
  set pending [list $root]
  set buffers {}
  set kinds [dict create]
  set sinks {}
  set block_sinks 0
  set port_sinks 0
  set nets {}
  set worst 0.0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repair $inst]} {
        lappend buffers [$inst getName]
        regexp {^[a-z_]+[a-z]} [$inst getName] kind
        dict incr kinds $kind
        lappend pending [output_net $inst]
        continue
      }
      lappend sinks [$iterm getName /]
      if {[[$inst getMaster] isBlock]} {
        incr block_sinks
      }
      set pin [get_pins -quiet [$iterm getName /]]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr port_sinks
      }
    }
  }
  set kind_list [lmap {kind count} $kinds {string cat $kind : $count}]
  puts $out [join [list $root_name $driver_name $driver_master [llength $buffers] [join $kind_list " "] \
    [llength $sinks] [join $sinks " "] $block_sinks $port_sinks \
    [join $nets " "] [join $buffers " "] [format %.1f $worst]] ,]
  lappend removable {*}$buffers
  dict set tree_sinks $root_name $sinks
}
close $out

# the same trees without their repair cells, on placement estimates
proc worst_slew {pins} {
  set worst 0.0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

estimate_parasitics -placement
set before [dict create]
dict for {root_name sinks} $tree_sinks {
  dict set before $root_name [worst_slew $sinks]
}
remove_buffers {*}[lmap name $removable {get_cells $name}]
estimate_parasitics -placement
set estimate [open $::env(ESTIMATE_FILE) w]
puts $estimate "root,estimated_slew_ps,estimated_unbuffered_slew_ps"
dict for {root_name sinks} $tree_sinks {
  puts $estimate "$root_name,[format %.1f [dict get $before $root_name]],[format %.1f [worst_slew $sinks]]"
}
close $estimate
