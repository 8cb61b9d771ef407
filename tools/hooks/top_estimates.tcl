# Wire estimates of the top from the kit's extraction rules, so that
# placement timing foretells extraction
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# No buffering against crosstalk
# The router's repairs also buffer nets that switching neighbours could slow
# or flip, on resets, block inputs and wires over blocks, by default. No limit
# and no sign-off check asks for that, and at the top it put about 31,000 of
# the 38,000 buffers of placement on short bank and flip-bitmap wires.
set_signoff_parts -noise_cures 0
