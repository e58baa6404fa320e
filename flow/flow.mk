FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_THREADS ?= 4
# detailed routing and the routed repair run alone, so the cluster's take
# fourteen of the machine's fifteen cores; each count is fixed, since the
# router's result follows it
ROUTE_THREADS_mlse_slice ?= 8
ROUTE_THREADS_mlse_cluster ?= 14
NICE ?= nice -n 10
export FLOW_HOME BUILD_ROOT

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/lib/platform.tcl
FLOW_OPENROAD := $(FLOW_COMMON) flow/lib/common.tcl flow/lib/scan.tcl flow/lib/pins.tcl
SLICE := $(BUILD_ROOT)/mlse_slice
CLUSTER := $(BUILD_ROOT)/mlse_cluster
SLICE_VIEWS := $(SLICE)/views/mlse_slice.lef $(SLICE)/views/mlse_slice_slow.lib \
  $(SLICE)/views/mlse_slice_typical.lib $(SLICE)/views/mlse_slice_fast.lib
CLUSTER_VIEWS := $(CLUSTER)/views/mlse_cluster.lef $(CLUSTER)/views/mlse_cluster_slow.lib \
  $(CLUSTER)/views/mlse_cluster_typical.lib $(CLUSTER)/views/mlse_cluster_fast.lib

# the cluster is built on the views of the routed slice: those written at
# the slice's global route put its registers about 60 ps further behind its
# clock pin (slow corner) than the routed slice does, and a top balanced to
# them is off by as much at sign-off (second pass of both levels)

.PHONY: flow-force synth floorplan place views ci-place check-floorplan images \
  synth-mlse_slice floorplan-mlse_slice place-mlse_slice views-mlse_slice views-mlse_cluster handoff \
  synth-mlse_cluster floorplan-mlse_cluster place-mlse_cluster synth-mlse_slice-engines1 \
  clock-mlse_slice clock-mlse_cluster

synth: synth-mlse_slice synth-mlse_cluster
floorplan: floorplan-mlse_slice floorplan-mlse_cluster
place: place-mlse_slice place-mlse_cluster
views: views-mlse_slice views-mlse_cluster
check-floorplan: check-floorplan-mlse_slice check-floorplan-mlse_cluster

synth-mlse_slice: $(SLICE)/synth.v
floorplan-mlse_slice: $(SLICE)/2_floorplan.odb
place-mlse_slice: $(SLICE)/3_place.odb
views-mlse_slice: $(SLICE_VIEWS)
views-mlse_cluster: $(CLUSTER_VIEWS)
synth-mlse_cluster: $(CLUSTER)/synth.v
floorplan-mlse_cluster: $(CLUSTER)/2_floorplan.odb
place-mlse_cluster: $(CLUSTER)/3_place.odb

# A stage reruns only when the checksum of its inputs changes. Each stamp
# holds that checksum and is rewritten only when it differs, so dates alone
# never restart a stage.
flow-force:

# stamps and databases are kept, though make sees them as intermediate
.PRECIOUS: $(BUILD_ROOT)/%/synth.sum $(BUILD_ROOT)/%/floorplan.sum $(BUILD_ROOT)/%/place.sum \
  $(BUILD_ROOT)/%/clock.sum $(BUILD_ROOT)/%/synth.v $(BUILD_ROOT)/%/2_floorplan.odb $(BUILD_ROOT)/%/3_place.odb \
  $(BUILD_ROOT)/%/4_cts.odb $(BUILD_ROOT)/%/groute.sum $(BUILD_ROOT)/%/route.sum $(BUILD_ROOT)/%/final.sum \
  $(BUILD_ROOT)/%/5_1_grt.odb $(BUILD_ROOT)/%/5_route.odb $(BUILD_ROOT)/%/6_final.odb\
  $(BUILD_ROOT)/%/eco_shift.sum $(BUILD_ROOT)/%/5_2_eco_shift.odb $(BUILD_ROOT)/%/eco.sum $(BUILD_ROOT)/%/5_3_eco.odb \
  $(CLUSTER)/vt.sum $(CLUSTER)/5_4_vt.odb $(SLICE)/hold.sum $(SLICE)/5_4_hold.odb \
  $(CLUSTER)/eco_synth/synth.sum $(CLUSTER)/eco_synth/synth.v $(CLUSTER)/functional_eco.sum $(CLUSTER)/5_route_functional.odb

# The checksum covers the inputs' contents alone, not their paths, so that
# a level built in another folder can be moved here. The stamp lines run
# under make -n and -t too: restamp-LEVEL rewrites every stamp of a level
# from the files present and then marks its stages built.
define flow_stamp
	+@mkdir -p $(dir $@)
	+@sha256sum $(1) | cut -d ' ' -f 1 | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# run one stage of a level, with its log and its wall time
define flow_run
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "flow: $(1) $(2)"
	@start=$$(date +%s); \
	if LEVEL=$(1) OUT_DIR=$(BUILD_ROOT)/$(1) $(3) $(NICE) $(4) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1; then \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD_ROOT)/$(1)/logs/times.txt; \
	else \
	  tail -30 $(BUILD_ROOT)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) failed"; exit 1; \
	fi
endef

yosys_stage = $(YOSYS) -c flow/stages/$(1).tcl
openroad_stage = $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS) flow/stages/$(1).tcl

# synthesis
# a level's synthesis restarts only for the rtl files of its own modules
level_rtl = $(shell python3 flow/lib/rtl_files.py $(1) rtl)

$(BUILD_ROOT)/%/synth.sum: flow-force
	$(call flow_stamp,$(call level_rtl,$*) $(FLOW_COMMON) flow/stages/synth.tcl flow/lib/clock_gate_icg.v flow/$*/setup.tcl)

$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.sum
	$(call flow_run,$*,synth,,$(call yosys_stage,synth))

# The cluster is laid out from its RTL without eco/mlse_cluster.rtl.patch
# and eco/mlse_cluster.port_reset.patch, which a functional ECO on the
# routed database then brings in ahead of the routed repair. Its layout
# netlist is synthesized from a copy of rtl/ with both patches taken back
# out, and sign-off compares the final netlist with eco_synth/synth.v, the
# synthesis of rtl/ itself.
CLUSTER_BASE_RTL := $(CLUSTER)/base_rtl
CLUSTER_ECO_PATCH := eco/mlse_cluster.rtl.patch
CLUSTER_PORT_RESET_PATCH := eco/mlse_cluster.port_reset.patch

$(CLUSTER_BASE_RTL)/.patched: flow-force
	+@rm -rf $(CLUSTER_BASE_RTL) && mkdir -p $(CLUSTER_BASE_RTL) && cp rtl/*.sv $(CLUSTER_BASE_RTL)/
	+@patch -s -R -p2 -d $(CLUSTER_BASE_RTL) < $(CLUSTER_PORT_RESET_PATCH)
	+@patch -s -R -p2 -d $(CLUSTER_BASE_RTL) < $(CLUSTER_ECO_PATCH)
	+@touch $@

$(CLUSTER)/synth.sum: $(CLUSTER_BASE_RTL)/.patched flow-force
	$(call flow_stamp,$(patsubst rtl/%,$(CLUSTER_BASE_RTL)/%,$(call level_rtl,mlse_cluster)) $(FLOW_COMMON) \
	  flow/stages/synth.tcl flow/lib/clock_gate_icg.v flow/mlse_cluster/setup.tcl)

$(CLUSTER)/synth.v: $(CLUSTER)/synth.sum
	$(call flow_run,mlse_cluster,synth,RTL_DIR=$(CLUSTER_BASE_RTL),$(call yosys_stage,synth))

$(CLUSTER)/eco_synth/synth.sum: flow-force
	$(call flow_stamp,$(call level_rtl,mlse_cluster) $(FLOW_COMMON) flow/stages/synth.tcl flow/lib/clock_gate_icg.v \
	  flow/mlse_cluster/setup.tcl)

$(CLUSTER)/eco_synth/synth.v: $(CLUSTER)/eco_synth/synth.sum
	@mkdir -p $(CLUSTER)/eco_synth/logs
	@echo "flow: mlse_cluster eco_synth"
	@LEVEL=mlse_cluster OUT_DIR=$(CLUSTER)/eco_synth $(NICE) $(call yosys_stage,synth) > $(CLUSTER)/eco_synth/logs/synth.log 2>&1 || \
	  { tail -30 $(CLUSTER)/eco_synth/logs/synth.log; echo "flow: mlse_cluster eco_synth failed"; exit 1; }

# slice with one engine, for the record only
synth-mlse_slice-engines1:
	@mkdir -p $(BUILD_ROOT)/scratch/mlse_slice_engines1/logs
	LEVEL=mlse_slice OUT_DIR=$(BUILD_ROOT)/scratch/mlse_slice_engines1 ENGINES=1 $(NICE) \
	  $(call yosys_stage,synth) > $(BUILD_ROOT)/scratch/mlse_slice_engines1/logs/synth.log 2>&1

# floorplan, power grid and scan flops
$(SLICE)/floorplan.sum: $(SLICE)/synth.v flow-force
	$(call flow_stamp,$(SLICE)/synth.v $(FLOW_OPENROAD) flow/stages/floorplan.tcl flow/mlse_slice/setup.tcl \
	  flow/mlse_slice/floorplan.tcl constraints/mlse_slice.func.sdc)

$(CLUSTER)/floorplan.sum: $(CLUSTER)/synth.v $(SLICE_VIEWS) flow-force
	$(call flow_stamp,$(CLUSTER)/synth.v $(SLICE_VIEWS) $(FLOW_OPENROAD) flow/stages/floorplan.tcl \
	  flow/mlse_cluster/setup.tcl flow/mlse_cluster/floorplan.tcl constraints/mlse_cluster.func.sdc)

$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/floorplan.sum
	$(call flow_run,$*,floorplan,,$(call openroad_stage,floorplan))

# placement with repair
$(BUILD_ROOT)/%/place.sum: $(BUILD_ROOT)/%/2_floorplan.odb flow-force
	$(call flow_stamp,$(BUILD_ROOT)/$*/floorplan.sum $(FLOW_OPENROAD) flow/stages/place.tcl flow/$*/setup.tcl \
	  flow/$*/eco.tcl constraints/$*.func.sdc)

$(BUILD_ROOT)/%/3_place.odb: $(BUILD_ROOT)/%/place.sum
	$(call flow_run,$*,place,,$(call openroad_stage,place))

# slice views for the top: the abstract, and one timing model a corner,
# each written in a session of its own
$(SLICE)/views.sum: $(SLICE)/6_final.odb flow-force
	$(call flow_stamp,$(SLICE)/final.sum $(FLOW_OPENROAD) flow/stages/views.tcl constraints/mlse_slice.func.sdc)

$(SLICE)/views/mlse_slice_%.lib: $(SLICE)/views.sum
	$(call flow_run,mlse_slice,views_$*,CORNER=$*,$(call openroad_stage,views))

$(SLICE)/views/mlse_slice.lef: $(SLICE)/views/mlse_slice_slow.lib

# the cluster's own views, for the chip

$(CLUSTER)/views.sum: $(CLUSTER)/6_final.odb flow-force
	$(call flow_stamp,$(CLUSTER)/final.sum $(FLOW_OPENROAD) flow/stages/views.tcl constraints/mlse_cluster.func.sdc)

$(CLUSTER)/views/mlse_cluster_%.lib: $(CLUSTER)/views.sum
	$(call flow_run,mlse_cluster,views_$*,CORNER=$*,$(call openroad_stage,views))

$(CLUSTER)/views/mlse_cluster.lef: $(CLUSTER)/views/mlse_cluster_slow.lib

# continuous integration: the slice through global placement, failing on an
# unconstrained endpoint, an sdc name that matches nothing, an illegal macro
# or an unconnected supply
ci-place: $(SLICE)/2_floorplan.odb
	$(call flow_run,mlse_slice,ci_place,,$(call openroad_stage,ci_place))
	@if grep -E '\[WARNING STA-0[0-9]+\].*not found' $(SLICE)/logs/floorplan.log $(SLICE)/logs/ci_place.log; then \
	  echo "ci-place: the constraints name objects that do not exist"; exit 1; fi
	@echo "ci-place: passed"

# floorplan check on a placed database (pattern targets, so not phony)
check-floorplan-%: $(BUILD_ROOT)/%/3_place.odb
	LEVEL=$* OUT_DIR=$(BUILD_ROOT)/$* $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# pictures of the placed levels
images: $(SLICE)/3_place.png $(CLUSTER)/3_place.png

$(BUILD_ROOT)/%/3_place.png: $(BUILD_ROOT)/%/3_place.odb flow/stages/image.tcl
	LEVEL=$* OUT_DIR=$(BUILD_ROOT)/$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/stages/image.tcl > $(BUILD_ROOT)/$*/logs/image.log 2>&1

# clock tree, with setup and hold repair against the propagated clocks (the
# cluster's tree stage repairs hold in shift mode too)
CLOCK_INPUTS_mlse_cluster := constraints/mlse_cluster.shift.sdc
$(BUILD_ROOT)/%/clock.sum: $(BUILD_ROOT)/%/3_place.odb flow-force
	$(call flow_stamp,$(BUILD_ROOT)/$*/place.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/clock.tcl \
	  flow/$*/clock.tcl constraints/$*.func.sdc $(CLOCK_INPUTS_$*))

$(BUILD_ROOT)/%/4_cts.odb: $(BUILD_ROOT)/%/clock.sum
	$(call flow_run,$*,clock,,$(call openroad_stage,clock))

clock-mlse_slice: $(SLICE)/4_cts.odb
clock-mlse_cluster: $(CLUSTER)/4_cts.odb

# trial global route of a placed level, for its congestion
congestion-%: $(BUILD_ROOT)/%/3_place.odb
	$(call flow_run,$*,congestion,,$(call openroad_stage,congestion))

# global route with repair and fill, then detailed route
$(BUILD_ROOT)/%/groute.sum: $(BUILD_ROOT)/%/4_cts.odb flow-force
	$(call flow_stamp,$(BUILD_ROOT)/$*/clock.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/groute.tcl \
	  flow/$*/clock.tcl $(wildcard flow/$*/groute.tcl) constraints/$*.func.sdc)

$(BUILD_ROOT)/%/5_1_grt.odb: $(BUILD_ROOT)/%/groute.sum
	$(call flow_run,$*,groute,,$(call openroad_stage,groute))

$(BUILD_ROOT)/%/route.sum: $(BUILD_ROOT)/%/5_1_grt.odb flow-force
	$(call flow_stamp,$(BUILD_ROOT)/$*/groute.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/route.tcl)

$(BUILD_ROOT)/%/5_route.odb: $(BUILD_ROOT)/%/route.sum
	$(call flow_run,$*,route,ROUTE_THREADS=$(ROUTE_THREADS_$*),$(OPENROAD) -exit -no_init flow/stages/route.tcl)

# the functional ECO on the routed cluster, which brings it to rtl/ (the
# stamp of eco_synth lists rtl/)
$(CLUSTER)/functional_eco.sum: $(CLUSTER)/5_route.odb $(CLUSTER)/eco_synth/synth.sum flow-force
	$(call flow_stamp,$(CLUSTER)/route.sum $(CLUSTER)/eco_synth/synth.sum $(CLUSTER_ECO_PATCH) \
	  $(CLUSTER_PORT_RESET_PATCH) $(FLOW_OPENROAD) flow/stages/eco_sites.tcl eco/mlse_cluster.functional.tcl)

$(CLUSTER)/5_route_functional.odb: $(CLUSTER)/functional_eco.sum
	$(call flow_run,mlse_cluster,functional_eco,,$(OPENROAD) -exit -no_init eco/mlse_cluster.functional.tcl)

functional-eco-mlse_cluster: $(CLUSTER)/5_route_functional.odb

# repair on the routed database against extracted wires, in two stages:
# the first extracts the routed level, measures its taps and the budgets'
# reference registers and repairs shift mode; the second repairs the
# functional mode and routes the new cells (the cluster's final stage
# reads its database)
$(BUILD_ROOT)/%/eco_shift.sum: $(BUILD_ROOT)/%/5_route.odb flow-force
	$(call flow_stamp,$(BUILD_ROOT)/$*/route.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/eco_prepare.tcl \
	  flow/stages/extract.tcl flow/stages/tap_arrivals.tcl flow/stages/reference.tcl flow/stages/eco_sites.tcl flow/stages/eco_shift.tcl \
	  flow/$*/clock.tcl flow/$*/routed_eco.tcl constraints/$*.func.sdc constraints/$*.shift.sdc)

$(BUILD_ROOT)/%/5_2_eco_shift.odb: $(BUILD_ROOT)/%/eco_shift.sum
	$(call flow_run,$*,eco_prepare,ROUTE_THREADS=$(ROUTE_THREADS_$*),$(OPENROAD) -exit -no_init flow/stages/eco_prepare.tcl)

# the cluster's repair starts from its functional ECO
$(CLUSTER)/eco_shift.sum: $(CLUSTER)/5_route_functional.odb flow-force
	$(call flow_stamp,$(CLUSTER)/functional_eco.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/eco_prepare.tcl \
	  flow/stages/extract.tcl flow/stages/tap_arrivals.tcl flow/stages/reference.tcl flow/stages/eco_sites.tcl flow/stages/eco_shift.tcl \
	  flow/mlse_cluster/clock.tcl flow/mlse_cluster/routed_eco.tcl constraints/mlse_cluster.func.sdc constraints/mlse_cluster.shift.sdc)

$(CLUSTER)/5_2_eco_shift.odb: $(CLUSTER)/eco_shift.sum
	$(call flow_run,mlse_cluster,eco_prepare,ROUTE_THREADS=$(ROUTE_THREADS_mlse_cluster) ROUTE_DB=$(CLUSTER)/5_route_functional.odb,$(OPENROAD) -exit -no_init flow/stages/eco_prepare.tcl)

$(BUILD_ROOT)/%/eco.sum: $(BUILD_ROOT)/%/5_2_eco_shift.odb flow-force
	$(call flow_stamp,$(BUILD_ROOT)/$*/eco_shift.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/eco.tcl flow/lib/router_report.tcl \
	  flow/stages/eco_sites.tcl flow/$*/clock.tcl flow/$*/routed_eco.tcl $(wildcard flow/$*/groute.tcl) constraints/$*.func.sdc)

$(BUILD_ROOT)/%/5_3_eco.odb: $(BUILD_ROOT)/%/eco.sum
	$(call flow_run,$*,eco,ROUTE_THREADS=$(ROUTE_THREADS_$*),$(OPENROAD) -exit -no_init flow/stages/eco.tcl)

# the cluster's third part of the routed repair: threshold-voltage swaps,
# which need no new wire (flow/stages/eco_vt.tcl)
$(CLUSTER)/vt.sum: $(CLUSTER)/5_3_eco.odb flow-force
	$(call flow_stamp,$(CLUSTER)/eco.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/eco_vt.tcl \
	  flow/stages/extract.tcl flow/stages/reference.tcl flow/mlse_cluster/vt_eco.tcl constraints/mlse_cluster.func.sdc)

$(CLUSTER)/5_4_vt.odb: $(CLUSTER)/vt.sum
	$(call flow_run,mlse_cluster,vt,,$(call openroad_stage,eco_vt))

# the slice's hold swaps on the routed database, which need no new wire
# (flow/stages/hold_swap.tcl)
$(SLICE)/hold.sum: $(SLICE)/5_route.odb flow-force
	$(call flow_stamp,$(SLICE)/route.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/hold_swap.tcl \
	  flow/stages/extract.tcl constraints/mlse_slice.func.sdc)

$(SLICE)/5_4_hold.odb: $(SLICE)/hold.sum
	$(call flow_run,mlse_slice,hold,,$(call openroad_stage,hold_swap))

# final database, netlist and DEF, then the GDS streamed by the flow's
# klayout script with the kit's cells (and the slice's GDS at the top)
$(SLICE)/final.sum: $(SLICE)/5_4_hold.odb flow-force
	$(call flow_stamp,$(SLICE)/hold.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/final.tcl)

$(CLUSTER)/final.sum: $(CLUSTER)/5_4_vt.odb flow-force
	$(call flow_stamp,$(CLUSTER)/vt.sum $(FLOW_OPENROAD) flow/lib/corners.tcl flow/stages/final_vt.tcl)

$(BUILD_ROOT)/%/6_final.odb: $(BUILD_ROOT)/%/final.sum
	$(call flow_run,$*,final,,$(call openroad_stage,final))

$(CLUSTER)/6_final.odb: $(CLUSTER)/final.sum
	$(call flow_run,mlse_cluster,final,,$(call openroad_stage,final_vt))

KLAYOUT ?= klayout
PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
STREAM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_ROOT)/%/6_final.gds: $(BUILD_ROOT)/%/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_ROOT)/$*/klayout.lyt --reference-dir $(BUILD_ROOT)/$* \
	  --lef-files $(STREAM_LEFS) $(if $(filter mlse_cluster,$*),$(SLICE)/views/mlse_slice.lef)
	GDS_ALLOW_EMPTY='fakeregfile.*' $(KLAYOUT) -zz -rd design_name=$* -rd in_def=$(BUILD_ROOT)/$*/6_final.def \
	  -rd in_files="$(STREAM_GDS) $(if $(filter mlse_cluster,$*),$(SLICE)/6_final.gds)" -rd seal_file="" \
	  -rd out_file=$(BUILD_ROOT)/$*/6_final.part.gds -rd tech_file=$(BUILD_ROOT)/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_ROOT)/$*/logs/gds.log 2>&1 || { tail -20 $(BUILD_ROOT)/$*/logs/gds.log; exit 1; }
	mv $(BUILD_ROOT)/$*/6_final.part.gds $@

# the cluster's stream takes the routed slice
$(CLUSTER)/6_final.gds: $(SLICE)/6_final.gds $(SLICE)/views/mlse_slice.lef

.PHONY: eco-mlse_slice eco-mlse_cluster eco-shift-mlse_cluster vt-eco-mlse_cluster functional-eco-mlse_cluster
eco-shift-mlse_cluster: $(CLUSTER)/5_2_eco_shift.odb
vt-eco-mlse_cluster: $(CLUSTER)/5_4_vt.odb
eco-mlse_slice: $(SLICE)/5_3_eco.odb
eco-mlse_cluster: $(CLUSTER)/5_3_eco.odb

.PHONY: route-mlse_slice route-mlse_cluster final-mlse_slice final-mlse_cluster
groute-%: $(BUILD_ROOT)/%/5_1_grt.odb ;
route-mlse_slice: $(SLICE)/5_route.odb
route-mlse_cluster: $(CLUSTER)/5_route.odb
final-mlse_slice: $(SLICE)/6_final.gds
final-mlse_cluster: $(CLUSTER)/6_final.gds

# stamps of a level moved here from another build folder
restamp-%:
	$(MAKE) -n $(BUILD_ROOT)/$*/6_final.odb > /dev/null
	$(MAKE) -t $(BUILD_ROOT)/$*/6_final.odb > /dev/null
