# Timing ECO at 888.9 ps (1.125 GHz) on the routed base databases. The base scripts run unchanged
# in a run folder of their own, build/eco, whose build/ holds the ECO's databases and views, so
# that the top's ECO reads the ECO slice's views where the base top reads the base slice's.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

ROOT := ..
RUN := $(ROOT)/build/eco
B := $(RUN)/build
THREADS ?= 8
ECO_PERIOD := 888.9
FLOW_HOME ?= /opt/orfs/flow
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach tag,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_GDS := $(foreach tag,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export FLOW_HOME

# $(1) level, $(2) log name, $(3) script, $(4) more environment
OPENROAD = cd $(RUN) && LEVEL=$(1) THREADS=$(THREADS) CLK_PERIOD=$(ECO_PERIOD) $(4) \
  openroad -exit -no_splash -threads $(THREADS) -log build/$(1)/logs/$(2).log $(3)

.PHONY: all slice top views FORCE
all: slice top
slice: $(B)/amq_slice/6_final.gds $(B)/amq_slice/views/amq_slice.lef
top: $(B)/amq/6_final.gds $(B)/amq/views/amq.lef
views: all

# run folder
$(RUN)/links:
	mkdir -p $(B)
	for folder in flow constraints eco; do ln -sfn $(abspath $(ROOT))/$$folder $(RUN)/$$folder; done
	touch $@

# A stage reruns when what it reads changes, not when a file is merely newer.
define content_sum
$(1): FORCE $(RUN)/links
	@mkdir -p $$(@D)
	@sha256sum $(2) | sed 's| .*/build/| build/|' | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level, $(2) more inputs of its round, $(3) a script that adapts the base's database to
# the ECO's views
define level_eco
$(eval $(call content_sum,$(B)/$(1)/sums/base.sum,$(ROOT)/build/$(1)/6_final.odb $(if $(3),$(ROOT)/$(3) $(2))))
$(B)/$(1)/6_0_base.odb: $(B)/$(1)/sums/base.sum $(if $(3),$(2))
	@mkdir -p $$(@D)/logs $$(@D)/reports
	cp $(ROOT)/build/$(1)/6_final.odb $$@
	$(if $(3),$$(call OPENROAD,$(1),6_0_base,$(3)))

# The round reads the base's extraction from its hand-off views rather than extracting in its own
# session: extraction reorders every wire of the database and drops the detailed route's
# min-area patches, so a round that routed nothing again saved the top with 16,836 M2 min-area
# and 2,004 corner-spacing violations.
$(eval $(call content_sum,$(B)/$(1)/sums/round1.sum,$(ROOT)/eco/round1.tcl $(ROOT)/flow/post_route.tcl $(ROOT)/flow/scan_out_paths.tcl $(ROOT)/flow/settings.tcl $(ROOT)/flow/$(1).tcl $(ROOT)/constraints/$(1).sdc $(ROOT)/build/$(1)/views/$(1)_slow.spef $(2)))
$(B)/$(1)/6_0_round1.odb: $(B)/$(1)/sums/round1.sum $(B)/$(1)/6_0_base.odb $(ROOT)/build/$(1)/views/$(1)_slow.spef $(2)
	$$(call OPENROAD,$(1),6_0_round1,eco/round1.tcl,THREADS=$(THREADS) SPEF=$(abspath $(ROOT)/build/$(1)/views/$(1)_slow.spef))

$(B)/$(1)/6_1_fill.odb: $(B)/$(1)/6_0_round1.odb $(ROOT)/flow/fill.tcl
	$$(call OPENROAD,$(1),6_1_fill,flow/fill.tcl,ROUTED=6_0_round1.odb)
$(B)/$(1)/6_final.odb: $(B)/$(1)/6_1_fill.odb $(ROOT)/flow/final.tcl
	$$(call OPENROAD,$(1),6_final,flow/final.tcl)

# written on every run and replaced only when its text changes (the LEF list is in this file)
$(B)/$(1)/stream.lyt: $(KIT)/KLayout/asap7.lyt $(B)/$(1)/6_final.odb FORCE
	sed -e 's|<lef-files>.*</lef-files>|$$(foreach lef,$(KIT_LEFS) $($(1)_LEFS),<lef-files>$$(abspath $$(lef))</lef-files>)|' \
	  -e 's|<base-path>.*</base-path>|<base-path>$(KIT)/KLayout/</base-path>|' $$< > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(B)/$(1)/6_final.gds: $(B)/$(1)/6_final.odb $(B)/$(1)/stream.lyt $(ROOT)/flow/stream.py $($(1)_GDS)
	cd $(RUN) && klayout -zz -rd level=$(1) -rd tech=build/$(1)/stream.lyt -rd gds_files="$(KIT_GDS) $($(1)_GDS_RUN)" \
	  -rd allow_empty='$($(1)_EMPTY)' -r flow/stream.py 2>&1 | tee build/$(1)/logs/6_stream.log

# hand-off views, one session a corner
$(B)/$(1)/views/$(1).lef: $(B)/$(1)/6_final.odb $(B)/$(1)/6_final.gds $(ROOT)/flow/views.tcl
	@mkdir -p $$(@D)
	$$(call OPENROAD,$(1),7_views_slow,flow/views.tcl,CORNER=slow)
	$$(call OPENROAD,$(1),7_views_fast,flow/views.tcl,CORNER=fast)
	$$(call OPENROAD,$(1),7_views_typical,flow/views.tcl,CORNER=typical)
	cp $(ROOT)/constraints/$(1).sdc $$(@D)/$(1).sdc
	cp $(B)/$(1)/6_final.gds $$(@D)/$(1).gds
endef

amq_slice_LEFS = $(KIT)/lef/fakeram_256x64.lef
amq_slice_EMPTY = fakeram_.*
$(eval $(call level_eco,amq_slice))

# The top's round times the slices by the ECO slice's views. Its stream lists no slice LEF: KLayout
# reads every LEF in the DEF's folder as well, where eco/slice_abstract.tcl put a copy of the ECO
# slice's abstract (amq_slice_eco.lef), and with the slice's LEF also listed the stream stopped on
# a duplicate MACRO amq_slice.
amq_LEFS = $(KIT)/lef/fakeregfile_128x64.lef
amq_GDS = $(B)/amq_slice/6_final.gds
amq_GDS_RUN = build/amq_slice/6_final.gds
amq_EMPTY = fakeregfile_.*|fakeram_.*
# Its start takes the ECO slice's abstract, which the base database does not carry.
$(eval $(call level_eco,amq,$(B)/amq_slice/views/amq_slice.lef,eco/slice_abstract.tcl))

FORCE:
