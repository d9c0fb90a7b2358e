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
export THREADS FLOW_HOME CLK_PERIOD KIT_LIBS

# $(1) level, $(2) log name, $(3) script, $(4) more environment
OPENROAD = cd $(ROOT) && LEVEL=$(1) $(4) openroad -exit -no_splash -threads $(THREADS) -log $(B)/$(1)/logs/$(2).log flow/$(3)

# RTL of each level; the top sees the slice as a black box with its RTL's ports
rtl_files = $(patsubst $(ROOT)/%,%,$(wildcard $(addprefix $(ROOT)/,$(1))))
SLICE_RTL ?= rtl/amq_pkg.sv $(call rtl_files,rtl/amq_slice_*.sv) rtl/amq_seg_ram.sv rtl/amq_clock_gate.sv rtl/amq_sync2.sv rtl/amq_slice.sv
TOP_RTL ?= rtl/amq_pkg.sv $(filter-out rtl/amq_pkg.sv rtl/amq_slice.sv $(call rtl_files,rtl/amq_slice_*.sv),$(call rtl_files,rtl/amq*.sv))

.PHONY: all place slice-synth slice-place slice-views slice-picture top-synth top-place top-picture ci check-slice check-top clean-slice clean-top FORCE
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
$(eval $(call content_sum,$(ROOT)/$(B)/$(1)/sums/4_report.sum,flow/report.tcl flow/settings.tcl flow/$(1).tcl constraints/$(1).sdc))
$(ROOT)/$(B)/$(1)/reports/place_summary.txt: $(ROOT)/$(B)/$(1)/sums/4_report.sum $(ROOT)/$(B)/$(1)/3_place.odb
	$$(call OPENROAD,$(1),4_report,report.tcl)
endef

# $(1) level, $(2) checkpoint, $(3) previous checkpoint, $(4) script, $(5) more inputs
define stage
$(eval $(call content_sum,$(ROOT)/$(B)/$(1)/sums/$(2).sum,flow/$(4) flow/settings.tcl flow/$(1).tcl constraints/$(1).sdc))
$(ROOT)/$(B)/$(1)/$(2).odb: $(ROOT)/$(B)/$(1)/sums/$(2).sum $(ROOT)/$(B)/$(1)/$(3) $(5)
	@mkdir -p $$(@D)/logs $$(@D)/reports
	$$(call OPENROAD,$(1),$(2),$(4))
endef

# ---- slice
amq_slice_RTL = $(SLICE_RTL)
amq_slice_MACROS = fakeram_256x64
amq_slice_BLACKBOX =
$(eval $(call level_stages,amq_slice))

SLICE_VIEWS := $(addprefix $(ROOT)/$(B)/amq_slice/views/,amq_slice.lef amq_slice_slow.lib amq_slice_fast.lib amq_slice_typical.lib)
$(eval $(call content_sum,$(ROOT)/$(B)/amq_slice/sums/views.sum,flow/views.tcl flow/settings.tcl flow/amq_slice.tcl constraints/amq_slice.sdc))
$(ROOT)/$(B)/amq_slice/views/amq_slice.lef: $(ROOT)/$(B)/amq_slice/sums/views.sum $(ROOT)/$(B)/amq_slice/3_place.odb
	@mkdir -p $(@D)
	$(call OPENROAD,amq_slice,views_slow,views.tcl,CORNER=slow)
	$(call OPENROAD,amq_slice,views_fast,views.tcl,CORNER=fast)
	$(call OPENROAD,amq_slice,views_typical,views.tcl,CORNER=typical)
$(filter %.lib,$(SLICE_VIEWS)): $(ROOT)/$(B)/amq_slice/views/amq_slice.lef

slice-synth: $(ROOT)/$(B)/amq_slice/1_synth.v
slice-place: $(ROOT)/$(B)/amq_slice/reports/place_summary.txt slice-views slice-picture
slice-views: $(SLICE_VIEWS)

# ---- top
amq_RTL = $(TOP_RTL)
amq_MACROS = fakeregfile_128x64 fakeram_256x64
amq_BLACKBOX = $(SLICE_RTL)
amq_BLACKBOX_TOP = amq_slice
amq_FLOORPLAN_EXTRA = $(SLICE_VIEWS)
$(eval $(call level_stages,amq))

top-synth: $(ROOT)/$(B)/amq/1_synth.v
top-place: $(ROOT)/$(B)/amq/reports/place_summary.txt top-picture

# ---- layout pictures
$(foreach level,amq_slice amq,$(eval $(call content_sum,$(ROOT)/$(B)/$(level)/sums/picture.sum,flow/picture.tcl)))
$(ROOT)/runs/%_placed.png: $(ROOT)/$(B)/%/sums/picture.sum $(ROOT)/$(B)/%/3_place.odb
	$(call OPENROAD,$*,picture,picture.tcl,QT_QPA_PLATFORM=offscreen)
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
