# Constraint gaps of one mode on a saved stage, for the flow checks
# Each mode is read in a session of its own, because constraints read
# later add to those read before. The file lists every finding of
# check_setup by kind, so that the checks can tell an endpoint that one mode
# leaves out on purpose from one that no mode times.

source $::env(LEVEL_SETUP)
set stage $::env(STAGE)
set mode $::env(MODE)

read_db $level_dir/$stage.odb
read_kit_libraries $flow_corners
read_kit_settings
read_constraints $::env(MODE_SDC) [expr {$stage ni {1_floorplan 2_place}}]

# A port counts as timed when its paths have a bound (an asynchronous input
# under set_max_delay, say). An input port that reads as an endpoint drives
# nothing, and unread inputs are judged by the sign-off's structure check.
proc bounded_port {port} {
  set ports [get_ports [string map {[ \[ ] \]} [$port getName]]]
  if {[$port getIoType] eq "INPUT"} {
    if {[$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
      return 1
    }
    set ends [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  }
  expr {[llength $ends] > 0}
}

with_output_to_variable text {
  check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints
}
file mkdir $level_dir/reports
set file [open $level_dir/reports/$stage.$mode.gaps w]
puts $file "sdc_unmatched $::sdc_unmatched"
set kind ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb what]} {
    switch -glob -- $what {
      "*unconstrained endpoint*" { set kind endpoint }
      "*input ports missing*" { set kind input_delay }
      "*output ports missing*" { set kind output_delay }
      "*unclocked*" { set kind unclocked }
      default { set kind "" }
    }
  } elseif {$kind ne "" && [regexp {^\s+(\S+)} $line -> name]} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [bounded_port $port]} continue
    puts $file "$kind $name"
  }
}
close $file
