source flow/common/stage.tcl
source flow/top/corners.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source eco/route.tcl
source flow/top/names.tcl

# Sizing and buffers for the paths that threshold swaps leave under the margin
# at SS on the sign-off SDC, such as a slice's scan output across the block,
# whose cells are all SLVT by then. The swaps come first, because any cell that
# changes master after esch_eco_begin loses the wires of its nets. The changed
# nets are routed again, in a copy of the design trimmed to their surroundings
# as in Rev B's rounds.
esch_top_open eco_swap slow
esch_eco_add_flavours slow
set eco_setup_margin 5
set eco_route_clip 21
esch_eco_read_timing constraints/esch.sdc $build/eco_before.spef slow
esch_top_set_rc
set_routing_layers -signal M2-M7 -clock M4-M7

rename design_is_routed esch_design_is_routed
proc design_is_routed {args} {
  return 0
}
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
  -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp \
  -verbose
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: setup %.1f ps at SS after the threshold swaps" $setup]

# stacked repeaters
# Successive repairs left repeaters side by side on some long nets, such as
# three BUFx16f within 1.7 um on a slice's scan output in run r79 (about 40 ps
# more than one). On the paths under the margin, a buffer that a kept buffer
# within the given distance drives alone is removed before the repair.
proc esch_top_stacked_buffers {margin distance} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set stacked {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin -sort_by_slack] {
    set kept NULL
    set last NULL
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        set kept NULL
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        set kept NULL
        continue
      }
      set net NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
      set stack 0
      if {$kept ne "NULL" && $net ne "NULL" && [$net getSigType] ne "CLOCK"
          && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        lassign [$kept getLocation] kx ky
        lassign [$inst getLocation] x y
        if {$driver ne "NULL" && [$driver getInst] eq $last && abs($x - $kx) + abs($y - $ky) <= $limit} {
          set stack 1
        }
      }
      if {$stack} {
        lappend stacked [$inst getName]
      } else {
        set kept $inst
      }
      set last $inst
    }
  }
  set stacked [lsort -unique $stacked]
  puts "eco: [llength $stacked] stacked buffers on paths under $margin ps: $stacked"
  if {[llength $stacked] > 0} {
    # remove_buffers strips every buffer when no name matches, so the count
    # of instances is checked after it
    set before [llength [$block getInsts]]
    remove_buffers {*}$stacked
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed > [llength $stacked]} {
      error "eco: remove_buffers took $removed instances for [llength $stacked] stacked buffers"
    }
    puts "eco: $removed stacked buffers removed"
  }
}

if {$setup < $eco_setup_margin} {
  set_dont_use $::env(DONT_USE_CELLS)
  esch_eco_begin $::env(FILL_CELLS)
  esch_top_stacked_buffers $eco_setup_margin 3.0
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence "sizeup,buffer" \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_last_gasp -verbose
  esch_eco_end $build/reports/eco_buffer_changes.rpt

  esch_eco_refill [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
  check_placement
  global_connect
  esch_eco_route $build/reports/eco_buffer_drc.rpt $eco_route_clip
  check_antennas -report_file $build/reports/eco_buffer_antennas.rpt
  esch_top_plain_names
}
rename design_is_routed {}
rename esch_design_is_routed design_is_routed

esch_save eco_swap
