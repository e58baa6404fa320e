STA ?= sta
TIMING_DIR ?= $(BUILD_ROOT)/timing
TIMING_THREADS ?= 2

# flat timing of the cluster with both levels' netlists and parasitics, one
# session a mode and corner; NO_SPEF = 1 times the netlists without
# parasitics, which is never a sign-off result
FLAT_CLUSTER_NETLIST ?= $(BUILD_ROOT)/mlse_cluster/6_final.v
FLAT_SLICE_NETLIST ?= $(BUILD_ROOT)/mlse_slice/6_final.v
FLAT_CLUSTER_SPEF ?= $(BUILD_ROOT)/mlse_cluster/6_final.spef
FLAT_SLICE_SPEF ?= $(BUILD_ROOT)/mlse_slice/6_final.spef
NO_SPEF ?= 0
FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing flat-timing-shift $(addprefix flat-timing-,$(FLAT_RUNS)) \
  clock-tree-mlse_slice clock-tree-mlse_cluster

flat-timing: flat-timing-func-slow flat-timing-func-fast
flat-timing-shift: flat-timing-shift-slow flat-timing-shift-fast

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(TIMING_DIR)
	@rm -f $(TIMING_DIR)/flat_$(subst -,_,$*).sum
	@MODE=$(firstword $(subst -, ,$*)) CORNER=$(lastword $(subst -, ,$*)) \
	  CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  CLUSTER_SPEF=$(FLAT_CLUSTER_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) NO_SPEF=$(NO_SPEF) OUT_DIR=$(TIMING_DIR) \
	  $(NICE) $(STA) -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/flat_timing.tcl \
	  > $(TIMING_DIR)/flat_$(subst -,_,$*).log 2>&1; \
	status=$$?; \
	grep '^flat_timing: flat_' $(TIMING_DIR)/flat_$(subst -,_,$*).log || tail -5 $(TIMING_DIR)/flat_$(subst -,_,$*).log; \
	exit $$status

# insertion delay and skew of a level's tree at both corners, from
# ODB (default the level's 6_final.odb) with placement estimates or SPEF
clock-tree-mlse_slice clock-tree-mlse_cluster: clock-tree-%:
	@mkdir -p $(TIMING_DIR)
	@status=0; \
	for corner in slow fast; do \
	  log=$(TIMING_DIR)/clock_tree_$*_$$corner.log; \
	  rm -f $(TIMING_DIR)/clock_tree_$*_func_$$corner.sum; \
	  LEVEL=$* CORNER=$$corner ODB=$(ODB) SPEF=$(SPEF) THREADS=$(TIMING_THREADS) OUT_DIR=$(TIMING_DIR) \
	    $(NICE) $(OPENROAD) -exit -no_init -threads $(TIMING_THREADS) scripts/clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep '^clock_tree: ' $$log || tail -5 $$log; \
	done; \
	exit $$status
