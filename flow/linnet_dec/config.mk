# ----------------------------------------------------------------
# config.mk  Top level settings
# ----------------------------------------------------------------

export DESIGN_NAME            = linnet_dec
include $(REPO)/flow/common.mk

export VERILOG_FILES          = $(SYNTH_FILES)
export VERILOG_INCLUDE_DIRS   = $(RTL_INCLUDES)
export SDC_FILE               = $(SDC_PATH)
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SCAN_CHAINS            = scan_in[8] scan_out[8] clk_dsp scan_in[9] scan_out[9] clk_fab
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/linnet_dec/post_global_place.tcl

# ----------------------------------------------------------------
# Channel partition views
# ----------------------------------------------------------------
export PARTITION_DIR          ?= $(REPO)/build/dec_channel
export ADDITIONAL_LEFS        += $(PARTITION_DIR)/dec_channel.lef
export ADDITIONAL_GDS         += $(PARTITION_DIR)/final.gds
export ADDITIONAL_SLOW_LIBS   += $(PARTITION_DIR)/dec_channel_slow.lib
export ADDITIONAL_FAST_LIBS   += $(PARTITION_DIR)/dec_channel_fast.lib
export ADDITIONAL_TYP_LIBS    += $(PARTITION_DIR)/dec_channel_typ.lib
export ADDITIONAL_LIBS        += $(PARTITION_DIR)/dec_channel_slow.lib

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
# The height keeps partition 3, 40 um above the south edge, at least 60 um
# below the keep-out, which takes the north fifth: H = (h + 100) / 0.8. The
# width is 2H, but never less than the four partitions, three 25 um
# channels and 40 um at each end; the height then follows as W / 2.
export CHANNEL_GAP            = 25.0
export PARTITION_MARGIN       = 40.0
PARTITION_SIZE               := $(shell awk '/^ *SIZE/ {print $$2, $$4; exit}' $(PARTITION_DIR)/dec_channel.lef)
TOP_OUTLINE                  := $(shell echo $(PARTITION_SIZE) | awk '{ \
    height = ($$2 + 100.0) / 0.8; \
    width  = 4 * $$1 + 3 * $(CHANNEL_GAP) + 2 * $(PARTITION_MARGIN); \
    if (2 * height > width) width = 2 * height; \
    width  = int(width / 0.48 + 0.999) * 0.48; \
    height = int(width / 2 / 3.78 + 0.999) * 3.78; \
    printf "%.2f %.2f", width, height }')
TOP_WIDTH                     = $(word 1,$(TOP_OUTLINE))
TOP_HEIGHT                    = $(word 2,$(TOP_OUTLINE))
export DIE_AREA               = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA              = 9.6 7.56 $(shell echo $(TOP_WIDTH) | awk '{printf "%.2f", $$1 - 9.6}') \
                                $(shell echo $(TOP_HEIGHT) | awk '{printf "%.2f", $$1 - 7.56}')
export KEEP_OUT               = $(shell echo $(TOP_OUTLINE) | awk '{printf "%.2f %.2f %.2f %.2f", \
                                0.75 * $$1, 0.8 * $$2, $$1, $$2}')
export ROW_HALO               = 15.0 10.0

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
export MAX_ROUTING_LAYER      = TopMetal1
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/linnet_dec/antennas.tcl
export PLACE_DENSITY          = 0.40

# Port registers at most 0.25 ns from their clock's mean arrival at the
# slow corner after the tree is built, against sign-off's 0.5 ns. The scan
# ports are held or untimed in func, so their registers are not counted;
# the reset synchronizers' registers are, as sign-off counts them.
export PORT_CLOCK_TARGET      = 0.25
export PORT_CLOCK_SKIP        = scan_en scan_mode scan_in*
# Clock wires estimated on the layers that the router gives the top's
# clock (Metal3 and Metal4 carried 47 of its 62 mm in run 31). On run 31's
# routed top, these estimates put each clk_dsp register within 0.20 ns of
# its extracted arrival relative to the mean (0.034 ns RMS over 1,252
# registers), against 0.55 ns (0.097 ns RMS) with the platform's clock
# wire values.
export PORT_CLOCK_WIRE_LAYERS = Metal3 Metal4

# scan_mode is held at 0 by the flow's constraints, so repair_design would
# pass over its net; the routed ECO rounds free it for that repair alone.
export ECO_FREE_CASE_PORTS    = scan_mode
