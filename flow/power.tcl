source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage 4_pins.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The partition stops at M6, which carries its supply pins. The tile adds M7 to
# reach the partitions' M6 pins, and M8 and M9 under the bumps, on which its
# supply pins lie.
if {$::env(DESIGN_NAME) eq "agg_part"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TILE MESH
# M8 and M9 carry no signal, so each takes a strap of each rail every 5 um.
# M9 puts a VDD strap on x = 8.48 + 50i and a VSS strap within 0.1 um of
# x = 31.08 + 50i, under every bump. M7 in the spine stays at 10.8 um to leave
# the spine's signals their tracks.
if {$::env(DESIGN_NAME) eq "agg_tile"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 0.17 -starts_with POWER
  add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 2.4 -starts_with POWER
  # V6 cuts at the stock pitch break the kit's spacing rule, and so do V8 cuts.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAM GRID
proc masters_used {pattern} {
  set names {}
  foreach inst [insts_of_master $pattern] {
    dict set names [[$inst getMaster] getName] 1
  }
  return [dict keys $names]
}
set srams [masters_used fakeram*]
if {[llength $srams]} {
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
  add_pdn_connect -grid srams -layers {M4 M5}
  # The tile's SRAMs take M5 at twice the core's density, so that no point of
  # their M4 supply pins lies more than 1.35 um from a strap of its rail.
  if {$::env(DESIGN_NAME) eq "agg_tile"} {
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.6
    add_pdn_connect -grid srams -layers {M5 M6}
  }
}

# PARTITION GRID
# The halo is one row less than the macro halo, because at the macro halo the
# via on the top spine row's VSS rail falls inside it and pdngen trims the M5
# straps back to the row below, leaving that rail fed from the channels only.
# Below 1.5 um an M6 strap would run along the partitions' pin edge.
# Over the partitions M7 doubles to one strap of each rail every 5.4 um, the
# pitch of the partition's own M6 pins, since no tile signal runs there.
if {[llength [masters_used agg_part]]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells agg_part \
    -halo [lrepeat 4 1.89]
  add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid partitions -layers {M7 M8}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_power.odb
