# ------------------------------------------------------------------------------
# scan_replace.tcl : swap plain flops for their scan twins
# ------------------------------------------------------------------------------

# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of
# the same drive and threshold, under the same name and with the same nets.
# The scan enable joins the scan_en port. Until the chains are stitched, each
# scan input takes the flop's own data net, so shift mode captures the same
# value as function mode.

set block         [ord::get_db_block]
set scan_en_net   [[$block findBTerm scan_en] getNet]
set scan_replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(\w+)$} $master_name -> drive threshold]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_${threshold}]

  set name [$inst getName]
  set nets [dict create SE $scan_en_net SI [[$inst findITerm D] getNet]]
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
  incr scan_replaced
}

global_connect
puts "Scan flops: $scan_replaced replaced"
