# DFFHQN to SDFH by hand, since scan_replace fails on this kit. Both store D inverted on QN, so
# the register keeps its name and nets, SE goes to scan_en now and SI is stitched after placement.

set block [ord::get_db_block]
set database [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in $level"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$database findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  $inst rename "${name}_swapped"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

set leftover 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] || [string match DFFHQx4* $master_name]} {
    puts "no scan twin: [$inst getName] ($master_name)"
    incr leftover
  }
}
if {$leftover > 0} {
  error "$leftover flops have no scan twin"
}
puts "scan swap: $swapped flops"
