# Functional paths of the partition memories, for flat and partition timing

# Input pins that take write data, addresses and write enables
proc sram_input_pins {} {
  set pins {}
  foreach {master names} {
    fakeram7_256x32 {wd_in* addr_in* we_in}
    fakeregfile_128x64 {wdata_in* raddr_in* waddr_in* wen_in}
  } {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
      foreach name $names {
        lappend pins {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ $name"]
      }
    }
  }
  return $pins
}

proc sram_output_pins {} {
  set pins {}
  foreach {master name} {fakeram7_256x32 rd_out* fakeregfile_128x64 rdata_out*} {
    foreach macro [get_cells -hierarchical -filter "ref_name == $master"] {
      lappend pins {*}[get_pins -of_objects $macro -filter "lib_pin_name =~ $name"]
    }
  }
  return $pins
}

# Worst setup slack in ps of the paths into and out of the memories, with
# the path itself written to report
proc sram_setup_slack {report} {
  set inputs [sram_input_pins]
  set outputs [sram_output_pins]
  if {![llength $inputs] || ![llength $outputs]} {
    error "no memory pins found"
  }
  set worst ""
  foreach {option pins} [list -to $inputs -through $outputs] {
    foreach path [find_timing_paths $option $pins -path_delay max -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set file [open $report w]
  close $file
  report_checks -to $inputs -path_delay max -digits 1 -fields {fanout cap slew} >> $report
  report_checks -through $outputs -path_delay max -digits 1 -fields {fanout cap slew} >> $report
  if {$worst eq ""} {
    error "no timed path reaches the memories"
  }
  return $worst
}
