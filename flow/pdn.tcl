source $::env(FLOW_DIR)/load.tcl
read_db $pnr_dir/1_floorplan.odb
source $flow_dir/session.tcl

source $flow_dir/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# Rails on M1 and M2 and a mesh on M5 and M6. In a partition the M6 straps are
# the supply pins; the top goes on to M7, M8 and M9, whose straps are its pins.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $PDN_M5_PITCH -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $PDN_M6_PITCH -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$FLOORPLAN_STYLE eq "top"} {
  # M7 straps reach down to the partitions' M6 pins, with a VDD strap over
  # the middle of each slice column; M8 and M9 are the mesh that the bumps
  # feed. Cut pitches keep V6 and V8 within the spacing rules.
  set core_box [[ord::get_db_block] getCoreArea]
  set core_lx [expr {double([$core_box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign [inst_box [lindex $SLICE_ORDER 0]] west_lx west_ly west_ux west_uy
  lassign [inst_box [lindex $SLICE_ORDER 1]] east_lx east_ly east_ux east_uy
  set west_middle [expr {($west_lx + $west_ux) / 2}]
  set columns_apart [expr {($east_lx + $east_ux) / 2 - $west_middle}]
  set m7_pitch [expr {round($columns_apart / round($columns_apart / $PDN_M7_PITCH) * 1000) / 1000.0}]
  set vdd_x [expr {$west_middle - $core_lx - $PDN_M7_WIDTH / 2}]
  set m7_offset [expr {fmod($vdd_x - $PDN_M7_WIDTH - $PDN_M7_SPACING, $m7_pitch)}]
  puts [format "Supply grid: M7 pitch %.3f um, offset %.3f um" $m7_pitch $m7_offset]
  add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing $PDN_M7_SPACING -pitch $m7_pitch \
    -offset $m7_offset -starts_with GROUND
  add_pdn_stripe -grid core -layer M8 -width $PDN_M8_WIDTH -spacing [expr {$PDN_M8_PITCH / 2 - $PDN_M8_WIDTH}] \
    -pitch $PDN_M8_PITCH -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width $PDN_M9_WIDTH -spacing [expr {$PDN_M9_PITCH / 2 - $PDN_M9_WIDTH}] \
    -pitch $PDN_M9_PITCH -offset 4.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  define_pdn_grid -name partitions -macro -cells {xfb_slice xfb_packer} -voltage_domains CORE \
    -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# SRAMS
# Their supply pins are M4 bars across the whole macro, met by the M5 straps.
if {[llength $MACRO_MASTERS] > 0} {
  define_pdn_grid -name srams -macro -cells $MACRO_MASTERS -voltage_domains CORE \
    -halo [list $MACRO_HALO $MACRO_HALO $MACRO_HALO $MACRO_HALO]
  add_pdn_connect -grid srams -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

if {$FLOORPLAN_STYLE eq "top"} {
  source $flow_dir/bumps.tcl
}

write_db $pnr_dir/2_pdn.odb
write_def $pnr_dir/2_pdn.def
