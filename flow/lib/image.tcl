# Placement picture of a level: cells, macros and pins, with the layers in IMAGE_LAYERS only
read_db $::env(RESULTS_DIR)/$::env(IMAGE_SOURCE).odb
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" [expr {$layer in $::env(IMAGE_LAYERS)}]]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
