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

.PHONY: all ci ci-flow ci-function ci-early model fourstate ring-bench pictures clean-slice clean-top FORCE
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
# SLICE_VIEWS names the slice folder whose views the top reads, by default the slice built here. A trial of the
# top may name another, such as a copy of a release's slice, which make then never rebuilds.
SLICE_VIEWS ?= $(SLICE)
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
$(TOP)/%: export BLOCK_LEFS := $(CURDIR)/$(SLICE_VIEWS)/sre_slice.lef
$(TOP)/%: export BLOCK_LIBS := $(CURDIR)/$(SLICE_VIEWS)/sre_slice_ss.lib $(CURDIR)/$(SLICE_VIEWS)/sre_slice_ff.lib
$(TOP)/%: export BLOCK_CHAINS := $(CURDIR)/$(SLICE_VIEWS)/scan_chains.txt
$(TOP)/%: export PINS := $(CURDIR)/flow/top_pins.tcl
$(TOP)/%: FLOORPLAN := flow/top_floorplan.tcl
$(TOP)/%: PDN := flow/top_pdn.tcl
$(TOP)/%: PDN_SOURCES := flow/rail_jumpers.tcl
$(TOP)/floorplan.inputs: $(SLICE_VIEWS)/sre_slice.lef $(SLICE_VIEWS)/sre_slice_ss.lib $(SLICE_VIEWS)/sre_slice_ff.lib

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
$(SLICE)/%: export CLOCK_BRANCHES :=
$(TOP)/%: export CLOCK_BRANCHES := $(CURDIR)/flow/top_clock_branches.tcl
build/%/cts.inputs: build/%/stitched.odb FORCE
	$(call stamp,flow/cts.tcl flow/check_clock_leaves.tcl flow/libraries.tcl $(@D)/stitched.odb $(SDC_FILES) $(BLOCK_LIBS) $(CLOCK_BRANCHES),$(SETTINGS))
build/%/cts.odb: build/%/cts.inputs
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@grep -E "^(ss|ff|hold buffers|SLVT|clock tree|worst clock)" $(@D)/cts_timing.rpt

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
$(TOP)/%: export BLOCK_GDS := $(CURDIR)/$(SLICE_VIEWS)/final.gds
$(TOP)/gds.inputs: $(SLICE_VIEWS)/final.gds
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

# Tree stage alone on copies of another build folder's stitched top and slice views (TREE_BASE), to try the tree
# stage's settings on a released layout. The stage runs on the copies directly, since make would otherwise rebuild
# every earlier stage of both levels for them.
TREE_BASE ?=
$(TOP)/cts_trial.log: FORCE
	@test -n "$(TREE_BASE)" || { echo "TREE_BASE must name a build folder"; exit 1; }
	@test "$$(realpath $(TREE_BASE))" != "$$(realpath build)" || { echo "TREE_BASE is this build folder"; exit 1; }
	mkdir -p $(TOP) $(SLICE)
	cp $(TREE_BASE)/sre_top/stitched.odb $(TOP)/
	cp $(foreach file,sre_slice.lef sre_slice_ss.lib sre_slice_ff.lib sre_slice_tt.lib,$(TREE_BASE)/sre_slice/$(file)) $(SLICE)/
	$(call run,cts,$(OPENROAD) flow/cts.tcl)
	@grep -E "^(Tree|Clock leaves|Clock branches)" $(@D)/cts.log > $@
	@grep -E "^(ss|ff|hold buffers|SLVT|clock tree|worst clock)" $(@D)/cts_timing.rpt | tee -a $@
.PHONY: top-cts-trial
top-cts-trial: $(TOP)/cts_trial.log

# Clock sinks within 40 um of the driver of their leaf net, which the tree stage checks at every level
# (flow/check_clock_leaves.tcl), on the top's tree stage database. The negative test builds the top's tree with the
# builder's default clustering by buffer capacity on its stitched database, which must fail on register pins far
# from their leaf buffer. Both take the databases as they stand, so that they also serve copied ones.
$(TOP)/check_clock_leaves.log: FORCE
	@test -f $(TOP)/cts.odb || { echo "$(TOP)/cts.odb is missing"; exit 1; }
	CHECK_DB=$(OUT_DIR)/cts.odb $(OPENROAD) flow/check_clock_leaves.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@grep -E "^Clock leaves" $@
$(TOP)/check_clock_leaves_negative.log: FORCE
	@test -f $(TOP)/stitched.odb || { echo "$(TOP)/stitched.odb is missing"; exit 1; }
	$(OPENROAD) flow/damage_clock_leaves.tcl > $@.new 2>&1 || { tail -30 $@.new; rm $@.new; exit 1; }
	if CHECK_DB=$(OUT_DIR)/capacity_clusters.odb $(OPENROAD) flow/check_clock_leaves.tcl >> $@.new 2>&1; then \
	  cat $@.new; rm $@.new; echo "check_clock_leaves passed a tree with far leaves"; exit 1; fi
	grep -q "^FAIL: .*/CLK is [0-9.]* um from clkbuf_leaf_" $@.new || \
	  { cat $@.new; rm $@.new; echo "no register pin far from its leaf buffer was found"; exit 1; }
	@mv $@.new $@
	@grep -E "^(Clock leaves|FAIL)" $@
.PHONY: check-clock-leaves check-clock-leaves-negative
check-clock-leaves: $(TOP)/check_clock_leaves.log
check-clock-leaves-negative: $(TOP)/check_clock_leaves_negative.log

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
# The bench's SRE_METAL_REVISION is the interface specification's revision of the function, which gives the IDCODE.
FUNCTION_REVISION := 2
FOURSTATE_DIR = build/fourstate
FOURSTATE_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -DSRE_METAL_REVISION=$(FUNCTION_REVISION) -o $(FOURSTATE_DIR)/sre_top_fourstate.vvp \
	  -s sre_top_fourstate_tb tb/cells/ICGx1_ASAP7_75t_R.v $(FOURSTATE_RTL) rtl/macros/*.sv \
	  tb/sre_top_fourstate_tb.sv 2> $(FOURSTATE_DIR)/compile.log
	vvp -n $(FOURSTATE_DIR)/sre_top_fourstate.vvp | tee $(FOURSTATE_DIR)/run.log | tail -3
	grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/run.log

# The slice's ring bench alone, built as sign-off builds it, from a random start; each run must end in BENCH PASS.
# Sign-off runs it for coverage and mutants, and the ring_out_valid_reset fault runs this target.
RING_BENCH_DIR = build/ring_bench
RING_BENCH_SEEDS := 1 2
ring-bench:
	@rm -rf $(RING_BENCH_DIR) && mkdir -p $(RING_BENCH_DIR)
	nice -n 19 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module sre_slice_ring_tb --Mdir $(RING_BENCH_DIR)/sim \
	  -o sre_slice_ring_tb tb/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/macros/*.sv)) $(SLICE_SOURCES) \
	  tests/sre_slice_ring_tb.sv > $(RING_BENCH_DIR)/build.log 2>&1 || { tail -20 $(RING_BENCH_DIR)/build.log; exit 1; }
	@for seed in $(RING_BENCH_SEEDS); do \
	  log=$(RING_BENCH_DIR)/seed$$seed.log; \
	  nice -n 19 $(RING_BENCH_DIR)/sim/sre_slice_ring_tb +verilator+seed+$$seed +verilator+rand+reset+2 \
	    +seed=$$seed +period_ns=0.84 > $$log 2>&1; \
	  grep "^BENCH FAIL" $$log | head -5; \
	  grep -v "^- " $$log | tail -1 | grep -q "^BENCH PASS$$" || { echo "ring-bench: seed $$seed failed"; exit 1; }; \
	  echo "ring-bench: seed $$seed passed"; \
	done

# Reference model self-tests
model:
	$(MAKE) -C model test

# Sign-off of the sources at both levels, each --only run in its own folder
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants,faults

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
# Release 1.6 is this checkout's: make signoff builds and signs it.
# Earlier releases are built from their own commits (release-1.4, release-1.5, release-1.5.1), each in a tree
# beside this checkout, so that the lock beside it serves, and with a build folder of its own.

SIGNOFF_TIMES ?= build/signoff_times.txt
timed = start=$$(date +%s); $(2); status=$$?; echo "$(1) $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_TIMES); exit $$status

signoff:
	@rm -f build/signoff-failed
	@mkdir -p build && echo "make signoff (release 1.6) at $$(git rev-parse HEAD), started $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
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

RELEASE_COMMIT_1.4 := b250b5f
RELEASE_COMMIT_1.5 := acf5ab7
RELEASE_COMMIT_1.5.1 := aadddad
# The commit of release 1.4 already held release 1.5's recipe, and built 1.4 with RELEASE=1.4.
RELEASE_GOAL_1.4 := signoff RELEASE=1.4
RELEASE_GOAL_1.5 := signoff
# Release 1.5.1's commit builds 1.4's and 1.5's levels first where its build folder lacks them, and signs 1.5.1.
RELEASE_GOAL_1.5.1 := signoff
RELEASE_TREES ?= $(abspath ..)
RELEASE_BUILDS ?= $(CURDIR)/build/releases
.PHONY: release-1.4 release-1.5 release-1.5.1
release-1.4 release-1.5 release-1.5.1: release-%:
	@tree=$(RELEASE_TREES)/anhydrite-sre-$*; \
	[ -d $$tree ] || git worktree add --detach $$tree $(RELEASE_COMMIT_$*); \
	[ "$$(git -C $$tree rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT_$*))" ] || \
	  { echo "$$tree is not at release $*'s commit $(RELEASE_COMMIT_$*)"; exit 1; }; \
	mkdir -p $(RELEASE_BUILDS)/$*; \
	[ -e $$tree/build ] || ln -s $(RELEASE_BUILDS)/$* $$tree/build; \
	$(MAKE) -C $$tree $(RELEASE_GOAL_$*)

# Gate-level simulations of the layout netlists, and the project's own checks of the layouts
include netsim/netsim.mk
include checks/checks.mk
include flow/views.mk

# Scan capture between the core and ring trees on each final layout, built tree, on sign-off's extraction.
# CAPTURE_SLICE and CAPTURE_TOP name the layouts' folders, and CAPTURE_SIGNOFF the sign-off runs' folders with
# LEVEL standing for the level.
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

# Power of one sign-off run by group of cells, clock-gating state of the registers and threshold flavour.
# POWER_RUN is the run's folder (report.json, power/, activity/, parasitics/), POWER_LAYOUT the layout folder
# whose final.odb the run judged, and at the top POWER_SLICE_RUN the slice's run of the same workload, e.g.
#   make power-breakdown POWER_RUN=build/power/workload/sre_top POWER_LAYOUT=build/sre_top \
#     POWER_SLICE_RUN=build/power/workload/sre_slice
# power-breakdown-negative feeds it a copy of the run with the last 100 rows of its power table cut off, which
# must fail.
POWER_RUN ?= build/power/workload/sre_slice
POWER_LAYOUT ?= $(SLICE)
POWER_SLICE_RUN ?=
POWER_OUT ?= $(POWER_RUN)-breakdown
.PHONY: power-breakdown power-breakdown-negative
power-breakdown:
	nice -n 19 python3 flow/power_breakdown.py --run $(POWER_RUN) --db $(POWER_LAYOUT)/final.odb \
	  --spares $(POWER_LAYOUT)/spares.txt $(if $(POWER_SLICE_RUN),--slice-run $(POWER_SLICE_RUN)) \
	  --out $(POWER_OUT) --title "$(POWER_RUN)"
power-breakdown-negative:
	@rm -rf $(POWER_OUT)-negative && mkdir -p $(POWER_OUT)-negative/run/power
	@cp $(POWER_RUN)/report.json $(POWER_OUT)-negative/run/
	@cp $(POWER_RUN)/power/* $(POWER_OUT)-negative/run/power/
	@ln -s $(abspath $(POWER_RUN))/activity $(abspath $(POWER_RUN))/parasitics $(POWER_OUT)-negative/run/
	@head -n -100 $(POWER_RUN)/power/instances.tsv > $(POWER_OUT)-negative/run/power/instances.tsv
	@if $(MAKE) --no-print-directory power-breakdown POWER_RUN=$(POWER_OUT)-negative/run \
	    POWER_OUT=$(POWER_OUT)-negative/out > $(POWER_OUT)-negative/log 2>&1; then \
	  cat $(POWER_OUT)-negative/log; echo "power-breakdown passed a truncated power table"; exit 1; fi
	@grep "FAIL: .* missing from .*instances.tsv" $(POWER_OUT)-negative/log || \
	  { cat $(POWER_OUT)-negative/log; echo "power-breakdown failed, but not on the truncated table"; exit 1; }

# Clock power at the clock tree stage, estimated alike on two builds (flow/clock_power.tcl): TT, placement
# parasitics, every data pin still, the clock's activity, and each clock gate's output at the share of cycles in
# which its enable was high in the line-rate run of the bench. The run is built with flow/gate_activity.sv bound
# into every sre_clock_gate. Rates are taken over the whole run, as sign-off's power takes its activity, and over
# the workload's window between its FIGURE lines. CLOCK_POWER_SLICE and CLOCK_POWER_TOP name the trial's layout
# folders, CLOCK_POWER_BASE_SLICE and CLOCK_POWER_BASE_TOP the build that it is compared with, e.g. copies of
# release 1.4's, and CLOCK_POWER_VIEWS the slice views that both tops read.
CLOCK_POWER ?= build/clock_power
CLOCK_POWER_STAGE ?= cts
CLOCK_POWER_SLICE ?= $(SLICE)
CLOCK_POWER_TOP ?= $(TOP)
CLOCK_POWER_BASE_SLICE ?=
CLOCK_POWER_BASE_TOP ?=
CLOCK_POWER_VIEWS ?= $(SLICE_VIEWS)
CLOCK_POWER_THREADS := 2
CLOCK_POWER_SIM_SOURCES := tb/cells/ICGx1_ASAP7_75t_R.v rtl/macros/*.sv $(FOURSTATE_RTL) model/sre_model_pkg.sv \
  tb/sre_tb_pkg.sv tb/sre_top_tb.sv flow/gate_activity.sv
CLOCK_POWER_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) NUM_THREADS=1 CORNERS=tt \
  CLOCK_POWER_RATES=$(CLOCK_POWER)/rates.tsv

# One estimate: level, span, layout folder, output, whether the layout has the bench's RTL
clock_power_run = { $(CLOCK_POWER_ENV) CLOCK_POWER_SPAN=$(2) CLOCK_POWER_DB=$(3)/$(CLOCK_POWER_STAGE).odb \
  CLOCK_POWER_OUT=$(4) CLOCK_POWER_SAME_RTL=$(5) SDC=$(CURDIR)/constraints/sre_$(1)_func.sdc \
  CLOCK_POWER_SCOPE=sre_top_tb.dut$(if $(filter slice,$(1)),.u_slice0) \
  BLOCK_LEFS="$(if $(filter top,$(1)),$(CURDIR)/$(CLOCK_POWER_VIEWS)/sre_slice.lef)" \
  BLOCK_LIBS="$(if $(filter top,$(1)),$(CURDIR)/$(CLOCK_POWER_VIEWS)/sre_slice_tt.lib)" \
  nice -n 19 openroad -no_init -exit flow/clock_power.tcl > $(4:.tsv=.log) 2>&1 \
  || { tail -5 $(4:.tsv=.log); false; }; } && grep "^Clock power: total" $(4:.tsv=.log) | sed 's|^|$(3) $(1) $(2): |'

.PHONY: clock-power clock-power-rates clock-power-negative
clock-power-rates:
	@mkdir -p $(CLOCK_POWER)
	nice -n 19 verilator --binary --timing -j $(CLOCK_POWER_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -DSRE_METAL_REVISION=$(FUNCTION_REVISION) -Itb -Imodel --top-module sre_top_tb --Mdir $(CLOCK_POWER)/sim \
	  -o sre_top_tb $(CLOCK_POWER_SIM_SOURCES) > $(CLOCK_POWER)/build.log 2>&1 || { tail -20 $(CLOCK_POWER)/build.log; exit 1; }
	$(CLOCK_POWER)/sim/sre_top_tb +test=workload +period_ns=0.84 > $(CLOCK_POWER)/workload.log 2>&1
	python3 flow/clock_power.py rates --log $(CLOCK_POWER)/workload.log --period 0.84 --out $(CLOCK_POWER)/rates.tsv

clock-power: clock-power-rates
	@test -n "$(CLOCK_POWER_BASE_SLICE)" -a -n "$(CLOCK_POWER_BASE_TOP)" || \
	  { echo "name the build to compare with in CLOCK_POWER_BASE_SLICE and CLOCK_POWER_BASE_TOP"; exit 1; }
	@mkdir -p $(CLOCK_POWER)/base $(CLOCK_POWER)/trial
	@$(foreach span,run window,\
	  $(call clock_power_run,slice,$(span),$(CLOCK_POWER_BASE_SLICE),$(CLOCK_POWER)/base/slice_$(span).tsv,0) && \
	  $(call clock_power_run,slice,$(span),$(CLOCK_POWER_SLICE),$(CLOCK_POWER)/trial/slice_$(span).tsv,1) && \
	  $(call clock_power_run,top,$(span),$(CLOCK_POWER_BASE_TOP),$(CLOCK_POWER)/base/top_$(span).tsv,0) && \
	  $(call clock_power_run,top,$(span),$(CLOCK_POWER_TOP),$(CLOCK_POWER)/trial/top_$(span).tsv,1) &&) true
	python3 flow/clock_power.py table --out $(CLOCK_POWER)/table.txt \
	  $(foreach level,slice top,$(foreach span,run window,--result $(level),$(span),$(CLOCK_POWER)/base/$(level)_$(span).tsv,$(CLOCK_POWER)/trial/$(level)_$(span).tsv))

# The estimate must fail on rates that lack one of the layout's gates.
clock-power-negative:
	@test -f $(CLOCK_POWER)/rates.tsv || { echo "run make clock-power-rates first"; exit 1; }
	@grep -v "u_slice0.u_parser.u_beat1_gate" $(CLOCK_POWER)/rates.tsv > $(CLOCK_POWER)/rates_cut.tsv
	@if $(CLOCK_POWER_ENV) CLOCK_POWER_RATES=$(CLOCK_POWER)/rates_cut.tsv CLOCK_POWER_SPAN=run \
	    CLOCK_POWER_DB=$(CLOCK_POWER_SLICE)/$(CLOCK_POWER_STAGE).odb CLOCK_POWER_OUT=$(CLOCK_POWER)/negative.tsv \
	    CLOCK_POWER_SAME_RTL=1 SDC=$(CURDIR)/constraints/sre_slice_func.sdc CLOCK_POWER_SCOPE=sre_top_tb.dut.u_slice0 \
	    BLOCK_LEFS= BLOCK_LIBS= openroad -no_init -exit flow/clock_power.tcl > $(CLOCK_POWER)/negative.log 2>&1; then \
	  tail -5 $(CLOCK_POWER)/negative.log; echo "clock_power passed rates without a gate"; exit 1; fi
	@grep "^FAIL: clock gate u_parser.u_beat1_gate.u_icg has no enable rate" $(CLOCK_POWER)/negative.log

PROJECT_CHECKS += four_state_sim:fourstate capture_hold:check-capture scan_shift:netsim-slice-scan
PROJECT_CHECKS += scan_shift_negative:netsim-scan-negative scan_shift_top:netsim-top-scan mbist_netlist:netsim-top-mbist
PROJECT_CHECKS += views:check-views views_negative:check-views-negative
PROJECT_CHECKS += views_ocv_gap:views-ocv-gap views_ocv_gap_negative:views-ocv-gap-negative

clean-slice:
	rm -rf $(SLICE)/*

clean-top:
	rm -rf $(TOP)/*

FORCE:
