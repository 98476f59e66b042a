# Scan insertion on the database, for both levels
# The router's tool set has no scan commands. Plain flops are swapped for
# scan flops after the floorplan, and stitched into chains by location after
# a first global placement.

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# net of a port, made if synthesis left the port unconnected
proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# net on an instance pin, made if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Every DFFHQNxN becomes SDFHxN of the same flavour, under the same name,
# with its enable on the scan enable port. Flops that match an exclude
# pattern (synchronizer stages) stay plain. ASAP7 has no scan flop with an
# asynchronous reset, so those flops stay plain too.
proc swap_scan_flops {enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] kept plain"
  return $swapped
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# scan flops grouped by the clock port that drives them
proc scan_flops_by_clock {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend groups [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
  return $groups
}

# Chains for each clock in proportion to its flops, at least one each
proc share_chains {groups chains max_length} {
  set total 0
  dict for {clock flops} $groups {
    incr total [llength $flops]
  }
  set shares {}
  set left $chains
  set sizes {}
  dict for {clock flops} $groups {
    lappend sizes [list $clock [llength $flops]]
  }
  set clocks [lmap entry [lsort -integer -index 1 $sizes] { lindex $entry 0 }]
  foreach clock $clocks {
    set count [llength [dict get $groups $clock]]
    set share [expr {max(1, int(ceil(double($count) / $max_length)))}]
    if {$clock eq [lindex $clocks end]} {
      set share $left
    }
    if {$share > $left || double($count) / $share > $max_length} {
      error "scan: $count flops on $clock do not fit $left chains of $max_length"
    }
    dict set shares $clock $share
    incr left -$share
  }
  return $shares
}

# Flops split into bands by height, each band ordered in a serpentine that
# starts and ends on the left, where the scan ports are.
proc order_chains {flops count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set size [expr {int(ceil(double([llength $placed]) / $count))}]
  set chains {}
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $placed [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
    set strip_count [expr {max(2, 2 * int(round([llength $members] / 80.0)))}]
    set strip_size [expr {int(ceil(double([llength $members]) / $strip_count))}]
    set chain {}
    for {set strip 0} {$strip < $strip_count} {incr strip} {
      set row [lrange $members [expr {$strip * $strip_size}] [expr {($strip + 1) * $strip_size - 1}]]
      set row [lsort -integer -index 1 $row]
      if {$strip % 2} {
        set row [lreverse $row]
      }
      foreach member $row {
        lappend chain [lindex $member 0]
      }
    }
    lappend chains $chain
  }
  return $chains
}

# the instance that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A net that nothing reads goes, with the buffers and ties that only fed it.
proc drop_unread {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
    }
    set driver [net_driver $net]
    set next "NULL"
    if {$driver ne ""} {
      if {![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} return
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Join one chain: scan input port, SI of each flop from QN of the one
# before, then a buffer from the last QN to the scan output port. ASAP7's
# scan flop has QN only, so the chain inverts at every stage. The RTL ties
# the scan outputs low, and that tie goes with the buffers behind it, so the
# port has one driver and the last flop's functional net gains only a
# buffer input.
proc connect_chain {scan_in scan_out flops} {
  set previous [port_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_unread $old
  }
  set name [string map {[ _ ] {}} $scan_out]
  set net_name $scan_out
  if {[$block findNet $net_name] ne "NULL"} {
    set net_name ${name}_port
  }
  set out_net [odb::dbNet_create $block $net_name]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] ${name}_buffer]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $flops end] getLocation]
  $buffer setPlacementStatus PLACED
}

# Ports are handed out to the chains of each clock in order of height, so
# that a chain's ports lie beside its band.
proc stitch_scan_chains {scan_in_ports scan_out_ports max_length report} {
  set groups [scan_flops_by_clock]
  set shares [share_chains $groups [llength $scan_in_ports] $max_length]
  set ports {}
  foreach in_port $scan_in_ports out_port $scan_out_ports {
    set box [[lindex [[[ord::get_db_block] findBTerm $in_port] getBPins] 0] getBBox]
    lappend ports [list $in_port $out_port [$box yMin]]
  }
  set ports [lsort -integer -index 2 $ports]

  set file [open $report w]
  set next 0
  dict for {clock count} $shares {
    set chains [order_chains [dict get $groups $clock] $count]
    foreach chain $chains {
      lassign [lindex $ports $next] in_port out_port
      incr next
      connect_chain $in_port $out_port $chain
      puts $file "$in_port $out_port $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
      puts "scan: $in_port to $out_port on $clock, [llength $chain] flops"
    }
  }
  close $file
}
