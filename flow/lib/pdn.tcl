# Supply grid: cell rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9.
# The mesh's M9 straps are the block's supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set strap_pitch $design(pdn_strap_pitch)
set mesh_pitch $design(pdn_mesh_pitch)
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]

# Extra M5 pairs at the x positions (um) of design(pdn_extra_m5_x). A row
# that starts just past a macro halo has its nearest regular pair inside the
# halo, where no rail reaches it, so its first cells hang at the end of a
# rail fed from one side only.
if {[info exists ::design(pdn_extra_m5_x)]} {
  set core_x0 [to_um [[[ord::get_db_block] getCoreArea] xMin]]
  foreach x $::design(pdn_extra_m5_x) {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
      -offset [expr {$x - $core_x0}] -number_of_straps 1
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}] -extend_to_boundary

# Cut pitches keep the stacked vias apart by the deck's spacing on V6 to V8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The SRAMs' supply pins are M4 bars across the macro: the M5 straps above
# them take the vias
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $design(macros) -halo {0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
