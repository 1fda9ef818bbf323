source flow/common/stage.tcl
source flow/common/eco.tcl

# Opens a level's final database with the views of one corner. The top reads
# the slice's view written for that corner in place of the one that its
# platform settings name.
proc handoff_open {level corner} {
  if {$level eq "esch_slice"} {
    esch_open 6_final $corner
    esch_eco_add_flavours $corner
    return
  }
  source $::env(PLATFORM_TCL)
  set corner_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  define_corners $corner
  foreach file [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
    if {![string match esch_slice*.lib [file tail $file]]} {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $::env(ESCH_SLICE_LIB)
  read_db $::build/6_final.odb
  esch_eco_add_flavours $corner
}

# Every instance with signal pins needs a timing view, or its arcs would drop
# out of the model without a word.
proc handoff_require_views {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
    if {![llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]]} continue
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend missing [$master getName]
    }
  }
  set missing [lsort -unique $missing]
  if {[llength $missing]} {
    error "no timing view for [llength $missing] masters: [lrange $missing 0 9]"
  }
}

# Parasitics come before the SDC, whose port delays count from the register
# nearest the mean clock arrival, and again after it, because loads set by the
# SDC are timed wrongly until then.
proc handoff_read_timing {sdc} {
  read_spef $::build/6_final.spef
  set ::clock_tree_built 1
  esch_read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $::build/6_final.spef
}
