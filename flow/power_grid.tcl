source flow/setup.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

if {$level eq "nrm_top"} {
  source flow/power_top.tcl
} else {
  # Rails on M1 and M2 under every row, straps on M5 that are also the block's supply pins
  define_pdn_grid -name core -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # The SRAMs' supply pins are M4 bars across the macro. The core's M5 straps run on over it,
  # since the macro blocks only M1 to M4, and take vias down to every bar they cross.
  define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen

# Every supply pin must be on its net, and every net's grid must hang together.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/3_power_$net.rpt
}

write_db $out/3_power.odb
