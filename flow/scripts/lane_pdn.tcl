add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
# a denser derivative lane sets closer M5 straps, since its drop grows with the square of their pitch
set m5_pitch 5.4
if { [info exists ::env(LANE_M5_PITCH)] } {
  set m5_pitch $::env(LANE_M5_PITCH)
}
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# M5 straps over the SRAMs cross their M4 supply bars and meet the M6 straps above
# the core grid's straps stop at this halo; a lane whose SRAMs stand on the strip along its band edge
# sets no halo below them, or the strip's top rail runs 23 um under an SRAM with no via to M5
set sram_halo {1.0 1.0 1.0 1.0}
if { [info exists ::env(LANE_SRAM_HALO)] } {
  set sram_halo $::env(LANE_SRAM_HALO)
}
define_pdn_grid -name lane_sram -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE \
  -halo $sram_halo
add_pdn_stripe -grid lane_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid lane_sram -layers {M4 M5}
add_pdn_connect -grid lane_sram -layers {M5 M6}
