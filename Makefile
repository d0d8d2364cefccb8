# Jabiru-BMM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Placement and routing repeat exactly only at one thread count, and the runs
# of record used 8.
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit

.PHONY: all flow FORCE
all: flow

include mk/ci.mk
include mk/gatesim.mk

# platform views for streaming
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PLATFORM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
CHAN_RTL := $(sort $(wildcard rtl/chan/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
FLOW_COMMON := flow/platform.tcl flow/setup.tcl

include mk/views.mk
include mk/signoff.mk

# A stage reruns when the hash of its inputs changes, not their dates: the stamp
# under build/LEVEL/stamps is rewritten only when the hash differs. Steps of
# make signoff that run side by side look at the same stamps, so each writes
# its hash to a file of its own.
define stamp_recipe
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# one tool run with its log and run time
# $(1) level, $(2) stage, $(3) command
define run_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2) started"
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) $(3) 2>&1 | tee build/$(1)/logs/$(2).log | \
	  { grep --line-buffered -E '^(synth|floorplan|scan|place_global|place_repair|place|abstract|cts|global_route|detail_route|route|eco|eco_slew|final|stream|views|check):|^\[ERROR|^ERROR' || true; }; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(2) $$seconds s (status $$status)" >> build/$(1)/logs/times.txt; \
	echo "$(1): $(2) finished in $$seconds s with status $$status"; \
	exit $$status
endef

# stages of one level
# $(1) level, $(2) RTL files, $(3) extra inputs of the physical stages
define level_rules
build/$(1)/stamps/synth.sha: flow/synth.tcl flow/platform.tcl flow/$(1).cfg.tcl $(2) FORCE
	$$(stamp_recipe)

build/$(1)/synth.v: build/$(1)/stamps/synth.sha
	$$(call run_stage,$(1),synth,$(YOSYS) -c flow/synth.tcl)

build/$(1)/stamps/floorplan.sha: flow/floorplan.tcl flow/$(1).floorplan.tcl flow/$(1).pdn.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/synth.v $(3) FORCE
	$$(stamp_recipe)

build/$(1)/floorplan.odb: build/$(1)/stamps/floorplan.sha
	$$(call run_stage,$(1),floorplan,$(OPENROAD) flow/floorplan.tcl)

build/$(1)/stamps/scan.sha: flow/scan.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/floorplan.odb FORCE
	$$(stamp_recipe)

build/$(1)/scan.odb: build/$(1)/stamps/scan.sha
	$$(call run_stage,$(1),scan,$(OPENROAD) flow/scan.tcl)

build/$(1)/stamps/place_global.sha: flow/place_global.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/scan.odb $(wildcard constraints/$(1)*) $(3) FORCE
	$$(stamp_recipe)

build/$(1)/place_global.odb: build/$(1)/stamps/place_global.sha
	$$(call run_stage,$(1),place_global,$(OPENROAD) flow/place_global.tcl)

build/$(1)/stamps/scan_stitch.sha: flow/scan_stitch.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/place_global.odb FORCE
	$$(stamp_recipe)

build/$(1)/scan_stitch.odb: build/$(1)/stamps/scan_stitch.sha
	$$(call run_stage,$(1),scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

build/$(1)/stamps/place_repair.sha: flow/place_repair.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/scan_stitch.odb $(wildcard constraints/$(1)*) $(3) FORCE
	$$(stamp_recipe)

build/$(1)/place_repair.odb: build/$(1)/stamps/place_repair.sha
	$$(call run_stage,$(1),place_repair,$(OPENROAD) flow/place_repair.tcl)

build/$(1)/stamps/place.sha: flow/place.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/place_repair.odb $(wildcard constraints/$(1)*) $(3) FORCE
	$$(stamp_recipe)

build/$(1)/place.odb: build/$(1)/stamps/place.sha
	$$(call run_stage,$(1),place,$(OPENROAD) flow/place.tcl)

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-scan $(1)-place_global $(1)-scan_stitch $(1)-place_repair $(1)-place clean-$(1)
$(1)-synth: build/$(1)/synth.v
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-scan: build/$(1)/scan.odb
$(1)-place_global: build/$(1)/place_global.odb
$(1)-scan_stitch: build/$(1)/scan_stitch.odb
$(1)-place_repair: build/$(1)/place_repair.odb
$(1)-place: build/$(1)/place.odb

clean-$(1):
	rm -rf build/$(1)
endef

# clock tree and routing, for a level without hardened blocks inside
# $(1) level
define route_rules
build/$(1)/stamps/cts.sha: flow/cts.tcl $(wildcard flow/$(1).clock.tcl) $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/place.odb $(wildcard constraints/$(1)*) FORCE
	$$(stamp_recipe)

build/$(1)/cts.odb: build/$(1)/stamps/cts.sha
	$$(call run_stage,$(1),cts,$(OPENROAD) flow/cts.tcl)

build/$(1)/stamps/global_route.sha: flow/global_route.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/cts.odb $(wildcard constraints/$(1)*) FORCE
	$$(stamp_recipe)

build/$(1)/global_route.odb: build/$(1)/stamps/global_route.sha
	$$(call run_stage,$(1),global_route,$(OPENROAD) flow/global_route.tcl)

build/$(1)/stamps/route.sha: flow/detail_route.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/global_route.odb $(wildcard constraints/$(1)*) FORCE
	$$(stamp_recipe)

build/$(1)/route.odb: build/$(1)/stamps/route.sha
	$$(call run_stage,$(1),detail_route,$(OPENROAD) flow/detail_route.tcl)

build/$(1)/stamps/eco.sha: flow/eco.tcl flow/extract.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/route.odb $(wildcard constraints/$(1)*) FORCE
	$$(stamp_recipe)

build/$(1)/eco.odb: build/$(1)/stamps/eco.sha
	$$(call run_stage,$(1),eco,$(OPENROAD) flow/eco.tcl)

build/$(1)/stamps/eco_slew.sha: flow/eco_slew.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/eco.odb $(wildcard constraints/$(1)*) FORCE
	$$(stamp_recipe)

build/$(1)/eco_slew.odb: build/$(1)/stamps/eco_slew.sha
	$$(call run_stage,$(1),eco_slew,$(OPENROAD) flow/eco_slew.tcl)

build/$(1)/stamps/final.sha: flow/final.tcl $(FLOW_COMMON) flow/$(1).cfg.tcl build/$(1)/eco_slew.odb FORCE
	$$(stamp_recipe)

build/$(1)/final.odb: build/$(1)/stamps/final.sha
	$$(call run_stage,$(1),final,$(OPENROAD) flow/final.tcl)

build/$(1)/stamps/stream.sha: flow/stream_gds.py build/$(1)/final.odb FORCE
	$$(stamp_recipe)

build/$(1)/final.gds: build/$(1)/stamps/stream.sha
	$$(call run_stage,$(1),stream,KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=build/$(1)/final.def DESIGN=$(1) \
	  LEF_FILES="$(PLATFORM_LEFS)" GDS_FILES="$(PLATFORM_GDS)" OUT_FILE=$$@ klayout -zz -r flow/stream_gds.py)

.PHONY: $(1)-cts $(1)-global_route $(1)-route $(1)-eco $(1)-final
$(1)-cts: build/$(1)/cts.odb
$(1)-global_route: build/$(1)/global_route.odb
$(1)-route: build/$(1)/route.odb
$(1)-eco: build/$(1)/eco.odb
$(1)-final: build/$(1)/final.odb build/$(1)/final.gds
endef

# partition abstract for the top: LEF and one timing view per corner
CHAN_ABSTRACT := build/bmm_chan/abstract/bmm_chan.lef $(foreach corner,SS TT FF,build/bmm_chan/abstract/bmm_chan_$(corner).lib)

$(eval $(call level_rules,bmm_chan,$(COMMON_RTL) $(CHAN_RTL),))
$(eval $(call level_rules,bmm_top,$(COMMON_RTL) $(CHAN_RTL) $(TOP_RTL),$(CHAN_VIEWS)))
$(eval $(call route_rules,bmm_chan))

build/bmm_chan/stamps/abstract.sha: flow/abstract.tcl flow/sort_liberty.tcl $(FLOW_COMMON) flow/bmm_chan.cfg.tcl build/bmm_chan/place.odb $(wildcard constraints/bmm_chan*) FORCE
	$(stamp_recipe)

build/bmm_chan/abstract/bmm_chan.lef: build/bmm_chan/stamps/abstract.sha
	$(call run_stage,bmm_chan,abstract_lef,VIEW=lef $(OPENROAD) flow/abstract.tcl)

build/bmm_chan/abstract/bmm_chan_SS.lib: build/bmm_chan/stamps/abstract.sha
	$(call run_stage,bmm_chan,abstract_SS,VIEW=slow $(OPENROAD) flow/abstract.tcl)

build/bmm_chan/abstract/bmm_chan_TT.lib: build/bmm_chan/stamps/abstract.sha
	$(call run_stage,bmm_chan,abstract_TT,VIEW=typical $(OPENROAD) flow/abstract.tcl)

build/bmm_chan/abstract/bmm_chan_FF.lib: build/bmm_chan/stamps/abstract.sha
	$(call run_stage,bmm_chan,abstract_FF,VIEW=fast $(OPENROAD) flow/abstract.tcl)

.PHONY: bmm_chan-abstract
bmm_chan-abstract: $(CHAN_ABSTRACT)
bmm_chan: build/bmm_chan/place.odb $(CHAN_ABSTRACT)
bmm_top: build/bmm_top/place.odb
flow: bmm_chan bmm_top

FORCE:

# small layout pictures for runs/ (ImageMagick)
# ImageMagick stamps the time of writing into a PNG, so the date chunks are
# left out to keep an equal picture in an equal file.
SMALL_PICTURE := convert -resize 700x -colors 48 -define png:exclude-chunks=date,time

.PHONY: pictures
pictures: build/bmm_chan/final.odb build/bmm_top/final.odb build/bmm_top/reports/final_detail.png
	$(SMALL_PICTURE) build/bmm_chan/reports/final.png runs/bmm_chan_final.png
	$(SMALL_PICTURE) build/bmm_top/reports/final.png runs/bmm_top_final.png
	$(SMALL_PICTURE) build/bmm_top/reports/final_detail.png runs/bmm_top_route_detail.png

# IR maps of both levels on sign-off's voltages at workload power
# Sign-off's top voltages hold one node for each partition instance, its worst
# pin, so the top's map shows each partition as one point. Red stands at each
# level's rail share, its ir_drop_pct limit.
IR_MAP_OPTIONS_bmm_chan := --pixel 0.54 --scale 2 --fill 1
IR_MAP_OPTIONS_bmm_top := --pixel 1.5 --fill 3
IR_MAP_NAME_bmm_chan := partition
IR_MAP_NAME_bmm_top := top

.PHONY: ir-maps
ir-maps: build/signoff/bmm_chan/ir/VDD.voltage.csv build/signoff/bmm_top/ir/VDD.voltage.csv
	$(foreach level,bmm_chan bmm_top,$(foreach rail,VDD VSS,python3 scripts/ir_map.py build/signoff/$(level)/ir $(rail) \
	  runs/ir_$(IR_MAP_NAME_$(level))_signoff_$(rail).png $(IR_MAP_OPTIONS_$(level)) \
	  --red $$(awk '/^ir_drop_pct *=/ { print $$3; exit }' signoff/$(level).limits.toml) \
	  --die $$(awk '/^  SIZE/ { print $$2, $$4; exit }' build/$(level)/views/$(level).lef) && )) true

include mk/power.mk
include mk/top_route.mk
