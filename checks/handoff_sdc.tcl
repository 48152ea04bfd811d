# One timer session of the hand-off SDC check. It reads a constraint file on
# the top and writes back what the timer holds, so that two sessions can be
# compared. The reference session reads the project's own file as sign-off
# does; the others read the delivered file with no variable set.
if {[catch {
  source [file join [file dirname [info script]] .. handoff design.tcl]
  set session [required HANDOFF_CHECK_SESSION]
  set sdc [required HANDOFF_CHECK_SDC]
  set out [required HANDOFF_CHECK_OUT]
  if {$session eq "reference"} {
    set ::SIGNOFF_MODE [required HANDOFF_MODE]
    set ::clock_tree_built 1
  }

  puts "SESSION $session: read $sdc"
  log_begin $out.read.log
  set read_failed [catch {read_sdc $sdc} message]
  log_end
  if {$read_failed} {
    puts "SESSION $session: read_sdc stopped: $message"
    exit 1
  }
  write_sdc -no_timestamp -digits 4 $out.timer.sdc
} message]} {
  puts "SESSION: $message"
  exit 1
}
puts "SESSION $session: done"
