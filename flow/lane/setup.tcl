# Parasitics of every flow session of the lane
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire is 51 ohm/um; the tree is routed on M5 and above, about 19.
set_wire_rc -clock -layer M5
