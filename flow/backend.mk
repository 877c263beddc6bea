# scan
export SCAN_RING_CHAIN := 7

# clock tree
# Every gate output is a root of its own, and most of them drive a few fF, so the roots and the trees under the
# gates take the small buffers. The SRAM clock pins keep a large buffer each.
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx4_ASAP7_75t_L
export SRAM_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
export SRAM_GATE_LEAD := 3
export CTS_CLUSTER_SIZE := 30
export CTS_CLUSTER_DIAMETER := 50
# Hold before routing is repaired to 5 ps over the 8 ps uncertainty. The routed layout's misses are mended
# on extracted wires in the ECO stage, so a larger margin here only adds hold cells.
export HOLD_MARGIN := 5
export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
export ROUTE_SIGNAL_LAYERS := M2-M7
export ROUTE_ADJUSTMENT := 0.2
export ROUTE_LAYER_ADJUSTMENTS :=
export FILL_CELLS := $(foreach vt,$(VT_TAGS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# eco
export ECO_HOLD_MARGIN := 3

# views
export TYPICAL_LIBS := $(call lib_set,TT)
