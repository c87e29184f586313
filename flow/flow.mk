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

# CLOCK ARRIVAL AT PORT REGISTERS
# One session for each mode and corner on the final database and its SPEF.
# A session passes only with exit code 0 and its own PASS line.
CLOCK_CHECK_MODES := func shift
CLOCK_CHECK_CORNERS := SS TT FF
CLOCK_CHECK_REPORT := $(FLOW_RESULTS)/check_clocks.rpt

define clock_check_session
sessions=$$((sessions + 1)); \
CORNER=$(2) CORNER_LIB_FILES="$(call cell_libs,$(2)) $(ADDITIONAL_LIBS)" SDC_FILE=constraints/$(1).sdc \
  $(PNR) flow/check_clock_arrival.tcl 2>&1 | tee $(FLOW_RESULTS)/logs/check_clocks_$(1)_$(2).log \
  && grep -q '^Clock arrival $(1) $(2): PASS$$' $(FLOW_RESULTS)/logs/check_clocks_$(1)_$(2).log \
  || failed=$$((failed + 1));
endef

.PHONY: check-clocks

check-clocks: flow/check_clock_arrival.tcl constraints/func.sdc constraints/shift.sdc $(FINAL_DEF)
	@mkdir -p $(FLOW_RESULTS)/logs
	@set -o pipefail; sessions=0; failed=0; \
	$(foreach mode,$(CLOCK_CHECK_MODES),$(foreach corner,$(CLOCK_CHECK_CORNERS),$(call clock_check_session,$(mode),$(corner)))) \
	echo "=== clock arrival and slew"; \
	grep -h '^Clock \(arrival\|slew\) .* ps' $(foreach mode,$(CLOCK_CHECK_MODES),$(foreach corner,$(CLOCK_CHECK_CORNERS),$(FLOW_RESULTS)/logs/check_clocks_$(mode)_$(corner).log)) \
	  | tee $(CLOCK_CHECK_REPORT); \
	if [ $$failed -eq 0 ]; then \
	  echo "Clock arrival: PASS ($$sessions sessions)" | tee -a $(CLOCK_CHECK_REPORT); \
	else \
	  echo "Clock arrival: FAIL ($$failed of $$sessions sessions)" | tee -a $(CLOCK_CHECK_REPORT); \
	  exit 1; \
	fi

# HAND-OFF VIEWS
# From the final routed database: GDS, abstract, a timing model at each
# corner, netlist, parasitics and the constraints of both modes
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/biobio_sam_$(corner).lib)
VIEW_SDC := $(VIEWS)/biobio_sam_func_model.sdc
VIEW_FILES := $(VIEWS)/biobio_sam.gds $(VIEWS)/biobio_sam.lef $(VIEW_MODELS) \
  $(VIEWS)/biobio_sam.v $(VIEWS)/biobio_sam.spef $(VIEWS)/biobio_sam_func.sdc \
  $(VIEWS)/biobio_sam_shift.sdc $(VIEW_SDC) $(VIEWS)/corners.txt
VIEW_INPUTS := flow/views.tcl flow/load.tcl $(VIEW_SDC) $(FINAL_DEF)

.PHONY: views check-views

views: $(VIEW_FILES) check-views

$(VIEWS):
	mkdir -p $@

# The models are written without set_driving_cell. On the clock ports the
# model would count the buffer into every arc, and at the data ports the
# top times its own drivers into the model's pin capacitance.
$(VIEW_SDC): constraints/func.sdc | $(VIEWS)
	grep -q '^set_driving_cell' $<
	sed '/^set_driving_cell/d' $< > $@
	! grep -n 'set_driving_cell' $@

# One session for each corner, with only that corner's libraries
define write_views
	@mkdir -p $(VIEWS)/logs
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk defines the place-and-route command))
	set -o pipefail; env -u FAST_LIB_FILES LIB_FILES="$(call cell_libs,$(1))" \
	  VIEW_CORNER=$(1) VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_SDC) $(2) \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/logs/views_$(1).log
endef

$(VIEWS)/biobio_sam_SS.lib $(VIEWS)/biobio_sam.lef &: $(VIEW_INPUTS)
	$(call write_views,SS,VIEW_LEF=$(VIEWS)/biobio_sam.lef)

$(VIEWS)/biobio_sam_%.lib: $(VIEW_INPUTS)
	$(call write_views,$*)

$(VIEWS)/biobio_sam.gds: $(FINAL_GDS) | $(VIEWS)
	cp $< $@

$(VIEWS)/biobio_sam.v: $(FINAL_DEF) | $(VIEWS)
	cp $(FLOW_RESULTS)/final.v $@

$(VIEWS)/biobio_sam.spef: $(FINAL_DEF) | $(VIEWS)
	cp $(FLOW_RESULTS)/final.spef $@

$(VIEWS)/biobio_sam_func.sdc $(VIEWS)/biobio_sam_shift.sdc: $(VIEWS)/biobio_sam_%.sdc: constraints/%.sdc | $(VIEWS)
	cp $< $@

# The kit has one extraction rule set, so one SPEF serves every corner
$(VIEWS)/corners.txt: | $(VIEWS)
	{ printf '%-8s %-20s %-18s %s\n' corner liberty parasitics constraints; \
	  $(foreach corner,$(VIEW_CORNERS),printf '%-8s %-20s %-18s %s\n' $(corner) \
	    biobio_sam_$(corner).lib biobio_sam.spef 'biobio_sam_func.sdc biobio_sam_shift.sdc';) \
	  echo; \
	  echo 'biobio_sam.spef is one extraction of the routed layout with the kit'"'"'s only RC rule set,'; \
	  echo 'so the same file serves SS, TT and FF. The timing models hold the functional mode, written'; \
	  echo 'from biobio_sam_func_model.sdc, which is biobio_sam_func.sdc without set_driving_cell.'; \
	  echo 'biobio_sam.lef, biobio_sam.gds and biobio_sam.v serve every corner.'; } > $@

# READ-BACK OF THE VIEWS
# At each corner the routed netlist and SPEF are timed first, then the
# abstract and model in a wrapper, against the same SDC. CHECK_MODEL reads
# another model in place of each corner's own.
VIEW_CHECK ?= $(VIEWS)/check
CHECK_CORNERS ?= $(VIEW_CORNERS)

define check_corner
	(set -o pipefail; \
	  env -u FAST_LIB_FILES LIB_FILES="$(call cell_libs,$(1))" CHECK_CORNER=$(1) \
	    VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_SDC) VIEW_CHECK=$(VIEW_CHECK) CHECK_SIDE=block \
	    $(PNR) flow/check_views.tcl 2>&1 | tee $(VIEW_CHECK)/block_$(1).log && \
	  env -u FAST_LIB_FILES LIB_FILES="$(call cell_libs,$(1))" CHECK_CORNER=$(1) \
	    VIEW_DIR=$(VIEWS) VIEW_SDC=$(VIEW_SDC) VIEW_CHECK=$(VIEW_CHECK) CHECK_SIDE=model \
	    CHECK_MODEL=$(or $(CHECK_MODEL),$(VIEWS)/biobio_sam_$(1).lib) \
	    $(PNR) flow/check_views.tcl 2>&1 | tee $(VIEW_CHECK)/model_$(1).log) || failed=1;
endef

check-views: $(VIEW_FILES)
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk defines the place-and-route command))
	@mkdir -p $(VIEW_CHECK)
	@failed=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call check_corner,$(corner))) \
	grep -h '^check_views: .* worst difference' $(foreach corner,$(CHECK_CORNERS),$(VIEW_CHECK)/model_$(corner).log); \
	test $$failed -eq 0
