# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid and mesh
# The rails rise on M3, not M5, so that no strap stands on the M5 tracks that the partitions' enqueue pins
# take through the port strips and the channels. M3 and M6 straps stand close for the spine's density.
lassign $::env(PDN_M3_STRAPS) m3_width m3_spacing m3_pitch m3_offset
lassign $::env(PDN_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
lassign $::env(PDN_M7_STRAPS) m7_width m7_spacing m7_pitch m7_offset
lassign $::env(PDN_M8_STRAPS) m8_width m8_spacing m8_pitch m8_offset
lassign $::env(PDN_M9_STRAPS) m9_width m9_spacing m9_pitch m9_offset
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width $m3_width -spacing $m3_spacing -pitch $m3_pitch -offset $m3_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
# two cuts a rail, not four, leave M2 beside the straps to the pins of the cells beneath
add_pdn_connect -grid core -layers {M2 M3} -max_columns 2
add_pdn_connect -grid core -layers {M3 M6}

# cut pitches above M6 keep the vias to the spacing that the rule deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps that cross them
# The halo keeps the spine's M3 and M6 straps and their via stacks off the partition edges, since the
# partition's obstruction reaches its outline.
set partition_masters {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "efd_part"} {
    lappend partition_masters efd_part
  } else {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] -halo 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# flow-state macros: M4 supply pins across the body, joined by M5 straps of their own up to the M6 straps
lassign $::env(PDN_MACRO_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
