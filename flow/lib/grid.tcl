# Core power grid shared by the lane and the top: global connections, M1 and M2 rails, M5 and
# M6 straps; M6 straps stop at routing blockages, which the grid honours.
namespace eval ins {}

proc ins::core_grid {name pin_layer m5_width} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name $name -voltage_domains CORE -pins [list $pin_layer]
  add_pdn_stripe -grid $name -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $name -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $name -layer M5 -width $m5_width -spacing 0.072 -pitch 5.4 -offset 0.300
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
}
