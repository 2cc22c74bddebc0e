.PHONY: top-views-changed top-synth top-floorplan top-pdn top-scan top-gpl top-place top-check tile-check check-floorplan-bad ci clean-top

# manor_tp
TOP := build/manor_tp
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/top/manor_tp.sdc
TOP_ORFS := $(CURDIR)/$(TOP)/orfs
TOP_MACROS := flow/top/macros.tcl

# the tile's abstract and timing views come from the tile flow, which a run of the top must not
# start, so they are stamped by content on every run instead of being prerequisites
export TOP_TILE_VIEWS ?= $(TILE)/views
export TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/manor_tile.lef
top_tile_views = $(shell cat $(TOP_TILE_LEF) $(wildcard $(TOP_TILE_VIEWS)/manor_tile_*.lib) | sha256sum)

top-views-changed:

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-gpl: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb

define top_stage
	@mkdir -p $(TOP)/logs
	env $(3) $(OPENROAD) -no_init -exit -threads $(THREADS) $(1) 2>&1 | tee $(TOP)/logs/$(2)-$(RUN_TIME).log
	@ln -sfn $(2)-$(RUN_TIME).log $(TOP)/logs/$(2).log
endef

$(TOP)/synth.sha: $(TOP_RTL) $(TOP_SDC) flow/top/config.mk flow/top/synth_canonicalize.tcl | build
	$(call stamp,$(ASAP7_USE_VT) $(DONT_USE_CELLS))

# only the netlist is taken from ORFS, so synthesis needs no view of the tile
$(TOP)/synth.v: $(TOP)/synth.sha
	@mkdir -p $(TOP)/logs
	rm -rf $(TOP_ORFS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_ORFS) \
	  VERILOG_FILES="$(abspath $(TOP_RTL))" SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) \
	  $(TOP_ORFS)/results/asap7/manor_tp/base/1_2_yosys.v \
	  2>&1 | tee $(TOP)/logs/synth-$(RUN_TIME).log
	@ln -sfn synth-$(RUN_TIME).log $(TOP)/logs/synth.log
	cp $(TOP_ORFS)/results/asap7/manor_tp/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/manor_tp/base/synth_stat.txt $(TOP)/synth_stat.txt

$(TOP)/floorplan.sha: $(TOP)/synth.v $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/floorplan.tcl top-views-changed
	$(call stamp,$(TOP_TILE_LEF) $(top_tile_views))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sha
	$(call top_stage,flow/top/floorplan.tcl,floorplan)

$(TOP)/pdn.sha: $(TOP)/floorplan.odb flow/top/pdn.tcl
	$(call stamp)

$(TOP)/pdn.odb: $(TOP)/pdn.sha
	$(call top_stage,flow/top/pdn.tcl,pdn)

$(TOP)/scan.sha: $(TOP)/pdn.odb $(TILE_SETUP) flow/common/scan.tcl flow/top/scan.tcl
	$(call stamp)

$(TOP)/scan.odb: $(TOP)/scan.sha
	$(call top_stage,flow/top/scan.tcl,scan)

$(TOP)/global_place.sha: $(TOP)/scan.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/common/scan.tcl flow/top/global_place.tcl
	$(call stamp)

$(TOP)/global_place.odb: $(TOP)/global_place.sha
	$(call top_stage,flow/top/global_place.tcl,global_place)

$(TOP)/place.sha: $(TOP)/global_place.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/place.tcl
	$(call stamp)

$(TOP)/place.odb: $(TOP)/place.sha
	$(call top_stage,flow/top/place.tcl,place)

# floorplan and scan targets
top-check: $(TOP)/place.odb
	$(call top_stage,scripts/check_floorplan.tcl,check,CHECK_LEVEL=top CHECK_LAYOUT=$(TOP)/place.odb)

tile-check: $(TILE)/global_place.odb
	$(call top_stage,scripts/check_floorplan.tcl,check_tile,CHECK_LEVEL=tile CHECK_LAYOUT=$(TILE)/global_place.odb)

# the check must reject a layout with a rotated macro, a wide channel, a stray pin, a cell in a
# keep-out and a broken chain, each for its own reason
check-floorplan-bad:
	@mkdir -p $(TOP)/logs
	! env CHECK_LEVEL=top CHECK_LAYOUT=tests/cases/floorplan_bad.def \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_bad.log
	grep -q "^FAIL orientation: queue_a is R90" $(TOP)/logs/check_bad.log
	grep -q "^FAIL channel: 23.28 um from trim_a to trim_b" $(TOP)/logs/check_bad.log
	grep -q "^FAIL pin_sides: 1 pins off their side" $(TOP)/logs/check_bad.log
	grep -q "^FAIL keep_out: 1 cells within" $(TOP)/logs/check_bad.log
	grep -q "^FAIL scan: chain 0: 1 flops at this level, does not reach" $(TOP)/logs/check_bad.log

# every landing: bench on both levels, constraints early on both levels, the tile through global
# placement and the floorplan checks; the top's early run times the tiles by views of the placed tile
ci: $(TILE)/global_place.odb $(TOP)/synth.v
	signoff run signoff/manor_tile.toml -j $(THREADS) --only lock,design,bench --out $(TILE)/signoff_ci
	signoff run signoff/manor_tp.toml -j $(THREADS) --only lock,design,bench --out $(TOP)/signoff_ci
	signoff run signoff/manor_tile.toml -j $(THREADS) --early $(TILE)/global_place.odb
	$(MAKE) --no-print-directory tile-views TILE_LAYOUT=$(TILE)/global_place.odb
	signoff run signoff/manor_tp.toml -j $(THREADS) --early $(TOP)/synth.v
	$(MAKE) --no-print-directory tile-check check-floorplan-bad

clean-top:
	rm -rf $(TOP)
