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


.PHONY: all synth floorplan place cts route eco eco-fill gds final report-final views hierarchy check-macros \
        check-floorplan ci-flow memories flow-checks report-place congestion gp \
        picture clean-design antenna-eco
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

# Final timing from the extracted layout, one mode and corner a session, in
# the sign-off modes. The flow's own constraints leave scan_en free and time
# its changes, which neither mode does: the partition's in one functional
# period (on one partition layout 0.71 ns worse than any path sign-off
# times), the top's in four, by the interface's rule for scan_en.
REPORT_MODES ?= func shift
report-final:
	for mode in $(REPORT_MODES); do \
	    for corner in slow fast; do \
	        ODB=$(RESULTS)/6_final.odb REPORT=$(BUILD)/final_timing_$${mode}_$$corner.rpt \
	            MODE_SDC=$(REPO)/constraints/$(DESIGN)_$$mode.sdc \
	            $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(REPO)/flow/report_final.tcl \
	            RUN_LOG_NAME_STEM=report_final_$${mode}_$$corner || exit 1; \
	    done; \
	done

# Picture of the final layout for the run records, kept under 200 KB
RESOLUTION_dec_channel := 3.0
RESOLUTION_linnet_dec  := 3.2
PICTURE_ODB ?= $(BUILD)/final.odb
picture:
	mkdir -p -m 700 $(BUILD)/runtime
	ODB=$(PICTURE_ODB) PICTURE=$(BUILD)/layout.png RESOLUTION=$(RESOLUTION_$(DESIGN)) \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(BUILD)/runtime \
	    openroad -exit -no_init -no_splash $(REPO)/flow/picture.tcl
	cp $(BUILD)/layout.png runs/$(DESIGN).png

# Global placement alone, for CI
gp: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# Clock tree, with the port budgets read again on it before timing repair
cts: place
	$(ORFS) cts
	cp $(RESULTS)/4_cts.odb $(BUILD)/cts.odb

# Global route, antenna repair, detailed route and fill
route: cts
	$(ORFS) route
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb

# Rounds of timing repair on the routed layout with its own extraction,
# after the one at the end of detailed routing. A round with a clean input
# copies it. Each writes its slack and electrical misses to eco_N.rpt, and
# the best round's database goes on to fill.
ECO_ROUNDS ?= 3
eco: route
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_eco$${round}_in.odb && \
	    ODB=$(RESULTS)/5_2_route_eco$${round}_in.odb OUTPUT_ODB=$(RESULTS)/5_2_route.odb \
	        REPORT=$(BUILD)/eco_$$round.rpt $(ORFS) run RUN_SCRIPT=$(REPO)/flow/route_eco_run.tcl \
	        RUN_LOG_NAME_STEM=5_2_route_eco$$round || exit 1; \
	done
	$(MAKE) --no-print-directory eco-fill

eco-fill:
	if [ $(ECO_ROUNDS) -gt 0 ]; then tclsh flow/eco_pick.tcl $(BUILD) $(RESULTS) $(ECO_ROUNDS); fi
	if [ $(ANTENNA_ROUNDS) -gt 0 ]; then $(MAKE) --no-print-directory antenna-eco; fi
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(BUILD)/routed.odb

# Rounds of diodes on the routed layout before fill, each at the gates that
# the project's strict antenna reading flags in the level's own layout (the
# partitions' cells left empty), until the reading is clean. A layout still
# flagged after the last round stops the flow before fill and GDS. The partition
# passed it up to run 31; run 34's, one row shorter, had one gate at a ratio
# of 200.7 (on bist_wen), which the first round cleared.
ANTENNA_ROUNDS_dec_channel := 2
ANTENNA_ROUNDS_linnet_dec  := 2
ANTENNA_ROUNDS ?= $(ANTENNA_ROUNDS_$(DESIGN))
ANTENNA_LAYOUT := $(RESULTS)/5_2_antenna
# Cells that the layout for the reading may leave empty: the partitions at
# the top, and the SRAM's bit-cell kit cells that the platform allows.
PLATFORM_ALLOW_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' \
                           $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk)
antenna-eco:
	@test -n '$(PLATFORM_ALLOW_EMPTY)' || { echo "antenna-eco: no GDS_ALLOW_EMPTY in the platform's config.mk"; exit 1; }
	$(ORFS) do-klayout_tech do-klayout
	for round in $$(seq 1 $$(($(ANTENNA_ROUNDS) + 1))); do \
	    ODB=$(RESULTS)/5_2_route.odb DEF=$(ANTENNA_LAYOUT).def $(ORFS) run \
	        RUN_SCRIPT=$(REPO)/flow/antenna_def.tcl RUN_LOG_NAME_STEM=5_2_antenna_def$$round || exit 1; \
	    GDS_ALLOW_EMPTY='dec_channel|$(PLATFORM_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ANTENNA_LAYOUT).def \
	        -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(wildcard $(MEMORY_DIR)/*.gds)" \
	        -rd seal_file= -rd out_file=$(ANTENNA_LAYOUT).gds -rd layer_map= \
	        -rd tech_file=$(BUILD)/objects/ihp-sg13g2/$(DESIGN)/base/klayout.lyt \
	        -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/antenna_layout_$$round.log 2>&1 || \
	        { echo "antenna round $$round: no layout, see $(BUILD)/antenna_layout_$$round.log"; exit 1; }; \
	    if CHECK_DIR=$(BUILD)/antenna_eco_$$round $(PYTHON_EXE) checks/antenna.py $(ANTENNA_LAYOUT).gds \
	        $(DESIGN) > $(BUILD)/antenna_check_$$round.rpt; then \
	        echo "antenna round $$round: strict reading clean"; break; \
	    fi; \
	    cat $(BUILD)/antenna_check_$$round.rpt; \
	    grep -q "antenna items in $(DESIGN)" $(BUILD)/antenna_check_$$round.rpt || exit 1; \
	    if [ $$round -gt $(ANTENNA_ROUNDS) ]; then \
	        echo "antenna round $$round: still flagged after $(ANTENNA_ROUNDS) rounds of diodes; no fill and no GDS"; exit 1; \
	    fi; \
	    cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_antenna$${round}_in.odb && \
	    ODB=$(RESULTS)/5_2_route_antenna$${round}_in.odb OUTPUT_ODB=$(RESULTS)/5_2_route.odb \
	        ANTENNA_REPORT=$(BUILD)/antenna_eco_$$round/antenna_$(DESIGN)/antenna.lyrdb \
	        REPORT=$(BUILD)/antenna_eco_$$round.rpt $(ORFS) run RUN_SCRIPT=$(REPO)/flow/antenna_eco.tcl \
	        RUN_LOG_NAME_STEM=5_2_route_antenna$$round || exit 1; \
	    cat $(BUILD)/antenna_eco_$$round.rpt; \
	done

# Final database, netlist and GDS at the paths that sign-off reads
final: eco
	$(MAKE) --no-print-directory gds

gds:
	$(ORFS) finish
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/final.v

# ----------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------
# Each corner is written in a session of its own: with several corners
# loaded, every view gets the slow clock-to-output, which hides hold at the top.
# The final layout once it exists, else the placed database (as in CI)
VIEW_SOURCE ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
views:
	@test "$(DESIGN)" = dec_channel || { echo "views are written for dec_channel"; exit 1; }
	for corner in fast typ slow; do \
	    ODB=$(VIEW_SOURCE) VIEW_DIR=$(BUILD) $(ORFS) CORNERS=$$corner run \
	        RUN_SCRIPT=$(REPO)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	tclsh flow/check_views.tcl $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_typ.lib $(BUILD)/$(DESIGN)_fast.lib

$(WORK)/dec_channel/dec_channel_slow.lib:
	$(MAKE) --no-print-directory DESIGN=dec_channel final
	$(MAKE) --no-print-directory DESIGN=dec_channel views

# ----------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------
# Views, netlists, parasitics and constraints of both levels, taken from
# the signed-off layouts and the sign-off runs under SIGNOFF_OUT, with a
# manifest of where each file came from. The partition's Liberty is written
# on the sign-off run's parasitics, from the constraints that run read, one
# corner a session. The target fails at the end if any check failed.
HANDOFF         := $(WORK)/handoff
HANDOFF_SOURCE  := $(HANDOFF)/work
HANDOFF_RUN     ?=
HANDOFF_CORNERS := fast:fast_1p32V_m40C typ:typ_1p20V_25C slow:slow_1p08V_125C
OPENROAD_RUN    := openroad -no_splash -no_init -threads $(NUM_CORES) -exit

.PHONY: handoff
handoff:
	@test "$(DESIGN)" = dec_channel || { echo "make handoff runs with DESIGN=dec_channel"; exit 1; }
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_SOURCE)/boundary
	tclsh flow/handoff.tcl sources $(HANDOFF) $(SIGNOFF_OUT)
	for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; \
	    ODB=$(WORK)/dec_channel/final.odb VIEW_STAGE=6 VIEW_DIR=$(HANDOFF_SOURCE) \
	    VIEW_SPEF=$(SIGNOFF_OUT)/dec_channel/parasitics/$${pair#*:}.spef \
	    SDC_PATH=$(HANDOFF_SOURCE)/sources/constraints/dec_channel.sdc \
	        $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(REPO)/flow/views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner || exit 1; \
	done
	ODB=$(WORK)/dec_channel/final.odb HANDOFF_DIR=$(HANDOFF_SOURCE) WRAPPER=$(HANDOFF_SOURCE)/boundary/dec_channel_boundary.v \
	    RESULT=$(HANDOFF_SOURCE)/dec_channel_lef.tsv $(OPENROAD_RUN) $(REPO)/flow/handoff_layout.tcl \
	    > $(HANDOFF_SOURCE)/dec_channel_layout.log
	ODB=$(WORK)/linnet_dec/final.odb HANDOFF_DIR=$(HANDOFF_SOURCE) WRITE_LEF=1 \
	    ANTENNA_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(HANDOFF_SOURCE)/dec_channel.lef" \
	    RESULT=$(HANDOFF_SOURCE)/linnet_dec_lef.tsv $(OPENROAD_RUN) $(REPO)/flow/handoff_layout.tcl \
	    > $(HANDOFF_SOURCE)/linnet_dec_layout.log
	for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; \
	    ODB=$(WORK)/dec_channel/final.odb VIEW_SDC=$(HANDOFF_SOURCE)/views_$$corner.sdc \
	    VIEW_SPEF=$(SIGNOFF_OUT)/dec_channel/parasitics/$${pair#*:}.spef \
	    BOUNDARY_DIR=$(HANDOFF_SOURCE)/boundary BOUNDARY_SIDE=layout \
	        $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(REPO)/flow/boundary_timing.tcl \
	        RUN_LOG_NAME_STEM=handoff_boundary_layout_$$corner || exit 1; \
	    MODEL=$(HANDOFF_SOURCE)/dec_channel_$$corner.lib ABSTRACT=$(HANDOFF_SOURCE)/dec_channel.lef \
	    WRAPPER=$(HANDOFF_SOURCE)/boundary/dec_channel_boundary.v VIEW_SDC=$(HANDOFF_SOURCE)/views_$$corner.sdc \
	    BOUNDARY_DIR=$(HANDOFF_SOURCE)/boundary BOUNDARY_SIDE=model \
	        $(ORFS) CORNERS=$$corner run RUN_SCRIPT=$(REPO)/flow/boundary_timing.tcl \
	        RUN_LOG_NAME_STEM=handoff_boundary_model_$$corner || exit 1; \
	done
	tclsh flow/handoff.tcl manifest $(HANDOFF) $(SIGNOFF_OUT) $(WORK) "$(HANDOFF_RUN)"

# ----------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------
# Both levels from clean build folders to GDS: the partition, its views
# from the final layout, then the top on those views.
hierarchy:
	rm -rf $(WORK)/dec_channel $(WORK)/linnet_dec
	$(MAKE) --no-print-directory DESIGN=dec_channel final
	$(MAKE) --no-print-directory DESIGN=dec_channel views report-final picture
	$(MAKE) --no-print-directory DESIGN=linnet_dec final
	$(MAKE) --no-print-directory DESIGN=linnet_dec report-final picture

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
MACRO_NETLISTS_dec_channel := $(BUILD)/synth.v
MACRO_NETLISTS_linnet_dec  := $(BUILD)/synth.v $(WORK)/dec_channel/synth.v
NETLISTS ?= $(MACRO_NETLISTS_$(DESIGN))
check-macros:
	tclsh flow/check_macros.tcl $(DESIGN) $(NETLISTS)

# On a routed layout the check also reports the placed figure beside it.
ODB        ?= $(BUILD)/placed.odb
PLACED_ODB ?= $(BUILD)/placed.odb
check-floorplan:
	ODB=$(ODB) PLACED_ODB=$(PLACED_ODB) $(ORFS) run RUN_SCRIPT=$(REPO)/flow/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan

flow-checks:
	ODB=$(ODB) $(ORFS) run RUN_SCRIPT=$(REPO)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow

# Bad inputs of the floorplan check. Each case script in tests/cases turns a
# level's placed database into a bad one, names the level, at most one flow
# setting to override and the FAIL lines that the check must print. The
# target fails when the check passes a case or misses one of its lines.
FLOORPLAN_CASES          ?= $(wildcard tests/cases/floorplan_bad*.tcl)
CASE_ODB_dec_channel     ?= $(WORK)/dec_channel/placed.odb
CASE_ODB_linnet_dec      ?= $(WORK)/linnet_dec/placed.odb
CASE_DIR                 := $(WORK)/cases
.PHONY: floorplan-cases
floorplan-cases:
	mkdir -p $(CASE_DIR)
	status=0; \
	for case in $(FLOORPLAN_CASES); do \
	    name=$$(basename $$case .tcl); \
	    level=$$(sed -n 's/^# Level: *//p' $$case); \
	    setting=$$(sed -n 's/^# Setting: *//p' $$case); \
	    case $$level in \
	        dec_channel) input=$(CASE_ODB_dec_channel) ;; \
	        linnet_dec)  input=$(CASE_ODB_linnet_dec) ;; \
	        *) echo "$$name: no level"; status=1; continue ;; \
	    esac; \
	    IN=$$input OUT=$(CASE_DIR)/$$name.odb openroad -no_splash -no_init -exit $$case \
	        > $(CASE_DIR)/$$name.build.log 2>&1 || { echo "$$name: bad input not built"; status=1; continue; }; \
	    if $(MAKE) --no-print-directory DESIGN=$$level ODB=$(CASE_DIR)/$$name.odb \
	        PLACED_ODB=$(CASE_DIR)/$$name.odb $${setting:+"$$setting"} check-floorplan \
	        > $(CASE_DIR)/$$name.log 2>&1; then \
	        echo "$$name: check-floorplan passed a bad input"; status=1; continue; \
	    fi; \
	    sed -n 's/^# Expect: *//p' $$case > $(CASE_DIR)/$$name.expect; \
	    missing=0; \
	    while read -r line; do \
	        grep -q -F -- "$$line" $(CASE_DIR)/$$name.log || { echo "$$name: no FAIL line with '$$line'"; missing=1; }; \
	    done < $(CASE_DIR)/$$name.expect; \
	    if [ $$missing = 0 ]; then echo "$$name: failed as expected"; else status=1; fi; \
	done; \
	exit $$status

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
# Function at both levels and the internal checks on RTL, the partition
# through global placement with its checks, then the early sign-off runs on
# the placed partition and on the synthesized top.
ci: model-test check-internal-rtl check-table-port-equiv ci-signoff ci-flow ci-early

# The goals are left to the full runs, since the die area goal needs a layout
ci-signoff:
	$(SIGNOFF) run signoff/dec_channel.toml --only lock,design,bench,coverage,mutants \
	    --out $(CI_DIR)/signoff-dec_channel
	$(SIGNOFF) run signoff/linnet_dec.toml --only lock,design,bench,coverage,mutants,faults \
	    --out $(CI_DIR)/signoff-linnet_dec

ci-early:
	$(SIGNOFF) run signoff/dec_channel.toml \
	    --early $(CI_DIR)/dec_channel/results/ihp-sg13g2/dec_channel/base/3_3_place_gp.odb \
	    --out $(CI_DIR)/early-dec_channel
	$(MAKE) --no-print-directory DESIGN=dec_channel WORK=$(CI_DIR) place views
	$(MAKE) --no-print-directory DESIGN=linnet_dec WORK=$(CI_DIR) PARTITION_DIR=$(CI_DIR)/dec_channel synth
	$(SIGNOFF) run signoff/linnet_dec.toml --early $(CI_DIR)/linnet_dec/synth.v \
	    -D partition=build/ci/dec_channel --out $(CI_DIR)/early-linnet_dec

# ----------------------------------------------------------------
# Project checks beside the sign-off command
# ----------------------------------------------------------------
export CHECK_DIR := $(WORK)/checks
SIGNOFF_OUT      := $(WORK)/signoff
PROJECT_CHECKS   := xprop-rtl xprop-synth scan-dec_channel scan-linnet_dec flat-timing \
                    tm2-spacing antenna-dec_channel antenna-linnet_dec ir-shared clock-dec_channel \
                    clock-linnet_dec floorplan-dec_channel floorplan-linnet_dec macros-linnet_dec \
                    internal-rtl table-port-equiv

.PHONY: project-checks $(addprefix check-,$(PROJECT_CHECKS))
project-checks: $(addprefix check-,$(PROJECT_CHECKS))

check-xprop-rtl:
	checks/xprop.sh rtl
check-xprop-synth:
	checks/xprop.sh netlist $(WORK)/linnet_dec/synth.v $(WORK)/dec_channel/synth.v
check-scan-dec_channel:
	checks/scan_shift.py dec_channel $(WORK)/dec_channel/scan_chains.txt $(SIGNOFF_OUT)/dec_channel/layout/final.v
check-scan-linnet_dec:
	checks/scan_shift.py linnet_dec $(WORK)/linnet_dec/scan_chains.txt \
	    --partition $(WORK)/dec_channel/scan_chains.txt \
	    $(SIGNOFF_OUT)/linnet_dec/layout/final.v $(SIGNOFF_OUT)/dec_channel/layout/final.v
check-flat-timing:
	checks/flat_timing.sh $(SIGNOFF_OUT)/linnet_dec $(SIGNOFF_OUT)/dec_channel
check-tm2-spacing:
	$(PYTHON_EXE) checks/tm2_spacing.py $(WORK)/linnet_dec/final.gds linnet_dec
check-antenna-dec_channel:
	$(PYTHON_EXE) checks/antenna.py $(WORK)/dec_channel/final.gds dec_channel
check-antenna-linnet_dec:
	$(PYTHON_EXE) checks/antenna.py $(WORK)/linnet_dec/final.gds linnet_dec
check-ir-shared:
	checks/ir_shared.py $(SIGNOFF_OUT)/dec_channel/report.json $(SIGNOFF_OUT)/linnet_dec/report.json
check-clock-dec_channel:
	checks/clock_tree.sh dec_channel $(SIGNOFF_OUT)/dec_channel
check-clock-linnet_dec:
	PARTITION_VIEWS=$(WORK)/dec_channel checks/clock_tree.sh linnet_dec $(SIGNOFF_OUT)/linnet_dec
check-floorplan-dec_channel:
	$(MAKE) --no-print-directory DESIGN=dec_channel ODB=$(WORK)/dec_channel/final.odb check-floorplan
check-floorplan-linnet_dec:
	$(MAKE) --no-print-directory DESIGN=linnet_dec ODB=$(WORK)/linnet_dec/final.odb check-floorplan
check-macros-linnet_dec:
	$(MAKE) --no-print-directory DESIGN=linnet_dec check-macros
check-internal-rtl:
	checks/internal.sh
check-table-port-equiv:
	checks/table_port_equiv.sh


# The kit's density rules on a level's GDS as built, for chip integration.
# Neither level carries fill, so the sign-off command's DRC check fails on
# the minimum densities and the target fails with it. The table of
# densities is printed from the rule deck's log.
DENSITY_OUT := $(WORK)/density/$(DESIGN)
.PHONY: density-report
density-report:
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_density.toml --only drc --out $(DENSITY_OUT) || status=$$?; \
	if ! grep -q 'Density % =' $(DENSITY_OUT)/drc/density.log 2>/dev/null; then \
	    echo "density-report: no density table in $(DENSITY_OUT)/drc/density.log"; exit 1; fi; \
	grep -h 'Density % =' $(DENSITY_OUT)/drc/density.log | sed 's/.*: //'; \
	exit $$status

# ----------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------
# Both levels from clean build folders to GDS, the sign-off command at each
# level, then the project's own checks. Every part runs, and the target
# fails at the end if any part failed.
.PHONY: signoff signoff-runs
signoff: hierarchy signoff-runs

# SIGNOFF_ARGS=--record writes both runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff-runs:
	status=0; \
	$(SIGNOFF) run signoff/dec_channel.toml $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/linnet_dec.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k project-checks || status=1; \
	exit $$status
