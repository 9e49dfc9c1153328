# Liberty of a session's corners (CORNERS), read as sign-off times them
# The kit's clock gates carry the condition "(ENA) + (!ENA * SE)" on their clock arcs, under
# which OpenSTA passes no rising edge when ENA or SE is held at 1. In the shift mode test_mode
# holds every gate's SE at 1, so the registers behind the gates went untimed in the flow while
# sign-off timed them (top-08: shift hold -30.5 ps at FF into the clk_car synchronizers). The
# sequential libraries are read from a copy without that condition in the results folder.
namespace eval ins {}

proc ins::ungated_copy {lib} {
  set channel [open $lib rb]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {!$count} {
    error "no clock gate condition in $lib"
  }
  file mkdir $::env(RESULTS_DIR)/liberty
  set copy $::env(RESULTS_DIR)/liberty/[file tail [string map {.gz {}} $lib]]
  set channel [open $copy wb]
  puts -nonewline $channel $text
  close $channel
  puts "[file tail $lib]: $count clock gate conditions left out"
  return $copy
}

proc ins::read_corners {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *_SEQ_* [file tail $lib]]} {
        set lib [ins::ungated_copy $lib]
      }
      ::read_liberty -corner $corner $lib
    }
  }
}
