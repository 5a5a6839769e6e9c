# Scan flop swap of rebec_prs

# Every plain flop becomes its scan twin of the same edge, drive and Vt, with
# the enable on test_se. The scan inputs stay open until the chains are
# stitched after global placement. scan_replace is not used, since it crashes
# on this platform.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet test_se]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no test_se net to drive the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_name SDF${edge}x${drive}_ASAP7_75t_$vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "no scan twin $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred have their test enable tied low.
set rewired 0
set idle_ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set tie_net [$test_pin getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr rewired
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    lappend idle_ties $tie_net
  }
}
foreach tie_net $idle_ties {
  odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
  odb::dbNet_destroy $tie_net
}

utl::info FLW 913 "swapped $swapped flops for scan flops, moved $rewired clock gate test enables to test_se"
