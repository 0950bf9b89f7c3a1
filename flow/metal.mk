# Metal revision 2 (release 1.5), made on release 1.4's routed levels with their spare cells

# The change's sources: the patches of eco/1.5 (the RTL and the BSDL) applied to copies of the files that they
# name, which stand in for them
REV2_PATCH := eco/1.5/rtl.patch eco/1.5/handoff.patch
REV2_RTL := build/rev2_sources
REV2_CHANGED := $(shell sed -n 's|^+++ b/||p' $(REV2_PATCH))
REV2_PATCHED := $(addprefix $(REV2_RTL)/,$(REV2_CHANGED))
rev2_sources = $(foreach file,$(1),$(if $(filter $(file),$(REV2_CHANGED)),$(REV2_RTL)/$(file),$(file)))

.PHONY: rev2-sources
rev2-sources: $(REV2_PATCHED)
$(REV2_PATCHED) &: $(REV2_PATCH) $(REV2_CHANGED)
	rm -rf $(REV2_RTL)
	mkdir -p $(REV2_RTL)
	cp --parents $(REV2_CHANGED) $(REV2_RTL)/
	cat $(REV2_PATCH) | patch -s -d $(REV2_RTL) -p1

METAL_THREADS := 3
METAL_OPENROAD := openroad -no_init -exit -threads $(METAL_THREADS)

# Sign-off's parasitics of each released level
SLICE_SIGNOFF_SPEF ?= build/signoff/sre_slice/parasitics
TOP_SIGNOFF_SPEF ?= build/signoff/sre_top/parasitics

.PHONY: slice-rev2-synth slice-rev2-cones slice-rev2-eco slice-rev2-gds slice-rev2-abstract slice-rev2-layers
.PHONY: slice-rev2-check slice-rev2-check-negative slice-rev2
.PHONY: top-rev2-synth top-rev2-cones top-rev2-eco top-rev2-gds top-rev2-layers top-rev2-check top-rev2

# Slice settings, as the base slice's
$(SLICE_REV2)/%: export DESIGN := sre_slice
$(SLICE_REV2)/%: NUM_THREADS := $(METAL_THREADS)
$(SLICE_REV2)/%: export LEVEL := slice
$(SLICE_REV2)/%: export SOURCES := $(call rev2_sources,$(SLICE_SOURCES))
$(SLICE_REV2)/%: export BLACKBOXES :=
$(SLICE_REV2)/%: export UNSCANNED_MODULES := sre_reset_sync
$(SLICE_REV2)/%: export SDC := $(abspath $(SLICE_SDC))
$(SLICE_REV2)/%: export MIN_ROUTING_LAYER := M1
$(SLICE_REV2)/%: export MAX_ROUTING_LAYER := M6
$(SLICE_REV2)/%: export BLOCK_LEFS :=
$(SLICE_REV2)/%: export BLOCK_LIBS :=
$(SLICE_REV2)/%: export BLOCK_GDS :=
$(SLICE_REV2)/%: export RELEASED := $(CURDIR)/$(SLICE)
$(SLICE_REV2)/%: export RELEASED_SPEF := $(CURDIR)/$(SLICE_SIGNOFF_SPEF)
$(SLICE_REV2)/%: export ECO_EDITS := $(CURDIR)/eco/1.5/sre_slice.tcl
$(SLICE_REV2)/%: export UNCOMPARED := scan_out*
$(SLICE_REV2)/%: export METAL_LAYERS := M2-M4
$(SLICE_REV2)/%: export ECO_ENDPOINTS := sid_punt\[2\]$$_SDFF_PN0_/D
$(SLICE_REV2)/%: CHANGED_REGISTERS := eco/1.5/sre_slice_cones.txt

# Top settings: the slices are the revision's views in all eight instances.
$(TOP_REV2)/%: export DESIGN := sre_top
$(TOP_REV2)/%: NUM_THREADS := $(METAL_THREADS)
$(TOP_REV2)/%: export LEVEL := top
$(TOP_REV2)/%: export SOURCES := $(call rev2_sources,$(TOP_SOURCES))
$(TOP_REV2)/%: export BLACKBOXES := sre_slice
$(TOP_REV2)/%: export UNSCANNED_MODULES := sre_reset_sync sre_tap
$(TOP_REV2)/%: export SDC := $(abspath $(TOP_SDC))
$(TOP_REV2)/%: export MIN_ROUTING_LAYER := M1
$(TOP_REV2)/%: export MAX_ROUTING_LAYER := M7
$(TOP_REV2)/%: export BLOCK_LEFS := $(CURDIR)/$(SLICE_REV2)/sre_slice.lef
$(TOP_REV2)/%: export BLOCK_LIBS := $(CURDIR)/$(SLICE_REV2)/sre_slice_ss.lib $(CURDIR)/$(SLICE_REV2)/sre_slice_ff.lib
$(TOP_REV2)/%: export BLOCK_GDS := $(CURDIR)/$(SLICE_REV2)/final.gds
$(TOP_REV2)/%: export RELEASED := $(CURDIR)/$(TOP)
$(TOP_REV2)/%: export RELEASED_SPEF := $(CURDIR)/$(TOP_SIGNOFF_SPEF)
$(TOP_REV2)/%: export ECO_EDITS := $(CURDIR)/eco/1.5/sre_top.tcl
$(TOP_REV2)/%: export UNCOMPARED := scan_out* u_slice*.scan_in*
$(TOP_REV2)/%: export METAL_LAYERS := M2-M4
$(TOP_REV2)/%: export ECO_ENDPOINTS := u_tap.data_shift\[28\]$$_DFFE_PP_/D u_tap.data_shift\[29\]$$_DFFE_PP_/D
$(TOP_REV2)/%: CHANGED_REGISTERS := eco/1.5/sre_top_cones.txt

# The patched copies are made before either synthesis hashes its sources.
$(SLICE_REV2)/synth.inputs $(TOP_REV2)/synth.inputs: $(REV2_PATCHED)

# Register-by-register comparison with the released layout netlist
# The registers whose next state differs must be exactly those that the change names (CHANGED_REGISTERS), and an
# undecided proof fails.
define compare_cones
	@mkdir -p $(@D)
	@echo "$(DESIGN): $(1)"
	@DESIGN=$(DESIGN) CONES_CHANGED=$(2) CONES_RELEASED=$(3) CONES_REPORT=$(CURDIR)/$(@D)/$(1).txt \
	  $(YOSYS) -l $(@D)/$(1).yosys.log -c flow/metal_cones.tcl > $(@D)/$(1).log 2>&1 || \
	  { tail -5 $(@D)/$(1).log; echo "$(DESIGN): $(1) failed, see $(@D)/$(1).log"; exit 1; }
	@grep "^Cones:" $(@D)/$(1).txt
	@sed -n 's/^differs //p' $(@D)/$(1).txt > $(@D)/$(1).differ
	@diff $(4) $(@D)/$(1).differ > /dev/null || { echo "$(DESIGN): $(1): registers differ other than $(4):"; \
	  diff $(4) $(@D)/$(1).differ; exit 1; }
endef

# Cones of the change: the changed synthesis against the released layout
REV2_LEVELS := $(SLICE_REV2) $(TOP_REV2)
$(addsuffix /cones.inputs,$(REV2_LEVELS)): %/cones.inputs: %/synth.v FORCE
	$(call stamp,flow/metal_cones.tcl $(@D)/synth.v $(RELEASED)/final.v $(CHANGED_REGISTERS) $(BLOCK_LIBS),$(DESIGN) $(UNCOMPARED))
$(addsuffix /cones.txt,$(REV2_LEVELS)): %/cones.txt: %/cones.inputs
	$(call compare_cones,cones,$(@D)/synth.v,$(RELEASED)/final.v,$(CHANGED_REGISTERS))

# Connections on the spare cells
$(addsuffix /metal_eco.inputs,$(REV2_LEVELS)): %/metal_eco.inputs: %/cones.txt FORCE
	$(call stamp,flow/metal_eco.tcl flow/libraries.tcl $(ECO_EDITS) $(RELEASED)/final.odb \
	  $(RELEASED_SPEF)/SS.spef $(RELEASED_SPEF)/FF.spef $(SDC_FILES) $(BLOCK_LIBS),$(SETTINGS))
$(addsuffix /metal_eco.def,$(REV2_LEVELS)): %/metal_eco.def: %/metal_eco.inputs
	$(call run,metal_eco,$(METAL_OPENROAD) flow/metal_eco.tcl)
	@grep -E "^Metal ECO: (released|[0-9]+ nets)" $(@D)/metal_eco.log

# The changed nets routed with every other wire held, then the layout's outputs and its timing on its own
# extraction. A round that leaves DRC markers on changed nets routes again around them, three rounds at most.
$(addsuffix /metal_route.inputs,$(REV2_LEVELS)): %/metal_route.inputs: %/metal_eco.def FORCE
	$(call stamp,flow/metal_route.tcl flow/metal_finish.tcl flow/libraries.tcl $(@D)/metal_eco.def $(@D)/changed_nets.txt \
	  $(SDC_FILES) $(BLOCK_LEFS) $(BLOCK_LIBS),$(SETTINGS) $(METAL_LAYERS) $(ECO_ENDPOINTS))
$(addsuffix /final.odb,$(REV2_LEVELS)): %/final.odb: %/metal_route.inputs
	@rm -f $(@D)/metal_markers.txt
	@for round in 1 2 3; do \
	  echo "$(DESIGN): metal_route, round $$round"; \
	  $(METAL_OPENROAD) flow/metal_route.tcl > $(@D)/metal_route.log 2>&1 || { tail -30 $(@D)/metal_route.log; exit 1; }; \
	  cp $(@D)/metal_route.log $(@D)/metal_route_$$round.log; \
	  grep -E "^Metal route|Number of violations" $(@D)/metal_route.log | tail -3; \
	  echo "$(DESIGN): metal_finish, round $$round"; \
	  $(METAL_OPENROAD) flow/metal_finish.tcl > $(@D)/metal_finish.log 2>&1 || { tail -30 $(@D)/metal_finish.log; exit 1; }; \
	  cp $(@D)/metal_finish.log $(@D)/metal_finish_$$round.log; \
	  grep -E "^Metal finish" $(@D)/metal_finish.log; \
	  if grep -q "^Metal finish: 0 DRC markers" $(@D)/metal_finish.log; then exit 0; fi; \
	done; echo "$(DESIGN): DRC markers on changed nets after three rounds"; exit 1

# The layout netlist against the changed synthesis: every register must match.
$(SLICE_REV2)/cones_final.txt $(TOP_REV2)/cones_final.txt: %/cones_final.txt: %/final.v %/synth.v flow/metal_cones.tcl
	$(call compare_cones,cones_final,$*/synth.v,$*/final.v,/dev/null)

# The check must fail on a layout netlist with one gate of the changed cone inverted.
$(SLICE_REV2)/cones_negative.txt: $(SLICE_REV2)/final.v $(SLICE_REV2)/synth.v flow/metal_cones.tcl
	sed 's/^ OAI22x1_ASAP7_75t_R spare_sid_table_0_or_and_invert_0 / OA22x2_ASAP7_75t_R spare_sid_table_0_or_and_invert_0 /' \
	  $(SLICE_REV2)/final.v > $(SLICE_REV2)/final_inverted.v
	@! cmp -s $(SLICE_REV2)/final.v $(SLICE_REV2)/final_inverted.v || { echo "the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SLICE_REV2)/cones_damaged.txt > $@.log 2>&1; then \
	  cat $@.log; echo "the comparison passed an inverted gate"; exit 1; fi
	@grep "registers differ" $@.log && grep -x 'sid_punt\[2\].D' $(SLICE_REV2)/cones_damaged.differ
	@cp $(SLICE_REV2)/cones_damaged.differ $@
$(SLICE_REV2)/cones_damaged.txt: $(SLICE_REV2)/final_inverted.v
	$(call compare_cones,cones_damaged,$(SLICE_REV2)/synth.v,$(SLICE_REV2)/final_inverted.v,/dev/null)

# Layers of the revision's GDS against the release's. Base layers and pins must stay.
BASE_LAYERS := well fin P_SUB Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT BOUNDARY
$(addsuffix /layers.txt,$(REV2_LEVELS)): %/layers.txt: %/final.gds flow/metal_layers.py
	$(PYTHON_EXE) flow/metal_layers.py $(RELEASED)/final.gds $(@D)/final.gds $@ \
	  --names $(PLATFORM_DIR)/KLayout/asap7.lyp --keep $(BASE_LAYERS)

# Abstract and timing models of the revised slice, one session a corner
$(SLICE_REV2)/abstract.inputs: $(SLICE_REV2)/final.odb FORCE
	$(call stamp,flow/abstract.tcl flow/libraries.tcl $(SLICE_REV2)/final.odb $(SDC_FILES),$(SETTINGS))
$(SLICE_REV2)/sre_slice_ss.lib: $(SLICE_REV2)/abstract.inputs
	$(call run,abstract_ss,CORNERS=ss $(METAL_OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_ss.log
$(SLICE_REV2)/sre_slice.lef: $(SLICE_REV2)/sre_slice_ss.lib
	@test -f $@
$(SLICE_REV2)/sre_slice_ff.lib: $(SLICE_REV2)/abstract.inputs
	$(call run,abstract_ff,CORNERS=ff $(METAL_OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_ff.log
$(SLICE_REV2)/sre_slice_tt.lib: $(SLICE_REV2)/abstract.inputs
	$(call run,abstract_tt,CORNERS=tt $(METAL_OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_tt.log
$(foreach corner,ss tt ff,$(SLICE_REV2)/sre_slice_$(corner)_min.lib): $(SLICE_REV2)/sre_slice_%_min.lib: $(SLICE_REV2)/sre_slice_%.lib
	@test -f $@

slice-rev2-synth: $(SLICE_REV2)/synth.v
slice-rev2-cones: $(SLICE_REV2)/cones.txt
slice-rev2-eco: $(SLICE_REV2)/final.odb
slice-rev2-gds: $(SLICE_REV2)/final.gds
slice-rev2-layers: $(SLICE_REV2)/layers.txt
slice-rev2-check: $(SLICE_REV2)/cones_final.txt
slice-rev2-check-negative: $(SLICE_REV2)/cones_negative.txt
slice-rev2-abstract: $(SLICE_REV2)/sre_slice.lef $(foreach corner,ss tt ff,$(SLICE_REV2)/sre_slice_$(corner).lib $(SLICE_REV2)/sre_slice_$(corner)_min.lib)
slice-rev2: slice-rev2-gds slice-rev2-layers slice-rev2-check slice-rev2-abstract

top-rev2-synth: $(TOP_REV2)/synth.v
top-rev2-cones: $(TOP_REV2)/cones.txt
top-rev2-eco: $(TOP_REV2)/final.odb
top-rev2-gds: $(TOP_REV2)/final.gds
top-rev2-layers: $(TOP_REV2)/layers.txt
top-rev2-check: $(TOP_REV2)/cones_final.txt
top-rev2: top-rev2-gds top-rev2-layers top-rev2-check

# Both levels' cone comparisons of the layout netlists and their layer comparisons, as project checks of make signoff
.PHONY: rev2-check rev2-layers
rev2-check: slice-rev2-check top-rev2-check
rev2-layers: slice-rev2-layers top-rev2-layers

# Pictures of the spare cells that the change uses, for the run records
$(addsuffix /used_spares.png,$(REV2_LEVELS)): %/used_spares.png: %/final.odb flow/metal_image.tcl
	$(METAL_OPENROAD) -gui flow/metal_image.tcl > $(@D)/metal_image.log 2>&1 || { tail -5 $(@D)/metal_image.log; exit 1; }
	@grep "^Image:" $(@D)/metal_image.log
.PHONY: rev2-pictures
rev2-pictures: $(SLICE_REV2)/used_spares.png $(TOP_REV2)/used_spares.png
	@mkdir -p runs/pictures
	convert $(SLICE_REV2)/used_spares.png -resize 800x800 runs/pictures/sre_slice_rev2_spares.png
	convert $(TOP_REV2)/used_spares.png -resize 1000x1000 runs/pictures/sre_top_rev2_spares.png
