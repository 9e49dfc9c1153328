# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source $::env(FLOW_LIB)/grid.tcl
ins::core_grid lane M6 0.12
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
