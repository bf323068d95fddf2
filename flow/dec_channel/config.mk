# ----------------------------------------------------------------
# config.mk  Channel partition settings
# ----------------------------------------------------------------

export DESIGN_NAME            = dec_channel
include $(REPO)/flow/common.mk

export VERILOG_FILES          = $(SYNTH_FILES)
export VERILOG_INCLUDE_DIRS   = $(RTL_INCLUDES)
export SDC_FILE               = $(SDC_PATH)
export ABC_CLOCK_PERIOD_IN_PS = 8510
export SCAN_CHAINS            = scan_in[0] scan_out[0] clk_dsp scan_in[1] scan_out[1] clk_dsp
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/dec_channel/post_global_place.tcl

# Nets across the M1 and M2 span get a repeater at a side column. Setup
# repair on placement estimates removed some of them as buffers that
# cost delay, so it removes no buffers here.
export SPAN_REPEATERS         = $(FLOW_DIR)/dec_channel/span_repeaters.tcl
export SKIP_BUFFER_REMOVAL    = 1

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
# One macro wide, with a 40 um routing column on each side of the stack.
# The core and band L1 are sized by outline.tcl from the synthesized
# netlist, into the build folder.
export SIDE_COLUMN            = 40.0
-include $(WORK_HOME)/outline.mk
export ROW_HALO               = 5.0 5.0

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
export MAX_ROUTING_LAYER      = Metal5
export PLACE_DENSITY          = 0.60
