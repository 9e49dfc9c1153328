# Parasitics of a routed database, extracted once and read into every corner of the session
proc ins_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  # With two corners loaded, extraction alone left the routed tree 40 ps early at SS against
  # sign-off, so the SPEF is read into each corner as sign-off reads it.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
