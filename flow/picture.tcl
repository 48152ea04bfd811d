set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform_dir/lef/fakeram*.lef] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros over the layers named in PICTURE_LAYERS, without pins or signal wires.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] in {ROUTING CUT} && $name ni $::env(PICTURE_LAYERS)} {
    lappend options [list Layers/$name false]
  }
}
set hidden {Nets/Signal Nets/Clock Misc/Instances/Pins}
if {[info exists ::env(PICTURE_HIDE_FILL)]} {
  lappend hidden {Instances/Physical/Fill cell}
}
foreach option $hidden {
  lappend options [list $option false]
}
set command [list save_image -resolution $::env(PICTURE_RESOLUTION)]
foreach option $options {
  lappend command -display_option $option
}
lappend command $::env(PICTURE)
eval $command
