# Wire estimates of the top from the kit's extraction rules, so that
# placement timing foretells extraction
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
