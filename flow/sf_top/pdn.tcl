# sf_top power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# bump array
source flow/$::env(BLOCK)/bumps.tcl
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bumps [bump_array [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $bump_pitch]
set bump_x0 [lindex $bumps 0 2]
set bump_y0 [lindex $bumps 0 3]

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9

# cell rails and the column's M5 straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 crosses the partitions' M5 straps along the whole strip.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 mesh
# M9 runs in VDD and VSS pairs under every bump column and halfway between, and
# M8 in pairs under every bump row and at a quarter of the bump pitch, so each
# bump lands on straps of both nets inside its pad. An offset places the first
# strap's centre line and counts from the core's corner.
set mesh_width 1.6
set mesh_gap 4.4
set m9_pitch [expr {$bump_pitch / 2}]
set m8_pitch [expr {$bump_pitch / 4}]
set m9_offset [expr {fmod($bump_x0 - $core_margin - ($mesh_gap + $mesh_width) / 2 + $m9_pitch, $m9_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $core_margin - ($mesh_gap + $mesh_width) / 2 + $m8_pitch, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# Above M6, pdngen's via arrays break the layout deck's V6 spacing and its
# M8-M9 rules, so those connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M5 straps are their supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M6}

# payload macro: M4 rails under the column's M5 straps
define_pdn_grid -name payload -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid payload -layers {M4 M5}

pdngen
