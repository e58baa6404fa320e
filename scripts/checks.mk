CHECKS_DIR ?= build/checks
IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: reset-x bist-result late-words vt-mix scan-shift scan-shift-mlse_slice scan-shift-mlse_cluster router-report signoff-inputs-check \
  bist-crossing

# the routed repair's check of the router's report, on the reports of
# tests/cases/router_report
router-report:
	tclsh scripts/router_report_test.tcl

# the BIST result's crossing bounded within the lag that make bist-result
# gives one level; the check must also fail on each case in
# tests/cases/bist_crossing
BIST_CROSSING_CASES := tests/cases/bist_crossing
bist-crossing:
	python3 scripts/bist_crossing_check.py tb/bist_result_tb.sv constraints/mlse_cluster.func.sdc constraints/mlse_cluster.shift.sdc
	@status=0; \
	for sdc in wide unbounded unparsed; do \
	  if python3 scripts/bist_crossing_check.py tb/bist_result_tb.sv constraints/mlse_cluster.func.sdc \
	    $(BIST_CROSSING_CASES)/$$sdc.sdc > /dev/null; then echo "bist-crossing: passed $$sdc.sdc"; status=1; fi; \
	done; \
	if python3 scripts/bist_crossing_check.py $(BIST_CROSSING_CASES)/bench_1000.sv constraints/mlse_cluster.func.sdc > /dev/null; then \
	  echo "bist-crossing: passed bench_1000.sv"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "bist-crossing: FAIL (a bad case passed)"; exit 1; fi; \
	echo "bist-crossing: each of the 4 bad cases fails"

# every build file that a sign-off configuration names is made on the way
# to make signoff (scripts/signoff_inputs_check.py, a dry run in a scratch
# build folder); the check must also fail on each case in
# tests/cases/signoff_inputs, and on the cluster's configuration when make
# builds only for the slice's, where the hand-off alone does not bring the
# cluster's synthesised netlist (eco_synth/synth.v)
SIGNOFF_INPUTS_DRY := $(BUILD_ROOT)/signoff_inputs_dry
SIGNOFF_INPUTS_CASES := tests/cases/signoff_inputs
signoff_inputs_check = $(PYTHON) scripts/signoff_inputs_check.py --make $(MAKE) --dry-root $(SIGNOFF_INPUTS_DRY)/$(1) \
  --make-tomls $(2) --tomls $(3)
signoff-inputs-check:
	$(call signoff_inputs_check,main,$(SIGNOFF_TOMLS),$(SIGNOFF_TOMLS))
	@status=0; \
	for case in no_rule unparsed; do \
	  if $(call signoff_inputs_check,$$case,$(SIGNOFF_INPUTS_CASES)/$$case.toml,$(SIGNOFF_INPUTS_CASES)/$$case.toml) \
	    > /dev/null 2>&1; then echo "signoff-inputs-check: passed $$case.toml"; status=1; fi; \
	done; \
	if $(call signoff_inputs_check,slice_only,signoff/mlse_slice.toml,signoff/mlse_cluster.toml) > /dev/null 2>&1; then \
	  echo "signoff-inputs-check: passed the cluster's files with make building for the slice's"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "signoff-inputs-check: FAIL (a bad case passed)"; exit 1; fi; \
	echo "signoff-inputs-check: each of the 3 bad cases fails"

# reset simulation of the rtl from an unknown start
RESET_X_RTL ?= rtl
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x

# Icarus 13 rejects a constant assign to one bit of a variable whose other
# bits are written in always_ff (broadcast_stage need_out), which the standard
# allows. The compiled copy drives that bit from always_comb instead.
reset-x:
	@rm -rf $(RESET_X_DIR)/rtl && mkdir -p $(RESET_X_DIR)/rtl
	cp $(RESET_X_RTL)/*.sv $(RESET_X_DIR)/rtl/
	sed -i -E "s/^(\s*)assign (need_out\[0\]) = 1'b0;/\1always_comb \2 = 1'b0;/" $(RESET_X_DIR)/rtl/broadcast_stage.sv
	$(IVERILOG) -g2012 -s reset_x_tb -o $(RESET_X_DIR)/reset_x.vvp $(RESET_X_DIR)/rtl/*.sv \
	  rtl/macros/fakeregfile_64x64.sv tb/reset_x_tb.sv > $(RESET_X_DIR)/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(RESET_X_DIR)/compile.log | tail -20; echo "reset-x: FAIL (compile)"; exit 1; }
	$(VVP) -n $(RESET_X_DIR)/reset_x.vvp > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; \
	  grep -E '^(reset-x|  )' $(RESET_X_DIR)/reset_x.log; \
	  test $$status -eq 0 && grep -q '^reset-x: PASS' $(RESET_X_DIR)/reset_x.log

# bist control, register port and register file alone, with one result
# level trailing the other by a core cycle, as the crossing's maximum delay
# allows
BIST_RESULT_DIR ?= $(CHECKS_DIR)/bist_result
BIST_RESULT_RTL := rtl/bist_control.sv rtl/register_port.sv rtl/register_file.sv rtl/synchronizer.sv

bist-result:
	@rm -rf $(BIST_RESULT_DIR) && mkdir -p $(BIST_RESULT_DIR)
	$(IVERILOG) -g2012 -s bist_result_tb -o $(BIST_RESULT_DIR)/bist_result.vvp $(BIST_RESULT_RTL) tb/bist_result_tb.sv \
	  > $(BIST_RESULT_DIR)/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(BIST_RESULT_DIR)/compile.log | tail -20; echo "bist-result: FAIL (compile)"; exit 1; }
	$(VVP) -n $(BIST_RESULT_DIR)/bist_result.vvp > $(BIST_RESULT_DIR)/bist_result.log 2>&1; status=$$?; \
	  grep '^bist-result' $(BIST_RESULT_DIR)/bist_result.log; \
	  test $$status -eq 0 && grep -q '^bist-result: PASS' $(BIST_RESULT_DIR)/bist_result.log

# share of slvt cells per level and over the whole cluster
VT_SLICE_ODB ?= $(BUILD_ROOT)/mlse_slice/6_final.odb
VT_CLUSTER_ODB ?= $(BUILD_ROOT)/mlse_cluster/6_final.odb
SLVT_LIMIT ?= 35

vt-mix:
	@mkdir -p $(CHECKS_DIR)
	SLICE_ODB=$(VT_SLICE_ODB) CLUSTER_ODB=$(VT_CLUSTER_ODB) SLVT_LIMIT=$(SLVT_LIMIT) \
	  $(OPENROAD) -exit -no_init scripts/vt_mix.tcl > $(CHECKS_DIR)/vt_mix.log 2>&1; status=$$?; \
	  grep '^vt-mix\|^level\|^mlse\|^cluster' $(CHECKS_DIR)/vt_mix.log; test $$status -eq 0

# scan shift through every chain, on the placed or the final netlists
SCAN_STAGE ?= 6_final
SCAN_SLICE_NETLIST ?= $(BUILD_ROOT)/mlse_slice/$(SCAN_STAGE).v
SCAN_CLUSTER_NETLIST ?= $(BUILD_ROOT)/mlse_cluster/$(SCAN_STAGE).v
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift/$(SCAN_STAGE)
SCAN_JOBS ?= 4

scan-shift: scan-shift-mlse_slice scan-shift-mlse_cluster

scan-shift-mlse_slice:
	$(NICE) $(PYTHON) scripts/scan_shift.py --level mlse_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --out $(SCAN_DIR)/mlse_slice --jobs $(SCAN_JOBS)

scan-shift-mlse_cluster:
	$(NICE) $(PYTHON) scripts/scan_shift.py --level mlse_cluster --netlist $(SCAN_CLUSTER_NETLIST) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_DIR)/mlse_cluster --jobs $(SCAN_JOBS)

# the late-word cases on the rtl, apart from the bench's runs: symbols in
# every lane of window word 4 after 23 invalid cycles, and after 31, the
# last cycle before the end of traffic
LATE_WORDS_DIR ?= $(CHECKS_DIR)/late_words
LATE_WORDS_TESTS ?= late_words_lanes late_words_limit

late-words:
	@rm -rf $(LATE_WORDS_DIR) && mkdir -p $(LATE_WORDS_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module mlse_cluster_tb \
	  -Mdir $(LATE_WORDS_DIR)/obj tb/mlse_cluster_tb.sv $(wildcard rtl/macros/*.sv) $(wildcard rtl/*.sv) \
	  > $(LATE_WORDS_DIR)/compile.log 2>&1 || { tail -20 $(LATE_WORDS_DIR)/compile.log; echo "late-words: FAIL (compile)"; exit 1; }
	@status=0; for t in $(LATE_WORDS_TESTS); do \
	  $(LATE_WORDS_DIR)/obj/Vmlse_cluster_tb +test=$$t > $(LATE_WORDS_DIR)/$$t.log 2>&1; rc=$$?; \
	  grep -m 5 'BENCH' $(LATE_WORDS_DIR)/$$t.log; \
	  if test $$rc -eq 0 && grep -q '^BENCH PASS' $(LATE_WORDS_DIR)/$$t.log && ! grep -q 'BENCH FAIL' $(LATE_WORDS_DIR)/$$t.log; \
	  then echo "late-words: $$t PASS"; else echo "late-words: $$t FAIL"; status=1; fi; \
	done; test $$status -eq 0 && echo "late-words: PASS" || { echo "late-words: FAIL"; exit 1; }
