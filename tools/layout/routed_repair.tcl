# Timing repair on extracted wires

# Repair setup and hold of the loaded mode once detailed routing is done,
# with the router's command that extracts, repairs, routes again and undoes
# rounds that lose. Repair before routing works on estimated wires and left
# hold misses of up to 0.07 ns at the top.
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
