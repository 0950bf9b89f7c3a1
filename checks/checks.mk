# Project checks of the targets that sign-off does not measure, with a negative test for each

CHECKS_DIR ?= build/checks
CHECK_THREADS := 3
CHECK_LEVELS := sre_slice sre_top
CHECK_CORNERS := ss ff
CHECK_MODES := func shift mbist
CHECK_OPENROAD := openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_STA := sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_DIR=$(CURDIR)/flow NUM_THREADS=$(CHECK_THREADS) BLOCK_LEFS= BLOCK_LIBS=

# Inputs of each level
CHECK_SLICE_DB ?= build/sre_slice/final.odb
CHECK_TOP_DB ?= build/sre_top/final.odb
CHECK_SLICE_NETLIST ?= build/sre_slice/final.v
CHECK_TOP_NETLIST ?= build/sre_top/final.v
CHECK_SLICE_CHAINS ?= build/sre_slice/scan_chains.txt
CHECK_TOP_CHAINS ?= build/sre_top/scan_chains.txt
CHECK_SLICE_LEF ?= build/sre_slice/sre_slice.lef
CHECK_SLICE_LIBS ?= build/sre_slice/sre_slice_ss.lib build/sre_slice/sre_slice_ff.lib

# Flat timing reads each level's layout netlist and SPEF from its sign-off run. CHECK_FLAT_SPEF = none times
# without parasitics, for trying the script before the runs exist.
CHECK_SLICE_SIGNOFF ?= build/signoff/sre_slice
CHECK_TOP_SIGNOFF ?= build/signoff/sre_top
CHECK_FLAT_SLICE_NETLIST ?= $(CHECK_SLICE_SIGNOFF)/layout/final.v
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_FLAT_SPEF ?= yes
CHECK_FLAT_SLICE_LIB ?= build/sre_slice/sre_slice_CORNER.lib
CHECK_FLAT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CHECK_SPEF=$(CHECK_FLAT_SPEF) \
  CHECK_SLICE_NETLIST=$(CHECK_FLAT_SLICE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_FLAT_TOP_NETLIST) \
  CHECK_SLICE_SPEF=$(CHECK_SLICE_SIGNOFF)/parasitics/CORNER.spef CHECK_TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/CORNER.spef \
  CHECK_SLICE_LIB=$(CHECK_FLAT_SLICE_LIB) \
  CHECK_SLICE_SDC=constraints/sre_slice_MODE.sdc CHECK_TOP_SDC=constraints/sre_top_MODE.sdc

# The negative tests damage copies of this database
CHECK_NEGATIVE_DB ?= $(CHECK_SLICE_DB)

.PHONY: checks check-slvt check-hold check-chains check-clocks check-flat check-boundary
.PHONY: checks-negative check-slvt-negative check-hold-negative check-chains-negative check-clocks-negative check-flat-negative
.PHONY: check-boundary-negative

checks: check-slvt check-hold check-chains check-clocks check-flat check-boundary
checks-negative: check-slvt-negative check-hold-negative check-chains-negative check-clocks-negative check-flat-negative \
  check-boundary-negative

# Run by make signoff under the names that signoff/pending uses
PROJECT_CHECKS += slvt_share:check-slvt hold_buffers:check-hold chain_lengths:check-chains clock_tree:check-clocks
PROJECT_CHECKS += flat_timing:check-flat boundary_timing:check-boundary checks_negative:checks-negative

# SLVT share and hold buffers of each level
check-slvt check-hold: check-%:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  database=$(CHECK_SLICE_DB); [ $$level = sre_top ] && database=$(CHECK_TOP_DB); \
	  log=$(CHECKS_DIR)/$*_$$level.log; \
	  CHECK_LEVEL=$$level CHECK_DB=$$database $(CHECK_OPENROAD) checks/$(if $(filter slvt,$*),slvt_share,hold_buffers).tcl > $$log 2>&1 || failed=1; \
	  grep -E "^(slvt_share|hold_buffers) " $$log || { tail -5 $$log; failed=1; }; \
	done; \
	exit $$failed

# Scan chain lengths: the slice's chains first, since each top chain counts its slice chain's traced length
check-chains:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_ENV) CHECK_LEVEL=sre_slice CHECK_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_CHAINS=$(CHECK_SLICE_CHAINS) \
	  CHECK_SLICE_LENGTHS=$(CHECKS_DIR)/slice_chain_lengths.txt CHECK_BLOCK_LEFS= \
	  $(CHECK_OPENROAD) checks/chain_lengths.tcl > $(CHECKS_DIR)/chains_sre_slice.log 2>&1; \
	status=$$?; grep -E "^chain_lengths " $(CHECKS_DIR)/chains_sre_slice.log || tail -5 $(CHECKS_DIR)/chains_sre_slice.log; \
	[ $$status -eq 0 ]
	@$(CHECK_ENV) CHECK_LEVEL=sre_top CHECK_NETLIST=$(CHECK_TOP_NETLIST) CHECK_CHAINS=$(CHECK_TOP_CHAINS) \
	  CHECK_SLICE_LENGTHS=$(CHECKS_DIR)/slice_chain_lengths.txt CHECK_BLOCK_LEFS=$(CHECK_SLICE_LEF) \
	  $(CHECK_OPENROAD) checks/chain_lengths.tcl > $(CHECKS_DIR)/chains_sre_top.log 2>&1; \
	status=$$?; grep -E "^chain_lengths " $(CHECKS_DIR)/chains_sre_top.log || tail -5 $(CHECKS_DIR)/chains_sre_top.log; \
	[ $$status -eq 0 ]

# Utilization, clock insertion and skew, and clock-tree slew, one session for each level, mode and corner.
# CHECK_CLOCK_SPEF = estimate takes placement parasitics, for databases that sign-off has not extracted.
CHECK_CLOCK_SPEF ?= signoff

check-clocks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for level in $(CHECK_LEVELS); do \
	  database=$(CHECK_SLICE_DB); block_libs=""; \
	  signoff_out=$(CHECK_SLICE_SIGNOFF); \
	  [ $$level = sre_top ] && { database=$(CHECK_TOP_DB); block_libs="$(CHECK_SLICE_LIBS)"; signoff_out=$(CHECK_TOP_SIGNOFF); }; \
	  for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	      log=$(CHECKS_DIR)/clocks_$${level}_$${mode}_$$corner.log; \
	      spef=""; [ $(CHECK_CLOCK_SPEF) = signoff ] && spef=$$signoff_out/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	      $(CHECK_ENV) BLOCK_LIBS="$$block_libs" CHECK_SPEF=$$spef CORNERS=$$corner CHECK_LEVEL=$$level CHECK_MODE=$$mode \
	        CHECK_DB=$$database CHECK_SDC=constraints/$${level}_$$mode.sdc \
	        $(CHECK_OPENROAD) checks/utilization_clocks.tcl > $$log 2>&1 || failed=1; \
	      grep -E "^(utilization|clock|clock_slew|utilization_clocks) " $$log || { tail -5 $$log; failed=1; }; \
	    done; \
	  done; \
	done; \
	exit $$failed

# Flat timing against each level alone, one sta session for each view, mode and corner
check-flat:
	@mkdir -p $(CHECKS_DIR)/flat
	@rm -f $(CHECKS_DIR)/flat/*.txt
	@for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    for view in flat top slice; do \
	      log=$(CHECKS_DIR)/flat/$${view}_$${mode}_$$corner.log; \
	      $(CHECK_FLAT_ENV) CHECK_VIEW=$$view CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	        CHECK_RESULT=$(CHECKS_DIR)/flat/$${view}_$${mode}_$$corner.txt \
	        $(CHECK_STA) checks/flat_timing.tcl > $$log 2>&1; \
	      grep -E "^flat_timing " $$log || true; \
	    done; \
	  done; \
	done
	@tclsh checks/flat_table.tcl $(CHECKS_DIR)/flat > $(CHECKS_DIR)/flat/table.txt; \
	status=$$?; cat $(CHECKS_DIR)/flat/table.txt; exit $$status

# Slice boundary timing: every slice pin's slack in the top's view, with the slice's views as the top's flow and
# sign-off read them, against flat timing, setup at SS and hold at FF in every mode. CHECK_BOUNDARY_LIB names the
# views with CORNER for the corner.
CHECK_BOUNDARY := $(CHECKS_DIR)/boundary
CHECK_BOUNDARY_LIB ?= $(CHECK_FLAT_SLICE_LIB)
CHECK_BOUNDARY_ENV = $(CHECK_FLAT_ENV)

# One session of either view. Arguments: view, mode, corner, max or min, result folder, slice views. The top's view
# runs first, since the flat session counts the port delays from the registers that it picked.
define boundary_session
	$(CHECK_BOUNDARY_ENV) CHECK_SLICE_LIB=$(6) CHECK_VIEW=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_DELAY=$(4) \
	  CHECK_RESULT=$(5)/$(1)_$(2)_$(3).txt CHECK_REFERENCE=$(5)/top_$(2)_$(3).txt \
	  $(CHECK_STA) checks/boundary_timing.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1; \
	grep -E "^boundary_timing " $(5)/$(1)_$(2)_$(3).log || tail -5 $(5)/$(1)_$(2)_$(3).log
endef

check-boundary:
	@mkdir -p $(CHECK_BOUNDARY)
	@rm -f $(CHECK_BOUNDARY)/*.txt
	@for mode in $(CHECK_MODES); do \
	  for view in top flat; do \
	    $(call boundary_session,$${view},$${mode},ss,max,$(CHECK_BOUNDARY),$(CHECK_BOUNDARY_LIB)); \
	    $(call boundary_session,$${view},$${mode},ff,min,$(CHECK_BOUNDARY),$(CHECK_BOUNDARY_LIB)); \
	  done; \
	done
	@tclsh checks/boundary_table.tcl $(CHECK_BOUNDARY) "$(CHECK_MODES)" > $(CHECK_BOUNDARY)/table.txt; \
	status=$$?; cat $(CHECK_BOUNDARY)/table.txt; exit $$status

# Negative tests
# Each feeds its check a bad input and passes only if the check fails, and for the expected reason. Each check
# must also fail on a missing input.
check_expect_failure = \
	if $(2) > $(1) 2>&1; then cat $(1); echo "the check passed a bad input"; exit 1; fi; \
	grep -E "$(3)" $(1) || { tail -5 $(1); echo "the check failed, but not for the expected reason"; exit 1; }

CHECK_NEGATIVE := $(CHECKS_DIR)/negative

check-slvt-negative check-hold-negative: check-%-negative:
	@mkdir -p $(CHECK_NEGATIVE)
	@CHECK_DB=$(CHECK_NEGATIVE_DB) CHECK_DAMAGE=$* CHECK_DAMAGED_DB=$(CHECK_NEGATIVE)/$*.odb \
	  $(CHECK_OPENROAD) checks/damage.tcl > $(CHECK_NEGATIVE)/$*_damage.log 2>&1 || { tail -5 $(CHECK_NEGATIVE)/$*_damage.log; exit 1; }
	@grep -E "^(Swapped|Added)" $(CHECK_NEGATIVE)/$*_damage.log
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/$*.log,CHECK_LEVEL=sre_slice CHECK_DB=$(CHECK_NEGATIVE)/$*.odb \
	  $(CHECK_OPENROAD) checks/$(if $(filter slvt,$*),slvt_share,hold_buffers).tcl,FAIL. over the limit)
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/$*_missing.log,CHECK_LEVEL=sre_slice CHECK_DB=$(CHECK_NEGATIVE)/missing.odb \
	  $(CHECK_OPENROAD) checks/$(if $(filter slvt,$*),slvt_share,hold_buffers).tcl,FAIL. cannot read)

# Chains on the small stitched case: as built they pass, and with chain 5 two flops short they must fail.
check-chains-negative:
	@mkdir -p $(CHECK_NEGATIVE)
	@for variant in good short; do \
	  case=$(CHECK_NEGATIVE)/chains_$$variant; \
	  rm -rf $$case; tclsh checks/chain_case.tcl $$case $$variant || exit 1; \
	  $(CHECK_ENV) CHECK_LEVEL=sre_slice CHECK_NETLIST=$$case/sre_slice/final.v CHECK_CHAINS=$$case/sre_slice/scan_chains.txt \
	    CHECK_SLICE_LENGTHS=$$case/slice_chain_lengths.txt CHECK_BLOCK_LEFS= \
	    $(CHECK_OPENROAD) checks/chain_lengths.tcl > $$case/sre_slice.log 2>&1 || { tail -5 $$case/sre_slice.log; exit 1; }; \
	  grep -E "^chain_lengths " $$case/sre_slice.log; \
	done
	@case=$(CHECK_NEGATIVE)/chains_good; \
	$(CHECK_ENV) CHECK_LEVEL=sre_top CHECK_NETLIST=$$case/sre_top/final.v CHECK_CHAINS=$$case/sre_top/scan_chains.txt \
	  CHECK_SLICE_LENGTHS=$$case/slice_chain_lengths.txt CHECK_BLOCK_LEFS=$(CHECK_SLICE_LEF) \
	  $(CHECK_OPENROAD) checks/chain_lengths.tcl > $$case/sre_top.log 2>&1 || { tail -5 $$case/sre_top.log; exit 1; }; \
	grep -E "^chain_lengths " $$case/sre_top.log
	@case=$(CHECK_NEGATIVE)/chains_short; \
	$(call check_expect_failure,$$case/sre_top.log,$(CHECK_ENV) CHECK_LEVEL=sre_top CHECK_NETLIST=$$case/sre_top/final.v \
	  CHECK_CHAINS=$$case/sre_top/scan_chains.txt CHECK_SLICE_LENGTHS=$$case/slice_chain_lengths.txt \
	  CHECK_BLOCK_LEFS=$(CHECK_SLICE_LEF) $(CHECK_OPENROAD) checks/chain_lengths.tcl,more than 1% apart)
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/chains_missing.log,$(CHECK_ENV) CHECK_LEVEL=sre_slice \
	  CHECK_NETLIST=$(CHECK_NEGATIVE)/missing.v CHECK_CHAINS=$(CHECK_NEGATIVE)/missing.txt \
	  CHECK_SLICE_LENGTHS=$(CHECK_NEGATIVE)/missing_lengths.txt CHECK_BLOCK_LEFS= \
	  $(CHECK_OPENROAD) checks/chain_lengths.tcl,FAIL. cannot read)

# Clocks: one leaf buffer turned into a delay cell must break the skew window, and a clock-path slew limit that no
# tree meets must fail the slew measurement.
check-clocks-negative:
	@mkdir -p $(CHECK_NEGATIVE)
	@CHECK_DB=$(CHECK_NEGATIVE_DB) CHECK_DAMAGE=skew CHECK_DAMAGED_DB=$(CHECK_NEGATIVE)/skew.odb \
	  $(CHECK_OPENROAD) checks/damage.tcl > $(CHECK_NEGATIVE)/skew_damage.log 2>&1 || { tail -5 $(CHECK_NEGATIVE)/skew_damage.log; exit 1; }
	@grep -E "^Swapped" $(CHECK_NEGATIVE)/skew_damage.log
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/skew.log,$(CHECK_ENV) CORNERS=ss CHECK_LEVEL=sre_slice CHECK_MODE=func \
	  CHECK_DB=$(CHECK_NEGATIVE)/skew.odb CHECK_SDC=constraints/sre_slice_func.sdc \
	  $(CHECK_OPENROAD) checks/utilization_clocks.tcl,registers outside the window)
	@printf 'source %s\nset_max_transition 20 -clock_path [all_clocks]\n' $(CURDIR)/constraints/sre_slice_func.sdc \
	  > $(CHECK_NEGATIVE)/clock_slew_limit.sdc
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/slew.log,$(CHECK_ENV) CORNERS=ss CHECK_LEVEL=sre_slice CHECK_MODE=func \
	  CHECK_DB=$(CHECK_NEGATIVE_DB) CHECK_SDC=$(CHECK_NEGATIVE)/clock_slew_limit.sdc \
	  $(CHECK_OPENROAD) checks/utilization_clocks.tcl,pins over the limit)
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/clocks_missing.log,$(CHECK_ENV) CORNERS=ss CHECK_LEVEL=sre_slice \
	  CHECK_MODE=func CHECK_DB=$(CHECK_NEGATIVE)/missing.odb CHECK_SDC=constraints/sre_slice_func.sdc \
	  $(CHECK_OPENROAD) checks/utilization_clocks.tcl,FAIL. cannot read)

# Flat timing: a core clock with a nanosecond of setup uncertainty must give negative flat slack, a shift SDC that
# also holds scan_en at the slices' clock gates must leave registers with one clock edge, and a missing SPEF must
# stop the run.
check-flat-negative:
	@mkdir -p $(CHECK_NEGATIVE)
	@printf 'source %s\nset_clock_uncertainty -setup 1000 [get_clocks clk]\n' $(CURDIR)/constraints/sre_top_func.sdc \
	  > $(CHECK_NEGATIVE)/sre_top_func_tight.sdc
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/flat.log,$(CHECK_FLAT_ENV) CHECK_TOP_SDC=$(CHECK_NEGATIVE)/sre_top_MODE_tight.sdc \
	  CHECK_VIEW=flat CHECK_MODE=func CHECK_CORNER=ss CHECK_RESULT=$(CHECK_NEGATIVE)/flat.txt \
	  $(CHECK_STA) checks/flat_timing.tcl,FAIL. negative slack)
	@printf 'source %s\nset_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" u_slice*/*] -filter "lib_pin_name == SE"]\n' \
	  $(CURDIR)/constraints/sre_top_shift.sdc > $(CHECK_NEGATIVE)/sre_top_shift_gates.sdc
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/flat_gates.log,$(CHECK_FLAT_ENV) CHECK_TOP_SDC=$(CHECK_NEGATIVE)/sre_top_MODE_gates.sdc \
	  CHECK_VIEW=flat CHECK_MODE=shift CHECK_CORNER=ss CHECK_RESULT=$(CHECK_NEGATIVE)/flat_gates.txt \
	  $(CHECK_STA) checks/flat_timing.tcl,FAIL. [0-9]+ register clock pins without both clock edges)
	@$(call check_expect_failure,$(CHECK_NEGATIVE)/flat_missing.log,$(CHECK_FLAT_ENV) CHECK_SPEF=yes \
	  CHECK_SLICE_SPEF=$(CHECK_NEGATIVE)/missing_CORNER.spef CHECK_VIEW=slice CHECK_MODE=func CHECK_CORNER=ss \
	  CHECK_RESULT=$(CHECK_NEGATIVE)/flat_missing.txt $(CHECK_STA) checks/flat_timing.tcl,FAIL. cannot read .*missing_SS.spef)

# Register comparison of the clock-gated banks
# Each gated module is compared with its mux-enabled version at GATING_BASE, the last commit before the gates
# (checks/gating_equiv.tcl): with scan_en low and the same inputs and current state, every register's next value
# and every output must be equal. Each entry is module:folder:gates. The locator table is compared at the slice's
# LOCATORS.
GATING_BASE := b4687fe
GATING_DIR ?= build/gating_equiv
GATING_LOCATORS = $(shell sed -n 's/^ *parameter int LOCATORS = \([0-9]*\).*/\1/p' rtl/slice/sre_slice.sv)
GATING_MODULES := sre_locator_match:slice:32 sre_parser:slice:3 sre_counters:top:64 sre_mbist_ctrl:top:1
gating_field = $(word $(2),$(subst :, ,$(1)))

# One comparison: module, gate count, the gated source, the output folder
define gating_compare
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 EQUIV_SCRIPT=checks/gating_equiv.py \
	  EQUIV_TOP=$(1) EQUIV_GATES=$(2) EQUIV_OUT=$(4) \
	  EQUIV_PARAMETERS="$(if $(filter sre_locator_match,$(1)),LOCATORS=$(GATING_LOCATORS))" \
	  EQUIV_GOLD="$(GATING_DIR)/base/$(1).sv rtl/common/sre_sync.sv" \
	  EQUIV_GATE="$(3) rtl/common/sre_sync.sv rtl/common/sre_clock_gate.sv" \
	  yosys -q -l $(4).log -c checks/gating_equiv.tcl
endef

.PHONY: gating-equiv gating-equiv-negative gating-base
gating-base:
	@test -n "$(GATING_LOCATORS)" || { echo "gating_equiv: FAIL: no LOCATORS default in rtl/slice/sre_slice.sv"; exit 1; }
	@mkdir -p $(GATING_DIR)/base
	@$(foreach entry,$(GATING_MODULES),git show $(GATING_BASE):rtl/$(call gating_field,$(entry),2)/$(call gating_field,$(entry),1).sv \
	  > $(GATING_DIR)/base/$(call gating_field,$(entry),1).sv &&) true

gating-equiv: gating-base
	@$(foreach entry,$(GATING_MODULES),$(call gating_compare,$(call gating_field,$(entry),1),$(call gating_field,$(entry),3),rtl/$(call gating_field,$(entry),2)/$(call gating_field,$(entry),1).sv,$(GATING_DIR)/$(call gating_field,$(entry),1)) \
	  | grep "^gating_equiv" &&) true

# Two wrong gates, each of which must fail: the counters' low half without reset in its enable, and each locator
# prefix opened by its length and offset word's address.
gating-equiv-negative: gating-base
	@mkdir -p $(GATING_DIR)/negative
	@sed 's/\.enable    (increment\[c\] || !rst_n),/.enable    (increment[c]),/' rtl/top/sre_counters.sv \
	  > $(GATING_DIR)/negative/sre_counters.sv
	@sed 's/\.enable    (write \&\& address == 8.(2 \* i)),/.enable    (write \&\& address == 8'"'"'(2 * i + 1)),/' \
	  rtl/slice/sre_locator_match.sv > $(GATING_DIR)/negative/sre_locator_match.sv
	@for module in sre_counters sre_locator_match; do \
	  ! cmp -s $(GATING_DIR)/negative/$$module.sv rtl/*/$$module.sv || { echo "the $$module copy was not changed"; exit 1; }; \
	done
	@if $(call gating_compare,sre_counters,64,$(GATING_DIR)/negative/sre_counters.sv,$(GATING_DIR)/negative/counters) \
	    > $(GATING_DIR)/negative/counters.out 2>&1; then \
	  cat $(GATING_DIR)/negative/counters.out; echo "gating-equiv passed counters gated without reset"; exit 1; fi
	@grep -E "^gating_equiv: [0-9]+ registers differ.* count_low" $(GATING_DIR)/negative/counters.out
	@if $(call gating_compare,sre_locator_match,32,$(GATING_DIR)/negative/sre_locator_match.sv,$(GATING_DIR)/negative/locator) \
	    > $(GATING_DIR)/negative/locator.out 2>&1; then \
	  cat $(GATING_DIR)/negative/locator.out; echo "gating-equiv passed a locator prefix on the wrong address"; exit 1; fi
	@grep -E "^gating_equiv: [0-9]+ registers differ.* entry_prefix" $(GATING_DIR)/negative/locator.out

PROJECT_CHECKS += gating_equiv:gating-equiv gating_equiv_negative:gating-equiv-negative

# Slice outputs zero while invalid, before the mend
# Copies of the result formatter and the ring node are taken back to data flops that load at the reset edge
# (tests/cases/reset_zero_unmended.patch), and the top's bench is built on them with Verilator, as sign-off builds
# it. The reset_all run at seed 1 must fail on both result_zero_while_invalid and ring_frame_zero_while_invalid,
# and the reset_core run on result_zero_while_invalid. The runs go on past the first failed assertion, so each log
# lists every firing, and a run counts only if the bench reached its closing line.
RESET_ZERO_DIR ?= build/reset_zero_negative
RESET_ZERO_PATCH := tests/cases/reset_zero_unmended.patch
RESET_ZERO_FILES := rtl/slice/sre_result_format.sv rtl/slice/sre_ring_node.sv
RESET_ZERO_SOURCES = tb/cells/ICGx1_ASAP7_75t_R.v $(sort $(wildcard rtl/macros/*.sv)) \
  $(filter-out $(RESET_ZERO_FILES),$(FOURSTATE_RTL)) $(addprefix $(RESET_ZERO_DIR)/,$(RESET_ZERO_FILES)) \
  model/sre_model_pkg.sv tb/sre_tb_pkg.sv tb/sre_top_tb.sv
RESET_ZERO_THREADS := 4

# One run: log name, plusargs, the assertions that must fail in it
define reset_zero_run
	@nice -n 19 $(RESET_ZERO_DIR)/sim/sre_top_tb $(2) +period_ns=0.84 +verilator+error+limit+1000 \
	  > $(RESET_ZERO_DIR)/$(1).log 2>&1 || true
	@grep -q "^run [a-z_]*: .* results" $(RESET_ZERO_DIR)/$(1).log || \
	  { tail -20 $(RESET_ZERO_DIR)/$(1).log; echo "reset_zero: FAIL: the $(1) run did not finish"; exit 1; }
	@$(foreach assertion,$(3),grep -m1 -E "Assertion failed in sre_top_tb\.dut\.u_slice[0-7]\.$(assertion):" \
	  $(RESET_ZERO_DIR)/$(1).log || { echo "reset_zero: FAIL: $(1) passed $(assertion)"; exit 1; } &&) true
endef

.PHONY: reset-zero-negative
reset-zero-negative:
	@rm -rf $(RESET_ZERO_DIR) && mkdir -p $(RESET_ZERO_DIR)/rtl/slice
	@cp $(RESET_ZERO_FILES) $(RESET_ZERO_DIR)/rtl/slice/
	patch -s -p1 -d $(RESET_ZERO_DIR) < $(RESET_ZERO_PATCH)
	@for file in $(RESET_ZERO_FILES); do \
	  ! cmp -s $(RESET_ZERO_DIR)/$$file $$file || { echo "the $$file copy was not changed"; exit 1; }; \
	done
	nice -n 19 verilator --binary --timing -j $(RESET_ZERO_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -DSRE_METAL_REVISION=$(FUNCTION_REVISION) -Itb -Imodel \
	  --top-module sre_top_tb --Mdir $(RESET_ZERO_DIR)/sim -o sre_top_tb $(RESET_ZERO_SOURCES) \
	  > $(RESET_ZERO_DIR)/build.log 2>&1 || { tail -20 $(RESET_ZERO_DIR)/build.log; exit 1; }
	$(call reset_zero_run,reset_all_seed1,+test=reset_all +seed=1,result_zero_while_invalid ring_frame_zero_while_invalid)
	$(call reset_zero_run,reset_core,+test=reset_core,result_zero_while_invalid)

PROJECT_CHECKS += reset_zero_negative:reset-zero-negative

# Slice boundary timing: copies of the views in which one header pin asks 20 ps less hold at FF and one result
# leaves 20 ps earlier at SS must fail at those pins in func, and a missing view must stop the run.
CHECK_BOUNDARY_NEGATIVE := $(CHECK_NEGATIVE)/boundary

check-boundary-negative:
	@mkdir -p $(CHECK_BOUNDARY_NEGATIVE)
	@rm -f $(CHECK_BOUNDARY_NEGATIVE)/*.txt
	@tclsh flow/views_damage.tcl $(subst CORNER,ff,$(CHECK_BOUNDARY_LIB)) $(CHECK_BOUNDARY_NEGATIVE)/sre_slice_ff.lib \
	  'hdr_data[7]' hold_rising -20
	@tclsh flow/views_damage.tcl $(subst CORNER,ss,$(CHECK_BOUNDARY_LIB)) $(CHECK_BOUNDARY_NEGATIVE)/sre_slice_ss.lib \
	  res_valid rising_edge -20
	@for view in top flat; do \
	  $(call boundary_session,$${view},func,ss,max,$(CHECK_BOUNDARY_NEGATIVE),$(CHECK_BOUNDARY_NEGATIVE)/sre_slice_CORNER.lib); \
	  $(call boundary_session,$${view},func,ff,min,$(CHECK_BOUNDARY_NEGATIVE),$(CHECK_BOUNDARY_NEGATIVE)/sre_slice_CORNER.lib); \
	done
	@$(call check_expect_failure,$(CHECK_BOUNDARY_NEGATIVE)/table.txt,tclsh checks/boundary_table.tcl \
	  $(CHECK_BOUNDARY_NEGATIVE) func,^boundary_timing: .* FAIL)
	@for damage in 'hold hdr_data[7]' 'setup res_valid'; do \
	  set -- $$damage; \
	  count=$$(awk -v check=$$1 -v pin="$$2" '$$1 == "func" && $$2 == check && $$4 == pin && $$5 + 0 >= 15' \
	    $(CHECK_BOUNDARY_NEGATIVE)/over_limit.txt | wc -l); \
	  echo "check-boundary found $$2 15 ps or more kinder in $$1 in $$count slices"; \
	  [ "$$count" -eq 8 ] || exit 1; \
	done
	@$(call check_expect_failure,$(CHECK_BOUNDARY_NEGATIVE)/missing.log,$(CHECK_BOUNDARY_ENV) \
	  CHECK_SLICE_LIB=$(CHECK_BOUNDARY_NEGATIVE)/missing_CORNER.lib CHECK_VIEW=top CHECK_MODE=func CHECK_CORNER=ss \
	  CHECK_DELAY=max CHECK_RESULT=$(CHECK_BOUNDARY_NEGATIVE)/missing.txt $(CHECK_STA) checks/boundary_timing.tcl,FAIL. cannot read .*missing_ss.lib)
