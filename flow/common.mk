# ----------------------------------------------------------------
# common.mk  Flow settings common to both levels
# ----------------------------------------------------------------

export PLATFORM               = ihp-sg13g2
export FLOW_DIR               ?= $(REPO)/flow
export MEMORY_DIR             ?= $(WORK_HOME)/memories

include $(MEMORY_DIR)/macros.mk

# ----------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------
export CORNERS                = slow fast
export ADDITIONAL_LEFS        += $(MEMORY_LEFS)
export ADDITIONAL_GDS         += $(MEMORY_GDS)
export ADDITIONAL_SLOW_LIBS   += $(MEMORY_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS   += $(MEMORY_FAST_LIBS)
export ADDITIONAL_TYP_LIBS    += $(MEMORY_TYP_LIBS)
export ADDITIONAL_LIBS        += $(MEMORY_SLOW_LIBS)
export LOAD_ADDITIONAL_FILES  = 0

# Synthesis maps at the slow corner, which sets the clock.
export LIB_FILES              = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export SYNTH_MEMORY_MAX_BITS  = 4096

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------
export REMOVE_ABC_BUFFERS     = 1
export MAKE_TRACKS            = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL          = $(FLOW_DIR)/fastroute.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/$(DESIGN_NAME)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/$(DESIGN_NAME)/macros.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/rows.tcl
export PDN_TCL                = $(FLOW_DIR)/$(DESIGN_NAME)/pdn.tcl

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------
# Timing-driven placement stays off, because scan flops on IHP were seen to
# fail with it.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supplies.tcl
export SETUP_SLACK_MARGIN     = 0.05

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
# SCAN_CHAINS (per level) lists scan input, scan output and clock port of
# each chain. Chains are stitched by location once cells are placed.
# SCAN_NOT_LAST names the synchronizers' first stages, which no chain may
# end on. The single-copy reset synchronizer's first stage takes the name
# of its output, settled: it ended chain 9 of run 26's top.
export SCAN_NOT_LAST          = *stage_q* *rst_sync.settled*
export SCAN_CHAIN_LIST        = $(WORK_HOME)/scan_chains.txt
export SCAN_NETLIST           = $(WORK_HOME)/scan.v

# ----------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------
# Liberty's fanout limit of 8 also binds the tree, so leaf clusters hold 8
# sinks at most. The tree builder hangs a register that no cluster takes
# straight on a branch net, at the far end of a long wire. On the placed
# partition, clusters of 50 um across (the default) left 29 such registers
# and 200 um one or none. At 300 um, clusters reached across the
# partition's 250 um macro span and their leaf nets overflowed the side
# columns. CTS_ARGS replaces the flow's own cluster and distance settings,
# so they are given here as flags.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
                                -distance_between_buffers 100
export HOLD_SLACK_MARGIN      = 0.05

# Timing is repaired once the constraints are read on the built tree,
# since the port budgets count from its mean clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CONSTRAINTS_SDC        = $(SDC_PATH)

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
export MIN_ROUTING_LAYER      = Metal2
export PRE_GLOBAL_ROUTE_TCL  ?= $(FLOW_DIR)/fastroute.tcl

# Timing is repaired once more on the routed layout with extracted
# parasitics, which the estimates ahead of routing missed by up to 1.9 ns.
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/route_eco.tcl

# Decap cells break the kit's M1.b, so the fill is plain.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
