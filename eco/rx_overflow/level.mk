# Release 1.2: the receive overflow count, derived from synthesis and applied
# to release 1.1's routed layout

ECO_BEFORE_SYNTH = build/eco/rx_start/flow/synth_eco/$(DESIGN_NAME).v
ECO_BEFORE_DEFS = build/eco/rx_start/flow/11_antenna.def $(BASE_DEF)
