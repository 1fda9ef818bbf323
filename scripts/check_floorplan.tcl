# Holds a placed or routed slice database and the flow settings to the
# floorplan and scan targets. Run from the project root as
#   ESCH_DB=build/esch_slice/dplace.odb ESCH_STAGE=placed openroad -exit scripts/check_floorplan.tcl
# with ESCH_STAGE placed or routed. ESCH_SETTINGS, ESCH_LIMITS and
# ESCH_PENDING name other settings, limits and pending files.

set settings_file flow/slice/settings.tcl
if {[info exists ::env(ESCH_SETTINGS)]} {
  set settings_file $::env(ESCH_SETTINGS)
}
set limits_file signoff/esch_slice.limits.toml
if {[info exists ::env(ESCH_LIMITS)]} {
  set limits_file $::env(ESCH_LIMITS)
}
set pending_file signoff/pending
if {[info exists ::env(ESCH_PENDING)]} {
  set pending_file $::env(ESCH_PENDING)
}
if {![info exists ::env(ESCH_STAGE)] || $::env(ESCH_STAGE) ni {placed routed}} {
  puts "FAIL ESCH_STAGE must be placed or routed"
  exit 1
}
set stage $::env(ESCH_STAGE)
source $settings_file
read_db $::env(ESCH_DB)

set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc box {object} {
  return [rect [$object getBBox]]
}

proc rect {b} {
  return [list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-3}]
}

lassign [rect [$block getDieArea]] die_left die_bottom die_right die_top
lassign [rect [$block getCoreArea]] core_left core_bottom core_right core_top
set core_box [list $core_left $core_bottom $core_right $core_top]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline
set outline_fault 0
foreach have [list $die_left $die_bottom $die_right $die_top {*}$core_box] want [list {*}$die_area {*}$core_area] {
  if {abs($have - $want) > 1e-6} {
    set outline_fault 1
  }
}
if {!$outline_fault} {
  pass "outline: die $die_area, core $core_area"
} else {
  fail "outline: die and core differ from the settings"
}

# utilization
# Fillers and decaps are left out, so that the routed slice is judged by the
# same cells as the placed one.
set cell_area 0.0
set macro_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_size [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_size}]
lassign [set utilization_$stage] low high
set figure [format "utilization %.1f%% (cells with taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_size]

# While the routed slice's utilization is a listed miss, the placed figure is
# reported against it and neither passes nor fails.
set pending_keys {}
if {[catch {open $pending_file} channel]} {
  fail "utilization: cannot read the pending list $pending_file"
} else {
  foreach line [split [read $channel] "\n"] {
    set key [lindex [regexp -all -inline {\S+} $line] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending_keys $key
    }
  }
  close $channel
}
set listed [expr {"slice_utilization" in $pending_keys}]
set inside [expr {$utilization >= $low && $utilization <= $high}]
if {$listed && ($stage eq "placed" || !$inside)} {
  puts "listed $figure, $stage window $low to $high, open in $pending_file as slice_utilization"
} elseif {$listed} {
  fail "$figure meets the $stage window $low to $high, so the row slice_utilization must leave $pending_file"
} elseif {$inside} {
  pass "$figure, $stage window $low to $high"
} else {
  fail "$figure, outside the $stage window $low to $high"
}

# macros on grid, inside the core, apart
set expected [dict create $state_master 16 $param_master 4 $leaf_master 1]
dict for {master count} $expected {
  set found [llength [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] $master]]
  if {$found != $count} {
    fail "macros: $found $master, expected $count"
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  lassign [box $inst] x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed"
    incr macro_faults
  }
  if {$x1 < $core_left || $y1 < $core_bottom || $x2 > $core_right + 1e-6 || $y2 > $core_top + 1e-6} {
    fail "macro $name lies outside the core"
    incr macro_faults
  }
  if {![on_grid [expr {$x1 - $core_left}] $site_width] || ![on_grid $y1 $macro_grid_y]} {
    fail "macro $name at ($x1, $y1) is off the site and track grid"
    incr macro_faults
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0 && [overlaps [box $inst] [box $other]]} {
      fail "macros $name and [$other getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  pass "macros: [llength $macros] fixed, inside the core, on grid, apart"
}

# keep-out
set intruders 0
foreach inst $macros {
  lassign [box $inst] x1 y1 x2 y2
  set halo [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
  foreach cell $cells {
    if {[overlaps [box $cell] $halo]} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$cell getName] lies within $macro_halo um of [$inst getName]"
      }
    }
  }
}
foreach blockage [$block getBlockages] {
  foreach cell $cells {
    if {[[$cell getMaster] getType] ne "CORE_WELLTAP" && [overlaps [box $cell] [box $blockage]]} {
      incr intruders
      if {$intruders <= 5} {
        fail "keep-out: [$cell getName] lies in a placement blockage"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-out: no cell within $macro_halo um of a macro or in a blockage"
} else {
  fail "keep-out: $intruders cells in all"
}

# macro orientation
# A macro's pin side is where the centre of its signal pins lies. State banks
# face a partner across a channel, the others face east towards the logic.
proc pin_side {inst} {
  lassign [box $inst] x1 y1 x2 y2
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box $iterm] px1 py1 px2 py2
    set sum [expr {$sum + ($px1 + $px2) / 2}]
    incr count
  }
  return [expr {$sum / $count < ($x1 + $x2) / 2 ? "west" : "east"}]
}
set orientation_faults 0
set state [lsort -real -index 1 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne $state_master} continue
  list $inst [lindex [box $inst] 0]
}]]
set state [lmap entry $state {lindex $entry 0}]
foreach {left right} $state {
  set channel [expr {[lindex [box $right] 0] - [lindex [box $left] 2]}]
  if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
    fail "orientation: [$left getName] and [$right getName] do not face each other"
    incr orientation_faults
  } elseif {$channel > $state_channel_sites * $site_width + $site_width} {
    fail "orientation: channel of [format %.2f $channel] um between [$left getName] and [$right getName]"
    incr orientation_faults
  }
}
foreach inst $macros {
  if {[[$inst getMaster] getName] in [list $param_master $leaf_master] && [pin_side $inst] ne "east"} {
    fail "orientation: [$inst getName] faces west"
    incr orientation_faults
  }
}
if {$orientation_faults == 0} {
  pass "orientation: state banks face each other in pairs, parameter and leaf macros face east"
}

# pins
set pin_faults 0
set spans [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pins: $name is not placed"
    incr pin_faults
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [rect $shape] x1 y1 x2 y2
      if {abs($x2 - $die_right) > 1e-6} {
        fail "pins: $name is not on the east edge"
        incr pin_faults
      }
      if {$layer ni $pin_layers} {
        fail "pins: $name is on $layer"
        incr pin_faults
      }
      set group [expr {[string match pb_* $name] ? "pb" : [regexp {^(pause_|cfg_|time_now)} $name] ? "top" : "control"}]
      dict lappend spans $group [expr {($y1 + $y2) / 2}]
    }
  }
}
foreach {group span} [list pb $pb_pin_span control $control_pin_span top $top_pin_span] {
  lassign $span low high
  foreach y [dict get $spans $group] {
    if {$y < $low || $y > $high} {
      fail "pins: a $group pin at y $y lies outside $low to $high"
      incr pin_faults
      break
    }
  }
}
if {[tcl::mathfunc::max {*}[dict get $spans pb]] >= [tcl::mathfunc::min {*}[dict get $spans top]]} {
  fail "pins: the packet buffer pins are not below the pins from the top"
  incr pin_faults
}
if {$pin_faults == 0} {
  pass "pins: all on the east edge, packet buffer pins south of the pins from the top"
}

# routing layers and supply pins
# The limits' layers are read by pattern, since the check has no TOML reader.
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
if {$max_routing_layer eq $limit_layer} {
  pass "layers: signals routed up to $max_routing_layer"
} else {
  fail "layers: the flow routes to $max_routing_layer and the limit is $limit_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[$tech findLayer $limit_supply_layer] getRoutingLevel]} {
        incr supply_faults
      }
    }
  }
  set supply_pins 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        incr supply_pins
        if {[[$shape getTechLayer] getName] ne $power_pin_layer || $power_pin_layer ne $limit_supply_layer} {
          incr supply_faults
        }
      }
    }
  }
  if {$supply_pins == 0} {
    fail "supply: [$net getName] has no pins"
    incr supply_faults
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "layers: pin [$bterm getName] is above $limit_layer"
        incr supply_faults
      }
    }
  }
}
if {$supply_faults == 0} {
  pass "supply: grid within $limit_supply_layer, supply pins on $power_pin_layer"
} else {
  fail "supply: $supply_faults shapes or pins off their layers"
}

# scan
# Chains are traced from each scan_in port through buffers and inverters to
# the scan input of the next flop, and must end at the scan_out port.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the flop whose scan input the net reaches, or the port that it reaches
proc next_on_chain {net out_port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [$iterm getInst]]
      }
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend pending [output_net [$iterm getInst]]
      }
    }
  }
  return [list none ""]
}

# the port or register output that drives a clock pin, through the tree's
# buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return [$driver getName]
    }
    set net $input
  }
  return "deep"
}

proc reaches_port {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return 0
    }
    set net [[lindex [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0] getNet]
  }
  return 0
}

proc skipped {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_faults 0
set chained [dict create]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    fail "scan: no port scan_in\[$chain\]"
    incr scan_faults
    continue
  }
  set net [$in_port getNet]
  set flops {}
  set domains {}
  set ended 0
  while {1} {
    lassign [next_on_chain $net "scan_out\[$chain\]"] kind object
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "none" || [dict exists $chained $object]} {
      break
    }
    dict set chained $object $chain
    lappend flops $object
    dict set domains [clock_root [[$object findITerm CLK] getNet]] 1
    set net [[$object findITerm QN] getNet]
  }
  set length [llength $flops]
  lappend chain_lengths $length
  if {!$ended} {
    fail "scan: chain $chain breaks after $length flops"
    incr scan_faults
  }
  if {$length > $scan_chain_limit} {
    fail "scan: chain $chain has $length flops, over $scan_chain_limit"
    incr scan_faults
  }
  if {[dict size $domains] != 1} {
    fail "scan: chain $chain mixes clocks [dict keys $domains]"
    incr scan_faults
  }
  if {$length > 0 && [string match $sync_first_stage_pattern [[lindex $flops end] getName]]} {
    fail "scan: chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    incr scan_faults
  }
}
set registers 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  incr registers
  set name [$inst getName]
  set is_scan [expr {[$master findMTerm SI] ne "NULL"}]
  if {[skipped $name $scan_skip_patterns]} {
    if {$is_scan} {
      fail "scan: reset synchronizer flop $name is a scan flop"
      incr scan_faults
    }
  } elseif {[string match ICG* [$master getName]]} {
    continue
  } elseif {!$is_scan} {
    fail "scan: $name ([$master getName]) is not a scan flop"
    incr scan_faults
  } elseif {![dict exists $chained $inst]} {
    fail "scan: $name is on no chain"
    incr scan_faults
  } elseif {![reaches_port [[$inst findITerm SE] getNet] scan_en]} {
    fail "scan: the scan enable of $name does not come from scan_en"
    incr scan_faults
  }
}
if {$scan_faults == 0} {
  pass "scan: $scan_chain_count chains of $chain_lengths flops, each on one clock, none ending on a first synchronizer stage, reset synchronizers left out"
}

if {[llength $failures] > 0} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
if {$listed} {
  puts "check_floorplan: passed with slice_utilization open"
} else {
  puts "check_floorplan: passed"
}
