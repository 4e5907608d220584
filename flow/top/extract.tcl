# Top extraction of a routed database

read_db $::env(OPEN_DB)

# Extract with the platform's rules; ASAP7 has one rule set, so both corners read this SPEF.
# Extraction rewrites the routed wires in memory and drops the router's patches, so nothing is routed
# or written back in this session.
extract_parasitics -ext_model_file $::env(ASAP7_PLATFORM)/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
puts "extract: [file tail $::env(OPEN_DB)] to [file tail $::env(TOP_SPEF)]"
