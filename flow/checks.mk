.PHONY: checks check-xprop check-slvt check-scan check-scan-tile check-scan-top check-clock-slew check-skew \
  check-flat-timing check-ir-instances check-selftest check-rtl-change prove-merge-node-8 prove-merge-node-6 check-long-stall \
  check-sync-wrappers check-bench-faults check-held-cells

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
VERILATOR ?= verilator
CHECKS ?= build/checks
CHECK_THREADS := 2
SIGNOFF_OUT ?= build/signoff
checks: check-xprop check-slvt check-scan check-clock-slew check-skew check-flat-timing check-ir-instances \
  check-rtl-change check-long-stall check-sync-wrappers check-bench-faults check-held-cells

# the two RTL changes after the freeze (commit 969aca9) that keep every output, each proved cycle-equal
# to the frozen text as it stood at 471d7c4, since the later mends of tp_config are meant to change it
RTL_CHANGE_AT := 471d7c4
check-rtl-change:
	PROVE_DIR=$(CHECKS)/prove_tp_config PROVE_AT=$(RTL_CHANGE_AT) scripts/prove_rtl_change.sh 969aca9 tp_config rtl/top/tp_config.sv
	$(MAKE) --no-print-directory prove-merge-node-8 prove-merge-node-6 MERGE_NODE_AT=$(RTL_CHANGE_AT)

# the merge node at both of its sizes in the merge tree: the tile inputs' pairs, and the half and
# root nodes; the bench checks the node's assertions, which the reader cannot lower
# MERGE_NODE_AT names the revision of the node's text to prove, the work tree if empty
MERGE_NODE_AT ?=
MERGE_NODE_PROOF = PROVE_FILES=rtl/top/tp_merge_compare.sv PROVE_AT=$(MERGE_NODE_AT)
prove-merge-node-8:
	$(MERGE_NODE_PROOF) PROVE_DIR=$(CHECKS)/prove_merge_node_8 \
	  PROVE_SLANG_ARGS="--ignore-assertions --no-implicit-memories -G DEPTH=8 -G FREE=6 -G SOURCE_HOLDS=0" \
	  scripts/prove_rtl_change.sh 969aca9 tp_merge_node rtl/top/tp_merge_node.sv
prove-merge-node-6:
	$(MERGE_NODE_PROOF) PROVE_DIR=$(CHECKS)/prove_merge_node_6 \
	  PROVE_SLANG_ARGS="--ignore-assertions --no-implicit-memories -G DEPTH=6 -G FREE=2 -G SOURCE_HOLDS=1" \
	  scripts/prove_rtl_change.sh 969aca9 tp_merge_node rtl/top/tp_merge_node.sv

# four-state reset
# icarus can't elaborate the rtl's packed arrays indexed by two loop variables, so yosys
# lowers the rtl to plain verilog first; macros and the clock gate keep their behavioural models
XPROP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))

define xprop_run
	@mkdir -p $(CHECKS)
	TMPDIR=/tmp yosys -q -l $(CHECKS)/$(1)_lower.log -p "read_slang --no-implicit-memories --ignore-assertions \
	  --empty-blackboxes scripts/xprop_stubs.sv $(2) --top manor_tp; hierarchy -top manor_tp; proc; opt_clean; \
	  write_verilog -noattr $(CHECKS)/$(1)_lowered.v"
	iverilog -g2012 -s xprop_tb -o $(CHECKS)/$(1).vvp scripts/xprop_tb.sv $(sort $(wildcard models/*.sv)) \
	  $(CHECKS)/$(1)_lowered.v
	vvp -n $(CHECKS)/$(1).vvp > $(CHECKS)/$(1).log
endef

check-xprop:
	$(call xprop_run,xprop,$(XPROP_RTL))
	cat $(CHECKS)/xprop.log
	grep -q "^PASS xprop" $(CHECKS)/xprop.log

# vt share
SLVT_TILE ?= build/manor_tile/synth.v
SLVT_TOP ?= build/manor_tp/synth.v

check-slvt:
	tclsh scripts/check_slvt.tcl $(SLVT_TILE) $(SLVT_TOP)

# scan shift, tile first because the top's chains run through it; both levels' chains are stitched at
# global placement and again after the clock tree (flow/common/scan_order.tcl), so each is simulated
# on its final layout
SCAN_TILE_LAYOUT ?= build/manor_tile/final.odb
SCAN_TOP_LAYOUT ?= build/manor_tp/final.odb
SCAN_LIBERTY := $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz OA_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib SIMPLE_$(vt)_TT_nldm_211120.lib.gz))
SCAN_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

check-scan: check-scan-tile check-scan-top

# cell models from the liberty of every flavour, so the netlist is simulated as placed
$(CHECKS)/scan_cells.v: scripts/scan_cells.tcl $(SCAN_LIBERTY) $(SCAN_LEF)
	@mkdir -p $(CHECKS)
	rm -f $@
	env SCAN_LIBERTY="$(SCAN_LIBERTY)" SCAN_LEF="$(SCAN_LEF)" SCAN_CELLS=$@.part \
	  yosys -q -l $(CHECKS)/scan_cells.log -c scripts/scan_cells.tcl || { echo "FAIL scan: no cell models"; exit 1; }
	mv $@.part $@

# verilator is two-state, so flops start from a random reset and each shift is run from several seeds
SCAN_SEEDS := 1 2

# verilator's own parallel build of a hierarchical model verilates the tile twice into the same files,
# so verilation and the c++ build are run apart; -O1 keeps the build short
define scan_sim
	rm -rf $(CHECKS)/$(1)_obj $(CHECKS)/$(1).log
	$(VERILATOR) --main --exe --timing -j 4 -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique --top-module scan_tb -Mdir $(CHECKS)/$(1)_obj -o $(1) \
	  $(2) scripts/scan_tb.sv $(CHECKS)/scan_cells.v > $(CHECKS)/$(1)_build.log 2>&1 \
	  && $(MAKE) -j 4 -C $(CHECKS)/$(1)_obj $(3) OPT_FAST=-O1 OPT_SLOW=-O0 >> $(CHECKS)/$(1)_build.log 2>&1 \
	  || { tail -20 $(CHECKS)/$(1)_build.log; echo "FAIL scan: $(1) does not build"; exit 1; }
	for seed in $(SCAN_SEEDS); do \
	  $(CHECKS)/$(1)_obj/$(1) +chains=$(4) +verilator+rand+reset+2 +verilator+seed+$$seed; \
	done > $(CHECKS)/$(1).log 2>&1
	cat $(CHECKS)/$(1).log
endef

scan_passed = ! grep -q "^FAIL" $(1) && test "$$(grep -c "^PASS scan" $(1))" -eq $(words $(SCAN_SEEDS))

check-scan-tile: $(CHECKS)/scan_cells.v
	rm -f $(CHECKS)/scan_tile.v $(CHECKS)/scan_tile.chains
	env SCAN_LAYOUT=$(SCAN_TILE_LAYOUT) SCAN_NETLIST=$(CHECKS)/scan_tile.v SCAN_CHAINS=$(CHECKS)/scan_tile.chains \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/scan_chains.tcl 2>&1 | tee $(CHECKS)/scan_tile_chains.log
	$(call scan_sim,scan_tile,$(CHECKS)/scan_tile.v,-f Vscan_tb.mk,$(CHECKS)/scan_tile.chains)
	$(call scan_passed,$(CHECKS)/scan_tile.log)

# the tile is verilated once, as a hierarchical block, rather than inlined in all eight copies
check-scan-top: check-scan-tile
	rm -f $(CHECKS)/scan_top.v $(CHECKS)/scan_top.chains
	env SCAN_LAYOUT=$(SCAN_TOP_LAYOUT) SCAN_NETLIST=$(CHECKS)/scan_top.v SCAN_CHAINS=$(CHECKS)/scan_top.chains \
	  SCAN_BLOCK_CHAINS=$(CHECKS)/scan_tile.chains \
	  $(OPENROAD) -no_init -exit -threads $(CHECK_THREADS) scripts/scan_chains.tcl 2>&1 | tee $(CHECKS)/scan_top_chains.log
	$(call scan_sim,scan_top,-DSCAN_TOP --hierarchical scripts/scan_top.vlt $(CHECKS)/scan_top.v $(CHECKS)/scan_tile.v \
	  models/fakeram_256x128.sv models/fakeregfile_128x64.sv,-f Vscan_tb_hier.mk hier_build,$(CHECKS)/scan_top.chains)
	$(call scan_passed,$(CHECKS)/scan_top.log)

# clock tree slew, measured only where an sdc limits it; no measurement is written yet, so a limit fails
CLOCK_SLEW_SDC := constraints/top/manor_tp.sdc constraints/tile/manor_tile.sdc

clock_slew = ls $(1) > /dev/null || { echo "FAIL clock_slew: an sdc of $(1) is missing"; exit 1; }; \
  if grep -q -E "set_max_transition.*-clock_path" $(1); then \
  echo "FAIL clock_slew: a clock-path slew limit is set in $(1), and nothing measures it"; exit 1; fi; \
  echo "PASS clock_slew: no set_max_transition -clock_path in $(1), nothing to measure"

check-clock-slew:
	@$(call clock_slew,$(CLOCK_SLEW_SDC))

# hierarchy: both levels linked, with each level's parasitics from sign-off
FLAT_FILES = FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/manor_tp/layout/final.v \
  FLAT_BLOCK_NETLIST=$(SIGNOFF_OUT)/manor_tile/layout/final.v \
  FLAT_TOP_PARASITICS=$(SIGNOFF_OUT)/manor_tp/parasitics FLAT_BLOCK_PARASITICS=$(SIGNOFF_OUT)/manor_tile/parasitics \
  FLAT_SDC=constraints/top/manor_tp.sdc

check-skew:
	@mkdir -p $(CHECKS)
	failed=0; \
	for corner in SS TT FF; do \
	  env $(FLAT_FILES) FLAT_MODE=func FLAT_CORNER=$$corner sta -no_init -exit scripts/check_skew.tcl \
	    > $(CHECKS)/skew_$$corner.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL)" $(CHECKS)/skew_$$corner.log || failed=1; \
	done; \
	exit $$failed

check-flat-timing:
	@mkdir -p $(CHECKS)
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env $(FLAT_FILES) FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -no_init -exit scripts/check_flat_timing.tcl \
	      > $(CHECKS)/flat_timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -E "^(PASS|FAIL)" $(CHECKS)/flat_timing_$${mode}_$$corner.log || failed=1; \
	  done; \
	done; \
	exit $$failed

# ir drop of each tile copy, from the top's drop at its pins and the tile's own
check-ir-instances:
	tclsh scripts/check_ir_instances.tcl $(SIGNOFF_OUT)/manor_tp/ir $(SIGNOFF_OUT)/manor_tile/ir

# each check on hand-made inputs: the bad ones must fail for the stated reason, the good ones pass
CASE_FLAT = FLAT_TOP_NETLIST=tests/cases/flat/manor_tp.v FLAT_BLOCK_NETLIST=tests/cases/flat/manor_tile.v \
  FLAT_TOP_PARASITICS=tests/cases/flat/top FLAT_BLOCK_PARASITICS=tests/cases/flat/tile FLAT_MODE=func FLAT_CORNER=SS

# every synchroniser is a wrapper instance: the registers that sign-off's crossings table names as
# reached by a synchroniser or reset crossing must lie inside an instance of sync_2ff,
# sync_2ff_noreset or reset_sync, whose paths come from the RTL elaborated with its hierarchy kept
SYNC_CROSSINGS ?= $(SIGNOFF_OUT)/manor_tp/crossings/crossings.tsv
SYNC_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  models/fakeram_256x128.sv models/fakeregfile_128x64.sv scripts/prove_cells.sv
$(CHECKS)/modules.txt: design.json $(SYNC_SOURCES)
	@mkdir -p $(CHECKS)
	TMPDIR=/tmp yosys -q -l $(CHECKS)/modules.log -p "read_slang --keep-hierarchy --ignore-assertions \
	  --no-implicit-memories $(SYNC_SOURCES) --top manor_tp; hierarchy -top manor_tp; tee -q -o $@ ls"
check-sync-wrappers: $(CHECKS)/modules.txt
	python3 scripts/check_sync_wrappers.py $(SYNC_CROSSINGS) $<

# one-line faults of the RTL that the sign-off bench must catch, each built and run on its own copy
check-bench-faults:
	@mkdir -p $(CHECKS)
	python3 scripts/bench_faults.py tests/cases/bench_faults.tsv $(CHECKS)/bench_faults

# the tree stage holds its gates and buffers dont-touch by their layout names, some of which hold
# escaped brackets
HELD_CELLS = env FLOW_HOME=$(FLOW_HOME) HELD_CELLS_LAYOUT=tests/cases/held_cells.def
check-held-cells:
	$(HELD_CELLS) HELD_CELLS_PROCS=flow/top/balance.tcl $(OPENROAD) -no_init -exit scripts/check_held_cells.tcl

check-selftest: MERGE_NODE_AT = $(RTL_CHANGE_AT)
check-selftest: $(CHECKS)/modules.txt
check-selftest: $(CHECKS)/scan_cells.v
	@mkdir -p $(CHECKS)
	git show $(RTL_CHANGE_AT):rtl/top/tp_config.sv | sed "s/idle_cycles >= 4'd14;/idle_cycles >= 4'd13;/" > $(CHECKS)/tp_config_idle_early.sv
	grep -q "idle_cycles >= 4'd13;" $(CHECKS)/tp_config_idle_early.sv
	! PROVE_DIR=$(CHECKS)/selftest_prove scripts/prove_rtl_change.sh 969aca9 tp_config rtl/top/tp_config.sv \
	  $(CHECKS)/tp_config_idle_early.sv
	grep -q "^ERROR: Found [1-9][0-9]* unproven" $(CHECKS)/selftest_prove/equiv.log
	git show $(RTL_CHANGE_AT):rtl/top/tp_config.sv | sed "s/\.enable      (register_load\[i\] || !rst_n)/.enable      (1'b1)/" \
	  > $(CHECKS)/tp_config_gates_open.sv
	test "$$(grep -c "\.enable      (1'b1)" $(CHECKS)/tp_config_gates_open.sv)" = 1
	! PROVE_DIR=$(CHECKS)/selftest_prove_gates scripts/prove_rtl_change.sh 969aca9 tp_config rtl/top/tp_config.sv \
	  $(CHECKS)/tp_config_gates_open.sv
	grep -q "^ERROR: Found [1-9][0-9]* unproven" $(CHECKS)/selftest_prove_gates/equiv.log
	git show $(MERGE_NODE_AT):rtl/top/tp_merge_node.sv \
	  | sed "s/order_after(order, head\[0\]\[1\], head\[1\]\[0\])/order_after(order, head[1][0], head[0][1])/" \
	  > $(CHECKS)/tp_merge_node_swapped.sv
	grep -q "a1_before_b0 = order_after(order, head\[1\]\[0\], head\[0\]\[1\])" $(CHECKS)/tp_merge_node_swapped.sv
	! $(MERGE_NODE_PROOF) PROVE_DIR=$(CHECKS)/selftest_prove_node \
	  PROVE_SLANG_ARGS="--ignore-assertions --no-implicit-memories -G DEPTH=6 -G FREE=2 -G SOURCE_HOLDS=1" \
	  scripts/prove_rtl_change.sh 969aca9 tp_merge_node rtl/top/tp_merge_node.sv $(CHECKS)/tp_merge_node_swapped.sv
	grep -q "^ERROR: Found [1-9][0-9]* unproven" $(CHECKS)/selftest_prove_node/equiv.log
	! python3 scripts/check_sync_wrappers.py tests/cases/crossings_inline_sync.tsv $(CHECKS)/modules.txt \
	  | tee $(CHECKS)/selftest_sync_wrappers.log
	grep -q "^FAIL sync_wrappers: 3 crossings reach a register outside every wrapper instance" \
	  $(CHECKS)/selftest_sync_wrappers.log
	! python3 scripts/check_sync_wrappers.py tests/cases/missing.tsv $(CHECKS)/modules.txt
	! python3 scripts/bench_faults.py tests/cases/bench_faults_neutral.tsv $(CHECKS)/selftest_bench_faults \
	  | tee $(CHECKS)/selftest_bench_faults.log
	grep -q "^FAIL bench_faults: the bench fails on 0 of 1 faults" $(CHECKS)/selftest_bench_faults.log
	! python3 scripts/bench_faults.py tests/cases/missing.tsv $(CHECKS)/selftest_bench_faults
	! tclsh scripts/check_slvt.tcl tests/cases/slvt_tile.v tests/cases/slvt_top.v | tee $(CHECKS)/selftest_slvt.log
	grep -q "^FAIL slvt: manor_tile 50.0% SLVT" $(CHECKS)/selftest_slvt.log
	! tclsh scripts/check_slvt.tcl tests/cases/missing.v tests/cases/slvt_top.v
	! env SCAN_LAYOUT=tests/cases/missing.odb SCAN_NETLIST=$(CHECKS)/missing.v SCAN_CHAINS=$(CHECKS)/missing.chains \
	  $(OPENROAD) -no_init -exit scripts/scan_chains.tcl
	$(call scan_sim,selftest_scan,tests/cases/scan_tile_bad.v,-f Vscan_tb.mk,tests/cases/scan_tile_bad.chains)
	! grep -q "^PASS scan" $(CHECKS)/selftest_scan.log
	grep -q "^scan: chain 1, 2 flops, 2 inversions, 0 bits intact" $(CHECKS)/selftest_scan.log
	grep -q "^FAIL scan: 1 of 4 chains" $(CHECKS)/selftest_scan.log
	! ( $(call clock_slew,tests/cases/clock_slew_limit.sdc) )
	env $(CASE_FLAT) FLAT_SDC=tests/cases/flat/pass.sdc sta -no_init -exit scripts/check_flat_timing.tcl \
	  > $(CHECKS)/selftest_flat_pass.log 2>&1
	! env $(CASE_FLAT) FLAT_SDC=tests/cases/flat/fail.sdc sta -no_init -exit scripts/check_flat_timing.tcl \
	  > $(CHECKS)/selftest_flat_fail.log 2>&1
	grep -q "^FAIL flat_timing: func SS setup -" $(CHECKS)/selftest_flat_fail.log
	env $(CASE_FLAT) FLAT_SDC=tests/cases/flat/pass.sdc sta -no_init -exit scripts/check_skew.tcl \
	  > $(CHECKS)/selftest_skew_pass.log 2>&1
	! env $(CASE_FLAT) FLAT_BLOCK_NETLIST=tests/cases/flat/manor_tile_skewed.v FLAT_SDC=tests/cases/flat/pass.sdc \
	  sta -no_init -exit scripts/check_skew.tcl > $(CHECKS)/selftest_skew_fail.log 2>&1
	grep -q "^FAIL skew: func SS clk" $(CHECKS)/selftest_skew_fail.log
	tclsh scripts/check_ir_instances.tcl tests/cases/ir/top tests/cases/ir/tile
	! tclsh scripts/check_ir_instances.tcl tests/cases/ir/top_bad tests/cases/ir/tile | tee $(CHECKS)/selftest_ir.log
	grep -q "^FAIL ir_instances: VDD worst 2.714%" $(CHECKS)/selftest_ir.log
	! tclsh scripts/check_ir_instances.tcl tests/cases/ir/top tests/cases/missing
	$(call xprop_run,xprop_bad,$(filter-out rtl/lib/reset_sync.sv,$(XPROP_RTL)) tests/cases/reset_sync_unreset.sv)
	cp $(CHECKS)/xprop_bad.log $(CHECKS)/selftest_xprop.log
	! grep -q "^PASS xprop" $(CHECKS)/selftest_xprop.log
	grep -q "^FAIL xprop: [1-9]" $(CHECKS)/selftest_xprop.log
	@mkdir -p $(CHECKS)
	! $(HELD_CELLS) HELD_CELLS_PROCS=tests/cases/held_cells_get_cells.tcl $(OPENROAD) -no_init -exit \
	  scripts/check_held_cells.tcl | tee $(CHECKS)/selftest_held_cells.log
	grep -q "^FAIL held_cells: 2 of 3 cells not held" $(CHECKS)/selftest_held_cells.log
	! env FLOW_HOME=$(FLOW_HOME) HELD_CELLS_LAYOUT=tests/cases/missing.def HELD_CELLS_PROCS=flow/top/balance.tcl \
	  $(OPENROAD) -no_init -exit scripts/check_held_cells.tcl
	@echo "PASS selftest: every check failed on its bad input"

# the long-stall run of the bench holds clusters past 2^23 units, over 530,000 cycles; it is built
# here from design.json's lists, since the sign-off bench, which gate simulation and mutants repeat,
# holds only short runs
LONG_STALL_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
check-long-stall:
	@mkdir -p $(CHECKS)
	rm -rf $(CHECKS)/long_stall_obj
	$(VERILATOR) --binary --timing -j 4 -Wno-lint -Wno-style -Wno-fatal --timescale 1ns/1ps -Itb \
	  --top-module manor_tp_tb -Mdir $(CHECKS)/long_stall_obj -o long_stall \
	  scripts/prove_cells.sv models/fakeram_256x128.sv models/fakeregfile_128x64.sv $(LONG_STALL_FILES) > $(CHECKS)/long_stall_build.log 2>&1
	$(CHECKS)/long_stall_obj/long_stall +test=long_stall +period_ns=1.0 > $(CHECKS)/long_stall.log 2>&1 || true
	tail -5 $(CHECKS)/long_stall.log
	@if grep -q "BENCH FAIL" $(CHECKS)/long_stall.log || ! grep -v "^- " $(CHECKS)/long_stall.log | tail -1 | grep -q "^BENCH PASS"; then \
	  echo "FAIL long_stall: see $(CHECKS)/long_stall.log"; exit 1; fi
	@echo "PASS long_stall"
