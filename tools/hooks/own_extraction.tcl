# Own extraction of the placement tool, for the repair's corrections

# Keep the parasitics where a trim's route left violations
# The repair routes those nets again, and the measurement of its own
# extraction against sign-off's needs the layout as it stands: with shorts
# left by the trim's route, the extraction kept nothing and the slice's
# routed repair stopped (RCX-0577).
extract_parasitics -ext_model_file $env(RC_RULES) -allow_connection_faults
