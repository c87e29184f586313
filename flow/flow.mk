FLOW_RESULTS ?= $(BUILD)/flow
PLATFORM_DIR ?= $(BUILD)/platform

# LAYOUT INPUTS
# Slow corner libraries of the three thresholds that synthesis maps to
export DESIGN_NAME := biobio_sam
export SYNTH_NETLIST_FILES ?= $(BUILD)/synth/biobio_sam.v
export SDC_FILE ?= constraints/func.sdc
export RESULTS_DIR := $(FLOW_RESULTS)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_7m.lef
export MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export SC_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export ADDITIONAL_LEFS := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
# Named in full, since the platform may not exist yet when make reads this
cell_libs = $(foreach vt,RVT LVT SLVT,\
  $(PLATFORM_DIR)/lib/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES := $(strip $(call cell_libs,SS))
# Every stage loads the fast corner too, so that a stage gives the same
# result whichever target make was asked for
export FAST_LIB_FILES := $(strip $(call cell_libs,FF))
export ADDITIONAL_LIBS := $(PLATFORM_DIR)/lib/fakeram7_128x64.lib

FLOOR_DB := $(FLOW_RESULTS)/1_floorplan.odb
PDN_DB := $(FLOW_RESULTS)/2_pdn.odb
SCAN_DB := $(FLOW_RESULTS)/3_scan.odb
GLOBAL_DB := $(FLOW_RESULTS)/4_global_place.odb
STITCH_DB := $(FLOW_RESULTS)/4_scan_stitch.odb
DETAIL_DB := $(FLOW_RESULTS)/5_detail_place.odb
PLACED_DEF := $(FLOW_RESULTS)/5_detail_place.def
PLACED_PICTURE := $(FLOW_RESULTS)/5_detail_place.png

STAGE_INPUTS := flow/load.tcl $(SDC_FILE)

# Runs one stage script in the place-and-route tool and keeps its log.
define run_stage
	@mkdir -p $(FLOW_RESULTS)/logs
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk defines the place-and-route command))
	set -o pipefail; $(PNR) $(1) 2>&1 | tee $(FLOW_RESULTS)/logs/$(2).log
endef

.PHONY: floorplan pdn place picture check-floorplan check-constraints

floorplan: $(FLOOR_DB)
pdn: $(PDN_DB)
place: $(DETAIL_DB)
picture: $(PLACED_PICTURE)

$(FLOOR_DB): flow/floorplan.tcl flow/pins.tcl $(SYNTH_NETLIST_FILES) $(STAGE_INPUTS)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(PDN_DB): flow/pdn.tcl flow/ir_drop.tcl $(FLOOR_DB) $(STAGE_INPUTS)
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(SCAN_DB): flow/scan_swap.tcl $(PDN_DB) $(STAGE_INPUTS)
	$(call run_stage,flow/scan_swap.tcl,3_scan)

$(GLOBAL_DB): flow/global_place.tcl $(SCAN_DB) $(STAGE_INPUTS)
	$(call run_stage,flow/global_place.tcl,4_global_place)

$(STITCH_DB): flow/scan_stitch.tcl $(GLOBAL_DB) $(STAGE_INPUTS)
	$(call run_stage,flow/scan_stitch.tcl,4_scan_stitch)

$(DETAIL_DB): flow/detail_place.tcl flow/ir_drop.tcl $(STITCH_DB) $(STAGE_INPUTS)
	$(call run_stage,flow/detail_place.tcl,5_detail_place)

$(PLACED_PICTURE): flow/picture.py $(DETAIL_DB)
	python3 flow/picture.py $(PLACED_DEF) $@

check-floorplan: $(DETAIL_DB)
	python3 flow/check_floorplan.py --def $(PLACED_DEF) --flow flow \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# A warning of the timer while it reads the SDC means a constraint that
# matches nothing, so it fails the check as an unconstrained endpoint does.
# Only the SDC's part of the log counts: the libraries' own warnings come
# before it. A log without both marks fails.
CONSTRAINTS_LOG := $(FLOW_RESULTS)/logs/check_constraints.log

check-constraints: $(DETAIL_DB)
	$(call run_stage,flow/check_constraints.tcl,check_constraints)
	grep -q "^SDC read: start$$" $(CONSTRAINTS_LOG)
	grep -q "^SDC read: end$$" $(CONSTRAINTS_LOG)
	! sed -n '/^SDC read: start$$/,/^SDC read: end$$/p' $(CONSTRAINTS_LOG) | grep "WARNING STA"

# CLOCK TREE AND ROUTING
# From the clock tree on, the stages repair hold at FF as well as SS
CTS_DB := $(FLOW_RESULTS)/6_cts.odb
ROUTE_GLOBAL_DB := $(FLOW_RESULTS)/7_global_route.odb
ROUTE_DETAIL_DB := $(FLOW_RESULTS)/8_detail_route.odb
FINAL_DEF := $(FLOW_RESULTS)/final.def
FINAL_GDS := $(FLOW_RESULTS)/final.gds
CONGESTION_PICTURE := $(FLOW_RESULTS)/7_global_route_congestion.png
ROUTED_PICTURE := $(FLOW_RESULTS)/final.png
ROUTE_INPUTS := $(STAGE_INPUTS) flow/stage_report.tcl flow/routing_layers.tcl

export FASTROUTE_TCL := $(PLATFORM_DIR)/fastroute.tcl
export RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

.PHONY: cts route gds routed-picture

cts: $(CTS_DB)
route: $(FINAL_DEF)
gds: $(FINAL_GDS)
routed-picture: $(ROUTED_PICTURE) $(CONGESTION_PICTURE)

$(CTS_DB): flow/cts.tcl $(DETAIL_DB) $(ROUTE_INPUTS)
	$(call run_stage,flow/cts.tcl,6_cts)

$(ROUTE_GLOBAL_DB): flow/global_route.tcl $(CTS_DB) $(ROUTE_INPUTS)
	$(call run_stage,flow/global_route.tcl,7_global_route)

$(ROUTE_DETAIL_DB): flow/detail_route.tcl $(ROUTE_GLOBAL_DB) $(ROUTE_INPUTS)
	$(call run_stage,flow/detail_route.tcl,8_detail_route)

# Hold ECO on the routed database, fill and the final database
$(FINAL_DEF): flow/eco.tcl $(ROUTE_DETAIL_DB) $(ROUTE_INPUTS)
	$(call run_stage,flow/eco.tcl,9_eco)

$(FINAL_GDS): flow/gds.py $(FINAL_DEF)
	set -o pipefail; klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(DESIGN_NAME) \
	  -rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/*.gds)" -rd lefs="$(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd allow_empty=fakeram7_128x64 2>&1 | tee $(FLOW_RESULTS)/logs/9_gds.log

$(ROUTED_PICTURE): flow/picture.py $(FINAL_DEF)
	python3 flow/picture.py $(FINAL_DEF) $@

$(CONGESTION_PICTURE): flow/congestion.py $(ROUTE_GLOBAL_DB)
	python3 flow/congestion.py $(FLOW_RESULTS)/7_global_route_congestion.csv $@
