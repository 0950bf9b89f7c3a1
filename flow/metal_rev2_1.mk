# Metal revision 2.1 (release 1.5.1), made on metal revision 2's routed slice with its spare cells
#
# The slice's result word and ring frame are cleared at reset entry. The top's netlist is unchanged, so its layout
# is revision 2's with the revised slice's views and layout merged in. The IDCODE stays revision 2's.

# Sources: revision 2's patches, then eco/1.5.1's, applied to copies of the files that they name
REV2_1_PATCH := eco/1.5.1/rtl.patch
REV2_1_RTL := build/rev2_1_sources
REV2_1_CHANGED := $(sort $(REV2_CHANGED) $(shell sed -n 's|^+++ b/||p' $(REV2_1_PATCH)))
REV2_1_PATCHED := $(addprefix $(REV2_1_RTL)/,$(REV2_1_CHANGED))
rev2_1_sources = $(foreach file,$(1),$(if $(filter $(file),$(REV2_1_CHANGED)),$(REV2_1_RTL)/$(file),$(file)))

.PHONY: rev2_1-sources
rev2_1-sources: $(REV2_1_PATCHED)
$(REV2_1_PATCHED) &: $(REV2_PATCH) $(REV2_1_PATCH) $(REV2_1_CHANGED)
	rm -rf $(REV2_1_RTL)
	mkdir -p $(REV2_1_RTL)
	cp --parents $(REV2_1_CHANGED) $(REV2_1_RTL)/
	cat $(REV2_PATCH) | patch -s -d $(REV2_1_RTL) -p1
	patch -s -d $(REV2_1_RTL) -p1 < $(REV2_1_PATCH)

.PHONY: slice-rev2_1-synth slice-rev2_1-cones slice-rev2_1-eco slice-rev2_1-gds slice-rev2_1-abstract
.PHONY: slice-rev2_1-layers slice-rev2_1-check slice-rev2_1-check-negative slice-rev2_1
.PHONY: top-rev2_1-synth top-rev2_1-cones top-rev2_1-gds top-rev2_1-layers top-rev2_1-check top-rev2_1

# Revision 2's slice has no sign-off run of its own in this flow, so the change starts from the extraction of
# its metal finish, one file for both corners as the kit has one set of rules.
$(SLICE_REV2)/corners/SS.spef $(SLICE_REV2)/corners/FF.spef: $(SLICE_REV2)/final.odb
	@mkdir -p $(@D)
	cp $(SLICE_REV2)/final.spef $@

# Slice settings, as revision 2's
$(SLICE_REV2_1)/%: export DESIGN := sre_slice
$(SLICE_REV2_1)/%: NUM_THREADS := $(METAL_THREADS)
$(SLICE_REV2_1)/%: export LEVEL := slice
$(SLICE_REV2_1)/%: export SOURCES := $(call rev2_1_sources,$(SLICE_SOURCES))
$(SLICE_REV2_1)/%: export BLACKBOXES :=
$(SLICE_REV2_1)/%: export UNSCANNED_MODULES := sre_reset_sync
$(SLICE_REV2_1)/%: export SDC := $(abspath $(SLICE_SDC))
$(SLICE_REV2_1)/%: export MIN_ROUTING_LAYER := M1
$(SLICE_REV2_1)/%: export MAX_ROUTING_LAYER := M6
$(SLICE_REV2_1)/%: export BLOCK_LEFS :=
$(SLICE_REV2_1)/%: export BLOCK_LIBS :=
$(SLICE_REV2_1)/%: export BLOCK_GDS :=
$(SLICE_REV2_1)/%: export RELEASED := $(CURDIR)/$(SLICE_REV2)
$(SLICE_REV2_1)/%: export RELEASED_SPEF := $(CURDIR)/$(SLICE_REV2)/corners
$(SLICE_REV2_1)/%: export ECO_EDITS := $(CURDIR)/eco/1.5.1/sre_slice.tcl
$(SLICE_REV2_1)/%: export UNCOMPARED := scan_out*
$(SLICE_REV2_1)/%: export METAL_LAYERS := M2-M4
$(SLICE_REV2_1)/%: export ECO_ENDPOINTS := res_data\[63\]$$_SDFF_PN0_/D res_tag\[15\]$$_SDFF_PN0_/D ring_out_data\[63\]$$_DFF_P_/D
$(SLICE_REV2_1)/%: CHANGED_REGISTERS := eco/1.5.1/sre_slice_cones.txt
$(SLICE_REV2_1)/metal_eco.inputs: $(SLICE_REV2)/corners/SS.spef $(SLICE_REV2)/corners/FF.spef

# Top settings: revision 2's netlist with the revised slice in all eight instances
$(TOP_REV2_1)/%: export DESIGN := sre_top
$(TOP_REV2_1)/%: NUM_THREADS := $(METAL_THREADS)
$(TOP_REV2_1)/%: export LEVEL := top
$(TOP_REV2_1)/%: export SOURCES := $(call rev2_1_sources,$(TOP_SOURCES))
$(TOP_REV2_1)/%: export BLACKBOXES := sre_slice
$(TOP_REV2_1)/%: export UNSCANNED_MODULES := sre_reset_sync sre_tap
$(TOP_REV2_1)/%: export SDC := $(abspath $(TOP_SDC))
$(TOP_REV2_1)/%: export MIN_ROUTING_LAYER := M1
$(TOP_REV2_1)/%: export MAX_ROUTING_LAYER := M7
$(TOP_REV2_1)/%: export BLOCK_LEFS := $(CURDIR)/$(SLICE_REV2_1)/sre_slice.lef
$(TOP_REV2_1)/%: export BLOCK_LIBS := $(CURDIR)/$(SLICE_REV2_1)/sre_slice_ss.lib $(CURDIR)/$(SLICE_REV2_1)/sre_slice_ff.lib
$(TOP_REV2_1)/%: export BLOCK_GDS := $(CURDIR)/$(SLICE_REV2_1)/final.gds
$(TOP_REV2_1)/%: export RELEASED := $(CURDIR)/$(TOP_REV2)
$(TOP_REV2_1)/%: export UNCOMPARED := scan_out* u_slice*.scan_in*
$(TOP_REV2_1)/%: CHANGED_REGISTERS := /dev/null
$(TOP_REV2_1)/gds.inputs: $(SLICE_REV2_1)/final.gds

# The patched copies are made before either synthesis hashes its sources.
$(SLICE_REV2_1)/synth.inputs $(TOP_REV2_1)/synth.inputs: $(REV2_1_PATCHED)

# Cones, connections, route and finish of the slice, as revision 2's (flow/metal.mk)
$(SLICE_REV2_1)/cones.inputs: $(SLICE_REV2_1)/synth.v FORCE
	$(call stamp,flow/metal_cones.tcl $(@D)/synth.v $(RELEASED)/final.v $(CHANGED_REGISTERS),$(DESIGN) $(UNCOMPARED))
$(SLICE_REV2_1)/cones.txt: $(SLICE_REV2_1)/cones.inputs
	$(call compare_cones,cones,$(@D)/synth.v,$(RELEASED)/final.v,$(CHANGED_REGISTERS))
$(SLICE_REV2_1)/metal_eco.inputs: $(SLICE_REV2_1)/cones.txt FORCE
	$(call stamp,flow/metal_eco.tcl flow/libraries.tcl $(ECO_EDITS) $(RELEASED)/final.odb \
	  $(RELEASED_SPEF)/SS.spef $(RELEASED_SPEF)/FF.spef $(SDC_FILES),$(SETTINGS))
$(SLICE_REV2_1)/metal_eco.def: $(SLICE_REV2_1)/metal_eco.inputs
	$(call run,metal_eco,$(METAL_OPENROAD) flow/metal_eco.tcl)
	@grep -E "^Metal ECO: (released|[0-9]+ nets)" $(@D)/metal_eco.log
$(SLICE_REV2_1)/metal_route.inputs: $(SLICE_REV2_1)/metal_eco.def FORCE
	$(call stamp,flow/metal_route.tcl flow/metal_finish.tcl flow/libraries.tcl $(@D)/metal_eco.def $(@D)/changed_nets.txt \
	  $(SDC_FILES),$(SETTINGS) $(METAL_LAYERS) $(ECO_ENDPOINTS))
$(SLICE_REV2_1)/final.odb: $(SLICE_REV2_1)/metal_route.inputs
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

# Every register of the top's synthesis must match revision 2's layout netlist, so the top takes no edit.
$(TOP_REV2_1)/cones.inputs: $(TOP_REV2_1)/synth.v FORCE
	$(call stamp,flow/metal_cones.tcl $(@D)/synth.v $(RELEASED)/final.v $(BLOCK_LIBS),$(DESIGN) $(UNCOMPARED))
$(TOP_REV2_1)/cones.txt: $(TOP_REV2_1)/cones.inputs
	$(call compare_cones,cones,$(@D)/synth.v,$(RELEASED)/final.v,/dev/null)

# The top's database, DEF and netlist are revision 2's files, and its GDS merges the revised slice's.
$(TOP_REV2_1)/final.odb: $(TOP_REV2)/final.odb $(TOP_REV2_1)/cones.txt
	cp $< $@
$(TOP_REV2_1)/final.def: $(TOP_REV2)/final.def $(TOP_REV2_1)/final.odb
	cp $< $@
$(TOP_REV2_1)/final.v: $(TOP_REV2)/final.v $(TOP_REV2_1)/final.odb
	cp $< $@

# The layout netlists against the changed synthesis: every register must match.
$(SLICE_REV2_1)/cones_final.txt $(TOP_REV2_1)/cones_final.txt: %/cones_final.txt: %/final.v %/synth.v flow/metal_cones.tcl
	$(call compare_cones,cones_final,$*/synth.v,$*/final.v,/dev/null)

# The check must fail on a layout netlist whose result word is no longer cleared at reset entry: the result's
# buffer tree is put back on its ungated root.
$(SLICE_REV2_1)/cones_negative.txt: $(SLICE_REV2_1)/final.v $(SLICE_REV2_1)/synth.v flow/metal_cones.tcl eco/1.5.1/sre_slice_negative.sed
	sed -f eco/1.5.1/sre_slice_negative.sed $(SLICE_REV2_1)/final.v > $(SLICE_REV2_1)/final_reverted.v
	@! cmp -s $(SLICE_REV2_1)/final.v $(SLICE_REV2_1)/final_reverted.v || { echo "the copy was not changed"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(SLICE_REV2_1)/cones_damaged.txt > $@.log 2>&1; then \
	  cat $@.log; echo "the comparison passed a reverted load"; exit 1; fi
	@grep "registers differ" $@.log && grep -E '^res_(data|tag)\[[0-9]+\]\.D$$' $(SLICE_REV2_1)/cones_damaged.differ
	@cp $(SLICE_REV2_1)/cones_damaged.differ $@
$(SLICE_REV2_1)/cones_damaged.txt: $(SLICE_REV2_1)/final_reverted.v
	$(call compare_cones,cones_damaged,$(SLICE_REV2_1)/synth.v,$(SLICE_REV2_1)/final_reverted.v,/dev/null)

# Layers against revision 2's. The slice keeps its base layers and those above M4; the top keeps every layer.
$(SLICE_REV2_1)/layers.txt: $(SLICE_REV2_1)/final.gds flow/metal_layers.py
	$(PYTHON_EXE) flow/metal_layers.py $(SLICE_REV2)/final.gds $(@D)/final.gds $@ \
	  --names $(PLATFORM_DIR)/KLayout/asap7.lyp --keep $(BASE_LAYERS)

# Abstract and timing models of the revised slice, one session a corner
$(SLICE_REV2_1)/abstract.inputs: $(SLICE_REV2_1)/final.odb FORCE
	$(call stamp,flow/abstract.tcl flow/libraries.tcl $(SLICE_REV2_1)/final.odb $(SDC_FILES),$(SETTINGS))
$(SLICE_REV2_1)/sre_slice_ss.lib: $(SLICE_REV2_1)/abstract.inputs
	$(call run,abstract_ss,CORNERS=ss $(METAL_OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_ss.log
$(SLICE_REV2_1)/sre_slice.lef: $(SLICE_REV2_1)/sre_slice_ss.lib
	@test -f $@
$(SLICE_REV2_1)/sre_slice_ff.lib: $(SLICE_REV2_1)/abstract.inputs
	$(call run,abstract_ff,CORNERS=ff $(METAL_OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_ff.log
$(SLICE_REV2_1)/sre_slice_tt.lib: $(SLICE_REV2_1)/abstract.inputs
	$(call run,abstract_tt,CORNERS=tt $(METAL_OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(@D)/abstract_tt.log
$(foreach corner,ss tt ff,$(SLICE_REV2_1)/sre_slice_$(corner)_min.lib): $(SLICE_REV2_1)/sre_slice_%_min.lib: $(SLICE_REV2_1)/sre_slice_%.lib
	@test -f $@

slice-rev2_1-synth: $(SLICE_REV2_1)/synth.v
slice-rev2_1-cones: $(SLICE_REV2_1)/cones.txt
slice-rev2_1-eco: $(SLICE_REV2_1)/final.odb
slice-rev2_1-gds: $(SLICE_REV2_1)/final.gds
slice-rev2_1-layers: $(SLICE_REV2_1)/layers.txt
slice-rev2_1-check: $(SLICE_REV2_1)/cones_final.txt
slice-rev2_1-check-negative: $(SLICE_REV2_1)/cones_negative.txt
slice-rev2_1-abstract: $(SLICE_REV2_1)/sre_slice.lef $(foreach corner,ss tt ff,$(SLICE_REV2_1)/sre_slice_$(corner).lib $(SLICE_REV2_1)/sre_slice_$(corner)_min.lib)
slice-rev2_1: slice-rev2_1-gds slice-rev2_1-layers slice-rev2_1-check slice-rev2_1-abstract

top-rev2_1-synth: $(TOP_REV2_1)/synth.v
top-rev2_1-cones: $(TOP_REV2_1)/cones.txt
top-rev2_1-gds: $(TOP_REV2_1)/final.gds
top-rev2_1-check: $(TOP_REV2_1)/cones_final.txt
top-rev2_1: top-rev2_1-gds top-rev2_1-check

# Cone comparisons of both layout netlists and the slice's layers, as project checks of make signoff
.PHONY: rev2_1-check
rev2_1-check: slice-rev2_1-check top-rev2_1-check

# Picture of the spare cells that the change uses, for the run records
$(SLICE_REV2_1)/used_spares.png: $(SLICE_REV2_1)/final.odb flow/metal_image.tcl
	$(METAL_OPENROAD) -gui flow/metal_image.tcl > $(@D)/metal_image.log 2>&1 || { tail -5 $(@D)/metal_image.log; exit 1; }
	@grep "^Image:" $(@D)/metal_image.log
.PHONY: rev2_1-pictures
rev2_1-pictures: $(SLICE_REV2_1)/used_spares.png
	@mkdir -p runs/pictures
	convert $(SLICE_REV2_1)/used_spares.png -resize 800x800 runs/pictures/sre_slice_rev2_1_spares.png
