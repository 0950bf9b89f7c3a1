# Anhydrite-SRE implementation flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

NUM_THREADS := 6
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

export NUM_THREADS PLATFORM_DIR
export FLOW_DIR := $(CURDIR)/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys -q
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
TOOL_VERSIONS := $(shell yosys -V; openroad -version)

SLICE := build/sre_slice
TOP := build/sre_top

# The SRAMs and clock gates come in as black boxes from their Liberty views.
SLICE_SOURCES := $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_SOURCES := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/sre_slice_func.sdc
TOP_SDC := constraints/sre_top_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all ci ci-flow ci-function ci-early model pictures clean-slice clean-top FORCE
.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-taps slice-global-place slice-place slice-image
.PHONY: slice-check-floorplan slice-check-floorplan-negative slice-abstract slice-cts
.PHONY: top-synth top-floorplan top-scan top-pdn top-taps top-global-place top-place top-image top-check-floorplan

all: slice-place slice-image slice-check-floorplan

# Stage stamp
# A stage is redone when the content of its inputs changes, not their dates. Its .inputs file holds a hash of
# its scripts, input files, settings and tool versions, and is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Stage run with its log and run time
define run
	@echo "$(DESIGN): $(1)"
	@start=$$(date +%s); \
	$(2) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; echo "$(DESIGN): $(1) failed, see $(@D)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(@D)/times.txt
endef

# Slice settings
$(SLICE)/%: export DESIGN := sre_slice
$(SLICE)/%: export LEVEL := slice
$(SLICE)/%: export SOURCES := $(SLICE_SOURCES)
$(SLICE)/%: export BLACKBOXES :=
$(SLICE)/%: export UNSCANNED_MODULES := sre_reset_sync
$(SLICE)/%: export SDC := $(abspath $(SLICE_SDC))
$(SLICE)/%: export MIN_ROUTING_LAYER := M1
$(SLICE)/%: export MAX_ROUTING_LAYER := M6
$(SLICE)/%: export BLOCK_LEFS :=
$(SLICE)/%: export BLOCK_LIBS :=
$(SLICE)/%: export PINS := $(CURDIR)/flow/pins.tcl
$(SLICE)/%: FLOORPLAN := flow/floorplan.tcl
$(SLICE)/%: PDN := flow/pdn.tcl

# Top settings: the slice is a black box in synthesis, and its placed abstract and timing model afterwards.
$(TOP)/%: export DESIGN := sre_top
$(TOP)/%: export LEVEL := top
$(TOP)/%: export SOURCES := $(TOP_SOURCES)
$(TOP)/%: export BLACKBOXES := sre_slice
$(TOP)/%: export UNSCANNED_MODULES := sre_reset_sync sre_tap
$(TOP)/%: export SDC := $(abspath $(TOP_SDC))
$(TOP)/%: export MIN_ROUTING_LAYER := M1
$(TOP)/%: export MAX_ROUTING_LAYER := M7
$(TOP)/%: export BLOCK_LEFS := $(CURDIR)/$(SLICE)/sre_slice.lef
$(TOP)/%: export BLOCK_LIBS := $(CURDIR)/$(SLICE)/sre_slice_ss.lib $(CURDIR)/$(SLICE)/sre_slice_ff.lib
$(TOP)/%: export PINS := $(CURDIR)/flow/top_pins.tcl
$(TOP)/%: FLOORPLAN := flow/top_floorplan.tcl
$(TOP)/%: PDN := flow/top_pdn.tcl
$(TOP)/floorplan.inputs: $(SLICE)/sre_slice.lef $(SLICE)/sre_slice_ss.lib $(SLICE)/sre_slice_ff.lib

build/%: export OUT_DIR = $(CURDIR)/$(@D)
SYNTH_SETTINGS = $(DESIGN) $(SOURCES) $(BLACKBOXES) $(UNSCANNED_MODULES)
SETTINGS = $(DESIGN) $(SDC) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(BLOCK_LEFS) $(BLOCK_LIBS) $(NUM_THREADS)

# Synthesis
build/%/synth.inputs: FORCE
	$(call stamp,flow/synth.tcl $(SOURCES),$(SYNTH_SETTINGS))
build/%/synth.v: build/%/synth.inputs
	$(call run,synth,$(YOSYS) -l $(@D)/synth.yosys.log -c flow/synth.tcl)
	@grep -E "cells$$" $(@D)/synth_stat.txt | head -1

# Floorplan
build/%/floorplan.inputs: build/%/synth.v FORCE
	$(call stamp,$(FLOORPLAN) flow/libraries.tcl $(PINS) $(@D)/synth.v $(@D)/unscanned_scopes.txt $(SDC_FILES) $(BLOCK_LEFS) $(BLOCK_LIBS),$(SETTINGS))
build/%/floorplan.odb: build/%/floorplan.inputs
	$(call run,floorplan,$(OPENROAD) $(FLOORPLAN))
	@grep -E "^Floorplan:" $(@D)/floorplan.log

# Scan flops
build/%/scan.inputs: build/%/floorplan.odb FORCE
	$(call stamp,flow/scan.tcl $(@D)/floorplan.odb,$(SETTINGS))
build/%/scan.odb: build/%/scan.inputs
	$(call run,scan,$(OPENROAD) flow/scan.tcl)
	@grep -E "^Scan:" $(@D)/scan.log

# Power grid
build/%/pdn.inputs: build/%/scan.odb FORCE
	$(call stamp,$(PDN) $(@D)/scan.odb,$(SETTINGS))
build/%/pdn.odb: build/%/pdn.inputs
	$(call run,pdn,$(OPENROAD) $(PDN))

# Taps
build/%/taps.inputs: build/%/pdn.odb FORCE
	$(call stamp,flow/taps.tcl $(@D)/pdn.odb,$(SETTINGS))
build/%/taps.odb: build/%/taps.inputs
	$(call run,taps,$(OPENROAD) flow/taps.tcl)

# Global placement
build/%/global_place.inputs: build/%/taps.odb FORCE
	$(call stamp,flow/place.tcl flow/libraries.tcl $(PINS) $(@D)/taps.odb $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/global_place.odb: build/%/global_place.inputs
	$(call run,global_place,$(OPENROAD) flow/place.tcl)
	@grep -E "^(worst slack|tns)" $(@D)/global_place.log

# Detailed placement and placed timing
build/%/placed.inputs: build/%/global_place.odb FORCE
	$(call stamp,flow/detail_place.tcl flow/libraries.tcl $(@D)/global_place.odb $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/placed.odb: build/%/placed.inputs
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)
	@grep -E "^(worst slack|tns)" $(@D)/placed_timing.rpt

# Clock tree and post-tree repair
build/%/cts.inputs: build/%/placed.odb FORCE
	$(call stamp,flow/cts.tcl flow/libraries.tcl $(@D)/placed.odb $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/cts.odb: build/%/cts.inputs
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@grep -E "^(ss|ff|hold buffers|SLVT)" $(@D)/cts_timing.rpt

# Picture of the placed level
build/%/image.inputs: build/%/placed.odb FORCE
	$(call stamp,flow/image.tcl $(@D)/placed.odb,$(SETTINGS))
build/%/placed.png: build/%/image.inputs
	$(call run,image,$(OPENROAD) flow/image.tcl)

# Floorplan and scan targets on the placed level
build/%/check_floorplan.inputs: build/%/placed.odb FORCE
	$(call stamp,flow/check_floorplan.tcl $(@D)/placed.odb $(@D)/unscanned_flops.txt,$(SETTINGS))
build/%/check_floorplan.log: build/%/check_floorplan.inputs
	CHECK_DB=$(OUT_DIR)/placed.odb $(OPENROAD) flow/check_floorplan.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "^(Utilization|Scan flops|check_floorplan)" $@

# The check must fail on a slice with a rotated macro and a cell without supply
$(SLICE)/check_floorplan_negative.inputs: $(SLICE)/placed.odb FORCE
	$(call stamp,flow/check_floorplan.tcl flow/damage_floorplan.tcl $(SLICE)/placed.odb $(SLICE)/unscanned_flops.txt,$(SETTINGS))
$(SLICE)/check_floorplan_negative.log: $(SLICE)/check_floorplan_negative.inputs
	$(OPENROAD) flow/damage_floorplan.tcl > $@.new 2>&1
	if CHECK_DB=$(OUT_DIR)/damaged.odb $(OPENROAD) flow/check_floorplan.tcl >> $@.new 2>&1; then \
	  cat $@.new; rm $@.new; echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	grep -q "is oriented R90" $@.new || { cat $@.new; rm $@.new; echo "the rotated macro was not found"; exit 1; }
	grep -q "is not on VDD" $@.new || { cat $@.new; rm $@.new; echo "the cut supply was not found"; exit 1; }
	@mv $@.new $@
	@grep -E "^(FAIL|check_floorplan)" $@

# Placed abstract and timing models of the slice, one session a corner
$(SLICE)/abstract.inputs: $(SLICE)/placed.odb FORCE
	$(call stamp,flow/abstract.tcl flow/libraries.tcl $(SLICE)/placed.odb $(SDC_FILES),$(SETTINGS))
$(SLICE)/sre_slice_ss.lib: $(SLICE)/abstract.inputs
	$(call run,abstract_ss,CORNERS=ss $(OPENROAD) flow/abstract.tcl)
$(SLICE)/sre_slice.lef: $(SLICE)/sre_slice_ss.lib
	@test -f $@
$(SLICE)/sre_slice_ff.lib: $(SLICE)/abstract.inputs
	$(call run,abstract_ff,CORNERS=ff $(OPENROAD) flow/abstract.tcl)
$(SLICE)/sre_slice_tt.lib: $(SLICE)/abstract.inputs
	$(call run,abstract_tt,CORNERS=tt $(OPENROAD) flow/abstract.tcl)

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-scan: $(SLICE)/scan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-taps: $(SLICE)/taps.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/placed.odb
slice-cts: $(SLICE)/cts.odb
slice-image: $(SLICE)/placed.png
slice-check-floorplan: $(SLICE)/check_floorplan.log
slice-check-floorplan-negative: $(SLICE)/check_floorplan_negative.log
slice-abstract: $(SLICE)/sre_slice.lef $(SLICE)/sre_slice_ss.lib $(SLICE)/sre_slice_tt.lib $(SLICE)/sre_slice_ff.lib

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-taps: $(TOP)/taps.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/placed.odb
top-image: $(TOP)/placed.png
top-check-floorplan: $(TOP)/check_floorplan.log

# Landing checks on the flow: the slice through global placement and its floorplan targets
ci-flow: slice-global-place slice-place slice-check-floorplan slice-check-floorplan-negative

# Layout pictures for the run records, scaled from the flow's own pictures
pictures: slice-image top-image
	@mkdir -p runs/pictures
	convert $(SLICE)/placed.png -resize 800x800 runs/pictures/sre_slice_placed.png
	convert $(TOP)/placed.png -resize 1000x1000 runs/pictures/sre_top_placed.png

# Reference model self-tests
model:
	$(MAKE) -C model test

# Sign-off of the sources at both levels, each --only run in its own folder
SIGNOFF_FUNCTION := lock,design,bench,mutants

ci-function:
	signoff run signoff/sre_slice.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_THREADS) --out build/ci/slice-function
	signoff run signoff/sre_top.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_THREADS) --out build/ci/top-function

# Constraints and taps of every level: the placed slice, and the top's synthesized netlist
ci-early: ci-flow slice-abstract top-synth
	signoff run signoff/sre_slice.toml --early $(SLICE)/placed.odb -j $(NUM_THREADS) --out build/ci/slice-early
	signoff run signoff/sre_top.toml --early $(TOP)/synth.v -j $(NUM_THREADS) --out build/ci/top-early

# Every landing check, counted
CI_STEPS := model ci-function ci-flow ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-slice:
	rm -rf $(SLICE)/*

clean-top:
	rm -rf $(TOP)/*

FORCE:
