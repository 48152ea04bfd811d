source $::env(FLOW_DIR)/load.tcl

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach block_lef $BLOCK_LEFS {
  read_lef $block_lef
}
read_def $::env(ECO_DIR)/eco_edit.def

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2_layer [$tech findLayer M2]

set file [open $::env(ECO_DIR)/eco_nets.tcl]
set routed_nets [read $file]
close $file
set stubs [dict create]
foreach {name net_stubs} $routed_nets {
  dict set stubs $name $net_stubs
}

# HELD WIRES
# Every other net keeps its wires as special wiring, which the router
# neither moves nor replaces.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $stubs [$net getName]] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$shape getBox]
      set via_box [$via getBBox]
      set x [expr {[$box xMin] - [$via_box xMin]}]
      set y [expr {[$box yMin] - [$via_box yMin]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO route: $held nets held as special wiring"

# STUB BLOCKAGES
# The router counts no fault against fixed wire of a net with one pin, so
# the spare stubs of A0 that stay unused get the route stage's blockages.
set blockages 0
foreach net [$block getNets] {
  if {![string match spare_out_net_* [$net getName]] || [llength [$net getITerms]] != 1} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M2"} {
        continue
      }
      set box [$sbox getBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set left [expr {[$box xMin] - 42}]
      set right [expr {[$box xMax] + 42}]
      foreach rect [list [list $left [expr {$y - 9}] [expr {[$box xMin] - 32}] [expr {$y + 9}]] \
          [list [expr {[$box xMax] + 32}] [expr {$y - 9}] $right [expr {$y + 9}]] \
          [list $left [expr {$y + 27}] $right [expr {$y + 45}]] [list $left [expr {$y - 45}] $right [expr {$y - 27}]]] {
        odb::dbObstruction_create $block $m2_layer {*}$rect
        incr blockages
      }
    }
  }
}
puts "ECO route: $blockages blockages around unused spare stubs"

# PINS ON THE STUBS
# A pin that keeps its via onto M1 leaves the net, and the M2 end of its stub
# stands in for it as a pin of the net, so that the router reaches it from M2
# and draws nothing on M1.
set stub_pins 0
set pin_access 0
foreach {name net_stubs} $routed_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set spans {}
  foreach stub $net_stubs {
    lassign $stub inst_name pin_name via x y x1 x2
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    if {[list $y $x1 $x2] in $spans} {
      continue
    }
    lappend spans [list $y $x1 $x2]
    set bterm [odb::dbBTerm_create $net eco_stub_[incr stub_pins]]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m2_layer $x1 [expr {$y - 9}] $x2 [expr {$y + 9}]
    $bpin setPlacementStatus FIRM
  }
  incr pin_access [llength [$net getITerms]]
}
puts "ECO route: [llength [dict keys $stubs]] nets to route, $stub_pins pins on stubs, $pin_access pins reached on M1"

# ROUTING
global_route -congestion_report_file $report_dir/eco.congestion.rpt
detailed_route -output_drc $report_dir/eco.drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1

# ROUTED WIRES
# Each routed net's wire as the encoder's steps, with junctions by the id that
# the decoder gives, for the edit session to replay.
set decoder [odb::dbWireDecoder]
set file [open $::env(ECO_DIR)/eco_wires.tcl w]
foreach name [dict keys $stubs] {
  set wire [[$block findNet $name] getWire]
  set steps {}
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $op \
        $odb::dbWireDecoder_PATH {
          lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_JUNCTION {
          lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_SHORT {
          lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
        } $odb::dbWireDecoder_POINT {
          lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
        } $odb::dbWireDecoder_POINT_EXT {
          lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } $odb::dbWireDecoder_TECH_VIA {
          lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
        } $odb::dbWireDecoder_VIA {
          error "ECO route: $name has a generated via"
        } $odb::dbWireDecoder_RECT {
          lappend steps [list rect {*}[$decoder getRect]]
        } $odb::dbWireDecoder_RULE {
          error "ECO route: $name has a wire rule"
        }
    }
  }
  puts $file [list $name $steps]
}
close $file
