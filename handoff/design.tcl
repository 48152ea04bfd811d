# The top's netlist at SS, TT and FF in one timer session. The partitions come
# in as their timing views with the top's parasitics, or, where
# HANDOFF_PARTITION_NETLISTS is given, link as modules from their netlists.
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc required {name} {
  set value [setting $name]
  if {$value eq ""} { error "$name is not set" }
  return $value
}

proc required_file {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "$path is missing or empty" }
  return $path
}

set lib_dir [required PLATFORM_DIR]/lib/NLDM
set netlist [required HANDOFF_NETLIST]
set partition_netlists [setting HANDOFF_PARTITION_NETLISTS]
set block_views [setting HANDOFF_BLOCK_VIEWS]
set spef [setting HANDOFF_SPEF]
if {$partition_netlists eq "" && ($block_views eq "" || $spef eq "")} {
  error "give HANDOFF_BLOCK_VIEWS and HANDOFF_SPEF, or HANDOFF_PARTITION_NETLISTS"
}

# LIBERTY
set corner_tags {slow SS typical TT fast FF}
define_corners {*}[dict keys $corner_tags]
dict for {corner tag} $corner_tags {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner [required_file $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty -corner $corner [required_file $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
    read_liberty -corner $corner [required_file $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty -corner $corner [required_file $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz]
    read_liberty -corner $corner [required_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  if {$partition_netlists ne ""} {
    # The SRAMs have one view for every corner.
    foreach sram {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
      read_liberty -corner $corner [required_file $lib_dir/$sram.lib]
    }
  } else {
    foreach view $block_views {
      read_liberty -corner $corner [required_file ${view}_$corner.lib]
    }
  }
}

# NETLIST AND PARASITICS
read_verilog [required_file $netlist]
foreach file $partition_netlists {
  read_verilog [required_file $file]
}
link_design xfb_top
if {$partition_netlists eq ""} {
  foreach corner [dict keys $corner_tags] {
    read_spef -corner $corner [required_file $spef]
  }
}
