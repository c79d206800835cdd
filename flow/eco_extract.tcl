# Extraction of the ECO's routed result in a session of its own
# extract_and_report (eco_procs.tcl) writes the database and reads the SPEF that this session writes. The ECO's own
# session keeps its wires as the router left them: extraction there drops the router's patches, and in run r29 the
# written layout then missed Metal2 to Metal4 minimum area 19,114 times and Metal2 spacing 10 times at sign-off.
foreach name {ECO_EXTRACT_DATABASE ECO_EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO extraction: $name is not set"
  }
}
read_db $::env(ECO_EXTRACT_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
