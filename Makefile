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

# Which metal revision the project checks, gate-level benches and hand-off views read
include flow/revision.mk

# The SRAMs and clock gates come in as black boxes from their Liberty views.
SLICE_SOURCES := $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/common/*.sv))
TOP_SOURCES := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/sre_slice_func.sdc
TOP_SDC := constraints/sre_top_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all ci ci-flow ci-function ci-early model fourstate pictures clean-slice clean-top FORCE
.PHONY: slice-synth slice-floorplan slice-scan slice-pdn slice-taps slice-global-place slice-place slice-image
.PHONY: slice-check-floorplan slice-check-floorplan-negative slice-abstract slice-cts
.PHONY: slice-stitch slice-capture slice-global-route slice-route slice-eco slice-hold-eco slice-final slice-gds
.PHONY: top-synth top-floorplan top-scan top-pdn top-taps top-global-place top-place top-image top-check-floorplan
.PHONY: top-stitch top-cts top-capture top-global-route top-route top-eco top-hold-eco top-final top-gds signoff

all: slice-place slice-image slice-check-floorplan

# Stage stamp
# A stage is redone when the content of its inputs changes, not their dates. Its .inputs file holds a hash of
# its scripts, input files, settings and tool versions, and is rewritten only when that hash changes. Paths are
# hashed relative to the checkout, so that a clone elsewhere keeps the stamps of the same content.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| $(CURDIR)/| |'; echo '$(subst $(CURDIR)/,,$(2))'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.new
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
$(SLICE)/%: NUM_THREADS := 8
$(SLICE)/%: export LEVEL := slice
$(SLICE)/%: export SOURCES := $(SLICE_SOURCES)
$(SLICE)/%: export BLACKBOXES :=
$(SLICE)/%: export UNSCANNED_MODULES := sre_reset_sync
$(SLICE)/%: export SDC := $(abspath $(SLICE_SDC))
$(SLICE)/%: export MIN_ROUTING_LAYER := M1
$(SLICE)/%: export MAX_ROUTING_LAYER := M6
$(SLICE)/%: export BLOCK_LEFS :=
$(SLICE)/%: export BLOCK_LIBS :=
$(SLICE)/%: export BLOCK_CHAINS :=
$(SLICE)/%: export PINS := $(CURDIR)/flow/pins.tcl
$(SLICE)/%: FLOORPLAN := flow/floorplan.tcl
$(SLICE)/%: PDN := flow/pdn.tcl
$(SLICE)/%: PDN_SOURCES :=

# Top settings: the slice is a black box in synthesis, and its placed abstract and timing model afterwards.
$(TOP)/%: export DESIGN := sre_top
# The top routes on 14 threads. Each level names its own count, since prerequisites inherit a target's.
$(TOP)/%: NUM_THREADS := 14
$(TOP)/%: export LEVEL := top
$(TOP)/%: export SOURCES := $(TOP_SOURCES)
$(TOP)/%: export BLACKBOXES := sre_slice
$(TOP)/%: export UNSCANNED_MODULES := sre_reset_sync sre_tap
$(TOP)/%: export SDC := $(abspath $(TOP_SDC))
$(TOP)/%: export MIN_ROUTING_LAYER := M1
$(TOP)/%: export MAX_ROUTING_LAYER := M7
$(TOP)/%: export BLOCK_LEFS := $(CURDIR)/$(SLICE)/sre_slice.lef
$(TOP)/%: export BLOCK_LIBS := $(CURDIR)/$(SLICE)/sre_slice_ss.lib $(CURDIR)/$(SLICE)/sre_slice_ff.lib
$(TOP)/%: export BLOCK_CHAINS := $(CURDIR)/$(SLICE)/scan_chains.txt
$(TOP)/%: export PINS := $(CURDIR)/flow/top_pins.tcl
$(TOP)/%: FLOORPLAN := flow/top_floorplan.tcl
$(TOP)/%: PDN := flow/top_pdn.tcl
$(TOP)/%: PDN_SOURCES := flow/rail_jumpers.tcl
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
	$(call stamp,$(PDN) $(PDN_SOURCES) $(@D)/scan.odb,$(SETTINGS))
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
	$(call stamp,flow/detail_place.tcl flow/spares.tcl flow/libraries.tcl $(@D)/global_place.odb $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/placed.odb: build/%/placed.inputs
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)
	@grep -E "^(worst slack|tns)" $(@D)/placed_timing.rpt

# Scan chains
build/%/stitch.inputs: build/%/placed.odb FORCE
	$(call stamp,flow/stitch.tcl flow/libraries.tcl $(@D)/placed.odb $(SDC_FILES) $(BLOCK_LIBS) $(BLOCK_CHAINS),$(SETTINGS))
build/%/stitched.odb: build/%/stitch.inputs
	$(call run,stitch,$(OPENROAD) flow/stitch.tcl)
	@grep -E "^Stitch:" $(@D)/stitch.log
build/%/scan_chains.txt: build/%/stitched.odb
	@test -f $@

# Clock tree and post-tree repair
$(SLICE)/%: export TREE_EDITS :=
$(TOP)/%: export TREE_EDITS := $(CURDIR)/flow/top_tree_edits.tcl
build/%/cts.inputs: build/%/stitched.odb FORCE
	$(call stamp,flow/cts.tcl flow/libraries.tcl $(@D)/stitched.odb $(SDC_FILES) $(BLOCK_LIBS) $(TREE_EDITS),$(SETTINGS))
build/%/cts.odb: build/%/cts.inputs
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@grep -E "^(ss|ff|hold buffers|SLVT)" $(@D)/cts_timing.rpt

# Hold repair for scan capture, with the capture SDC
$(SLICE)/%: CAPTURE_REPAIR := flow/capture_repair.tcl
$(TOP)/%: CAPTURE_REPAIR := flow/top_capture_repair.tcl
build/%/capture.inputs: build/%/cts.odb FORCE
	$(call stamp,$(CAPTURE_REPAIR) flow/libraries.tcl $(@D)/cts.odb $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/capture.odb: build/%/capture.inputs
	$(call run,capture_repair,$(OPENROAD) $(CAPTURE_REPAIR))
	@grep -E "^(Capture lag|worst slack)" $(@D)/capture_repair.log

# Global route with repair on its parasitics
# The top adds a second hold repair with plain buffers (flow/top_global_route.tcl).
$(SLICE)/%: GLOBAL_ROUTE := flow/global_route.tcl
$(TOP)/%: GLOBAL_ROUTE := flow/top_global_route.tcl
build/%/global_route.inputs: build/%/capture.odb FORCE
	$(call stamp,flow/global_route.tcl $(filter-out flow/global_route.tcl,$(GLOBAL_ROUTE)) flow/libraries.tcl $(@D)/capture.odb $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/global_route.odb: build/%/global_route.inputs
	$(call run,global_route,$(OPENROAD) $(GLOBAL_ROUTE))
	@head -3 $(@D)/global_route_timing.rpt

# Detailed route
build/%/detail_route.inputs: build/%/global_route.odb FORCE
	$(call stamp,flow/detail_route.tcl flow/libraries.tcl $(@D)/global_route.odb,$(SETTINGS))
build/%/routed.odb: build/%/detail_route.inputs
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)
	@grep -E "Total number of violations|violations" $(@D)/detail_route.log | tail -1

# Last repairs on the routed layout
build/%/eco.inputs: build/%/routed.odb FORCE
	$(call stamp,flow/extract.tcl flow/eco.tcl flow/libraries.tcl $(@D)/routed.odb $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/eco.odb: build/%/eco.inputs
	$(call run,extract,$(OPENROAD) flow/extract.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)
	@head -2 $(@D)/eco_timing.rpt

# Hold buffers on the routed layout where no swap could mend hold, and a second pass of the ECO's swaps on the
# rerouted layout. At the slice the buffers serve the scan capture crossings, listed first on the same extraction
# with the capture SDC (flow/hold_eco_capture.tcl).
# At the top, rounds of swaps then mend hold in the test modes (flow/mode_hold.tcl), which the ECOs don't time.
$(SLICE)/%: MODE_HOLD :=
$(TOP)/%: MODE_HOLD := flow/mode_hold.tcl
build/%/hold_eco.inputs: build/%/eco.odb FORCE
	$(call stamp,flow/hold_eco.tcl flow/hold_eco_capture.tcl flow/eco.tcl flow/hold_eco_timing.tcl $(MODE_HOLD) flow/extract.tcl flow/libraries.tcl $(@D)/eco.odb $(@D)/routed.spef $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
build/%/hold_eco.odb: build/%/hold_eco.inputs
	$(if $(filter slice,$(LEVEL)),$(call run,hold_eco_capture,$(OPENROAD) flow/hold_eco_capture.tcl))
	$(if $(filter slice,$(LEVEL)),@grep -E "^Capture ECO: (lag|[0-9]+ crossing)" $(@D)/hold_eco_capture.log)
	$(call run,hold_eco,$(OPENROAD) flow/hold_eco.tcl)
	@grep -E "^Hold ECO: (before|[0-9]+ (buffers|endpoints|signal nets|scan|driver|cells sized))|Number of violations" $(@D)/hold_eco.log | tail -8
	$(call run,hold_eco_extract,EXTRACT=hold_eco_buffers $(OPENROAD) flow/extract.tcl)
	$(call run,hold_eco_swaps,ECO_PASS=2 $(OPENROAD) flow/eco.tcl)
	@grep -E "^ECO: (pass|ss|ff|[0-9]+ threshold)" $(@D)/hold_eco_swaps.log | tail -6
	$(if $(MODE_HOLD),$(mode_hold_rounds))
	$(call run,hold_eco_timing,$(OPENROAD) flow/hold_eco_timing.tcl)
	@head -2 $(@D)/hold_eco_timing.rpt

# Test-mode hold: each round lists the short endpoints of shift and mbist and swaps in func, two rounds of swaps
# at most, and the third list shows what is left.
define mode_hold_rounds
	@start=$$(date +%s); \
	for round in 1 2 3; do \
	  for mode in shift mbist; do \
	    log=$(@D)/mode_hold_$${mode}_$$round.log; \
	    MODE_HOLD_STEP=list MODE_HOLD_MODE=$$mode SDC=$(CURDIR)/constraints/$(DESIGN)_$$mode.sdc \
	      $(OPENROAD) $(MODE_HOLD) > $$log 2>&1 || { tail -30 $$log; echo "$(DESIGN): mode_hold failed, see $$log"; exit 1; }; \
	    grep "^Mode hold:" $$log; \
	  done; \
	  if [ ! -s $(@D)/mode_hold_shift.txt ] && [ ! -s $(@D)/mode_hold_mbist.txt ]; then break; fi; \
	  if [ $$round -eq 3 ]; then echo "$(DESIGN): test-mode hold still short after two rounds of swaps"; break; fi; \
	  log=$(@D)/mode_hold_swap_$$round.log; \
	  MODE_HOLD_STEP=swap $(OPENROAD) $(MODE_HOLD) > $$log 2>&1 || { tail -30 $$log; echo "$(DESIGN): mode_hold failed, see $$log"; exit 1; }; \
	  grep -E "^Mode hold: ([0-9]+ threshold|no cell|func after)" $$log; \
	done; \
	echo "mode_hold $$(( $$(date +%s) - start )) s" >> $(@D)/times.txt
endef

# Supplies and the layout's outputs
build/%/finish.inputs: build/%/hold_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/libraries.tcl $(@D)/hold_eco.odb,$(SETTINGS))
build/%/final.odb: build/%/finish.inputs
	$(call run,finish,$(OPENROAD) flow/finish.tcl)
build/%/final.def build/%/final.v: build/%/final.odb
	@test -f $@

# GDS, merged by the platform's script with its layer map. The fakeram views have no layout.
# KLayout's DEF reader shortens wires that the router ends with a zero-extension tail, so it reads a copy of
# the DEF without those tails (flow/def_for_stream.py).
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE)/%: export BLOCK_GDS :=
$(TOP)/%: export BLOCK_GDS := $(CURDIR)/$(SLICE)/final.gds
$(TOP)/gds.inputs: $(SLICE)/final.gds
build/%/gds.inputs: build/%/final.def FORCE
	$(call stamp,$(@D)/final.def flow/def_for_stream.py $(BLOCK_LEFS) $(BLOCK_GDS),$(SETTINGS))
build/%/final.gds: build/%/gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) $(BLOCK_LEFS) --reference-dir $(@D)
	$(PYTHON_EXE) flow/def_for_stream.py $(@D)/final.def $(@D)/stream.def $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	$(call run,gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/stream.def \
	  -rd in_files="$(KIT_GDS) $(BLOCK_GDS)" -rd seal_file= -rd out_file=$(@D)/final.gds \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# Pictures of the placed level, plain and with the spare cells selected
build/%/image.inputs: build/%/placed.odb FORCE
	$(call stamp,flow/image.tcl $(@D)/placed.odb,$(SETTINGS))
build/%/placed.png build/%/placed_spares.png: build/%/image.inputs
	$(call run,image,$(OPENROAD) -gui flow/image.tcl)

# Picture of the routed level
build/%/final.png: build/%/final.odb flow/image.tcl
	IMAGE_STAGE=final $(OPENROAD) -gui flow/image.tcl > $(@D)/image_final.log 2>&1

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

# Abstract and timing models of the routed slice, one session a corner
$(SLICE)/abstract.inputs: $(SLICE)/final.odb FORCE
	$(call stamp,flow/abstract.tcl flow/libraries.tcl $(SLICE)/final.odb $(SDC_FILES),$(SETTINGS))
$(SLICE)/sre_slice_ss.lib: $(SLICE)/abstract.inputs
	$(call run,abstract_ss,CORNERS=ss $(OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_ss.log
$(SLICE)/sre_slice.lef: $(SLICE)/sre_slice_ss.lib
	@test -f $@
$(SLICE)/sre_slice_ff.lib: $(SLICE)/abstract.inputs
	$(call run,abstract_ff,CORNERS=ff $(OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_ff.log
$(SLICE)/sre_slice_tt.lib: $(SLICE)/abstract.inputs
	$(call run,abstract_tt,CORNERS=tt $(OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_tt.log

# Each corner's session also writes the model for min analysis.
$(foreach corner,ss tt ff,$(SLICE)/sre_slice_$(corner)_min.lib): $(SLICE)/sre_slice_%_min.lib: $(SLICE)/sre_slice_%.lib
	@test -f $@

slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/floorplan.odb
slice-scan: $(SLICE)/scan.odb
slice-pdn: $(SLICE)/pdn.odb
slice-taps: $(SLICE)/taps.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/placed.odb
slice-stitch: $(SLICE)/stitched.odb
slice-cts: $(SLICE)/cts.odb
slice-capture: $(SLICE)/capture.odb
slice-global-route: $(SLICE)/global_route.odb
slice-route: $(SLICE)/routed.odb
slice-eco: $(SLICE)/eco.odb
slice-hold-eco: $(SLICE)/hold_eco.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-image: $(SLICE)/placed.png
slice-check-floorplan: $(SLICE)/check_floorplan.log
slice-check-floorplan-negative: $(SLICE)/check_floorplan_negative.log
slice-abstract: $(SLICE)/sre_slice.lef $(foreach corner,ss tt ff,$(SLICE)/sre_slice_$(corner).lib $(SLICE)/sre_slice_$(corner)_min.lib)

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-pdn: $(TOP)/pdn.odb
top-taps: $(TOP)/taps.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/placed.odb
top-stitch: $(TOP)/stitched.odb
top-cts: $(TOP)/cts.odb
top-capture: $(TOP)/capture.odb
top-global-route: $(TOP)/global_route.odb
top-route: $(TOP)/routed.odb
top-eco: $(TOP)/eco.odb
top-hold-eco: $(TOP)/hold_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-image: $(TOP)/placed.png
top-check-floorplan: $(TOP)/check_floorplan.log

# Landing checks on the flow: the slice through global placement and its floorplan targets
ci-flow: slice-global-place slice-place slice-check-floorplan slice-check-floorplan-negative

# Layout pictures for the run records, scaled from the flow's own pictures
pictures: slice-image top-image $(SLICE)/final.png $(TOP)/final.png
	@mkdir -p runs/pictures
	convert $(SLICE)/placed.png -resize 800x800 runs/pictures/sre_slice_placed.png
	convert $(TOP)/placed.png -resize 1000x1000 runs/pictures/sre_top_placed.png
	convert $(SLICE)/final.png -resize 800x800 runs/pictures/sre_slice_routed.png
	convert $(TOP)/final.png -resize 1000x1000 runs/pictures/sre_top_routed.png
	convert $(SLICE)/placed_spares.png -resize 800x800 runs/pictures/sre_slice_spares.png
	convert $(TOP)/placed_spares.png -resize 1000x1000 runs/pictures/sre_top_spares.png

# Four-state simulation of the top: no control output unknown after reset, TRST with TCK stopped too.
# FOURSTATE_REVISION = 2 runs it on metal revision 2's sources (make rev2-sources), with its IDCODE, and
# FOURSTATE_SET = 2.1 on revision 2.1's (make rev2_1-sources), which keep revision 2's IDCODE.
FOURSTATE_REVISION ?= 1
FOURSTATE_SET ?= $(FOURSTATE_REVISION)
FOURSTATE_DIR = build/fourstate$(if $(filter 2 2.1,$(FOURSTATE_SET)),_rev$(subst .,_,$(FOURSTATE_SET)))
FOURSTATE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
FOURSTATE_SOURCES = $(if $(filter 2,$(FOURSTATE_SET)),$(call rev2_sources,$(FOURSTATE_RTL)),$(if $(filter 2.1,$(FOURSTATE_SET)),$(call rev2_1_sources,$(FOURSTATE_RTL)),$(FOURSTATE_RTL)))
fourstate:
	$(if $(filter 2,$(FOURSTATE_SET)),$(MAKE) --no-print-directory rev2-sources)
	$(if $(filter 2.1,$(FOURSTATE_SET)),$(MAKE) --no-print-directory rev2_1-sources)
	@mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -DSRE_METAL_REVISION=$(FOURSTATE_REVISION) -o $(FOURSTATE_DIR)/sre_top_fourstate.vvp \
	  -s sre_top_fourstate_tb tb/cells/ICGx1_ASAP7_75t_R.v $(FOURSTATE_SOURCES) rtl/macros/*.sv \
	  tb/sre_top_fourstate_tb.sv 2> $(FOURSTATE_DIR)/compile.log
	vvp -n $(FOURSTATE_DIR)/sre_top_fourstate.vvp | tee $(FOURSTATE_DIR)/run.log | tail -3
	grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

# Reference model self-tests
model:
	$(MAKE) -C model test

# Sign-off of the sources at both levels, each --only run in its own folder
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

ci-function:
	signoff run signoff/sre_slice.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_THREADS) --out build/ci/slice-function
	signoff run signoff/sre_top.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_THREADS) --out build/ci/top-function

# Constraints and taps of the placed slice, and the constraints of the top's synthesized netlist. CI has no
# slice views, so the top's early check leaves the paths through the slices to make signoff.
ci-early: ci-flow top-synth
	signoff run signoff/sre_slice.toml --early $(SLICE)/placed.odb -j $(NUM_THREADS) --out build/ci/slice-early
	signoff run signoff/sre_top.toml --early $(TOP)/synth.v -j $(NUM_THREADS) --out build/ci/top-early

# Every landing check, counted
CI_STEPS := model fourstate ci-function ci-flow ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off from a clean checkout: both levels to GDS, the slice's views, signoff on each level in every mode,
# then the project's own checks side by side (checks/project_checks.sh). A failing check whose item is listed in
# signoff/pending is reported and passed over; any other failure fails the target after every check has run.
# The slice's sign-off runs beside the top's build, on 3 threads, with its output in build/signoff-slice.log, and
# the top's levels check reads its report. Both runs renew runs/signoff.csv (--record), which is committed with
# the layout it describes. Each step's time goes to build/signoff_times.txt, and each level's stages to its
# times.txt.
# Releases: make signoff builds and signs release 1.5.1, metal revision 2.1 on release 1.5's slice;
# make signoff RELEASE=1.5 builds and signs release 1.5 (metal revision 2 on release 1.4's levels), and
# RELEASE=1.4 release 1.4 alone.
RELEASE ?= 1.5.1
.PHONY: signoff-1.4 signoff-1.5 signoff-1.5.1
signoff: signoff-$(RELEASE)

SIGNOFF_TIMES ?= build/signoff_times.txt
timed = start=$$(date +%s); $(2); status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_TIMES); exit $$status

signoff-1.4:
	@rm -f build/signoff-failed
	@mkdir -p build && echo "make signoff (release 1.4) at $$(git rev-parse HEAD), started $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	@$(call timed,slice to GDS and views,$(MAKE) slice-gds slice-abstract)
	{ ( $(call timed,slice signoff,signoff run signoff/sre_slice.toml --record -j 3 > build/signoff-slice.log 2>&1) ) \
	  || touch build/signoff-failed; } & \
	( $(call timed,top to GDS,$(MAKE) top-gds) ) || { wait; exit 1; }; \
	wait; tail -3 build/signoff-slice.log
	( $(call timed,top signoff,signoff run signoff/sre_top.toml --record -j $(NUM_THREADS)) ) || touch build/signoff-failed
	( $(call timed,hand-off views,$(MAKE) views) ) || touch build/signoff-failed
	( $(call timed,project checks,MAKE="$(MAKE)" checks/project_checks.sh $(PROJECT_CHECKS)) ) || touch build/signoff-failed
	@cat $(SIGNOFF_TIMES)
	@test ! -f build/signoff-failed

# Release 1.5: release 1.4's levels are built (or taken as built), must be release 1.4's files byte for byte
# (eco/1.5/base.sha256) and signed in this build folder; where their sign-off runs are missing, release 1.4 is
# signed first. Then metal revision 2 at the slice, its sign-off beside the top's change, the top's sign-off,
# and the hand-off views and project checks of revision 2 (METAL_REVISION = 2, flow/revision.mk), with the
# revision's own checks of its cones and layers. The checks take METAL_REVISION from the environment, because
# Verilator runs its own build with $MAKE, which must stay a plain command.
BASE_RELEASE = python3 flow/base_release.py eco/1.5/base.sha256 --runs build/signoff/sre_slice build/signoff/sre_top
REV2_CHECKS := metal_cones:rev2-check metal_cones_negative:slice-rev2-check-negative metal_layers:rev2-layers
# The revision's route takes 3 threads beside the slice's sign-off, and the top's sign-off runs alone.
REV2_SLICE_JOBS := 6
REV2_TOP_JOBS := 12
signoff-1.5:
	@rm -f build/signoff-failed
	@mkdir -p build && echo "make signoff (release 1.5) at $$(git rev-parse HEAD), started $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	@$(call timed,base to GDS and views,$(MAKE) slice-gds slice-abstract top-gds)
	@$(BASE_RELEASE) || { status=$$?; [ $$status -eq 3 ] || exit 1; \
	  $(call timed,base signoff,$(MAKE) signoff-1.4 SIGNOFF_TIMES=build/signoff_times_1.4.txt) || exit 1; \
	  $(BASE_RELEASE); }
	@$(call timed,revision 2 slice to GDS and views,$(MAKE) slice-rev2-gds slice-rev2-abstract)
	{ ( $(call timed,revision 2 slice signoff,signoff run signoff/sre_slice_rev2.toml --record -j $(REV2_SLICE_JOBS) \
	  > build/signoff-slice-rev2.log 2>&1) ) || touch build/signoff-failed; } & \
	( $(call timed,revision 2 top to GDS,$(MAKE) top-rev2-gds) ) || { wait; exit 1; }; \
	wait; tail -3 build/signoff-slice-rev2.log
	( $(call timed,revision 2 top signoff,signoff run signoff/sre_top_rev2.toml --record -j $(REV2_TOP_JOBS)) ) \
	  || touch build/signoff-failed
	( $(call timed,revision 2 hand-off views,$(MAKE) METAL_REVISION=2 views) ) || touch build/signoff-failed
	( $(call timed,revision 2 project checks,METAL_REVISION=2 PROJECT_CHECK_DIR=build/project_checks_rev2 MAKE="$(MAKE)" \
	  checks/project_checks.sh $(PROJECT_CHECKS) $(REV2_CHECKS)) ) || touch build/signoff-failed
	@cat $(SIGNOFF_TIMES)
	@test ! -f build/signoff-failed

# Release 1.5.1: metal revision 2.1 on release 1.5's slice. Release 1.4's levels and revision 2's are built (or
# taken as built), and the built levels' layout netlists must be release 1.4's byte for byte (eco/1.5/base.sha256).
# Their databases and GDS are not compared: the GDS carries the time it was written, and a rebuild's database
# has not been seen to equal the signed one. Revision 2's edits start from sign-off's extraction of each base level,
# made here by a parasitics run where no sign-off run has left one. Both earlier releases are signed by their own
# runs, so this one
# signs only revision 2.1. Then revision 2.1 at the slice, its sign-off beside the top's GDS, the top's sign-off,
# and the hand-off views and project checks of revision 2.1 (METAL_REVISION = 2.1), with its own checks of the
# cones and the slice's layers.
REV2_1_CHECKS := metal_cones:rev2_1-check metal_cones_negative:slice-rev2_1-check-negative \
  metal_layers:slice-rev2_1-layers
signoff-1.5.1:
	@rm -f build/signoff-failed
	@mkdir -p build && echo "make signoff (release 1.5.1) at $$(git rev-parse HEAD), started $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	@$(call timed,base to GDS and views,$(MAKE) slice-gds slice-abstract top-gds)
	grep " build/sre_.*/final.v$$" eco/1.5/base.sha256 | sha256sum -c
	@for level in slice top; do [ -f build/signoff/sre_$$level/parasitics/SS.spef ] || \
	  signoff run signoff/sre_$$level.toml --only parasitics -j $(NUM_THREADS) --out build/signoff/sre_$$level \
	  > build/parasitics_$$level.log || { tail -5 build/parasitics_$$level.log; exit 1; }; done
	@$(call timed,revision 2 to GDS,$(MAKE) slice-rev2-gds top-rev2-gds)
	@$(call timed,revision 2.1 slice to GDS and views,$(MAKE) slice-rev2_1-gds slice-rev2_1-abstract)
	{ ( $(call timed,revision 2.1 slice signoff,signoff run signoff/sre_slice_rev2_1.toml --record -j $(REV2_SLICE_JOBS) \
	  > build/signoff-slice-rev2_1.log 2>&1) ) || touch build/signoff-failed; } & \
	( $(call timed,revision 2.1 top to GDS,$(MAKE) top-rev2_1-gds) ) || { wait; exit 1; }; \
	wait; tail -3 build/signoff-slice-rev2_1.log
	( $(call timed,revision 2.1 top signoff,signoff run signoff/sre_top_rev2_1.toml --record -j $(REV2_TOP_JOBS)) ) \
	  || touch build/signoff-failed
	( $(call timed,revision 2.1 hand-off views,$(MAKE) METAL_REVISION=2.1 views) ) || touch build/signoff-failed
	( $(call timed,revision 2.1 project checks,METAL_REVISION=2.1 PROJECT_CHECK_DIR=build/project_checks_rev2_1 \
	  MAKE="$(MAKE)" checks/project_checks.sh $(PROJECT_CHECKS) $(REV2_1_CHECKS)) ) || touch build/signoff-failed
	@cat $(SIGNOFF_TIMES)
	@test ! -f build/signoff-failed

# Gate-level simulations of the layout netlists, and the project's own checks of the layouts
include netsim/netsim.mk
include checks/checks.mk
include flow/views.mk
include flow/metal.mk
include flow/metal_rev2_1.mk

# Scan capture between the core and ring trees on each final layout, built tree, on sign-off's extraction.
# CAPTURE_SLICE and CAPTURE_TOP name the layouts' folders, and CAPTURE_SIGNOFF the sign-off runs' folders with
# LEVEL standing for the level (metal revision 2's are build/sre_*_rev2 and build/signoff/sre_*_rev2).
CAPTURE_SLICE ?= $(SLICE)
CAPTURE_TOP ?= $(TOP)
CAPTURE_SIGNOFF ?= build/signoff/sre_LEVEL
check-capture:
	for level in slice top; do \
	  folder=$(CAPTURE_SLICE); [ $$level = top ] && folder=$(CAPTURE_TOP); \
	  LEVEL=$$level CAPTURE_DB=$$folder/final.odb CAPTURE_REPORT=$$folder/capture_final.rpt \
	    BLOCK_LEFS=$$([ $$level = top ] && echo $(CAPTURE_SLICE)/sre_slice.lef) \
	    BLOCK_LIBS="$$([ $$level = top ] && echo $(CAPTURE_SLICE)/sre_slice_ss.lib $(CAPTURE_SLICE)/sre_slice_ff.lib)" \
	    CAPTURE_SPEF=$(subst LEVEL,$${level},$(CAPTURE_SIGNOFF))/parasitics/CORNER.spef \
	    CLOCK_TREE_BUILT=1 openroad -no_init -exit -threads 4 flow/capture_timing.tcl || exit 1; \
	done

# signoff's feed points under the bumps (signoff/sre_top_bumps.toml, committed) must be those of the top's grid.
# check-bumps-negative feeds it a copy with its first point moved 100 um north, which must fail.
BUMP_REFERENCE ?= signoff/sre_top_bumps.toml
.PHONY: check-bumps check-bumps-negative
check-bumps: $(TOP)/pdn.odb
	@OUT_DIR=$(CURDIR)/$(TOP) BUMP_FILE=$(CURDIR)/$(TOP)/sre_top_bumps.toml $(OPENROAD) flow/bump_sources.tcl \
	  > $(TOP)/bump_sources.log 2>&1 || { tail -5 $(TOP)/bump_sources.log; exit 1; }
	@grep "^Bumps:" $(TOP)/bump_sources.log
	@diff -q $(TOP)/sre_top_bumps.toml $(BUMP_REFERENCE) || \
	  { echo "FAIL: $(BUMP_REFERENCE) is not the grid's ($(TOP)/sre_top_bumps.toml)"; exit 1; }
check-bumps-negative: $(TOP)/pdn.odb
	@sed '0,/\["M9"/s/\["M9", \([0-9.]*\), /["M9", \1, 1/' signoff/sre_top_bumps.toml > $(TOP)/bumps_moved.toml
	@! cmp -s $(TOP)/bumps_moved.toml signoff/sre_top_bumps.toml || { echo "the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory check-bumps BUMP_REFERENCE=$(TOP)/bumps_moved.toml > $(TOP)/bumps_negative.log 2>&1; then \
	  cat $(TOP)/bumps_negative.log; echo "check-bumps passed a moved point"; exit 1; fi
	@grep "^FAIL" $(TOP)/bumps_negative.log

PROJECT_CHECKS += bump_sources:check-bumps bump_sources_negative:check-bumps-negative

# Power and static IR of both workloads at both levels on the built layouts, each run in its own folder under
# build/power, apart from the signed runs. The top counts each slice with the slice's own run of the same workload,
# but signoff prefers a whole run to a partial one and takes only a run that read the slice's GDS. So each slice
# run includes lvs, and the top is given that run's report by name.
POWER_WORKLOADS := workload mbist
.PHONY: power-workloads
power-workloads:
	@for workload in $(POWER_WORKLOADS); do \
	  signoff run signoff/sre_slice.toml --only power,ir,lvs -D workload=test=$$workload -j $(NUM_THREADS) -v \
	    --out build/power/$$workload/sre_slice | grep -E "^(SIGNOFF|FAIL|PASS|ERROR)|(total|drop/)" || exit 1; \
	  signoff run signoff/sre_top.toml --only power,ir -D workload=test=$$workload \
	    -D slice_report=build/power/$$workload/sre_slice/report.json -j $(NUM_THREADS) -v \
	    --out build/power/$$workload/sre_top | grep -E "^(SIGNOFF|FAIL|PASS|ERROR)|(total|drop/|counts with)" || exit 1; \
	done
PROJECT_CHECKS += four_state_sim:fourstate capture_hold:check-capture scan_shift:netsim-slice-scan
PROJECT_CHECKS += scan_shift_negative:netsim-scan-negative scan_shift_top:netsim-top-scan mbist_netlist:netsim-top-mbist
PROJECT_CHECKS += views:check-views views_negative:check-views-negative
PROJECT_CHECKS += views_ocv_gap:views-ocv-gap views_ocv_gap_negative:views-ocv-gap-negative

clean-slice:
	rm -rf $(SLICE)/*

clean-top:
	rm -rf $(TOP)/*

FORCE:
