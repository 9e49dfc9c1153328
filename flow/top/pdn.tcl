# Top power grid: M1 and M2 rails, M5 and M6 straps over the logic, an M7 to M9 mesh over the
# whole die, and macro grids down to the lanes' M6 pins and the SRAMs' M4 pins

source $::env(FLOW_LIB)/grid.tcl

# core
# M6 straps stop at the lanes' reserved bands (routing blockages, honoured by the grid). Inside a
# band the rows reach M7 only through M5, which carries their current up to 8.4 um to the nearest
# M6 strap, so M5 is 0.216 um wide.
ins::core_grid top M9 0.216
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 2.0

# M8 and M9 carry no signals, so they are dense enough that every pad lands on two or three
# straps of its rail. Straps wider than 1 um need 1 um to their neighbours.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and M8 to M9 arrays break the wire rules at the default
# pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 straps are their supply pins, joined by the M7 straps above
define_pdn_grid -name lanes -macro -cells ins_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# SRAMs: each draws 7.7 mA from 45 M4 rails a net, and its middle 16.8 um lies under a band
# with no M6, so M5 straps of the deck's widest (0.48 um at most) cross every rail and run to the
# M6 straps above and below.
define_pdn_grid -name srams -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.408 -spacing 0.267 -pitch 1.35 -offset 0.2
add_pdn_stripe -grid srams -layer M6 -width 0.544 -spacing 0.256 -pitch 1.6 -offset 0.2
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5} -max_columns 2
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
