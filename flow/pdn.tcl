# ------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to the M9 supply straps
# ------------------------------------------------------------------

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Strap sizes
# ==================================================================

# The M8 and M9 straps were sized by the static drop on the floorplan
# grid with the planned power and the assumed bump map.
set mesh_width   1.6
set m8_pitch     8.0
set m9_pitch     8.0
set m5_pitch     10.8

# Cut pitches that the kit's deck accepts: pdngen's default arrays
# break V6 spacing (34 nm for 45 nm) and the gds check on V8.
set cut_pitch_m6 {0.078 0.078}
set cut_pitch_m8 {0.114 0.114}

# The M5 to M8 stacks pass M6 and M7 on pads as long as their via array.
# Under a 1.6 um M8 strap that array had 20 rows, and the M6 pad stood
# 1.536 um tall against the deck's largest vertical M6 width of 640 nm
# (M6.W.2, 196 markers in run F2, with 43 of V7.M7.EN.1 on the same
# stacks). Eight rows at 78 nm make a pad of 7 x 78 + 32 + 2 x 11 = 600 nm.
set stack_rows 8

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] \
  -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 4}] -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m6 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8

# ==================================================================
# SRAM grid
# ==================================================================

# The SRAM supply pins are M4 stripes across the whole macro. M5 straps
# pick them up and M6 straps tie those together under the mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -cells {fakeram_256x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_m6 -max_rows $stack_rows

