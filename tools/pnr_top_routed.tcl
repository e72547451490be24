# laypnr: repair on the routed and extracted wires ahead of the ECO stage.
# Its rounds also route late long nets again on faster layers and undo a
# round that ends worse.
repair_routed_timing -rounds 3 -more_rounds -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
