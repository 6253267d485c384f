# Power grid
# Rails on M1 and M2 reach the mesh on M8 and M9 through M5 straps, and the M9 straps are the block's supply pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
# Each M5 to M8 stack leaves an M6 pad as tall as the M8 strap, so the straps stay under M6's widest shape of
# 0.64 um.
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The kit's default via arrays break the cut spacing above M6, so the stacks get their own cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins
# Their M4 straps are reached from the M5 straps that cross the SRAMs, which are closer over them. The M9 straps,
# and with them every cut from M8 to M9, are frozen with the block's place in the chip, so a grid that must drop
# less gets more M5 straps and stacks here rather than more M8.
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(SRAM_M5_PITCH) -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen
