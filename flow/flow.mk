BUILD ?= build
NUM_CORES ?= 8

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR = $(abspath $(BUILD))
STAGE = $(FLOW_DIR)/stage.sh
TCL = $(FLOW_DIR)/tcl
RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)) $(FLOW_DIR)/cells/dps_clock_gate.v

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so it is given on the command line,
# and the own stages take the same list. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
orfs_synth = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(BUILD_DIR)/orfs \
    DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(NUM_CORES)
orfs_results = $(BUILD_DIR)/orfs/results/asap7/$(1)/base

# OWN STAGES
# openroad_stage LEVEL SCRIPT LOG ENVIRONMENT, run in the level's build folder
openroad_stage = cd $(BUILD_DIR)/$(1) && env LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) DONT_USE='$(DONT_USE)' $(4) \
    openroad -exit -no_init -no_splash -threads $(NUM_CORES) $(TCL)/$(2) > logs/$(3).log 2>&1 \
    || { tail -30 logs/$(3).log; exit 1; }

LANE = $(BUILD_DIR)/dps_lane
LANE_SDC = $(PROJECT_DIR)/constraints/dps_lane.func.sdc
LANE_SETTINGS = $(FLOW_DIR)/dps_lane/settings.tcl $(TCL)/libs.tcl

.PHONY: lane-synth lane-floorplan lane-scan lane-place lane-abstract lane-check
lane-synth:
	@mkdir -p $(LANE)/logs
	@$(STAGE) $(LANE)/1_synth.v "$(call orfs_synth,dps_lane) clean_synth $(call orfs_results,dps_lane)/1_2_yosys.v > $(LANE)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(LANE)/logs/1_synth.log; exit 1; }; \
	    cp $(call orfs_results,dps_lane)/1_2_yosys.v $(LANE)/1_synth.v" \
	    $(RTL) $(FLOW_DIR)/dps_lane/config.mk $(LANE_SDC)

lane-floorplan: lane-synth
	@$(STAGE) $(LANE)/2_floorplan.odb "$(call openroad_stage,dps_lane,floorplan_lane.tcl,2_floorplan,NETLIST=1_synth.v OUTPUT=2_floorplan.odb)" \
	    $(LANE)/1_synth.v $(LANE_SDC) $(LANE_SETTINGS) $(TCL)/floorplan_lane.tcl $(TCL)/taps.tcl $(TCL)/pdn_lane.tcl

lane-scan: lane-floorplan
	@$(STAGE) $(LANE)/2_scan.odb "$(call openroad_stage,dps_lane,scan_stage.tcl,2_scan,INPUT=2_floorplan.odb OUTPUT=2_scan.odb)" \
	    $(LANE)/2_floorplan.odb $(LANE_SETTINGS) $(TCL)/scan_stage.tcl $(TCL)/scan.tcl

lane-place: lane-scan
	@$(STAGE) $(LANE)/3_global_place.odb "$(call openroad_stage,dps_lane,global_place.tcl,3_global_place,INPUT=2_scan.odb OUTPUT=3_global_place.odb SDC=$(LANE_SDC))" \
	    $(LANE)/2_scan.odb $(LANE_SDC) $(LANE_SETTINGS) $(TCL)/global_place.tcl
	@$(STAGE) $(LANE)/3_stitch.odb "$(call openroad_stage,dps_lane,stitch_stage.tcl,3_stitch,INPUT=3_global_place.odb OUTPUT=3_stitch.odb)" \
	    $(LANE)/3_global_place.odb $(LANE_SETTINGS) $(TCL)/stitch_stage.tcl $(TCL)/stitch.tcl
	@$(STAGE) $(LANE)/3_place.odb "$(call openroad_stage,dps_lane,place.tcl,3_place,INPUT=3_stitch.odb OUTPUT=3_place.odb SDC=$(LANE_SDC))" \
	    $(LANE)/3_stitch.odb $(LANE_SDC) $(LANE_SETTINGS) $(TCL)/place.tcl

# The views come from the routed lane. CI, which stops at placement, takes
# them from the placed lane with estimated wires (LANE_VIEW_FROM=place).
LANE_VIEW_FROM ?= final
ifeq ($(LANE_VIEW_FROM),final)
LANE_VIEW_STAGE = lane-final
LANE_VIEW_ENV = INPUT=6_final.odb SPEF=dps_lane.spef
LANE_VIEW_INPUTS = $(LANE)/6_final.odb $(LANE)/dps_lane.spef
else
LANE_VIEW_STAGE = lane-place
LANE_VIEW_ENV = INPUT=3_place.odb SPEF=
LANE_VIEW_INPUTS = $(LANE)/3_place.odb
endif
# The view's checks and output arcs are tables over these transitions (ps).
# The top's tree delivers 18 to 34 ps at the lane's clock pins, and its wires
# up to 289 ps at the data pins (top-route-9). They are set here and not in
# the lane's settings, which every lane stage reads.
VIEW_GRID = VIEW_CLOCK_TRANSITIONS='0 25 50' VIEW_DATA_TRANSITIONS='0 25 50 75 100 125 150 200 250 300 400'
lane-abstract: $(LANE_VIEW_STAGE)
	@for corner in SS TT FF; do \
	    $(STAGE) $(LANE)/dps_lane_$$corner.lib "$(call openroad_stage,dps_lane,abstract.tcl,abstract_$$corner,$(LANE_VIEW_ENV) $(VIEW_GRID) CORNER=$$corner SDC=$(LANE_SDC)) \
	        && $(call openroad_stage,dps_lane,abstract.tcl,abstract_shift_$$corner,$(LANE_VIEW_ENV) $(VIEW_GRID) VIEW_MODE=shift CORNER=$$corner SDC=$(LANE_SHIFT_SDC)) \
	        && python3 $(FLOW_DIR)/view_tables.py dps_lane_$$corner.model.lib dps_lane_$$corner.func.tables dps_lane_$$corner.shift.tables dps_lane_$$corner.lib \
	        >> logs/abstract_$$corner.log" \
	        $(LANE_VIEW_INPUTS) $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_SETTINGS) $(TCL)/abstract.tcl $(TCL)/abstract_tables.tcl $(FLOW_DIR)/view_tables.py || exit 1; \
	done

# The view's generator must fail on damaged tables and models.
.PHONY: lane-abstract-bad
lane-abstract-bad: lane-abstract
	sh $(PROJECT_DIR)/tests/faults/view_tables_bad.sh $(LANE) $(BUILD_DIR)/checks/bad/view_tables

lane-check: lane-place
	cd $(LANE) && LEVEL=dps_lane DB=3_place.odb openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl

TOP = $(BUILD_DIR)/horcajo_dps
TOP_SDC = $(PROJECT_DIR)/constraints/horcajo_dps.func.sdc
TOP_SETTINGS = $(FLOW_DIR)/horcajo_dps/settings.tcl $(TCL)/libs.tcl
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(LANE)/dps_lane_SS.lib
TOP_ENV = MACRO_LIBS='$(TOP_MACRO_LIBS)'

.PHONY: top-synth top-floorplan top-scan top-place top-check
top-synth:
	@mkdir -p $(TOP)/logs
	@$(STAGE) $(TOP)/1_synth.v "$(call orfs_synth,horcajo_dps) clean_synth $(call orfs_results,horcajo_dps)/1_2_yosys.v > $(TOP)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(TOP)/logs/1_synth.log; exit 1; }; \
	    cp $(call orfs_results,horcajo_dps)/1_2_yosys.v $(TOP)/1_synth.v" \
	    $(RTL) $(FLOW_DIR)/horcajo_dps/config.mk $(TOP_SDC)

top-floorplan: top-synth lane-abstract
	@$(STAGE) $(TOP)/2_floorplan.odb "$(call openroad_stage,horcajo_dps,floorplan_top.tcl,2_floorplan,$(TOP_ENV) LANE_LEF=$(LANE)/dps_lane.lef NETLIST=1_synth.v OUTPUT=2_floorplan.odb)" \
	    $(TOP)/1_synth.v $(LANE)/dps_lane.lef $(TOP_MACRO_LIBS) $(TOP_SDC) $(TOP_SETTINGS) $(TCL)/floorplan_top.tcl $(TCL)/taps.tcl $(TCL)/pdn_top.tcl

top-scan: top-floorplan
	@$(STAGE) $(TOP)/2_scan.odb "$(call openroad_stage,horcajo_dps,scan_stage.tcl,2_scan,INPUT=2_floorplan.odb OUTPUT=2_scan.odb)" \
	    $(TOP)/2_floorplan.odb $(TOP_SETTINGS) $(TCL)/scan_stage.tcl $(TCL)/scan.tcl

top-place: top-scan
	@$(STAGE) $(TOP)/3_global_place.odb "$(call openroad_stage,horcajo_dps,global_place.tcl,3_global_place,$(TOP_ENV) INPUT=2_scan.odb OUTPUT=3_global_place.odb SDC=$(TOP_SDC))" \
	    $(TOP)/2_scan.odb $(TOP_MACRO_LIBS) $(TOP_SDC) $(TOP_SETTINGS) $(TCL)/global_place.tcl
	@$(STAGE) $(TOP)/3_stitch.odb "$(call openroad_stage,horcajo_dps,stitch_stage.tcl,3_stitch,INPUT=3_global_place.odb OUTPUT=3_stitch.odb)" \
	    $(TOP)/3_global_place.odb $(TOP_SETTINGS) $(TCL)/stitch_stage.tcl $(TCL)/stitch.tcl
	@$(STAGE) $(TOP)/3_place.odb "$(call openroad_stage,horcajo_dps,place.tcl,3_place,$(TOP_ENV) INPUT=3_stitch.odb OUTPUT=3_place.odb SDC=$(TOP_SDC))" \
	    $(TOP)/3_stitch.odb $(TOP_MACRO_LIBS) $(TOP_SDC) $(TOP_SETTINGS) $(TCL)/place.tcl

top-check: top-place
	cd $(TOP) && LEVEL=horcajo_dps DB=3_place.odb openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl

# FLOORPLAN CHECK ON A BAD INPUT
# The check must fail on a lane whose lane_data[0] pin sits on the north edge.
.PHONY: lane-check-bad
lane-check-bad: lane-place
	cd $(LANE) && DB=3_place.odb OUT=bad_pin.odb openroad -exit -no_init -no_splash $(PROJECT_DIR)/tests/faults/move_lane_pin.tcl > logs/bad_pin.log 2>&1
	cd $(LANE) && if LEVEL=dps_lane DB=bad_pin.odb openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl > logs/check_bad.log 2>&1; \
	    then echo "floorplan check passed a lane with a misplaced pin"; exit 1; fi
	grep -q "pins off their edge" $(LANE)/logs/check_bad.log
	@echo "floorplan check failed on the misplaced pin, as it must"

# PICTURES
# Small PNGs of the routed levels for runs/.
ASAP7_LEF = $(PLATFORM_DIR)/lef
CELL_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
.PHONY: pictures lane-picture top-picture
pictures: lane-picture top-picture
lane-picture: lane-final
	klayout -zz -r $(PROJECT_DIR)/scripts/layout_png.py -rd def_file=$(LANE)/6_final.def -rd png=$(LANE)/final.png \
	    -rd lefs="$(CELL_LEFS)" -rd layers="M3 M4" -rd width=350 -rd height=500
top-picture: top-final
	klayout -zz -r $(PROJECT_DIR)/scripts/layout_png.py -rd def_file=$(TOP)/6_final.def -rd png=$(TOP)/final.png \
	    -rd lefs="$(CELL_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_64x256.lef $(LANE)/dps_lane.lef" \
	    -rd layers="M5 M6 M7 OUTLINE" -rd width=1200 -rd height=420

# CLOCK TREE AND ROUTING
CORNER_LIBS = $(TCL)/libs_corners.tcl
.PHONY: lane-cts lane-route lane-final
LANE_SHIFT_SDC = $(PROJECT_DIR)/constraints/dps_lane.shift.sdc
lane-cts: lane-place
	@$(STAGE) $(LANE)/4_cts_tree.odb "$(call openroad_stage,dps_lane,cts.tcl,4_cts,INPUT=3_place.odb OUTPUT=4_cts_tree.odb SDC=$(LANE_SDC))" \
	    $(LANE)/3_place.odb $(LANE_SDC) $(LANE_SETTINGS) $(CORNER_LIBS) $(TCL)/cts.tcl
	@$(STAGE) $(LANE)/4_cts.odb "$(call openroad_stage,dps_lane,hold_shift.tcl,4_hold_shift,INPUT=4_cts_tree.odb OUTPUT=4_cts.odb SDC=$(LANE_SHIFT_SDC))" \
	    $(LANE)/4_cts_tree.odb $(LANE_SHIFT_SDC) $(LANE_SETTINGS) $(CORNER_LIBS) $(TCL)/hold_shift.tcl

lane-route: lane-cts
	@$(STAGE) $(LANE)/5_1_grt.odb "$(call openroad_stage,dps_lane,route_global.tcl,5_1_grt,INPUT=4_cts.odb OUTPUT=5_1_grt.odb SDC=$(LANE_SDC))" \
	    $(LANE)/4_cts.odb $(LANE_SDC) $(LANE_SETTINGS) $(CORNER_LIBS) $(TCL)/route_global.tcl
	@$(STAGE) $(LANE)/5_route.odb "$(call openroad_stage,dps_lane,route_detail.tcl,5_route,INPUT=5_1_grt.odb OUTPUT=5_route.odb)" \
	    $(LANE)/5_1_grt.odb $(LANE_SETTINGS) $(TCL)/route_detail.tcl

lane-final: lane-route
	@$(STAGE) $(LANE)/6_final.odb "$(call openroad_stage,dps_lane,final.tcl,6_final,INPUT=5_route.odb OUTPUT=6_final.odb SDC=$(LANE_SDC))" \
	    $(LANE)/5_route.odb $(LANE_SDC) $(LANE_SETTINGS) $(CORNER_LIBS) $(TCL)/final.tcl
	@$(STAGE) $(LANE)/6_final.gds "$(call stream,$(LANE),dps_lane,$(CELL_LEFS),$(CELL_GDS))" \
	    $(LANE)/6_final.odb

# GDS
# stream DIR LEVEL LEFS GDS: the routed DEF merged with the cells' layouts.
# The fakeram macros have no layout in the kit, so their cells stay empty.
CELL_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
stream = cd $(1) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
        --output klayout.lyt --lef-files $(3) --reference-dir $(1) > logs/6_gds.log 2>&1 \
    && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=6_final.def -rd in_files='$(4)' -rd seal_file= \
        -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py >> logs/6_gds.log 2>&1 \
    || { tail -30 logs/6_gds.log; exit 1; }

# TOP CLOCK TREE AND ROUTING
.PHONY: top-cts top-route top-final bump-sources
TOP_SHIFT_SDC = $(PROJECT_DIR)/constraints/horcajo_dps.shift.sdc
top-cts: top-place lane-final
	@$(STAGE) $(TOP)/4_cts_tree.odb "$(call openroad_stage,horcajo_dps,cts_top.tcl,4_cts,$(TOP_ENV) PARTITION_INSERTION=$(LANE)/clock_insertion.tcl INPUT=3_place.odb OUTPUT=4_cts_tree.odb SDC=$(TOP_SDC))" \
	    $(TOP)/3_place.odb $(LANE)/clock_insertion.tcl $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/clock_balance.tcl $(TCL)/cts_top.tcl
	@$(STAGE) $(TOP)/4_cts.odb "$(call openroad_stage,horcajo_dps,hold_shift.tcl,4_hold_shift,$(TOP_ENV) INPUT=4_cts_tree.odb OUTPUT=4_cts.odb SDC=$(TOP_SHIFT_SDC))" \
	    $(TOP)/4_cts_tree.odb $(TOP_SHIFT_SDC) $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/hold_shift.tcl

top-route: top-cts
	@$(STAGE) $(TOP)/5_1_grt.odb "$(call openroad_stage,horcajo_dps,route_global.tcl,5_1_grt,$(TOP_ENV) INPUT=4_cts.odb OUTPUT=5_1_grt.odb SDC=$(TOP_SDC))" \
	    $(TOP)/4_cts.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/route_global.tcl $(TCL)/trunk_guides.tcl
	@$(STAGE) $(TOP)/5_2_balance.odb "$(call openroad_stage,horcajo_dps,balance_top.tcl,5_2_balance,$(TOP_ENV) PARTITION_INSERTION=$(LANE)/clock_insertion.tcl INPUT=5_1_grt.odb OUTPUT=5_2_balance.odb SDC=$(TOP_SDC))" \
	    $(TOP)/5_1_grt.odb $(LANE)/clock_insertion.tcl $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/clock_balance.tcl $(TCL)/balance_top.tcl $(TCL)/trunk_guides.tcl
	@$(STAGE) $(TOP)/5_route.odb "$(call openroad_stage,horcajo_dps,route_detail.tcl,5_route,INPUT=5_2_balance.odb OUTPUT=5_route.odb)" \
	    $(TOP)/5_2_balance.odb $(TOP_SETTINGS) $(TCL)/route_detail.tcl

# Repairs on flat timing across the partition pins: flat slack under these
# margins (ps) is repaired in one round, and the round is judged flat again
# on its extracted wires. A second round only resized the buffer of the
# first and lost 10 ps (top-route-9).
FLAT_ECO_ENV = SDC=$(TOP_SDC) INPUT=5_5_eco_final.odb OUTPUT=5_6_flat_eco.odb LANE_NETLIST=$(LANE)/6_final.v \
    LANE_SPEF=$(LANE)/dps_lane.spef ROUNDS=1 SETUP_MARGIN=10 HOLD_MARGIN=5
TOP_LEFS = $(CELL_LEFS) $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_64x256.lef $(LANE)/dps_lane.lef
top-final: top-route
	@$(STAGE) $(TOP)/5_3_eco.odb "$(call openroad_stage,horcajo_dps,eco.tcl,5_3_eco,$(TOP_ENV) INPUT=5_route.odb OUTPUT=5_3_eco.odb SDC=$(TOP_SDC))" \
	    $(TOP)/5_route.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/eco_place.tcl $(TCL)/eco.tcl
	@$(STAGE) $(TOP)/5_4_eco_route.odb "$(call openroad_stage,horcajo_dps,eco_route.tcl,5_4_eco_route,$(TOP_ENV) INPUT=5_3_eco.odb OUTPUT=5_4_eco_route.odb SDC=$(TOP_SHIFT_SDC))" \
	    $(TOP)/5_3_eco.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SHIFT_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/eco_place.tcl $(TCL)/eco_route.tcl $(TCL)/trunk_guides.tcl
	@$(STAGE) $(TOP)/5_5_eco_final.odb "$(call openroad_stage,horcajo_dps,eco_final.tcl,5_5_eco_final,$(TOP_ENV) INPUT=5_4_eco_route.odb OUTPUT=5_5_eco_final.odb SDC=$(TOP_SDC))" \
	    $(TOP)/5_4_eco_route.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/eco_place.tcl $(TCL)/eco_final.tcl $(TCL)/trunk_guides.tcl
	@$(STAGE) $(TOP)/5_6_flat_eco.odb "cd $(TOP) && env LEVEL=horcajo_dps PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) DONT_USE='$(DONT_USE)' $(TOP_ENV) $(FLAT_ECO_ENV) \
	        sh $(PROJECT_DIR)/flow/flat_eco.sh > logs/5_6_flat_eco.log 2>&1 || { tail -30 logs/5_6_flat_eco.log; exit 1; }" \
	    $(TOP)/5_5_eco_final.odb $(LANE)/6_final.v $(LANE)/dps_lane.spef $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SHIFT_SDC) \
	    $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/eco_place.tcl $(TCL)/eco_flat.tcl $(TCL)/flat_extract.tcl $(TCL)/flat_paths.tcl $(TCL)/trunk_guides.tcl \
	    $(PROJECT_DIR)/flow/flat_eco.sh $(PROJECT_DIR)/scripts/sta_design.tcl
	@$(STAGE) $(TOP)/5_7_eco_shift.odb "mkdir -p $(TOP)/eco_shift \
	        && $(call openroad_stage,horcajo_dps,flat_extract.tcl,5_7_extract,INPUT=5_6_flat_eco.odb OUT_DIR=eco_shift) \
	        && cd $(TOP) && env LEVEL=horcajo_dps PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) DONT_USE='$(DONT_USE)' $(TOP_ENV) \
	            INPUT=5_6_flat_eco.odb OUTPUT=5_7_eco_shift.odb SPEF=eco_shift/horcajo_dps.spef SHIFT_SDC=$(TOP_SHIFT_SDC) FUNC_SDC=$(TOP_SDC) \
	            sh $(PROJECT_DIR)/flow/eco_shift.sh" \
	    $(TOP)/5_6_flat_eco.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SHIFT_SDC) $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/eco_place.tcl \
	    $(TCL)/flat_extract.tcl $(TCL)/eco_shift.tcl $(TCL)/eco_shift_route.tcl $(TCL)/keep_out.tcl $(TCL)/trunk_guides.tcl \
	    $(TCL)/route_changed.tcl $(PROJECT_DIR)/flow/eco_shift.sh $(PROJECT_DIR)/flow/route_retry.sh
	@$(STAGE) $(TOP)/5_8_eco_clock.odb "cd $(TOP) && env LEVEL=horcajo_dps PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) DONT_USE='$(DONT_USE)' $(TOP_ENV) \
	        INPUT=5_7_eco_shift.odb OUTPUT=5_8_eco_clock.odb SDC=$(TOP_SDC) sh $(PROJECT_DIR)/flow/eco_clock.sh" \
	    $(TOP)/5_7_eco_shift.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/eco_place.tcl \
	    $(TCL)/flat_extract.tcl $(TCL)/clock_balance.tcl $(TCL)/fall_taps.tcl $(TCL)/eco_clock.tcl $(TCL)/keep_out.tcl $(TCL)/trunk_guides.tcl \
	    $(TCL)/route_changed.tcl $(PROJECT_DIR)/flow/eco_clock.sh $(PROJECT_DIR)/flow/route_retry.sh
	@$(STAGE) $(TOP)/5_9_trunk_route.odb "cd $(TOP) && env LEVEL=horcajo_dps PROJECT_DIR=$(PROJECT_DIR) NUM_CORES=$(NUM_CORES) DONT_USE='$(DONT_USE)' $(TOP_ENV) \
	        INPUT=5_8_eco_clock.odb OUTPUT=5_9_trunk_route.odb SDC=$(TOP_SDC) sh $(PROJECT_DIR)/flow/trunk_route.sh" \
	    $(TOP)/5_8_eco_clock.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/eco_place.tcl $(TCL)/flat_extract.tcl \
	    $(TCL)/trunk_route.tcl $(TCL)/keep_out.tcl $(TCL)/trunk_guides.tcl $(TCL)/route_changed.tcl \
	    $(PROJECT_DIR)/flow/trunk_route.sh $(PROJECT_DIR)/flow/route_retry.sh
	@$(STAGE) $(TOP)/6_final.odb "$(call openroad_stage,horcajo_dps,final.tcl,6_final,$(TOP_ENV) INPUT=5_9_trunk_route.odb OUTPUT=6_final.odb SDC=$(TOP_SDC))" \
	    $(TOP)/5_9_trunk_route.odb $(TOP_MACRO_LIBS) $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(CORNER_LIBS) $(TCL)/final.tcl
	@$(STAGE) $(TOP)/6_final.gds "$(call stream,$(TOP),horcajo_dps,$(TOP_LEFS),$(CELL_GDS) $(LANE)/6_final.gds)" \
	    $(TOP)/6_final.odb $(LANE)/6_final.gds

# The bumps' feed points for sign-off, committed with this generator.
bump-sources: top-final
	cd $(TOP) && DB=6_final.odb OUT=$(PROJECT_DIR)/signoff/horcajo_dps.sources.toml \
	    openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/bump_sources.tcl > logs/bump_sources.log 2>&1 \
	    || { tail -20 $(TOP)/logs/bump_sources.log; exit 1; }

# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner (one corner a session), netlist, SPEF and
# the SDC of each mode, for each level, in build/views/LEVEL.
.PHONY: top-abstract views
top-abstract: top-final
	@for corner in SS TT FF; do \
	    $(STAGE) $(TOP)/horcajo_dps_$$corner.lib "$(call openroad_stage,horcajo_dps,abstract.tcl,abstract_$$corner,MACRO_LIBS='$(TOP_MACRO_LIBS_AT)' INPUT=6_final.odb SPEF=horcajo_dps.spef CORNER=$$corner SDC=$(TOP_SDC))" \
	        $(TOP)/6_final.odb $(TOP)/horcajo_dps.spef $(TOP_MACRO_LIBS) $(LANE)/dps_lane_TT.lib $(LANE)/dps_lane_FF.lib $(TOP_SDC) $(TOP_SETTINGS) $(TCL)/abstract.tcl || exit 1; \
	done
TOP_MACRO_LIBS_AT = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(LANE)/dps_lane_$$corner.lib

VIEWS = $(BUILD_DIR)/views
# views LEVEL DIR MACRO_LIBS
define views
	@mkdir -p $(VIEWS)/$(1)
	@for mode in func shift; do \
	    $(STAGE) $(VIEWS)/$(1)/$(1).$$mode.sdc "$(call openroad_stage,$(1),mode_sdc.tcl,sdc_$$mode,MACRO_LIBS='$(3)' INPUT=6_final.odb SPEF=$(1).spef SDC=$(PROJECT_DIR)/constraints/$(1).$$mode.sdc OUTPUT=$(VIEWS)/$(1)/$(1).$$mode.sdc)" \
	        $(2)/6_final.odb $(2)/$(1).spef $(PROJECT_DIR)/constraints/$(1).$$mode.sdc $(TCL)/mode_sdc.tcl || exit 1; \
	done
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds
	cp $(2)/$(1).lef $(2)/$(1)_SS.lib $(2)/$(1)_TT.lib $(2)/$(1)_FF.lib $(2)/$(1).spef $(VIEWS)/$(1)/
	cp $(2)/6_final.v $(VIEWS)/$(1)/$(1).v
endef

views: lane-abstract top-abstract
	$(call views,dps_lane,$(LANE),)
	$(call views,horcajo_dps,$(TOP),$(TOP_MACRO_LIBS))
