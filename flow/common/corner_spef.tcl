# Parasitics of one corner

read_db $::env(STAGE_IN)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
puts "wrote the $::env(CORNER) parasitics of [[ord::get_db_block] getName]"
