source eco/revb.tcl

proc revb_load {file} {
  if {![file readable $file]} {
    error "touched: cannot read $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  set level [$block getName]
  odb::dbDatabase_destroy $db
  return [list $level $cells]
}

# Each cell counts once, in the first kind that applies. A resize is any change
# of master, threshold swaps included.
proc revb_changes {before after} {
  set counts [dict create added 0 removed 0 resized 0 moved 0 swapped 0]
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $before $name] master location orient
    lassign $record new_master new_location new_orient
    if {$master ne $new_master} {
      dict incr counts resized
      set pattern {_ASAP7_75t_(R|L|SL|SRAM)$}
      if {[regsub $pattern $master {}] eq [regsub $pattern $new_master {}]} {
        dict incr counts swapped
      }
    } elseif {$location ne $new_location || $orient ne $new_orient} {
      dict incr counts moved
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

proc revb_touched {counts} {
  return [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
}

set frozen_file $::env(ESCH_FROZEN_DB)
set before_file [expr {[info exists ::env(ESCH_BEFORE_DB)] ? $::env(ESCH_BEFORE_DB) : $frozen_file}]
lassign [revb_load $frozen_file] frozen_level frozen
lassign [revb_load $before_file] before_level before
lassign [revb_load $::env(ESCH_DB)] level round
if {$level ne $frozen_level || $before_level ne $frozen_level} {
  error "touched: $::env(ESCH_DB) holds $level, $before_file $before_level and $frozen_file $frozen_level"
}
if {![dict exists $revb_touch_limit $level]} {
  error "touched: no Rev B limit for $level"
}
set limit [dict get $revb_touch_limit $level]
set total [dict size $frozen]
if {$total == 0} {
  error "touched: $frozen_file holds no cells"
}

# this round against its input, as a share of the frozen level
set counts [revb_changes $before $round]
set lines [list "round against $before_file, shares of the $total instances of $frozen_file"]
foreach kind {added removed resized moved} {
  set count [dict get $counts $kind]
  lappend lines [format "%-8s %6d  %5.2f%%" $kind $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "of the resized, %d are threshold swaps" [dict get $counts swapped]]
set touched [revb_touched $counts]
set share [expr {100.0 * $touched / $total}]
set verdict [expr {$share <= $limit ? "ok  " : "FAIL"}]
lappend lines [format "%s touched %d of %d instances of %s (%.2f%%), limit %.1f%% a round" $verdict $touched $total $level $share $limit]

# all rounds so far, against the frozen level
set rounds [revb_touched [revb_changes $frozen $round]]
lappend lines [format "all rounds: %d of %d instances differ from the frozen database (%.2f%%)" $rounds $total [expr {100.0 * $rounds / $total}]]

if {[info exists ::env(ESCH_REPORT)]} {
  set out [open $::env(ESCH_REPORT) w]
  puts $out [join $lines \n]
  close $out
}
puts [join $lines \n]
if {$verdict eq "FAIL"} {
  exit 1
}
