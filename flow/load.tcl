# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
# Every stage loads SS and FF: setup binds at SS, and from the clock tree on
# hold is repaired at both. The SRAM has a typical view only, which serves
# both corners.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

# CELLS
# The small xp cells stay out for pin access, as in synthesis
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Every supply pin must sit on its net once the grid is built.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}
