# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net in the netlist"
}

# Every flop must have a scan twin
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} {
    if {![dict exists $scan_master $master_name]} {
      utl::error FLW 902 "[$inst getName] ($master_name) has no scan twin"
    }
    lappend flops $inst
  }
}

# Recreate each flop on its scan twin under the same name. SCD takes the
# flop's own output until the chains are stitched after placement.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_master [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops on scan twins"
