set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set report_dir $pnr_dir/reports

set BLOCK_LEFS {}
if {[info exists ::env(BLOCK_LEFS)]} {
  set BLOCK_LEFS $::env(BLOCK_LEFS)
}
source $flow_dir/$level.tcl
source $flow_dir/procs.tcl
set_thread_count $::env(THREADS)
file mkdir $report_dir

# LIBERTY
# Placement times the slow corner alone. From the clock tree on, CORNERS names
# the corners that repair sees (slow fast), and each timing view is written in
# a session with its own corner only. The SRAMs have one view for all corners.
set corners slow
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set corners $::env(CORNERS)
}
set corner_tag {slow SS fast FF typical TT}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $MACRO_MASTERS {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }

  # Each partition's timing view of this corner lies beside its LEF.
  foreach block_lef $BLOCK_LEFS {
    read_liberty {*}$corner_option [file rootname $block_lef]_$corner.lib
  }
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF* *_ASAP7_75t_SL}

# Scan twins of the plain flops, as regsub pairs.
set SCAN_FLOP_MAP {
  {^DFFHQN(x[123])_ASAP7_75t_} {SDFH\1_ASAP7_75t_}
  {^DFFLQN(x[123])_ASAP7_75t_} {SDFL\1_ASAP7_75t_}
}
