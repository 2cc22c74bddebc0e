.PHONY: top-views-changed top-picture top-synth top-floorplan top-pdn top-scan top-gpl top-place top-cts top-groute top-hold top-route top-eco top-finish top-gds \
  top-views top-ir top-check tile-check check-floorplan-bad ci clean-top

# manor_tp
TOP := build/manor_tp
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/top/manor_tp.sdc
TOP_ORFS := $(CURDIR)/$(TOP)/orfs
TOP_MACROS := flow/top/macros.tcl

# the tile's abstract and timing views come from the tile flow, which a run of the top must not
# start, so they are stamped by content on every run instead of being prerequisites, in the floorplan
# and in every stage that times the layout with them. The stages up to the detailed route take the
# early views (the partition's tree and spread stage), so that the top runs while the partition
# routes; the ECO stage, the finish, the top's own views and the drop map take the routed
# partition's, whose abstract must equal the early one
export TOP_TILE_VIEWS ?= $(TILE)/views_early
export TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/manor_tile.lef
TOP_TILE_FINAL_VIEWS ?= $(TILE)/views
top_tile_views = $(shell cat $(TOP_TILE_LEF) $(wildcard $(TOP_TILE_VIEWS)/manor_tile_*.lib) | sha256sum)
top_tile_final_views = $(shell cat $(TOP_TILE_FINAL_VIEWS)/manor_tile.lef $(wildcard $(TOP_TILE_FINAL_VIEWS)/manor_tile_*.lib) | sha256sum)
TOP_FINAL_ENV = TOP_TILE_VIEWS=$(TOP_TILE_FINAL_VIEWS) TOP_TILE_LEF=$(TOP_TILE_FINAL_VIEWS)/manor_tile.lef

# every stage but the detailed routes runs at a fixed thread count, since some results follow it
TOP_THREADS = 6

top-views-changed:

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-scan: $(TOP)/scan.odb
top-gpl: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-hold: $(TOP)/hold.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-finish: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-views: $(TOP)/views/manor_tp_slow.lib $(TOP)/views/manor_tp_typical.lib $(TOP)/views/manor_tp_fast.lib \
  $(TOP)/views/manor_tp_shift.sdc

define top_stage
	@mkdir -p $(TOP)/logs
	env THREADS=$(TOP_THREADS) $(3) $(OPENROAD) -no_init -exit -threads $(TOP_THREADS) $(1) 2>&1 | tee $(TOP)/logs/$(2)-$(RUN_TIME).log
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

$(TOP)/global_place.sha: $(TOP)/scan.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/common/scan.tcl flow/top/global_place.tcl \
  top-views-changed
	$(call stamp,$(top_tile_views))

$(TOP)/global_place.odb: $(TOP)/global_place.sha
	$(call top_stage,flow/top/global_place.tcl,global_place)

$(TOP)/place.sha: $(TOP)/global_place.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/place.tcl flow/top/fences.tcl flow/top/join.tcl \
  top-views-changed
	$(call stamp,$(top_tile_views))

$(TOP)/place.odb: $(TOP)/place.sha
	$(call top_stage,flow/top/place.tcl,place)

$(TOP)/cts.sha: $(TOP)/place.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/cts.tcl flow/top/fences.tcl flow/top/join.tcl \
  flow/top/balance.tcl flow/top/test_mode.tcl flow/common/scan.tcl flow/common/scan_order.tcl
	$(call stamp,$(top_tile_views))

$(TOP)/cts.odb: $(TOP)/cts.sha
	$(call top_stage,flow/top/cts.tcl,cts)

# detailed routing at a fixed thread count, so that it repeats exactly; the route runs alone, on 14
# of the 15 cores
TOP_ROUTE_THREADS = 14

$(TOP)/groute.sha: $(TOP)/cts.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/groute.tcl flow/top/fences.tcl flow/top/join.tcl \
  flow/top/balance.tcl flow/top/ports.tcl
	$(call stamp,$(top_tile_views))

$(TOP)/groute.odb: $(TOP)/groute.sha
	$(call top_stage,flow/top/groute.tcl,groute,ROUTE_THREADS=$(TOP_ROUTE_THREADS))

# hold repair in batches on the global route, apart from the global-route stage
$(TOP)/hold.sha: $(TOP)/groute.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/hold.tcl flow/top/fences.tcl flow/top/join.tcl \
  flow/top/balance.tcl flow/top/supplies.tcl
	$(call stamp,$(top_tile_views))

$(TOP)/hold.odb: $(TOP)/hold.sha
	$(call top_stage,flow/top/hold.tcl,hold)

$(TOP)/route.sha: $(TOP)/hold.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/route.tcl flow/top/supplies.tcl
	$(call stamp)

$(TOP)/route.odb: $(TOP)/route.sha
	$(call top_stage,flow/top/route.tcl,route,ROUTE_THREADS=$(TOP_ROUTE_THREADS))

# the ECO stage on the routed layout's extracted parasitics: names, and with ECO_PORT_BUFFERS,
# ECO_BALANCE and ECO_REPAIR the scan port buffers, the clock balance and the setup and hold repair,
# routed again incrementally or, with ECO_REROUTE_ALL, from a new global route of every net
# The chain to the finish runs it with the names alone, which needs no routing: with the balance and
# repair on top-route-7 (top-eco-2) the incremental global route of 27,194 nets had not ended after
# 85 minutes, and with the three port buffers alone (top-eco-3) the detailed route stopped on a pin
# of an untouched net without an access point (DRT-1231); the repair is run apart
# (ECO_TO=eco_repair) until it routes in a session
TOP_ECO_ARGS = ECO_BALANCE=0 ECO_REPAIR=0 ECO_PORT_BUFFERS=0 ECO_REROUTE_ALL=0 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10 \
  ECO_HOLD_BUFFERS=10 ECO_DROUTE_END_ITER=7 ECO_ROUTE_RETRIES=8
$(TOP)/eco.sha: $(TOP)/route.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/eco.tcl flow/top/fences.tcl flow/top/join.tcl \
  flow/top/test_mode.tcl flow/top/balance.tcl flow/top/ports.tcl top-views-changed
	cmp $(TOP_TILE_LEF) $(TOP_TILE_FINAL_VIEWS)/manor_tile.lef
	$(call stamp,$(TOP_ECO_ARGS) $(top_tile_final_views))

$(TOP)/eco.odb: $(TOP)/eco.sha
	$(call top_stage,flow/top/eco.tcl,eco,$(TOP_FINAL_ENV) ROUTE_THREADS=$(TOP_ROUTE_THREADS) ECO_FROM=route ECO_TO=eco \
	  $(TOP_ECO_ARGS))

# the finish reads the routed database of TOP_ROUTED: eco, the ECO stage's, by default
TOP_ROUTED ?= eco
$(TOP)/final.sha: $(TOP)/$(TOP_ROUTED).odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/finish.tcl top-views-changed
	$(call stamp,$(TOP_ROUTED) $(top_tile_final_views))

$(TOP)/final.odb: $(TOP)/final.sha
	$(call top_stage,flow/top/finish.tcl,finish,$(TOP_FINAL_ENV) FINISH_FROM=$(TOP_ROUTED) QT_QPA_PLATFORM=offscreen)

# gds
# klayout finds the lefs of its .lyt relative to the def's folder, so the .lyt is written for that
# folder; the srams have no layout in the kit and stay empty, and so does the tile until its own
# gds is built
TOP_TILE_GDS ?= $(TILE)/final.gds
TOP_GDS_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
  $(TOP_TILE_FINAL_VIEWS)/manor_tile.lef
TOP_GDS_FILES = $(foreach flavour,R L,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  $(wildcard $(TOP_TILE_GDS))

$(TOP)/final.gds: $(TOP)/final.odb $(wildcard $(TOP_TILE_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --reference-dir $(TOP) --lef-files $(TOP_GDS_LEFS)
	$(if $(wildcard $(TOP_TILE_GDS)),,@echo "gds: $(TOP_TILE_GDS) is not built yet, so manor_tile stays empty")
	env GDS_ALLOW_EMPTY='fake.*$(if $(wildcard $(TOP_TILE_GDS)),,|manor_tile)' klayout -zz -rd design_name=manor_tp \
	  -rd in_def=$(TOP)/final.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(TOP)/logs/gds-$(RUN_TIME).log

# views, a session for each corner's liberty and for each mode's constraints
$(TOP)/views.sha: $(TOP)/final.odb $(TOP_SDC) $(TILE_SETUP) $(TOP_MACROS) flow/top/views.tcl
	$(call stamp)

$(TOP)/views/manor_tp_%.lib: $(TOP)/views.sha
	$(call top_stage,flow/top/views.tcl,views_$*,$(TOP_FINAL_ENV) VIEW_CORNER=$* SIGNOFF_MODE=func)

$(TOP)/views/manor_tp_shift.sdc: $(TOP)/views.sha
	$(call top_stage,flow/top/views.tcl,views_shift,$(TOP_FINAL_ENV) SIGNOFF_MODE=shift)

# static drop under the power virus
# the activity is sign-off's, from the bench's virus run on the final netlist, so the drop map follows
# a sign-off run of the top; each tile draws the power of the tile's own sign-off run
TOP_ACTIVITY ?= build/signoff/manor_tp/activity/activity.tcl
TILE_REPORT ?= build/signoff/manor_tile/report.json

top-ir: $(TOP)/final.odb
	$(call top_stage,flow/top/ir.tcl,ir,$(TOP_FINAL_ENV) VIEW_CORNER=typical SIGNOFF_MODE=func TOP_ACTIVITY=$(TOP_ACTIVITY) \
	  TILE_REPORT=$(TILE_REPORT) QT_QPA_PLATFORM=offscreen)

# picture of the global route for the run records, while the top has no routed layout
top-picture: $(TOP)/groute.odb
	$(call top_stage,flow/top/picture.tcl,picture,PICTURE_DB=$(TOP)/groute.odb PICTURE_PNG=runs/manor_tp_groute.png \
	  QT_QPA_PLATFORM=offscreen)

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
# placement, the floorplan checks and the faults the bench must catch; the top's early run times the tiles by
# views of the placed tile
ci: $(TILE)/global_place.odb $(TOP)/synth.v
	signoff run signoff/manor_tile.toml -j $(THREADS) --only lock,design,bench --out $(TILE)/signoff_ci
	signoff run signoff/manor_tp.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(TOP)/signoff_ci
	signoff run signoff/manor_tile.toml -j $(THREADS) --early $(TILE)/global_place.odb
	$(MAKE) --no-print-directory tile-views TILE_LAYOUT=$(TILE)/global_place.odb
	signoff run signoff/manor_tp.toml -j $(THREADS) --early $(TOP)/synth.v
	$(MAKE) --no-print-directory tile-check check-floorplan-bad check-bench-faults check-held-cells

clean-top:
	rm -rf $(TOP)
