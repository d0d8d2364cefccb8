# Top clock tree, routing and final stages

TOP_ROUTE_INPUTS := $(FLOW_COMMON) flow/bmm_top.cfg.tcl $(wildcard constraints/bmm_top*)
TOP_CORNERS := slow fast

build/bmm_top/stamps/cts.sha: flow/top_cts.tcl $(TOP_ROUTE_INPUTS) build/bmm_top/place.odb $(CHAN_VIEWS) FORCE
	$(stamp_recipe)

build/bmm_top/cts.odb: build/bmm_top/stamps/cts.sha
	$(call run_stage,bmm_top,cts,$(OPENROAD) flow/top_cts.tcl)

build/bmm_top/stamps/global_route.sha: flow/top_global_route.tcl $(TOP_ROUTE_INPUTS) build/bmm_top/cts.odb FORCE
	$(stamp_recipe)

build/bmm_top/global_route.odb: build/bmm_top/stamps/global_route.sha
	$(call run_stage,bmm_top,global_route,$(OPENROAD) flow/top_global_route.tcl)

build/bmm_top/stamps/route.sha: flow/detail_route.tcl $(TOP_ROUTE_INPUTS) build/bmm_top/global_route.odb FORCE
	$(stamp_recipe)

build/bmm_top/route.odb: build/bmm_top/stamps/route.sha
	$(call run_stage,bmm_top,detail_route,$(OPENROAD) flow/detail_route.tcl)

build/bmm_top/stamps/eco.sha: flow/eco.tcl flow/extract.tcl $(TOP_ROUTE_INPUTS) build/bmm_top/route.odb FORCE
	$(stamp_recipe)

build/bmm_top/eco.odb: build/bmm_top/stamps/eco.sha
	$(call run_stage,bmm_top,eco,$(OPENROAD) flow/eco.tcl)

build/bmm_top/stamps/eco_slew.sha: flow/eco_slew.tcl $(TOP_ROUTE_INPUTS) build/bmm_top/eco.odb FORCE
	$(stamp_recipe)

build/bmm_top/eco_slew.odb: build/bmm_top/stamps/eco_slew.sha
	$(call run_stage,bmm_top,eco_slew,$(OPENROAD) flow/eco_slew.tcl)

build/bmm_top/stamps/final.sha: flow/final.tcl $(TOP_ROUTE_INPUTS) build/bmm_top/eco_slew.odb FORCE
	$(stamp_recipe)

build/bmm_top/final.odb: build/bmm_top/stamps/final.sha
	$(call run_stage,bmm_top,final,$(OPENROAD) flow/final.tcl)

# The partition's cells come from its own final GDS, which replaces the empty
# cell that its abstract gives in the top's DEF.
TOP_STREAM_LEFS := $(PLATFORM_LEFS) $(abspath build/bmm_chan/views/bmm_chan.lef)

build/bmm_top/stamps/stream.sha: flow/stream_gds.py build/bmm_top/final.odb build/bmm_chan/final.gds FORCE
	$(stamp_recipe)

build/bmm_top/final.gds: build/bmm_top/stamps/stream.sha
	$(call run_stage,bmm_top,stream,KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=build/bmm_top/final.def DESIGN=bmm_top \
	  LEF_FILES="$(TOP_STREAM_LEFS)" GDS_FILES="$(PLATFORM_GDS)" BLOCK_GDS_FILES=build/bmm_chan/final.gds OUT_FILE=$@ klayout -zz -r flow/stream_gds.py)

# timing of a stage with each corner alone, as sign-off reads it
# $(1) stage, $(2) corner
define top_timing_rule
build/bmm_top/reports/$(1)_timing_$(2).txt: build/bmm_top/$(1).odb flow/top_timing.tcl
	$$(call run_stage,bmm_top,timing_$(1)_$(2),STAGE=$(1) CORNER=$(2) $(OPENROAD) flow/top_timing.tcl)
endef
$(foreach stage,cts global_route route eco final,$(foreach corner,$(TOP_CORNERS),$(eval $(call top_timing_rule,$(stage),$(corner)))))

.PHONY: bmm_top-cts bmm_top-global_route bmm_top-route bmm_top-eco bmm_top-final
bmm_top-cts: build/bmm_top/cts.odb $(foreach corner,$(TOP_CORNERS),build/bmm_top/reports/cts_timing_$(corner).txt)
bmm_top-global_route: build/bmm_top/global_route.odb $(foreach corner,$(TOP_CORNERS),build/bmm_top/reports/global_route_timing_$(corner).txt)
bmm_top-route: build/bmm_top/route.odb $(foreach corner,$(TOP_CORNERS),build/bmm_top/reports/route_timing_$(corner).txt)
bmm_top-eco: build/bmm_top/eco.odb $(foreach corner,$(TOP_CORNERS),build/bmm_top/reports/eco_timing_$(corner).txt)
bmm_top-final: build/bmm_top/final.odb build/bmm_top/final.gds $(foreach corner,$(TOP_CORNERS),build/bmm_top/reports/final_timing_$(corner).txt)

# detail picture of the routed top, from its final database
build/bmm_top/reports/final_detail.png: build/bmm_top/final.odb flow/top_pictures.tcl $(FLOW_COMMON) flow/bmm_top.cfg.tcl
	$(call run_stage,bmm_top,pictures,STAGE=final $(OPENROAD) flow/top_pictures.tcl)

.PHONY: bmm_top-pictures
bmm_top-pictures: build/bmm_top/reports/final_detail.png
