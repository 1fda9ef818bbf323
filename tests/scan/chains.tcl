proc scan_is_buffer {master} {
  return [regexp {^(BUFx|HB\dx)} $master]
}

proc scan_is_inverter {master} {
  return [regexp {^(INVx|CKINVDCx)} $master]
}

# Everything that the chain can reach next from a net, through buffers and
# inverters: scan inputs of flops, scan inputs of placed blocks and scan
# output ports. Each is returned with the inverters passed on the way.
proc scan_reach {net inversions} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list block $inst $inversions $chain]
    } elseif {[scan_is_buffer $master]} {
      lappend found {*}[scan_reach [[$inst findITerm Y] getNet] $inversions]
    } elseif {[scan_is_inverter $master]} {
      lappend found {*}[scan_reach [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend found [list port $bterm $inversions $chain]
    }
  }
  return $found
}

# Reads a block's chain table (index, length, inversions) into a dict.
proc scan_read_table {file} {
  set table {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign $line chain length inversions
    dict set table $chain [list $length $inversions]
  }
  close $channel
  return $table
}

# Follows every chain from scan_in[N] to scan_out[N] and returns a list of
# {N length inversions route}. A chain that forks, ends anywhere else or meets
# a flop twice is an error, as is a scan flop that no chain reaches.
proc scan_trace {{block_tables {}}} {
  set block [ord::get_db_block]
  set chains {}
  set seen [dict create]
  set block_seen [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      lappend chains $chain
    }
  }
  set chains [lsort -integer $chains]
  if {[llength $chains] == 0} {
    error "scan: the block has no scan_in ports"
  }

  set result {}
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set route {}
    while {1} {
      set next [scan_reach $net $inversions]
      if {[llength $next] != 1} {
        set where [expr {$length == 0 ? "scan_in\[$chain\]" : "flop $length"}]
        error "scan: chain $chain reaches [llength $next] scan inputs after $where, not one"
      }
      lassign [lindex $next 0] kind object inversions index
      if {$kind eq "port"} {
        if {$index != $chain} {
          error "scan: chain $chain ends on scan_out\[$index\]"
        }
        break
      }
      set name [$object getName]
      if {$kind eq "flop"} {
        if {[dict exists $seen $name]} {
          error "scan: chain $chain meets flop $name a second time"
        }
        dict set seen $name $chain
        incr length
        incr inversions
        set net [[$object findITerm QN] getNet]
        continue
      }
      set master [[$object getMaster] getName]
      if {![dict exists $block_tables $master $index]} {
        error "scan: chain $chain enters $name scan_in\[$index\], and $master has no such chain"
      }
      if {[dict exists $block_seen "$name $index"]} {
        error "scan: chain $chain enters $name scan_in\[$index\] a second time"
      }
      dict set block_seen "$name $index" $chain
      lassign [dict get $block_tables $master $index] block_length block_inversions
      incr length $block_length
      incr inversions $block_inversions
      lappend route "$name:$index"
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
    lappend result [list $chain $length $inversions $route]
  }

  # coverage
  set missed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && ![dict exists $seen [$inst getName]]} {
      incr missed
      if {$missed <= 10} {
        puts "scan: flop [$inst getName] is on no chain"
      }
    }
    if {[$master findMTerm "scan_in\[0\]"] ne "NULL"} {
      foreach index [dict keys [dict get $block_tables [$master getName]]] {
        if {![dict exists $block_seen "[$inst getName] $index"]} {
          incr missed
          puts "scan: chain $index of [$inst getName] is on no block chain"
        }
      }
    }
  }
  if {$missed > 0} {
    error "scan: $missed scan flops or block chains are on no chain"
  }
  return $result
}

proc scan_write_table {file chains} {
  set channel [open $file w]
  foreach entry $chains {
    lassign $entry chain length inversions route
    puts $channel "$chain $length $inversions $route"
  }
  close $channel
}

# Physical cells (taps, fill, decaps) have no signal pins and no model, so the
# netlist leaves them out.
proc scan_write_verilog {file} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  # Icarus refuses a net that has the name of an instance, as each tie cell's output net has in the slice.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  write_verilog -remove_cells $physical $file
}

# A net that keeps a port bit's name after the port has moved to another net
# is written under that name, which shorts it to the port in the netlist.
proc scan_shadowed_ports {} {
  set block [ord::get_db_block]
  set shadowed {}
  foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
      lappend shadowed [$bterm getName]
    }
  }
  return $shadowed
}
