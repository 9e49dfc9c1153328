# Placement picture of a level: cells, macros, pins, and M6 with its straps and blockages
read_db $::env(RESULTS_DIR)/$::env(IMAGE_SOURCE).odb
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list "Layers/$layer" [expr {$layer eq "M6"}]]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$hidden \
  -display_option {"Blockages/Routing" true} $::env(IMAGE_FILE)
