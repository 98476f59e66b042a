# firn_top scan wiring that does not depend on placement: the partitions'
# chains between their top pins, and the test enable of inferred clock gates

proc tied {net} {
  set driver [net_driver $net]
  expr {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]}
}

# Chain c of partition p runs from test_scan_in[8p + c] through the
# partition to test_scan_out[8p + c]. The RTL ties the outputs low.
set part_chains 8
set block [ord::get_db_block]
dict for {index inst} [partitions] {
  for {set chain 0} {$chain < $part_chains} {incr chain} {
    set bit [expr {$index * $part_chains + $chain}]
    set scan_in [$inst findITerm "test_scan_in\[$chain\]"]
    set in_net [port_net "test_scan_in\[$bit\]"]
    set old [$scan_in getNet]
    if {$old ne $in_net} {
      if {$old ne "NULL"} {
        $scan_in disconnect
        drop_unread $old
      }
      $scan_in connect $in_net
    }
    set out_port [$block findBTerm "test_scan_out\[$bit\]"]
    set out_net [pin_net $inst "test_scan_out\[$chain\]"]
    set old [$out_port getNet]
    if {$old ne $out_net} {
      $out_port disconnect
      $out_port connect $out_net
      if {$old ne "NULL"} {
        drop_unread $old
      }
    }
  }
}

# Clock gates that synthesis inferred come with their test enable tied low.
# In shift mode every gate must pass the clock, so it goes to test_scan_en.
set enable_net [port_net test_scan_en]
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq "NULL" || ![tied $old]} continue
  $test_enable disconnect
  $test_enable connect $enable_net
  drop_unread $old
  incr opened
}
puts "scan: test enable joined to $opened inferred clock gates"
