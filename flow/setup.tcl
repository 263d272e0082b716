# Kit views, corners and parasitics for every stage
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# The SS Liberty of the first flavour is read first, so the session's units are its ps and fF
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um

# The FF release of the SIMPLE cells has XOR and XNOR arcs that the SS one lacks (STA-1111), and
# the SRAMs' one typical view is read into both corners (STA-1140).
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# Timing views, slow and fast unless a stage asks for others, SRAMs by their one typical view in
# every corner. Stages from placement on also load the faster flavours for timing repair.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set vts $::env(VT_LIST)
if {[info exists ::env(REPAIR_VT_LIST)]} {
  lappend vts {*}$::env(REPAIR_VT_LIST)
}
define_corners {*}$corners
foreach corner $corners {
  set kit_corner [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vts {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# A netlist comes with the kit's LEF, a database brings its own
proc read_design {file} {
  global platform vts
  if {[file extension $file] eq ".odb"} {
    read_db $file
    foreach vt $vts {
      set lef asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a
      if {[[ord::get_db] findLib $lef] eq "NULL"} {
        read_lef -library $platform/lef/$lef.lef
      }
    }
  } else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
      read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
      read_lef $platform/lef/$macro.lef
    }
    read_verilog $file
    link_design $::env(DESIGN)
  }

  # Cells kept out of repair, as in the platform, and DFFHQx4 for want of a scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* *DFFLQx4*}

  # Parasitics, platform estimate. Clock wires are taken at the M6 value, since the trunk and the
  # tree above the leaves run on M6 and M7 and the platform's 51 ohm/um overstates their delay.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M6

  # Signal wires by the placement estimate are scaled to what extraction read on the same nets: on
  # the nets that the first repair round of route-03 touched, 1.28 times the estimate's capacitance
  # and 1.19 times its resistance (the estimate has no vias and takes mean layer values). Placement,
  # tree and repair rounds all plan on this, so that global route does not start 80 to 110 ps behind
  # the tree stage's figure, as in full-04 and the single-select run.
  set_wire_rc -signal -resistance 3.85e-02 -capacitance 2.22e-01

  # Supply layers, which the platform leaves without resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # The kit's LEF gives the cuts no resistance, so extraction would count every via as a short.
  # They take the platform's estimate (setRC.tcl, in ohms here), and V9 that of V8.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# Extracted parasitics of a routed database, written as SPEF and read back into every corner.
# Timing straight from the extractor's in-memory result read far lighter: on the routed layout of
# sign-off run full-01 it gave +93 ps of setup slack and 14 ps of slew at a staging clock pin, where
# its SPEF read back gave -83.9 ps and 155 ps, as sign-off did (-83.9 ps, 149 ps).
proc extract_spef {file} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  read_spef $file
}
