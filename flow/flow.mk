FLOW_HOME ?= /opt/orfs/flow
BUILD_ROOT ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_THREADS ?= 4
NICE ?= nice -n 10
export FLOW_HOME BUILD_ROOT

FLOW_RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/lib/platform.tcl
FLOW_OPENROAD := $(FLOW_COMMON) flow/lib/common.tcl flow/lib/scan.tcl flow/lib/pins.tcl
SLICE := $(BUILD_ROOT)/mlse_slice
CLUSTER := $(BUILD_ROOT)/mlse_cluster
SLICE_VIEWS := $(SLICE)/views/mlse_slice.lef $(SLICE)/views/mlse_slice_slow.lib \
  $(SLICE)/views/mlse_slice_typical.lib $(SLICE)/views/mlse_slice_fast.lib

.PHONY: flow-force synth floorplan place views ci-place check-floorplan images \
  synth-mlse_slice floorplan-mlse_slice place-mlse_slice views-mlse_slice \
  synth-mlse_cluster floorplan-mlse_cluster place-mlse_cluster synth-mlse_slice-engines1 \
  clock-mlse_slice clock-mlse_cluster

synth: synth-mlse_slice synth-mlse_cluster
floorplan: floorplan-mlse_slice floorplan-mlse_cluster
place: place-mlse_slice place-mlse_cluster
views: views-mlse_slice
check-floorplan: check-floorplan-mlse_slice check-floorplan-mlse_cluster

synth-mlse_slice: $(SLICE)/synth.v
floorplan-mlse_slice: $(SLICE)/2_floorplan.odb
place-mlse_slice: $(SLICE)/3_place.odb
views-mlse_slice: $(SLICE_VIEWS)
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
  $(BUILD_ROOT)/%/4_cts.odb

define flow_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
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
$(BUILD_ROOT)/%/synth.sum: flow-force
	$(call flow_stamp,$(FLOW_RTL) $(FLOW_COMMON) flow/stages/synth.tcl flow/lib/clock_gate_icg.v flow/$*/setup.tcl)

$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.sum
	$(call flow_run,$*,synth,,$(call yosys_stage,synth))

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
$(SLICE)/views.sum: $(SLICE)/3_place.odb flow-force
	$(call flow_stamp,$(SLICE)/place.sum $(FLOW_OPENROAD) flow/stages/views.tcl constraints/mlse_slice.func.sdc)

$(SLICE)/views/mlse_slice_%.lib: $(SLICE)/views.sum
	$(call flow_run,mlse_slice,views_$*,CORNER=$*,$(call openroad_stage,views))

$(SLICE)/views/mlse_slice.lef: $(SLICE)/views/mlse_slice_slow.lib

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

# clock tree, with setup and hold repair against the propagated clocks
$(BUILD_ROOT)/%/clock.sum: $(BUILD_ROOT)/%/3_place.odb flow-force
	$(call flow_stamp,$(BUILD_ROOT)/$*/place.sum $(FLOW_OPENROAD) flow/stages/clock.tcl flow/$*/clock.tcl \
	  constraints/$*.func.sdc)

$(BUILD_ROOT)/%/4_cts.odb: $(BUILD_ROOT)/%/clock.sum
	$(call flow_run,$*,clock,,$(call openroad_stage,clock))

clock-mlse_slice: $(SLICE)/4_cts.odb
clock-mlse_cluster: $(CLUSTER)/4_cts.odb

# trial global route of a placed level, for its congestion
congestion-%: $(BUILD_ROOT)/%/3_place.odb
	$(call flow_run,$*,congestion,,$(call openroad_stage,congestion))
