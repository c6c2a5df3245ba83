# ECO parasitics

# Read the database unless the session already holds one
if {[[ord::get_db] getChip] eq "NULL"} {
  puts "eco_extract: reading $::env(ECO_DATABASE)"
  read_db $::env(ECO_DATABASE)
}

# Extract with the platform's rules. Extraction drops the router's patches,
# so a session that writes its database must do so before this point.
puts "eco_extract: extracting with $::env(RCX_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Write each corner's SPEF with its own wire capacitance scale. Each adjust_rc
# scales the extracted values afresh.
file mkdir $::env(ECO_PARASITICS)
foreach {corner scale} $::env(ECO_WIRE_SCALE) {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_PARASITICS)/$corner.spef
  puts "eco_extract: wrote $::env(ECO_PARASITICS)/$corner.spef"
}
