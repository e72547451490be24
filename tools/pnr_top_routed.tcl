# laypnr: repair on the routed and extracted wires ahead of the ECO stage.
# Its rounds also route late long nets again on faster layers and undo a
# round that ends worse; -all_gains keeps a round that gains anything, and
# at a narrow miss shortens late nets that go round and moves the clocks
# of late registers (T6 stopped at -37.3 ps with RCX-0970: no round gained
# enough to be routed).
repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
