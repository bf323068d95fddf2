# ----------------------------------------------------------------
# Makefile  Implementation flow of Linnet-DEC
# ----------------------------------------------------------------

DESIGN       ?= dec_channel
NUM_CORES    := 8
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PYTHON_EXE   ?= /opt/eda/bin/python3

REPO         := $(CURDIR)
WORK         ?= $(REPO)/build
BUILD        := $(WORK)/$(DESIGN)
RESULTS      := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
FILE_LIST    ?= rtl/$(DESIGN).f
SDC          ?= constraints/$(DESIGN).sdc

# yosys-abc hangs with a long TMPDIR, and the tools want a writable HOME.
export TMPDIR      := /tmp
ifeq ($(strip $(HOME)),)
export HOME        := $(WORK)/home
$(shell mkdir -p $(HOME))
endif
export FLOW_HOME PDK_ROOT PYTHON_EXE REPO
export MEMORY_DIR  := $(BUILD)/memories

.PHONY: all synth floorplan place views check-macros check-floorplan ci-flow \
        memories flow-checks report-place congestion gp picture clean-design
all: place

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------
# A file list holds one path a line, relative to the repository, with
# +incdir+ lines for include folders and // comments.
list_lines    = $(shell sed -e 's@//.*@@' -e 's/^[ \t]*//' -e 's/[ \t]*$$//' $(1))
RTL_FILES    := $(addprefix $(REPO)/,$(filter-out +% -%,$(call list_lines,$(FILE_LIST))))
RTL_INCLUDES := $(addprefix $(REPO)/,$(patsubst +incdir+%,%,$(filter +incdir+%,$(call list_lines,$(FILE_LIST)))))

# The top reads the partition as its Liberty view, so the partition's own
# sources (all but the packages) are left out of its synthesis.
PARTITION_FILES := $(addprefix $(REPO)/,$(filter-out +% -%,$(call list_lines,rtl/dec_channel.f)))
ifeq ($(DESIGN),linnet_dec)
SYNTH_FILES  := $(filter-out $(filter-out %_pkg.sv,$(PARTITION_FILES)),$(RTL_FILES))
else
SYNTH_FILES  := $(RTL_FILES)
endif
export RTL_FILES RTL_INCLUDES SYNTH_FILES
export SDC_PATH := $(REPO)/$(SDC)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(REPO)/flow/$(DESIGN)/config.mk \
       WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)

$(MEMORY_DIR)/macros.mk: $(FILE_LIST) $(RTL_FILES) flow/memories.tcl
	@test -n "$(RTL_FILES)" || { echo "no sources in $(FILE_LIST)"; exit 1; }
	tclsh flow/memories.tcl $(MEMORY_DIR) $(RTL_FILES)

memories: $(MEMORY_DIR)/macros.mk

$(SDC_PATH):
	@echo "missing constraints $(SDC)"; exit 1

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------
# The top needs the partition's views, which are built first when missing.
VIEWS_linnet_dec := $(WORK)/dec_channel/dec_channel_slow.lib
synth: $(MEMORY_DIR)/macros.mk $(SDC_PATH) $(VIEWS_$(DESIGN))
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v

# The partition's outline follows its synthesized area.
OUTLINE_dec_channel := $(BUILD)/outline.mk
floorplan: synth $(OUTLINE_$(DESIGN))
	$(ORFS) floorplan

$(BUILD)/outline.mk: $(RESULTS)/1_synth.odb flow/dec_channel/outline.tcl
	ODB=$< OUTLINE=$@ $(ORFS) run RUN_SCRIPT=$(REPO)/flow/dec_channel/outline.tcl RUN_LOG_NAME_STEM=outline

place: floorplan
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	$(MAKE) --no-print-directory report-place

# Placed timing with the flow's constraints, and in the functional mode
report-place:
	ODB=$(BUILD)/placed.odb REPORT=$(BUILD)/place_timing.rpt $(ORFS) run \
	    RUN_SCRIPT=$(REPO)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place
	ODB=$(BUILD)/placed.odb REPORT=$(BUILD)/place_timing_func.rpt MODE_SDC=$(REPO)/constraints/$(DESIGN)_func.sdc \
	    $(ORFS) run RUN_SCRIPT=$(REPO)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place_func

# Global route of the placed design, for its congestion
congestion:
	ODB=$(BUILD)/placed.odb REPORT_DIR=$(BUILD) $(ORFS) run \
	    RUN_SCRIPT=$(REPO)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion

# Picture of the placed design
RESOLUTION_dec_channel := 1.5
RESOLUTION_linnet_dec  := 5
picture:
	mkdir -p -m 700 $(BUILD)/runtime
	ODB=$(BUILD)/placed.odb PICTURE=$(BUILD)/placed.png RESOLUTION=$(RESOLUTION_$(DESIGN)) \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD)/runtime \
	    openroad -exit -no_init -no_splash $(REPO)/flow/picture.tcl

# Global placement alone, for CI
gp: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# ----------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------
# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow clock-to-output, which hides hold at the top.
VIEW_SOURCE ?= $(RESULTS)/3_place.odb
views:
	@test "$(DESIGN)" = dec_channel || { echo "views are written for dec_channel"; exit 1; }
	for corner in fast typ slow; do \
	    ODB=$(VIEW_SOURCE) VIEW_DIR=$(BUILD) $(ORFS) CORNERS=$$corner run \
	        RUN_SCRIPT=$(REPO)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

$(WORK)/dec_channel/dec_channel_slow.lib:
	$(MAKE) --no-print-directory DESIGN=dec_channel place views

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
MACRO_NETLISTS_dec_channel := $(BUILD)/synth.v
MACRO_NETLISTS_linnet_dec  := $(BUILD)/synth.v $(WORK)/dec_channel/synth.v
NETLISTS ?= $(MACRO_NETLISTS_$(DESIGN))
check-macros:
	tclsh flow/check_macros.tcl $(DESIGN) $(NETLISTS)

ODB ?= $(BUILD)/placed.odb
check-floorplan:
	ODB=$(ODB) $(ORFS) run RUN_SCRIPT=$(REPO)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

flow-checks:
	ODB=$(ODB) $(ORFS) run RUN_SCRIPT=$(REPO)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

# The partition from a clean folder through global placement.
ci-flow:
	rm -rf $(REPO)/build/ci
	$(MAKE) --no-print-directory DESIGN=dec_channel WORK=$(REPO)/build/ci gp
	GRID_CHECK=-floorplanning $(MAKE) --no-print-directory DESIGN=dec_channel WORK=$(REPO)/build/ci \
	    ODB=$(REPO)/build/ci/dec_channel/results/ihp-sg13g2/dec_channel/base/3_3_place_gp.odb \
	    flow-checks check-macros check-floorplan

clean-design:
	rm -rf $(BUILD)

# Any stage of the flow by name, to restart from the stage that changed
# (for example make orfs-do-3_4_place_resized)
orfs-%:
	$(ORFS) $*

# ----------------------------------------------------------------
# Verification
# ----------------------------------------------------------------
PYTHON       ?= /usr/bin/python3
SIGNOFF      ?= signoff
CI_DIR       := $(REPO)/build/ci

.PHONY: model-test cases ci ci-signoff ci-early

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# The cases are generated from the reference model and committed.
cases:
	$(PYTHON) tb/gen_cases.py

# ----------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------
# Function at both levels, the partition through global placement with its
# checks, then the early sign-off runs on the placed partition and on the
# synthesized top.
ci: model-test ci-signoff ci-flow ci-early

ci-signoff:
	$(SIGNOFF) run signoff/dec_channel.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_DIR)/signoff-dec_channel
	$(SIGNOFF) run signoff/linnet_dec.toml --only lock,design,bench,coverage,mutants,goals \
	    --out $(CI_DIR)/signoff-linnet_dec

ci-early:
	$(SIGNOFF) run signoff/dec_channel.toml \
	    --early $(CI_DIR)/dec_channel/results/ihp-sg13g2/dec_channel/base/3_3_place_gp.odb \
	    --out $(CI_DIR)/early-dec_channel
	$(MAKE) --no-print-directory DESIGN=dec_channel WORK=$(CI_DIR) place views
	$(MAKE) --no-print-directory DESIGN=linnet_dec WORK=$(CI_DIR) PARTITION_DIR=$(CI_DIR)/dec_channel synth
	$(SIGNOFF) run signoff/linnet_dec.toml --early $(CI_DIR)/linnet_dec/synth.v \
	    -D partition=build/ci/dec_channel --out $(CI_DIR)/early-linnet_dec
