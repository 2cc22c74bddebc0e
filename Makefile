FLOW_HOME ?= /opt/orfs/flow
BUILD_CACHE ?= /var/cache/manor-build
THREADS ?= 4
OPENROAD ?= openroad
ASAP7_USE_VT ?= RVT LVT
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
RUN_TIME := $(shell date +%Y%m%d-%H%M%S)

export FLOW_HOME THREADS ASAP7_USE_VT

.PHONY: all signoff tile-early-views tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-place tile-cts tile-route tile-eco tile-spread tile-final tile-picture tile-views clean-tile
all: tile-final tile-views top-gds top-views

# every level from a clean checkout to GDS, then sign-off and the project's own checks; a
# failing level does not stop the others, so the whole list of misses comes out in one run
signoff: all
	status=0; \
	signoff run signoff/manor_tile.toml -j $(THREADS) --out build/signoff/manor_tile || status=1; \
	signoff run signoff/manor_tp.toml -j $(THREADS) --out build/signoff/manor_tp || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

build:
	mkdir -p $(BUILD_CACHE)
	ln -sfn $(BUILD_CACHE) build

# a stage reruns when its inputs' content changes, not their dates
define stamp
	@mkdir -p $(@D)
	@( sha256sum $^; echo '$(1)' ) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define openroad_stage
	@mkdir -p $(TILE)/logs
	env $(3) $(OPENROAD) -no_init -exit -threads $(THREADS) $(1) 2>&1 | tee $(TILE)/logs/$(2)-$(RUN_TIME).log
	@ln -sfn $(2)-$(RUN_TIME).log $(TILE)/logs/$(2).log
endef

# manor_tile
TILE := build/manor_tile
TILE_RTL := rtl/lib/clock_gate.sv rtl/lib/sync_2ff.sv rtl/lib/reset_sync.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/tile/manor_tile.sdc
TILE_ORFS := $(CURDIR)/$(TILE)/orfs
TILE_SETUP := flow/common/setup.tcl

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-scan: $(TILE)/scan.odb
tile-gpl: $(TILE)/global_place.odb
tile-place: $(TILE)/place.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-eco: $(TILE)/eco.odb
tile-spread: $(TILE)/spread.odb
tile-final: $(TILE)/final.gds

$(TILE)/synth.sha: $(TILE_RTL) $(TILE_SDC) flow/tile/config.mk | build
	$(call stamp,$(ASAP7_USE_VT) $(DONT_USE_CELLS))

$(TILE)/synth.v: $(TILE)/synth.sha
	@mkdir -p $(TILE)/logs
	rm -rf $(TILE_ORFS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk WORK_HOME=$(TILE_ORFS) \
	  VERILOG_FILES="$(abspath $(TILE_RTL))" SDC_FILE=$(CURDIR)/$(TILE_SDC) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" NUM_CORES=$(THREADS) synth \
	  2>&1 | tee $(TILE)/logs/synth-$(RUN_TIME).log
	@ln -sfn synth-$(RUN_TIME).log $(TILE)/logs/synth.log
	cp $(TILE_ORFS)/results/asap7/manor_tile/base/1_2_yosys.v $@
	cp $(TILE_ORFS)/reports/asap7/manor_tile/base/synth_stat.txt $(TILE)/synth_stat.txt

$(TILE)/floorplan.sha: $(TILE)/synth.v $(TILE_SDC) $(TILE_SETUP) flow/tile/floorplan.tcl
	$(call stamp)

$(TILE)/floorplan.odb: $(TILE)/floorplan.sha
	$(call openroad_stage,flow/tile/floorplan.tcl,floorplan)

$(TILE)/pdn.sha: $(TILE)/floorplan.odb flow/tile/pdn.tcl
	$(call stamp)

$(TILE)/pdn.odb: $(TILE)/pdn.sha
	$(call openroad_stage,flow/tile/pdn.tcl,pdn)

$(TILE)/scan.sha: $(TILE)/pdn.odb $(TILE_SDC) $(TILE_SETUP) flow/common/scan.tcl flow/tile/scan.tcl
	$(call stamp)

$(TILE)/scan.odb: $(TILE)/scan.sha
	$(call openroad_stage,flow/tile/scan.tcl,scan)

$(TILE)/global_place.sha: $(TILE)/scan.odb $(TILE_SDC) $(TILE_SETUP) flow/common/scan.tcl flow/tile/global_place.tcl
	$(call stamp)

$(TILE)/global_place.odb: $(TILE)/global_place.sha
	$(call openroad_stage,flow/tile/global_place.tcl,global_place)

$(TILE)/place.sha: $(TILE)/global_place.odb $(TILE_SDC) $(TILE_SETUP) flow/tile/place.tcl
	$(call stamp)

$(TILE)/place.odb: $(TILE)/place.sha
	$(call openroad_stage,flow/tile/place.tcl,place)

$(TILE)/cts.sha: $(TILE)/place.odb $(TILE_SDC) $(TILE_SETUP) flow/tile/cts.tcl flow/common/scan.tcl flow/common/scan_order.tcl
	$(call stamp)

$(TILE)/cts.odb: $(TILE)/cts.sha
	$(call openroad_stage,flow/tile/cts.tcl,cts)

# the clock leaf buffers that the tree piles into a few rail sections are spread out before the
# route, since they gave the partition's worst static drop (tile-spread-1)
$(TILE)/spread.sha: $(TILE)/cts.odb $(TILE_SDC) $(TILE_SETUP) flow/tile/spread.tcl
	$(call stamp)

$(TILE)/spread.odb: $(TILE)/spread.sha
	$(call openroad_stage,flow/tile/spread.tcl,spread,SPREAD_FROM=$(TILE)/cts.odb SPREAD_TO=$(TILE)/spread.odb)

# detailed routing takes a thread count of its own, since the router's result follows it
ROUTE_THREADS ?= 12

$(TILE)/route.sha: $(TILE)/spread.odb $(TILE_SDC) $(TILE_SETUP) flow/tile/route.tcl
	$(call stamp)

$(TILE)/route.odb: $(TILE)/route.sha
	$(call openroad_stage,flow/tile/route.tcl,route,THREADS=$(ROUTE_THREADS))

# each round after the route routes at the route's thread count, since the router's result follows it
TILE_ECO_THREADS = $(ROUTE_THREADS)

# detailed routing of an ECO round on a routed database (flow/common/eco_route.tcl): the router
# can stop with DRT-1231, a pin without access point, on a cell that the round did not touch; the
# pins that it names are listed, and routing starts again from the same database with the wires
# of those cells' nets dropped as well, three attempts at most. A round starts with the cells that
# the round before it named (its pins file, $(6)), since the same flop's scan enable stopped the
# router in both rounds on tile-route-3
# $(1) folder, $(2) edited database, $(3) routed database, $(4) threads, $(5) more settings,
# $(6) pins file of the round before
define eco_route
	rm -f $(1)/$(3).odb $(1)/$(3).pins
	$(if $(6),if test -f $(6); then cp $(6) $(1)/$(3).pins; fi)
	for attempt in 1 2 3; do \
	  env THREADS=$(4) ROUTE_IN=$(1)/$(2).odb ROUTE_OUT=$(1)/$(3).odb ROUTE_PINS=$(1)/$(3).pins $(5) \
	    $(OPENROAD) -no_init -exit -threads $(4) flow/common/eco_route.tcl 2>&1 \
	    | tee $(1)/logs/$(3)_route$$attempt-$(RUN_TIME).log; \
	  test -f $(1)/$(3).odb && break; \
	  grep -o 'DRT-1231\] Pin .* does not have access point' $(1)/logs/$(3)_route$$attempt-$(RUN_TIME).log \
	    | sed 's/^DRT-1231\] Pin //; s/ does not have access point$$//' >> $(1)/$(3).pins || exit 1; \
	done; \
	test -f $(1)/$(3).odb
endef
TILE_ROUTE_SETTINGS = ROUTE_SDC=$(TILE_SDC) ROUTE_SIGNAL_LAYERS=M2-M6 ROUTE_CLOCK_LAYERS=M4-M6

# one repair round on extracted parasitics; the margins cover the estimates of the nets that the
# round reroutes
$(TILE)/eco.sha: $(TILE)/route.odb $(TILE_SDC) $(TILE_SETUP) flow/tile/eco.tcl flow/common/eco_route.tcl
	$(call stamp)

$(TILE)/eco.odb: $(TILE)/eco.sha
	$(call openroad_stage,flow/tile/eco.tcl,eco,THREADS=$(TILE_ECO_THREADS) ECO_FROM=route ECO_TO=eco ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=15 ECO_MOVES=)
	$(call eco_route,$(TILE),eco_pre,eco,$(TILE_ECO_THREADS),$(TILE_ROUTE_SETTINGS))

# the finish reads the routed database of TILE_ROUTED: the route's by default, which met setup and
# hold on its own extraction (tile-route-4); eco, the repair round's, serves a route that falls short
TILE_ROUTED ?= route
$(TILE)/final.sha: $(TILE)/$(TILE_ROUTED).odb $(TILE_SETUP) flow/tile/finish.tcl
	$(call stamp,$(TILE_ROUTED))

$(TILE)/final.odb: $(TILE)/final.sha
	$(call openroad_stage,flow/tile/finish.tcl,finish,FINISH_FROM=$(TILE_ROUTED))

# gds
# klayout reads the LEF paths of the .lyt from the DEF's folder, and a GDS streamed with wrong
# paths loses its vias with a warning only
ASAP7 := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef
TILE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds

$(TILE)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt | build
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_LEFS) --reference-dir $(TILE)

$(TILE)/final.gds: $(TILE)/final.odb $(TILE)/klayout.lyt
	klayout -zz -rd design_name=manor_tile -rd in_def=$(TILE)/final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE)/logs/gds-$(RUN_TIME).log
	@ln -sfn gds-$(RUN_TIME).log $(TILE)/logs/gds.log

tile-picture: $(TILE)/final.gds
	klayout -zz -rd gds=$< -rd layers=$(ASAP7)/KLayout/asap7.lyp -rd picture=runs/manor_tile.png -r flow/tile/picture.py

# views come from the routed layout once it exists, else from the placed one; each corner is
# written in a session of its own, and each mode's SDC in another
TILE_LAYOUT ?= $(if $(wildcard $(TILE)/final.odb),$(TILE)/final.odb,$(TILE)/place.odb)
TILE_VIEWS := $(TILE)/views/manor_tile.lef $(foreach corner,slow typical fast,$(TILE)/views/manor_tile_$(corner).lib) \
  $(foreach mode,func shift,$(TILE)/views/manor_tile_$(mode).sdc)

# the early views come from the partition's tree and spread stage, ahead of its detailed route:
# the top is placed, given its tree and routed on them while the partition routes, and its ECO
# stage and sign-off time it on the routed partition's views
TILE_EARLY_VIEWS := $(TILE)/views_early/manor_tile.lef $(foreach corner,slow typical fast,$(TILE)/views_early/manor_tile_$(corner).lib)

tile-views: $(TILE_VIEWS)
tile-early-views: $(TILE_EARLY_VIEWS)

# $(1) folder, $(2) layout, $(3) prefix of the logs
define tile_view_rules
$(1).sha: $(2) $(TILE_SDC) $(TILE_SETUP) flow/tile/abstract.tcl flow/tile/views.tcl flow/tile/view_sdc.tcl
	$$(call stamp,$(2))

$(1)/manor_tile.lef: $(1).sha
	$$(call openroad_stage,flow/tile/abstract.tcl,$(3)abstract,LAYOUT=$(2) VIEWS_DIR=$(1))

$(1)/manor_tile_%.lib: $(1).sha
	$$(call openroad_stage,flow/tile/views.tcl,$(3)views_$$*,LAYOUT=$(2) VIEWS_DIR=$(1) VIEW_CORNER=$$*)

$(1)/manor_tile_%.sdc: $(1).sha
	$$(call openroad_stage,flow/tile/view_sdc.tcl,$(3)sdc_$$*,LAYOUT=$(2) VIEWS_DIR=$(1) SIGNOFF_MODE=$$*)
endef
$(eval $(call tile_view_rules,$(TILE)/views,$(TILE_LAYOUT),))
$(eval $(call tile_view_rules,$(TILE)/views_early,$(TILE)/spread.odb,early_))

clean-tile:
	rm -rf $(TILE)

include flow/top/top.mk
include flow/checks.mk
include model/model.mk
