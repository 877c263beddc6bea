export DESIGN := fennel_lfe
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export SIGNOFF_HOME := /opt/signoff
export BUILD_DIR := build/$(DESIGN)
export THREADS := 8

# grade
# One layout serves both grades. It is built for the 1,000 MHz grade, and the constraints take the core
# period from that grade's design file.
export LAYOUT_DESIGN_FILE := design_1000.json
export CORE_PERIOD_PS := $(shell python3 -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]))' $(LAYOUT_DESIGN_FILE))

# libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_TAGS := L SL R
lib_set = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SLOW_LIBS := $(call lib_set,SS)
export FAST_LIBS := $(call lib_set,FF)
export MACROS := fakeram_256x64 fakeregfile_32x46 fakeram7_128x64
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The layout's database takes the RVT cells only in the leakage stage. With their LEF read from the
# floorplan on, the placement's repair chose other sizes and buffered scan_en through an inverter pair.
export RVT_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# RVT cells enter only in the leakage stage, which moves cells with slack to a higher threshold, and as the
# port driver of the constraints. Flops are held to DFFHQN, whose scan twins are SDFH, and the kit's
# narrowest cells stay out to ease routing. Synthesis also leaves the scan flops to the swap after the
# floorplan.
export DONT_USE_CELLS := *_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*
export SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*

# synthesis
export SYNTH_THREADS := $(THREADS)
export SYNTH_EFFORT := high
export SYNTH_UNIT_MIN_SIZE := 500
export SYNTH_LEAK_PRICE := 0.15

# floorplan
# The outline is frozen. Its core was sized from the synthesized area at 54% and 1.6:1, and the floorplan
# check now holds the starting utilization to that target within one point.
export DIE_AREA := 0 0 216.054 136.620
export CORE_AREA := 2.16 2.16 213.894 134.460
export CORE_UTILIZATION := 0.54
export CORE_ASPECT := 1.6
export NORTH_CHANNEL := 10
export NORTH_CHANNEL_MIN := 6
export MACRO_HALO := 2.16
export MACRO_PIN_STRIP := 4.32
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export PIN_LAYER := M5
export SIGNAL_LAYERS := M1-M7
export CLOCK_LAYERS := M4-M7

# scan
export SCAN_CHAINS := 8

# placement
export PLACE_DENSITY := 0.62
export SETUP_MARGIN := 0
export SLVT_LIMIT := 0.32
