# Scan insertion by odb. OpenROAD's scan_replace crashes on this platform, and
# its stitching adds no lockups and ignores synchronizers, so flops are
# swapped and chained here.

proc esch_is_skipped {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every DFFHQNx<n> outside the reset synchronizers becomes SDFHx<n> of the
# same threshold voltage, with its scan enable on the scan_en port.
proc esch_scan_replace {skip_patterns enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set replaced 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[esch_is_skipped $name $skip_patterns]} {
      incr skipped
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr replaced
  }
  puts "scan: $replaced flops replaced, $skipped reset synchronizer flops left plain"
  return $replaced
}

proc esch_scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc esch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one chain's flops. The chain covers a horizontal band, runs west
# along its lower half and returns east along its upper half, so both of its
# ends lie near the scan pins on the east edge.
proc esch_chain_order {flops} {
  set placed [lmap inst $flops {list $inst {*}[esch_center $inst]}]
  set placed [lsort -integer -index 2 $placed]
  set half [expr {[llength $placed] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $placed $half end]]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# A chain must not end on a synchronizer's first stage, whose capture is
# metastable. Such a flop moves from the end to just before the last flop
# that is not one.
proc esch_chain_end {order first_stage_pattern} {
  set last [expr {[llength $order] - 1}]
  set tail {}
  while {$last >= 0 && [string match $first_stage_pattern [[lindex $order $last] getName]]} {
    lappend tail [lindex $order $last]
    incr last -1
  }
  if {$last < 0} {
    error "scan: every flop of a chain is a synchronizer's first stage"
  }
  if {[llength $tail] == 0} {
    return $order
  }
  set end [lindex $order $last]
  return [concat [lrange $order 0 [expr {$last - 1}]] $tail [list $end]]
}

# Removes the tie cells and buffers left driving nothing once the scan
# outputs have moved to the chains.
proc esch_remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    esch_remove_dead_driver $input
  }
}

proc esch_scan_stitch {chain_count chain_limit first_stage_pattern {in_port scan_in} {out_port scan_out}} {
  set block [ord::get_db_block]
  set flops [esch_scan_flops]
  set count [llength $flops]
  # Chains stay balanced when the flops outgrow the limit, so that the layout
  # check reports the length against it.
  if {$count > $chain_count * $chain_limit} {
    puts "scan: $count flops do not fit $chain_count chains of $chain_limit"
  }

  set by_height [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [esch_center $inst] 1]}]]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $count / $chain_count}]
    set members [lmap entry [lrange $by_height $start [expr {$end - 1}]] {lindex $entry 0}]
    set start $end
    set order [esch_chain_end [esch_chain_order $members] $first_stage_pattern]

    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }
    set out [$block findBTerm "$out_port\[$chain\]"]
    set old [$out getNet]
    $out connect $previous
    # The old net can keep other constant loads, and under the port's name the netlist writer would tie the port to it.
    $old rename "${out_port}_${chain}_released"
    esch_remove_dead_driver $old
    puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
  }
}

# Puts a buffer between a scan port and the chain, so that every switching
# port has one, as the ports that buffer_ports handled already do.
proc esch_buffer_port {name buffer_master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $buffer_master]
  # brackets stay out of the new names, which parasitics files would escape
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master "${base}_buffer"]
  set inner [odb::dbNet_create $block "${base}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min($x, [$core xMax] - [$master getWidth])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
