# Top extraction

# Read the routed stage
foreach lef $::env(TOP_EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# Give the cuts the platform's via resistance
# The technology LEF has none, and the stock extraction then leaves every via at zero ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the platform's rules and write the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_SPEF)
puts "Extract: $::env(STAGE_DEF) to $::env(STAGE_SPEF)"
