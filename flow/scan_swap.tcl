# Each plain flop is rebuilt as its scan twin under the same name. SI stays
# open until the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left_plain {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name ""
  foreach {pattern twin} $SCAN_FLOP_MAP {
    if {[regsub $pattern [$master getName] $twin found]} {
      set twin_name $found
      break
    }
  }
  if {$twin_name eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend left_plain "[$inst getName] ([$master getName])"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test pin of each clock gate that it infers low; in shift
# every gate must pass the clock, so each test pin goes to scan_en.
set gates 0
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_pin [$inst findITerm SE]
    set old_net [$test_pin getNet]
    if {$old_net ne $scan_enable} {
      $test_pin disconnect
      $test_pin connect $scan_enable
      if {$old_net ne "NULL"} {
        dict set old_nets [$old_net getName] $old_net
      }
      incr gates
    }
  }
}

# Tie cells left with no load go, with their nets.
set ties 0
dict for {name net} $old_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr ties
      }
    }
    odb::dbNet_destroy $net
  }
}

puts "Scan swap: $swapped flops, $gates clock gate test pins moved to scan_en, $ties tie cells removed"
if {[llength $left_plain] > 0} {
  puts "Scan swap: [llength $left_plain] sequential cells have no scan twin and stay off the chains"
  foreach item [lrange $left_plain 0 19] {
    puts "  $item"
  }
}
