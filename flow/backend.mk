# scan
export SCAN_RING_CHAIN := 7

# spares
# A group holds the kinds that a change of some forty gates needs, taken from the synthesized netlist's
# histogram, with two buffers, two delay cells, two scan flops and its own ties. The grid's points that
# fall on a macro are dropped, which leaves 35 groups, and two more groups beside the ring node take
# ring_clk: 37 groups, about 1% of the routed cells (doc/spec.rst).
export SPARE_CELLS := inv:INVx1 inv:INVx1 nand2:NAND2x1 nand2:NAND2x1 nor2:NOR2x1 nor2:NOR2x1 \
    aoi21:AOI21x1 oai21:OAI21x1 aoi22:AOI22x1 xor2:XOR2x2 xnor2:XNOR2x2 and3:AND3x1 and4:AND4x1 and5:AND5x1 \
    ao21:AO21x1 ao32:AO32x1 ao222:AO222x2 ao332:AO332x1 oa222:OA222x2 oa332:OA332x1 \
    buf:BUFx4 buf:BUFx4 hold:HB1xp67 hold:HB2xp67 flop:SDFHx1 flop:SDFHx1 tielo:TIELOx1 tiehi:TIEHIx1
export SPARE_GROUP_ROWS := 4
export SPARE_COLUMNS := 8
export SPARE_ROWS := 6
export SPARE_RING_GROUPS := 2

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
fill_cells = $(foreach vt,$(1),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
export FILL_CELLS := $(call fill_cells,L SL)

# leakage
# After the route, a cell whose worst setup slack exceeds a pass's threshold (ps) moves one threshold up
# (SLVT to LVT, LVT to RVT), and each path that then falls under a floor takes its swaps back. The logic
# passes leave the registers alone. The setup floor holds 20 ps of the 1,000 MHz grade's period in hand for
# the sign-off's extraction.
export LEAKAGE_THRESHOLDS := 400 300 200 150 100 70 50
export LEAKAGE_LOGIC_THRESHOLDS := 50 40 30
export LEAKAGE_SETUP_FLOOR := 20
export LEAKAGE_HOLD_FLOOR := 3

# eco
# The fill is placed again after the leakage stage, and a gap between RVT cells takes RVT fill.
export ECO_HOLD_MARGIN := 3
export ECO_FILL_CELLS := $(call fill_cells,L SL R)

# views
export TYPICAL_LIBS := $(call lib_set,TT)
