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

# M6 crosses the partitions' M5 straps along the whole strip, with one pair
# astride the partitions' mid-height: sign-off draws a hardened block's current
# from the middle of each of its pin straps, and 0.12 um of M5 between there and
# the next M6 strap cost 1.4% at 5.4 um.
set bank_height [expr {[[[ord::get_db] findMaster $partitions] getHeight] / double($dbu)}]
set m6_pitch 2.7
set m6_offset [expr {fmod($bank_height / 2 - 0.192 + $m6_pitch, $m6_pitch)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0

# M8 and M9 mesh
# M9 runs VDD and VSS straps alternating at a twelfth of the bump pitch, placed
# so that every 16 um pad holds two straps of each net, and M8 alternates at a
# sixteenth. An offset places the first strap's centre line and counts from the
# core's corner. The gaps are rounded down, as pdngen wants the pitch to exceed
# twice the width and gap.
set mesh_width 1.6
set m9_pitch [expr {$bump_pitch / 6}]
set m8_pitch [expr {$bump_pitch / 8}]
set m9_gap [expr {floor(($m9_pitch / 2 - $mesh_width) * 100) / 100}]
set m8_gap [expr {floor(($m8_pitch / 2 - $mesh_width) * 100) / 100}]
set m9_offset [expr {fmod($bump_x0 - $core_margin - ($m9_gap + $mesh_width) / 2 + $m9_pitch, $m9_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $core_margin - ($m8_gap + $mesh_width) / 2 + $m8_pitch, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $m8_gap -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $m9_gap -pitch $m9_pitch -offset $m9_offset -starts_with POWER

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

# payload macro: M4 rails under M5 straps of its own
# At the column's 5.4 um pitch one strap of each net crossed its 6 um rails.
define_pdn_grid -name payload -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}

pdngen
