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

.PHONY: all tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-place tile-views clean-tile
all: tile-place tile-views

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
tile-views: $(TILE)/views/manor_tile.lef $(TILE)/views/manor_tile_slow.lib $(TILE)/views/manor_tile_typical.lib $(TILE)/views/manor_tile_fast.lib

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

# views come from the latest layout; each corner is written in a session of its own
TILE_LAYOUT ?= $(TILE)/place.odb

$(TILE)/views.sha: $(TILE_LAYOUT) $(TILE_SDC) $(TILE_SETUP) flow/tile/abstract.tcl flow/tile/views.tcl
	$(call stamp,$(TILE_LAYOUT))

$(TILE)/views/manor_tile.lef: $(TILE)/views.sha
	$(call openroad_stage,flow/tile/abstract.tcl,abstract,LAYOUT=$(TILE_LAYOUT))

$(TILE)/views/manor_tile_%.lib: $(TILE)/views.sha
	$(call openroad_stage,flow/tile/views.tcl,views_$*,LAYOUT=$(TILE_LAYOUT) VIEW_CORNER=$*)

clean-tile:
	rm -rf $(TILE)

include flow/top/top.mk
include flow/checks.mk
include model/model.mk
