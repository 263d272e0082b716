# Setup repair at the slow corner in RVT first. The faster flavours are let in one at a time, and
# only while a miss remains, so that LVT and SLVT stay where the paths need them.
proc repair_setup {} {
  set_dont_use {*_L *_SL}
  repair_timing -setup -repair_tns 100 -max_passes 200
  foreach flavour {*_L *_SL} {
    if {[sta::worst_slack -max] >= 0} break
    unset_dont_use $flavour
    repair_timing -setup -repair_tns 100 -max_passes 200
  }
}
