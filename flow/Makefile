# Jinjali-AMQ physical flow, synthesis to placement, for the slice and the top.
# Every tool runs from the project root, so paths below are relative to it.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

ROOT := ..
B := build
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
CLK_PERIOD ?= 925.9
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS := $(B)/kit
ROUTE_THREADS ?= 8
# The slice's views come from its routed database. Until the slice routes, a trial top is placed
# against views of the placed slice: make top-place VIEW_CHECKPOINT=3_place.odb
VIEW_CHECKPOINT ?= 6_final.odb
KIT_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export THREADS FLOW_HOME CLK_PERIOD KIT_LIBS

# $(1) level, $(2) log name, $(3) script, $(4) more environment
OPENROAD = cd $(ROOT) && LEVEL=$(1) $(4) openroad -exit -no_splash -threads $(THREADS) -log $(B)/$(1)/logs/$(2).log flow/$(3)

# RTL of each level; the top sees the slice as a black box with its RTL's ports
rtl_files = $(patsubst $(ROOT)/%,%,$(wildcard $(addprefix $(ROOT)/,$(1))))
SLICE_RTL ?= rtl/amq_pkg.sv $(call rtl_files,rtl/amq_slice_*.sv) rtl/amq_seg_ram.sv rtl/amq_clock_gate.sv rtl/amq_sync2.sv rtl/amq_slice.sv
TOP_RTL ?= rtl/amq_pkg.sv $(filter-out rtl/amq_pkg.sv rtl/amq_slice.sv $(call rtl_files,rtl/amq_slice_*.sv),$(call rtl_files,rtl/amq*.sv))

.PHONY: all place route views slice-synth slice-place slice-views slice-route slice-picture top-synth top-place top-views top-route top-picture check-clock-amq_slice check-clock-amq headroom-amq_slice headroom-amq ci check-slice check-top clean-slice clean-top FORCE
all: place
place: slice-place top-place

# Content sums: a stage reruns when what it reads changes, not when a file is merely newer.
# $(1) sum file, $(2) files it covers, $(3) settings from this file
define content_sum
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(addprefix $(ROOT)/,$(2)); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# kit Liberty for Yosys, unpacked once
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(notdir $(basename $(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))) asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
$(ROOT)/$(KIT_LIBS)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(ROOT)/$(KIT_LIBS)/asap7sc7p5t_SEQ_%.lib: $(KIT_NLDM)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(@D)
	cp $< $@
KIT_FILES := $(addprefix $(ROOT)/$(KIT_LIBS)/,$(SS_LIBS))

# Fill starts from the repair on extracted parasitics after detailed routing (make
# ROUTED_amq_slice=5_2_route.odb skips it), which routes every net again on the guides that its
# wires followed.
ROUTED_amq_slice ?= 5_3_post_route.odb
ROUTED_amq ?= 5_3_post_route.odb

# ---- stages of both levels
# $(1) level
define level_stages
$(eval $(call content_sum,$(ROOT)/$(B)/$(1)/sums/synth.sum,flow/synth.tcl $($(1)_RTL) $($(1)_BLACKBOX),$(CLK_PERIOD) $($(1)_MACROS)))
$(ROOT)/$(B)/$(1)/1_synth.v: $(ROOT)/$(B)/$(1)/sums/synth.sum $(KIT_FILES)
	@mkdir -p $$(@D)/logs
	cd $(ROOT) && LEVEL=$(1) PERIOD_PS=$(CLK_PERIOD) RTL="$($(1)_RTL)" MACROS="$($(1)_MACROS)" \
	  BLACKBOX_RTL="$($(1)_BLACKBOX)" BLACKBOX_TOP="$($(1)_BLACKBOX_TOP)" \
	  yosys -q -l $(B)/$(1)/logs/1_synth.log -c flow/synth.tcl

$(call stage,$(1),2_1_floorplan,1_synth.v,floorplan.tcl,$($(1)_FLOORPLAN_EXTRA))
$(call stage,$(1),2_2_io,2_1_floorplan.odb,io_$(1).tcl)
$(call stage,$(1),2_3_macros,2_2_io.odb,macros_$(1).tcl)
$(call stage,$(1),2_4_taps,2_3_macros.odb,taps.tcl)
$(call stage,$(1),2_5_pdn,2_4_taps.odb,pdn_$(1).tcl)
$(call stage,$(1),3_1_global_place,2_5_pdn.odb,global_place.tcl)
$(call stage,$(1),3_2_scan,3_1_global_place.odb,scan_chains.tcl)
$(call stage,$(1),3_3_repair_design,3_2_scan.odb,repair_design.tcl)
$(call stage,$(1),3_place,3_3_repair_design.odb,repair_timing.tcl)
$(call stage,$(1),4_1_cts,3_place.odb,cts_$(1).tcl,$($(1)_CTS_EXTRA),,flow/scan_restitch.tcl)
$(call stage,$(1),5_1_grt,4_1_cts.odb,global_route.tcl,,THREADS=$(ROUTE_THREADS),flow/scan_enable_tree.tcl flow/grt_overflow.tcl)
$(call stage,$(1),5_2_route,5_1_grt.odb,detail_route.tcl,,THREADS=$(ROUTE_THREADS))
$(call stage,$(1),5_3_post_route,5_2_route.odb,post_route.tcl,,THREADS=$(ROUTE_THREADS),flow/scan_out_paths.tcl flow/clock_rebalance.tcl $($(1)_POST_ROUTE_SCRIPTS))
$(call stage,$(1),6_1_fill,$(ROUTED_$(1)),fill.tcl,,ROUTED=$(ROUTED_$(1)),,$(ROUTED_$(1)))
$(call stage,$(1),6_final,6_1_fill.odb,final.tcl)

# GDS through a run-time copy of the platform's layer map whose LEF paths are absolute, since
# KLayout counts them from the DEF's folder
$(ROOT)/$(B)/$(1)/stream.lyt: $(KIT_LYT) $(ROOT)/$(B)/$(1)/sums/6_final.sum
	sed -e 's|<lef-files>.*</lef-files>|$$(foreach lef,$(KIT_LEFS) $($(1)_LEFS),<lef-files>$$(abspath $$(lef))</lef-files>)|' \
	  -e 's|<base-path>.*</base-path>|<base-path>$(dir $(KIT_LYT))</base-path>|' $(KIT_LYT) > $$@
$(ROOT)/$(B)/$(1)/6_final.gds: $(ROOT)/$(B)/$(1)/6_final.odb $(ROOT)/$(B)/$(1)/stream.lyt $(ROOT)/flow/stream.py $(addprefix $(ROOT)/,$($(1)_GDS))
	cd $(ROOT) && klayout -zz -rd level=$(1) -rd tech=$(B)/$(1)/stream.lyt -rd gds_files="$(KIT_GDS) $($(1)_GDS)" \
	  -rd allow_empty='$($(1)_EMPTY)' -r flow/stream.py 2>&1 | tee $(B)/$(1)/logs/6_stream.log

# hand-off views, one session a corner
$(eval $(call content_sum,$(ROOT)/$(B)/$(1)/sums/views.sum,flow/views.tcl flow/settings.tcl flow/$(1).tcl constraints/$(1).sdc,$(VIEW_CHECKPOINT)))
$(ROOT)/$(B)/$(1)/views/$(1).lef: $(ROOT)/$(B)/$(1)/sums/views.sum $(ROOT)/$(B)/$(1)/$(VIEW_CHECKPOINT)
	@mkdir -p $$(@D)
	$$(call OPENROAD,$(1),7_views_slow,views.tcl,CORNER=slow VIEW_CHECKPOINT=$(VIEW_CHECKPOINT))
	$$(call OPENROAD,$(1),7_views_fast,views.tcl,CORNER=fast VIEW_CHECKPOINT=$(VIEW_CHECKPOINT))
	$$(call OPENROAD,$(1),7_views_typical,views.tcl,CORNER=typical VIEW_CHECKPOINT=$(VIEW_CHECKPOINT))
$(ROOT)/$(B)/$(1)/views/$(1).sdc: $(ROOT)/constraints/$(1).sdc
	@mkdir -p $$(@D)
	cp $$< $$@
$(ROOT)/$(B)/$(1)/views/$(1).gds: $(ROOT)/$(B)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$(1)_VIEWS := $(addprefix $(ROOT)/$(B)/$(1)/views/$(1),.lef .sdc .gds .v _slow.spef _fast.spef _typical.spef)
$(ROOT)/$(B)/$(1)/views/$(1).v $(foreach corner,slow fast typical,$(ROOT)/$(B)/$(1)/views/$(1)_$(corner).lib $(ROOT)/$(B)/$(1)/views/$(1)_$(corner).spef): $(ROOT)/$(B)/$(1)/views/$(1).lef

# clock tree check at each corner
check-clock-$(1): $(ROOT)/$(B)/$(1)/$$(or $$(CHECKPOINT),6_final.odb)
	$$(call OPENROAD,$(1),check_clock_slow,check_clock_tree.tcl,CHECKPOINT=$$(or $$(CHECKPOINT),6_final.odb) CORNER=slow)
	$$(call OPENROAD,$(1),check_clock_fast,check_clock_tree.tcl,CHECKPOINT=$$(or $$(CHECKPOINT),6_final.odb) CORNER=fast)
	$$(call OPENROAD,$(1),check_clock_typical,check_clock_tree.tcl,CHECKPOINT=$$(or $$(CHECKPOINT),6_final.odb) CORNER=typical)
# setup at the ECO's period on the routed base, slow corner
headroom-$(1): $(ROOT)/$(B)/$(1)/6_final.odb
	$$(call OPENROAD,$(1),headroom,headroom.tcl,HEADROOM_PERIOD=888.9)
$(eval $(call content_sum,$(ROOT)/$(B)/$(1)/sums/4_report.sum,flow/report.tcl flow/settings.tcl flow/$(1).tcl constraints/$(1).sdc))
$(ROOT)/$(B)/$(1)/reports/place_summary.txt: $(ROOT)/$(B)/$(1)/sums/4_report.sum $(ROOT)/$(B)/$(1)/3_place.odb
	$$(call OPENROAD,$(1),4_report,report.tcl)
endef

# $(1) level, $(2) checkpoint, $(3) previous checkpoint, $(4) script, $(5) more inputs, $(6) environment,
# $(7) more scripts that it sources, $(8) settings that its sum covers
define stage
$(eval $(call content_sum,$(ROOT)/$(B)/$(1)/sums/$(2).sum,flow/$(4) $(7) flow/settings.tcl flow/$(1).tcl constraints/$(1).sdc,$(8)))
$(ROOT)/$(B)/$(1)/$(2).odb: $(ROOT)/$(B)/$(1)/sums/$(2).sum $(ROOT)/$(B)/$(1)/$(3) $(5)
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$(call OPENROAD,$(1),$(2),$(4),$(6))
endef

# ---- slice
amq_slice_RTL = $(SLICE_RTL)
amq_slice_MACROS = fakeram_256x64
amq_slice_BLACKBOX =
amq_slice_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
amq_slice_GDS =
amq_slice_EMPTY = fakeram_.*
$(eval $(call level_stages,amq_slice))

SLICE_VIEWS := $(addprefix $(ROOT)/$(B)/amq_slice/views/,amq_slice.lef amq_slice_slow.lib amq_slice_fast.lib amq_slice_typical.lib)

slice-synth: $(ROOT)/$(B)/amq_slice/1_synth.v
slice-place: $(ROOT)/$(B)/amq_slice/reports/place_summary.txt slice-picture
slice-views: $(amq_slice_VIEWS) $(SLICE_VIEWS)
slice-route: $(ROOT)/$(B)/amq_slice/6_final.gds slice-views $(ROOT)/runs/amq_slice_routed.png

# ---- top
amq_RTL = $(TOP_RTL)
amq_MACROS = fakeregfile_128x64 fakeram_256x64
amq_BLACKBOX = $(SLICE_RTL)
amq_BLACKBOX_TOP = amq_slice
# The top's floorplan follows the content of the slice's abstract, and its clock tree that of the
# slice's timing views, so that views written again with the same pins place nothing again.
$(eval $(call content_sum,$(ROOT)/$(B)/amq/sums/slice_abstract.sum,build/amq_slice/views/amq_slice.lef))
$(ROOT)/$(B)/amq/sums/slice_abstract.sum: $(ROOT)/$(B)/amq_slice/views/amq_slice.lef
$(eval $(call content_sum,$(ROOT)/$(B)/amq/sums/slice_timing.sum,$(addprefix build/amq_slice/views/amq_slice_,slow.lib fast.lib typical.lib)))
$(ROOT)/$(B)/amq/sums/slice_timing.sum: $(SLICE_VIEWS)
amq_FLOORPLAN_EXTRA = $(ROOT)/$(B)/amq/sums/slice_abstract.sum
amq_CTS_EXTRA = $(ROOT)/$(B)/amq/sums/slice_timing.sum
# the top's own steps in the repair after routing, sourced by flow/post_route.tcl
amq_POST_ROUTE_SCRIPTS = flow/post_route_amq.tcl
amq_LEFS = $(ROOT)/$(B)/amq_slice/views/amq_slice.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
amq_GDS = $(B)/amq_slice/6_final.gds
amq_EMPTY = fakeregfile_.*|fakeram_.*
$(eval $(call level_stages,amq))

top-synth: $(ROOT)/$(B)/amq/1_synth.v
top-place: $(ROOT)/$(B)/amq/reports/place_summary.txt top-picture
top-views: $(amq_VIEWS) $(addprefix $(ROOT)/$(B)/amq/views/amq,_slow.lib _fast.lib _typical.lib)
top-route: $(ROOT)/$(B)/amq/6_final.gds top-views $(ROOT)/runs/amq_routed_small.png

# both levels routed, with their hand-off views
route: slice-route top-route
views: slice-views top-views

# ---- layout pictures
$(foreach level,amq_slice amq,$(eval $(call content_sum,$(ROOT)/$(B)/$(level)/sums/picture.sum,flow/picture.tcl)))
$(ROOT)/runs/%_placed.png: $(ROOT)/$(B)/%/sums/picture.sum $(ROOT)/$(B)/%/3_place.odb
	$(call OPENROAD,$*,picture,picture.tcl,QT_QPA_PLATFORM=offscreen PICTURE=placed)
$(ROOT)/runs/%_routed.png: $(ROOT)/$(B)/%/sums/picture.sum $(ROOT)/$(B)/%/6_final.odb
	$(call OPENROAD,$*,picture_routed,picture.tcl,QT_QPA_PLATFORM=offscreen PICTURE=routed)
# the README's picture, 640 pixels wide
$(ROOT)/runs/%_small.png: $(ROOT)/runs/%.png
	convert $< -resize 640x $@
slice-picture: $(ROOT)/runs/amq_slice_placed.png
top-picture: $(ROOT)/runs/amq_placed.png

# ---- continuous integration: the slice through global placement and chain stitching, then the checks
ci: $(ROOT)/$(B)/amq_slice/3_2_scan.odb
	$(call OPENROAD,amq_slice,ci_constraints,check_constraints.tcl,CHECKPOINT=3_2_scan.odb)
	$(call OPENROAD,amq_slice,ci_floorplan,check_floorplan.tcl,CHECKPOINT=3_2_scan.odb)

# the same checks on each level's repaired placement
check-slice: $(ROOT)/$(B)/amq_slice/3_place.odb
	$(call OPENROAD,amq_slice,check_constraints,check_constraints.tcl,CHECKPOINT=3_place.odb)
	$(call OPENROAD,amq_slice,check_floorplan,check_floorplan.tcl,CHECKPOINT=3_place.odb)
check-top: $(ROOT)/$(B)/amq/3_place.odb
	$(call OPENROAD,amq,check_constraints,check_constraints.tcl,CHECKPOINT=3_place.odb)
	$(call OPENROAD,amq,check_floorplan,check_floorplan.tcl,CHECKPOINT=3_place.odb)

clean-slice:
	rm -rf $(ROOT)/$(B)/amq_slice
clean-top:
	rm -rf $(ROOT)/$(B)/amq

FORCE:

# one checkpoint by name, e.g. make slice/3_1_global_place.odb
slice/%: $(ROOT)/$(B)/amq_slice/% ;
top/%: $(ROOT)/$(B)/amq/% ;

# clk arrivals at the slice clock pins and the top's own registers, on the routed top's slow view
.PHONY: clock-points
clock-points: $(ROOT)/$(B)/amq/views/amq.lef
	$(call OPENROAD,amq,clock_points,clock_points.tcl,CORNER=slow CHECKPOINT=6_final.odb SPEF=$(B)/amq/views/amq_slow.spef)
