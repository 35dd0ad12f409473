# neighbour pairs of the array, as driver and receiver
# East: A, B, control, reset and scan e. West: drain chain and scan w. South: column path. The
# east margin turns each row's scan chain from scan_out_e back into scan_in_w of the same tile.
proc neighbour_pairs { tiles } {
  set pairs {}
  dict for { row columns } $tiles {
    dict for { column instance } $columns {
      if { [dict exists $columns [expr { $column + 1 }]] } {
        set east [dict get $columns [expr { $column + 1 }]]
        lappend pairs [list east $instance $east] [list west $east $instance]
      } else {
        lappend pairs [list turn $instance $instance]
      }
      if { [dict exists $tiles [expr { $row + 1 }] $column] } {
        lappend pairs [list south $instance [dict get $tiles [expr { $row + 1 }] $column]]
      }
    }
    set first [dict get $columns 0]
    lappend pairs [list strip_to_tile strip $first] [list tile_to_strip $first strip]
  }
  return $pairs
}

set pin_names {
  east {{ab_out ab_ctl_out rst_n_east scan_out_e} {ab_in ab_ctl_in mx_rst_n scan_in_e}}
  west {{dn_out dn_out_tag scan_out_w} {dn_in dn_in_tag scan_in_w}}
  turn {{scan_out_e} {scan_in_w}}
  south {{col_out col_out_tag} {col_in col_in_tag}}
  strip_to_tile {{} {ab_in ab_ctl_in mx_rst_n scan_in_e}}
  tile_to_strip {{dn_out dn_out_tag scan_out_w} {}}
}

proc tile_pins { instance names } {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins -quiet $instance/$name] {*}[get_pins -quiet $instance/$name\[*\]]
  }
  return $pins
}

# the strip's registers: every register of the top level outside the tiles, as clock pins and data
# pins
proc strip_registers {} {
  set clock_pins {}
  set data_pins {}
  foreach pin [all_registers -clock_pins] {
    if { ![string match u_tile_*/* [get_full_name $pin]] } {
      lappend clock_pins $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if { ![string match u_tile_*/* [get_full_name $pin]] } {
      lappend data_pins $pin
    }
  }
  list $clock_pins $data_pins
}

# path options of a pair's worst path at one side (max or min)
# A tile's output pin and its partner's input pin lie on one wire, where the timer matches only the
# first of two -through points, so a pair between tiles is found through the receiving pins alone.
# Each receiving edge has one neighbour, and the start of the path shows that it is the driver.
# Where the tiles are timed by their Liberty view, a receiving tile pin is itself the end of the
# path.
proc pair_path_arguments { kind driver receiver side strip_clock_pins strip_data_pins { tile_view flat } } {
  global pin_names
  lassign [dict get $pin_names $kind] out_names in_names
  set into [expr { $tile_view eq "liberty" ? "-to" : "-through" }]
  set arguments [list -path_delay $side]
  if { $driver eq "strip" } {
    lappend arguments -from $strip_clock_pins $into [tile_pins $receiver $in_names]
  } elseif { $receiver eq "strip" } {
    lappend arguments -through [tile_pins $driver $out_names] -to $strip_data_pins
  } else {
    lappend arguments $into [tile_pins $receiver $in_names]
  }
  return $arguments
}
