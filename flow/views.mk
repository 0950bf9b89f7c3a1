# Hand-off views of the slice and the top for chip integration

# Routed levels, and where their views go
VIEWS_SLICE ?= $(SLICE)
VIEWS_TOP ?= $(TOP)
VIEWS_OUT ?= build/handoff
VIEWS_WORK ?= build/views

VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift mbist
VIEWS_LEVELS := sre_slice sre_top
VIEWS_OPENROAD := openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA := sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow NUM_THREADS=$(VIEWS_THREADS) BLOCK_LEFS=

VIEWS_FILES := $(foreach level,$(VIEWS_LEVELS),$(addprefix $(VIEWS_OUT)/$(level),.gds .lef .v _ss.spef _ff.spef \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))) \
  $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(level)_$(corner)_min.lib))

.PHONY: views check-views check-views-negative views-ocv-gap views-ocv-gap-negative

views: $(VIEWS_OUT)/MANIFEST.txt

# A step with its log and run time
define views_run
	@mkdir -p $(VIEWS_WORK) $(@D)
	@echo "views: $(1)"
	@start=$$(date +%s); \
	$(2) > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(VIEWS_WORK)/times.txt
endef

# The commit that hand-off files are built from, and the number of tracked files changed since
define views_commit
	@mkdir -p $(VIEWS_WORK)/commits
	@for file in $(notdir $(1)); do \
	  echo "$$(git rev-parse HEAD) $$(git status --porcelain --untracked-files=no | wc -l)" > $(VIEWS_WORK)/commits/$$file; \
	done
endef

define views_copy
	@mkdir -p $(@D)
	cp $< $@
	$(call views_commit,$@)
endef

# Slice views of a layout outside the flow's build folder, one corner a session as in slice-abstract
ifeq ($(filter $(abspath $(VIEWS_SLICE)),$(abspath $(SLICE) $(SLICE_REV2) $(SLICE_REV2_1))),)
$(VIEWS_SLICE)/sre_slice_%.lib: $(VIEWS_SLICE)/final.odb flow/abstract.tcl flow/libraries.tcl $(SDC_FILES)
	$(call views_run,abstract_sre_slice_$*,$(VIEWS_ENV) BLOCK_LIBS= CORNERS=$* DESIGN=sre_slice \
	  OUT_DIR=$(abspath $(VIEWS_SLICE)) SDC=$(abspath $(SLICE_SDC)) $(VIEWS_OPENROAD) flow/abstract.tcl)
	@grep "^Min library" $(VIEWS_WORK)/abstract_sre_slice_$*.log
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLICE)/sre_slice_$(corner)_min.lib): $(VIEWS_SLICE)/sre_slice_%_min.lib: \
  $(VIEWS_SLICE)/sre_slice_%.lib
	@test -f $@
$(VIEWS_SLICE)/sre_slice.lef: $(VIEWS_SLICE)/sre_slice_ss.lib
	@test -f $@
endif

# Layout, netlist and the slice's own views
$(VIEWS_OUT)/sre_slice.gds: $(VIEWS_SLICE)/final.gds
	$(views_copy)
$(VIEWS_OUT)/sre_top.gds: $(VIEWS_TOP)/final.gds
	$(views_copy)
$(VIEWS_OUT)/sre_slice.v: $(VIEWS_SLICE)/final.v
	$(views_copy)
$(VIEWS_OUT)/sre_top.v: $(VIEWS_TOP)/final.v
	$(views_copy)
$(VIEWS_OUT)/sre_slice.lef: $(VIEWS_SLICE)/sre_slice.lef
	$(views_copy)
$(VIEWS_OUT)/sre_slice_%.lib: $(VIEWS_SLICE)/sre_slice_%.lib
	$(views_copy)

# Parasitics of each final layout
# The kit has one set of extraction rules, so the slow and fast files are one extraction.
$(VIEWS_OUT)/sre_slice_ss.spef: $(VIEWS_SLICE)/final.odb flow/views_extract.tcl
	$(call views_run,extract_sre_slice,$(VIEWS_ENV) VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $@) \
	  $(VIEWS_OPENROAD) flow/views_extract.tcl)
	$(call views_commit,$@)
$(VIEWS_OUT)/sre_top_ss.spef: $(VIEWS_TOP)/final.odb flow/views_extract.tcl
	$(call views_run,extract_sre_top,$(VIEWS_ENV) VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $@) \
	  $(VIEWS_OPENROAD) flow/views_extract.tcl)
	$(call views_commit,$@)
$(VIEWS_OUT)/%_ff.spef: $(VIEWS_OUT)/%_ss.spef
	$(views_copy)

# Top abstract and timing models, one corner a session with the slice's pair of models of that corner
# Each corner has a second model for min analysis, with the earliest clock-to-output arrivals.
$(VIEWS_OUT)/sre_top_%.lib: $(VIEWS_TOP)/final.odb $(VIEWS_OUT)/sre_top_ss.spef $(VIEWS_SLICE)/sre_slice_%.lib \
  $(VIEWS_SLICE)/sre_slice_%_min.lib flow/top_abstract.tcl flow/libraries.tcl $(SDC_FILES)
	$(call views_run,abstract_sre_top_$*,$(VIEWS_ENV) CORNERS=$* BLOCK_LIBS=$(abspath $(VIEWS_SLICE))/sre_slice_$*.lib \
	  VIEWS_SLICE_MIN_LIB=$(abspath $(VIEWS_SLICE))/sre_slice_$*_min.lib \
	  SDC=$(abspath $(TOP_SDC)) VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $(VIEWS_OUT))/sre_top_ss.spef \
	  VIEWS_LIB=$(abspath $@) VIEWS_MIN_LIB=$(abspath $(VIEWS_OUT))/sre_top_$*_min.lib \
	  VIEWS_LEF=$(if $(filter ss,$*),$(abspath $(VIEWS_OUT))/sre_top.lef) \
	  $(VIEWS_OPENROAD) flow/top_abstract.tcl)
	@grep "^Min library" $(VIEWS_WORK)/abstract_sre_top_$*.log
	$(call views_commit,$@ sre_top_$*_min.lib $(if $(filter ss,$*),sre_top.lef))
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/sre_top_$(corner)_min.lib): $(VIEWS_OUT)/sre_top_%_min.lib: \
  $(VIEWS_OUT)/sre_top_%.lib
	@test -f $@
$(VIEWS_OUT)/sre_top.lef: $(VIEWS_OUT)/sre_top_ss.lib
	@test -f $@

# Constraints of each mode, written from the final layout at the slow and fast corners
$(VIEWS_OUT)/sre_slice_%.sdc: $(VIEWS_SLICE)/final.odb $(VIEWS_OUT)/sre_slice_ss.spef flow/views_sdc.tcl \
  flow/libraries.tcl constraints/sre_slice.sdc constraints/sre_slice_%.sdc
	$(call views_run,sdc_sre_slice_$*,$(VIEWS_ENV) CORNERS="ss ff" BLOCK_LIBS= SDC=$(abspath constraints/sre_slice_$*.sdc) \
	  VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $(VIEWS_OUT))/sre_slice_ss.spef VIEWS_SDC=$(abspath $@) \
	  $(VIEWS_OPENROAD) flow/views_sdc.tcl)
	$(call views_commit,$@)
$(VIEWS_OUT)/sre_top_%.sdc: $(VIEWS_TOP)/final.odb $(VIEWS_OUT)/sre_top_ss.spef $(VIEWS_SLICE)/sre_slice_ss.lib \
  $(VIEWS_SLICE)/sre_slice_ff.lib flow/views_sdc.tcl flow/libraries.tcl constraints/sre_top.sdc constraints/sre_top_%.sdc
	$(call views_run,sdc_sre_top_$*,$(VIEWS_ENV) CORNERS="ss ff" \
	  BLOCK_LIBS="$(abspath $(VIEWS_SLICE))/sre_slice_ss.lib $(abspath $(VIEWS_SLICE))/sre_slice_ff.lib" \
	  SDC=$(abspath constraints/sre_top_$*.sdc) VIEWS_DB=$(abspath $<) VIEWS_SPEF=$(abspath $(VIEWS_OUT))/sre_top_ss.spef \
	  VIEWS_SDC=$(abspath $@) $(VIEWS_OPENROAD) flow/views_sdc.tcl)
	$(call views_commit,$@)

# Manifest: every file with its level, view, mode, corner, the script that wrote it, the commit it was built from
# and its checksum
$(VIEWS_OUT)/MANIFEST.txt: $(VIEWS_FILES)
	@{ echo "# Hand-off views of sre_slice and sre_top, listed by flow/views.mk"; \
	  echo "# Routed slice from $(abspath $(VIEWS_SLICE)), routed top from $(abspath $(VIEWS_TOP))."; \
	  echo "# The slow and fast SPEF of a level are one extraction, since the kit has one set of rules."; \
	  echo "# Times are in ps and capacitances in fF, as in the kit's Liberty."; \
	  echo "# A corner's timing_model_min file is read with its timing_model for min analysis (read_liberty -min)."; \
	  echo "# file level view mode corner written_by commit tree sha256"; \
	  for file in $(notdir $(VIEWS_FILES)); do \
	    level=sre_top; [[ $$file == sre_slice* ]] && level=sre_slice; \
	    case $$file in \
	      *.gds) view=layout; script=Makefile:final.gds ;; \
	      *.v) view=netlist; script=flow/finish.tcl ;; \
	      *.spef) view=parasitics; script=flow/views_extract.tcl ;; \
	      *.sdc) view=constraints; script=flow/views_sdc.tcl ;; \
	      *.lef) view=abstract; script=flow/top_abstract.tcl ;; \
	      *_min.lib) view=timing_model_min; script=flow/top_abstract.tcl ;; \
	      *.lib) view=timing_model; script=flow/top_abstract.tcl ;; esac; \
	    [[ $$file == sre_slice.lef || $$file == sre_slice_*.lib ]] && script=flow/abstract.tcl; \
	    mode=all; corner=all; \
	    case $$file in \
	      *_ss.* | *_ss_min.*) corner=ss ;; *_tt.* | *_tt_min.*) corner=tt ;; *_ff.* | *_ff_min.*) corner=ff ;; \
	      *_func.sdc) mode=func ;; *_shift.sdc) mode=shift ;; *_mbist.sdc) mode=mbist ;; esac; \
	    [ -f $(VIEWS_WORK)/commits/$$file ] || { echo "views: no commit recorded for $$file" >&2; exit 1; }; \
	    read commit changed < $(VIEWS_WORK)/commits/$$file; \
	    tree=clean; [ "$$changed" -gt 0 ] && tree=dirty; \
	    echo "$$file $$level $$view $$mode $$corner $$script $$commit $$tree $$(sha256sum $(VIEWS_OUT)/$$file | cut -c1-16)"; \
	  done; } > $@
	@cat $@

# Check of the top's timing models against the routed top: the top's netlist with the slice's pair of models and
# the hand-off SPEF on one side, and one instance of the model on the other, read as a max and min pair and timed
# alike in sta at each corner. flow/views_compare.tcl gives the tolerance and its reason.
# Both sides are timed without derates or uncertainty, so the check shows that the models match the routed top
# without OCV, not the top as signed. views-ocv-gap measures the difference.
VIEWS_CHECK := $(VIEWS_WORK)/check
VIEWS_CHECK_LIB ?= $(VIEWS_OUT)/sre_top_CORNER.lib
VIEWS_CHECK_MIN_LIB ?= $(VIEWS_OUT)/sre_top_CORNER_min.lib
VIEWS_STA_ENV := PLATFORM_DIR=$(PLATFORM_DIR)

$(VIEWS_CHECK)/routed_%.txt: $(VIEWS_TOP)/final.v $(VIEWS_OUT)/sre_top_ss.spef $(VIEWS_SLICE)/sre_slice_%.lib \
  $(VIEWS_SLICE)/sre_slice_%_min.lib flow/views_check.tcl
	$(call views_run,check_routed_$*,$(VIEWS_STA_ENV) VIEWS_SIDE=routed VIEWS_CORNER=$* \
	  VIEWS_SLICE_LIB=$(VIEWS_SLICE)/sre_slice_$*.lib VIEWS_SLICE_MIN_LIB=$(VIEWS_SLICE)/sre_slice_$*_min.lib \
	  VIEWS_NETLIST=$(VIEWS_TOP)/final.v \
	  VIEWS_SPEF=$(VIEWS_OUT)/sre_top_ss.spef VIEWS_RESULT=$@ $(VIEWS_STA) flow/views_check.tcl)

# One corner: the model's side, then the table. Arguments: corner, Liberty, min Liberty, name of the run.
define views_check_corner
	$(VIEWS_STA_ENV) VIEWS_SIDE=model VIEWS_CORNER=$(1) VIEWS_LIB=$(2) VIEWS_MIN_LIB=$(3) \
	  VIEWS_RESULT=$(VIEWS_CHECK)/$(4).txt $(VIEWS_STA) flow/views_check.tcl > $(VIEWS_CHECK)/$(4).log 2>&1 && \
	tclsh flow/views_compare.tcl $(VIEWS_CHECK)/routed_$(1).txt $(VIEWS_CHECK)/$(4).txt $(1) >> $(VIEWS_CHECK)/$(4).log 2>&1
endef

check-views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/routed_$(corner).txt $(VIEWS_OUT)/sre_top_$(corner).lib \
  $(VIEWS_OUT)/sre_top_$(corner)_min.lib)
	@failed=0; \
	for corner in $(VIEWS_CORNERS); do \
	  lib=$(subst CORNER,$${corner},$(VIEWS_CHECK_LIB)); \
	  min_lib=$(subst CORNER,$${corner},$(VIEWS_CHECK_MIN_LIB)); \
	  $(call views_check_corner,$$corner,$$lib,$$min_lib,model_$$corner) || failed=1; \
	  grep -vE "^(Warning|$$)" $(VIEWS_CHECK)/model_$$corner.log; \
	done; \
	exit $$failed

# The check must fail at the damaged pin on copies of the slow min library whose hdr3_data[7] hold is 20 ps low
# or whose res5_valid clock-to-output is 20 ps high, and on a missing model or min library. Hold checks are min
# analysis, so they come from the min library.
VIEWS_NEGATIVE := $(VIEWS_CHECK)/negative

# One negative run. Arguments: name of the run, Liberty, min Liberty, what its log must show.
define views_negative
	@if $(call views_check_corner,ss,$(2),$(3),negative/$(1)); then \
	  cat $(VIEWS_NEGATIVE)/$(1).log; echo "check-views passed negative/$(1)"; exit 1; fi
	@grep -E "$(4)" $(VIEWS_NEGATIVE)/$(1).log || \
	  { cat $(VIEWS_NEGATIVE)/$(1).log; echo "check-views failed negative/$(1), but not as expected"; exit 1; }
endef

check-views-negative: $(VIEWS_CHECK)/routed_ss.txt $(VIEWS_OUT)/sre_top_ss.lib $(VIEWS_OUT)/sre_top_ss_min.lib
	@mkdir -p $(VIEWS_NEGATIVE)
	@tclsh flow/views_damage.tcl $(VIEWS_OUT)/sre_top_ss_min.lib $(VIEWS_NEGATIVE)/hold.lib 'hdr3_data[7]' hold_rising -20
	$(call views_negative,hold,$(VIEWS_OUT)/sre_top_ss.lib,$(VIEWS_NEGATIVE)/hold.lib,^hold +clk +hdr .*hdr3_data\[7\] FAIL)
	@tclsh flow/views_damage.tcl $(VIEWS_OUT)/sre_top_ss_min.lib $(VIEWS_NEGATIVE)/output.lib res5_valid rising_edge 20
	$(call views_negative,output,$(VIEWS_OUT)/sre_top_ss.lib,$(VIEWS_NEGATIVE)/output.lib,^clock_to_output_min +clk +res .*res5_valid FAIL)
	$(call views_negative,missing,$(VIEWS_NEGATIVE)/missing.lib,$(VIEWS_OUT)/sre_top_ss_min.lib,FAIL.+cannot read .*/missing\.lib)
	$(call views_negative,missing_min,$(VIEWS_OUT)/sre_top_ss.lib,$(VIEWS_NEGATIVE)/missing_min.lib,FAIL.+cannot read .*/missing_min\.lib)

# How much kinder the top's timing models read than the top as signed
# The routed top is timed again with the set_timing_derate commands of its sign-off constraints, every other
# condition as in check-views, and the models' side is timed as in check-views. The models carry no OCV, so the
# gap is a known miss: the target prints it for every port group and corner and exits 0 once all are measured.
# A missing or damaged input, an unparsed line or a group missing on any side fails it.
VIEWS_GAP := $(VIEWS_CHECK)/ocv_gap
VIEWS_DERATE_SDC := constraints/sre_top.sdc

$(VIEWS_CHECK)/routed_derated_%.txt: $(VIEWS_TOP)/final.v $(VIEWS_OUT)/sre_top_ss.spef $(VIEWS_SLICE)/sre_slice_%.lib \
  $(VIEWS_SLICE)/sre_slice_%_min.lib flow/views_check.tcl $(VIEWS_DERATE_SDC)
	$(call views_run,check_routed_derated_$*,$(VIEWS_STA_ENV) VIEWS_SIDE=routed VIEWS_CORNER=$* \
	  VIEWS_DERATE_SDC=$(VIEWS_DERATE_SDC) \
	  VIEWS_SLICE_LIB=$(VIEWS_SLICE)/sre_slice_$*.lib VIEWS_SLICE_MIN_LIB=$(VIEWS_SLICE)/sre_slice_$*_min.lib \
	  VIEWS_NETLIST=$(VIEWS_TOP)/final.v \
	  VIEWS_SPEF=$(VIEWS_OUT)/sre_top_ss.spef VIEWS_RESULT=$@ $(VIEWS_STA) flow/views_check.tcl)

$(VIEWS_GAP)/model_%.txt: $(VIEWS_OUT)/sre_top_%.lib $(VIEWS_OUT)/sre_top_%_min.lib flow/views_check.tcl
	$(call views_run,check_model_$*,$(VIEWS_STA_ENV) VIEWS_SIDE=model VIEWS_CORNER=$* \
	  VIEWS_LIB=$(VIEWS_OUT)/sre_top_$*.lib VIEWS_MIN_LIB=$(VIEWS_OUT)/sre_top_$*_min.lib \
	  VIEWS_RESULT=$@ $(VIEWS_STA) flow/views_check.tcl)

views-ocv-gap: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_GAP)/model_$(corner).txt $(VIEWS_CHECK)/routed_$(corner).txt \
  $(VIEWS_CHECK)/routed_derated_$(corner).txt) flow/views_gap.tcl
	@tclsh flow/views_gap.tcl $(foreach corner,$(VIEWS_CORNERS),$(corner) $(VIEWS_GAP)/model_$(corner).txt \
	  $(VIEWS_CHECK)/routed_$(corner).txt $(VIEWS_CHECK)/routed_derated_$(corner).txt) | tee $(VIEWS_GAP)/gap.txt

# The measurement must fail on a derated report cut in the middle of a line or after a whole line, on the routed
# report without derates given as the derated one, and on a missing model's side.
VIEWS_GAP_NEGATIVE := $(VIEWS_GAP)/negative

# One negative run. Arguments: name of the run, model's, routed and derated figures, what its log must show.
define views_gap_negative
	@if tclsh flow/views_gap.tcl ss $(2) $(3) $(4) > $(VIEWS_GAP_NEGATIVE)/$(1).log 2>&1; then \
	  cat $(VIEWS_GAP_NEGATIVE)/$(1).log; echo "views-ocv-gap passed negative/$(1)"; exit 1; fi
	@grep -E "$(5)" $(VIEWS_GAP_NEGATIVE)/$(1).log || \
	  { cat $(VIEWS_GAP_NEGATIVE)/$(1).log; echo "views-ocv-gap failed negative/$(1), but not as expected"; exit 1; }
endef

views-ocv-gap-negative: $(VIEWS_GAP)/model_ss.txt $(VIEWS_CHECK)/routed_ss.txt $(VIEWS_CHECK)/routed_derated_ss.txt \
  flow/views_gap.tcl
	@mkdir -p $(VIEWS_GAP_NEGATIVE)
	@derated=$(VIEWS_CHECK)/routed_derated_ss.txt; half=$$(( $$(wc -l < $$derated) / 2 )); \
	head -n $$half $$derated > $(VIEWS_GAP_NEGATIVE)/cut_line.txt; \
	{ cat $(VIEWS_GAP_NEGATIVE)/cut_line.txt; sed -n "$$((half + 1))p" $$derated | cut -c1-24 | tr -d '\n'; } \
	  > $(VIEWS_GAP_NEGATIVE)/cut_mid_line.txt; \
	[ -n "$$(tail -c 1 $(VIEWS_GAP_NEGATIVE)/cut_mid_line.txt)" ] || { echo "the cut copy ends in a whole line"; exit 1; }
	$(call views_gap_negative,cut_mid_line,$(VIEWS_GAP)/model_ss.txt,$(VIEWS_CHECK)/routed_ss.txt,\
	  $(VIEWS_GAP_NEGATIVE)/cut_mid_line.txt,FAIL.+cut_mid_line\.txt does not end in a whole line)
	$(call views_gap_negative,cut_line,$(VIEWS_GAP)/model_ss.txt,$(VIEWS_CHECK)/routed_ss.txt,\
	  $(VIEWS_GAP_NEGATIVE)/cut_line.txt,FAIL.+ss: the derated side has no figure for)
	$(call views_gap_negative,no_derate,$(VIEWS_GAP)/model_ss.txt,$(VIEWS_CHECK)/routed_ss.txt,\
	  $(VIEWS_CHECK)/routed_ss.txt,FAIL.+routed_ss\.txt carries no derate)
	$(call views_gap_negative,missing_model,$(VIEWS_GAP_NEGATIVE)/missing_model.txt,$(VIEWS_CHECK)/routed_ss.txt,\
	  $(VIEWS_CHECK)/routed_derated_ss.txt,FAIL.+cannot read .*/missing_model\.txt)
