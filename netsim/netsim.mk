# Gate-level simulations of the layout netlists: chain flush at both levels and memory BIST through the TAP,
# each driven by the chain and TAP descriptions that chip test receives

NETSIM_SLICE_NETLIST ?= build/sre_slice/final.v
NETSIM_TOP_NETLIST ?= build/sre_top/final.v

NETSIM ?= build/netsim
NETSIM_THREADS := 4
NETSIM_VERILATOR := verilator --binary --timing -j $(NETSIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

NETSIM_MODELS := $(NETSIM)/cells.v netsim/clock_gate_cells.v rtl/macros/fakeram_256x64.sv rtl/macros/fakeram7_64x28.sv
NETSIM_SCAN := netsim/netsim_scan_pkg.sv netsim/netsim_scan_shift.sv
NETSIM_SLICE_BENCH := $(NETSIM_MODELS) $(NETSIM_SCAN) netsim/sre_slice_scan_tb.sv
NETSIM_TOP_BENCH := $(NETSIM_MODELS) $(NETSIM_SCAN) netsim/netsim_tap_pkg.sv netsim/sre_top_netsim_tb.sv

# Hand-off descriptions. The chain files are traced from the layout netlists and built here. The TAP
# description is committed, and the bench reads the facts that handoff/tap_facts.tcl takes from it.
HANDOFF ?= build/handoff
HANDOFF_SLICE_CHAINS := $(HANDOFF)/sre_slice_chains.txt
HANDOFF_TOP_CHAINS := $(HANDOFF)/sre_top_chains.txt
HANDOFF_TAP := $(HANDOFF)/sre_top_tap.txt
HANDOFF_OPENROAD := openroad -no_init -exit -threads 1
TAP_BSDL ?= handoff/sre_top.bsdl
TAP_ICL := handoff/sre_top.icl
TAP_PDL := handoff/sre_top.pdl
TAP_DESCRIPTION := $(TAP_BSDL) $(TAP_ICL) $(TAP_PDL)

# One stuck bit in trie level 2 of slice 5 (macro 34 of MBIST_STATUS)
NETSIM_STUCK := +sram_stuck_path=u_slice5.u_trie_level2 +sram_stuck_addr=154 +sram_stuck_bit=37 +sram_stuck_value=1

.PHONY: netsim netsim-cells netsim-slice-scan netsim-scan-negative netsim-top-scan netsim-top-mbist netsim-tap-negative
.PHONY: handoff check-chain-file check-chain-file-negative

# Each bench build takes NETSIM_THREADS, so the builds stay in turn under make -j.
netsim: netsim-slice-scan .WAIT netsim-scan-negative .WAIT netsim-top-scan .WAIT netsim-top-mbist .WAIT netsim-tap-negative

# A run's log, its time, and the line that must close it
define netsim_run
	@echo "netsim: $(2)"
	@start=$$(date +%s); \
	$(1) > $(NETSIM)/$(2).log 2>&1; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(NETSIM)/times.txt
	@grep -q "^$(3)" $(NETSIM)/$(2).log || { tail -30 $(NETSIM)/$(2).log; echo "netsim: $(2) failed, see $(NETSIM)/$(2).log"; exit 1; }
endef

# A netlist must exist before its stamp, and is never made from here
define netsim_netlists
	@for netlist in $(1); do \
	  test -f $$netlist || { echo "netsim: $$netlist does not exist"; exit 1; }; \
	done
endef

# A check run that must fail, for the reason given
define expect_failure
	@if $(2) > $(1) 2>&1; then cat $(1); echo "the check passed a bad input"; exit 1; fi
	@grep -E "$(3)" $(1) || { tail -5 $(1); echo "the check failed, but not for the expected reason"; exit 1; }
endef

# Stage stamp as in the Makefile, through a temporary file of its own, because the checks and benches that read
# the chain files may run side by side and make them at once
define handoff_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } | sha256sum > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

# Chain files, traced from scan_out back to scan_in. The top's chains run through the slice netlist.
$(HANDOFF)/slice_chains.inputs: FORCE
	$(call netsim_netlists,$(NETSIM_SLICE_NETLIST))
	$(call handoff_stamp,handoff/chain_file.tcl handoff/netlist.tcl $(NETSIM_SLICE_NETLIST),sre_slice)
$(HANDOFF_SLICE_CHAINS): $(HANDOFF)/slice_chains.inputs
	@log=$(HANDOFF)/slice_chains.$$$$.log; \
	CHAIN_DESIGN=sre_slice CHAIN_NETLISTS="$(NETSIM_SLICE_NETLIST)" CHAIN_FILE=$@ \
	  $(HANDOFF_OPENROAD) handoff/chain_file.tcl > $$log 2>&1; \
	status=$$?; grep "^chain_file" $$log || tail -5 $$log; mv -f $$log $(HANDOFF)/slice_chains.log; [ $$status -eq 0 ]

$(HANDOFF)/top_chains.inputs: FORCE
	$(call netsim_netlists,$(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST))
	$(call handoff_stamp,handoff/chain_file.tcl handoff/netlist.tcl $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST),sre_top)
$(HANDOFF_TOP_CHAINS): $(HANDOFF)/top_chains.inputs
	@log=$(HANDOFF)/top_chains.$$$$.log; \
	CHAIN_DESIGN=sre_top CHAIN_NETLISTS="$(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST)" CHAIN_FILE=$@ \
	  $(HANDOFF_OPENROAD) handoff/chain_file.tcl > $$log 2>&1; \
	status=$$?; grep "^chain_file" $$log || tail -5 $$log; mv -f $$log $(HANDOFF)/top_chains.log; [ $$status -eq 0 ]

# TAP facts for the bench
$(HANDOFF_TAP): handoff/tap_facts.tcl $(TAP_DESCRIPTION)
	@mkdir -p $(@D)
	tclsh handoff/tap_facts.tcl $(TAP_DESCRIPTION) $@

handoff: $(HANDOFF_SLICE_CHAINS) $(HANDOFF_TOP_CHAINS) $(HANDOFF_TAP)

# Each chain file against its netlists, link by link
check-chain-file: $(HANDOFF_SLICE_CHAINS) $(HANDOFF_TOP_CHAINS)
	@CHAIN_DESIGN=sre_slice CHAIN_NETLISTS="$(NETSIM_SLICE_NETLIST)" CHAIN_FILE=$(HANDOFF_SLICE_CHAINS) \
	  $(HANDOFF_OPENROAD) handoff/check_chain_file.tcl > $(HANDOFF)/check_slice_chains.log 2>&1; \
	status=$$?; grep "^check_chain_file" $(HANDOFF)/check_slice_chains.log || tail -5 $(HANDOFF)/check_slice_chains.log; \
	[ $$status -eq 0 ]
	@CHAIN_DESIGN=sre_top CHAIN_NETLISTS="$(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST)" CHAIN_FILE=$(HANDOFF_TOP_CHAINS) \
	  $(HANDOFF_OPENROAD) handoff/check_chain_file.tcl > $(HANDOFF)/check_top_chains.log 2>&1; \
	status=$$?; grep "^check_chain_file" $(HANDOFF)/check_top_chains.log || tail -5 $(HANDOFF)/check_top_chains.log; \
	[ $$status -eq 0 ]

# The check must fail on a copy of the top's file with two neighbouring flops of chain 3 swapped, on one with
# the length of chain 5 raised by one, and on a missing file.
CHAIN_CHECK_TOP = CHAIN_DESIGN=sre_top CHAIN_NETLISTS="$(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST)" $(HANDOFF_OPENROAD) \
  handoff/check_chain_file.tcl

check-chain-file-negative: $(HANDOFF_TOP_CHAINS)
	@mkdir -p $(HANDOFF)/negative
	@tclsh netsim/broken_inputs.tcl swap $(HANDOFF_TOP_CHAINS) $(HANDOFF)/negative/swapped_chains.txt
	$(call expect_failure,$(HANDOFF)/negative/swapped.log,CHAIN_FILE=$(HANDOFF)/negative/swapped_chains.txt $(CHAIN_CHECK_TOP),^check_chain_file.*FAIL.*does not reach)
	@tclsh netsim/broken_inputs.tcl length $(HANDOFF_TOP_CHAINS) $(HANDOFF)/negative/long_chains.txt
	$(call expect_failure,$(HANDOFF)/negative/long.log,CHAIN_FILE=$(HANDOFF)/negative/long_chains.txt $(CHAIN_CHECK_TOP),^check_chain_file.*FAIL.*chain 5 gives length)
	$(call expect_failure,$(HANDOFF)/negative/missing.log,CHAIN_FILE=$(HANDOFF)/negative/missing_chains.txt $(CHAIN_CHECK_TOP),^check_chain_file.*FAIL. cannot read)

# Cell models from the kit's Liberty
$(NETSIM)/cells.v: netsim/cell_models.tcl
	@mkdir -p $(@D)
	NETSIM_CELLS=$@ yosys -q -c netsim/cell_models.tcl

netsim-cells: $(NETSIM)/cells.v

# Slice bench
$(NETSIM)/slice/bench.inputs: $(NETSIM)/cells.v FORCE
	$(call netsim_netlists,$(NETSIM_SLICE_NETLIST))
	$(call stamp,$(NETSIM_SLICE_BENCH) $(NETSIM_SLICE_NETLIST),$(NETSIM_VERILATOR) $(shell verilator --version))
$(NETSIM)/slice/sre_slice_scan: $(NETSIM)/slice/bench.inputs
	$(NETSIM_VERILATOR) --top-module sre_slice_scan_tb -Mdir $(@D)/obj -o $(abspath $@) \
	  $(NETSIM_SLICE_BENCH) $(NETSIM_SLICE_NETLIST) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

netsim-slice-scan: $(NETSIM)/slice/sre_slice_scan $(HANDOFF_SLICE_CHAINS)
	$(call netsim_run,$< +chains=$(HANDOFF_SLICE_CHAINS),slice_scan,SCAN SHIFT PASS)
	@grep -E "^(chain|shift|SCAN)" $(NETSIM)/slice_scan.log

# The slice bench must fail on a chain file that gives one chain a flop too
# many, and on a netlist whose first two scan inputs trade nets.
$(NETSIM)/broken/bench.inputs: $(NETSIM)/cells.v FORCE
	$(call netsim_netlists,$(NETSIM_SLICE_NETLIST))
	$(call stamp,$(NETSIM_SLICE_BENCH) $(NETSIM_SLICE_NETLIST) netsim/broken_inputs.tcl,$(NETSIM_VERILATOR) $(shell verilator --version))
$(NETSIM)/broken/sre_slice_scan: $(NETSIM)/broken/bench.inputs
	tclsh netsim/broken_inputs.tcl netlist $(NETSIM_SLICE_NETLIST) $(@D)/broken.v
	$(NETSIM_VERILATOR) --top-module sre_slice_scan_tb -Mdir $(@D)/obj -o $(abspath $@) \
	  $(NETSIM_SLICE_BENCH) $(@D)/broken.v > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

netsim-scan-negative: $(NETSIM)/slice/sre_slice_scan .WAIT $(NETSIM)/broken/sre_slice_scan $(HANDOFF_SLICE_CHAINS)
	tclsh netsim/broken_inputs.tcl chains $(HANDOFF_SLICE_CHAINS) $(NETSIM)/broken/sre_slice_chains.txt
	$(call netsim_run,$< +chains=$(NETSIM)/broken/sre_slice_chains.txt,negative_chains,SCAN SHIFT FAIL)
	$(call netsim_run,$(NETSIM)/broken/sre_slice_scan +chains=$(HANDOFF_SLICE_CHAINS),negative_netlist,SCAN SHIFT FAIL)
	@grep -hE "^(MISMATCH|chain|SCAN)" $(NETSIM)/negative_chains.log $(NETSIM)/negative_netlist.log

# Top bench: the top netlist with the slice netlist as sre_slice
$(NETSIM)/top/bench.inputs: $(NETSIM)/cells.v FORCE
	$(call netsim_netlists,$(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST))
	$(call stamp,$(NETSIM_TOP_BENCH) $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST),$(NETSIM_VERILATOR) $(shell verilator --version))
$(NETSIM)/top/sre_top_netsim: $(NETSIM)/top/bench.inputs
	$(NETSIM_VERILATOR) --top-module sre_top_netsim_tb -Mdir $(@D)/obj -o $(abspath $@) \
	  $(NETSIM_TOP_BENCH) $(NETSIM_SLICE_NETLIST) $(NETSIM_TOP_NETLIST) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

netsim-top-scan: $(NETSIM)/top/sre_top_netsim $(HANDOFF_TOP_CHAINS)
	$(call netsim_run,$< +test=scan +chains=$(HANDOFF_TOP_CHAINS),top_scan,SCAN SHIFT PASS)
	@grep -E "^(chain|shift|SCAN)" $(NETSIM)/top_scan.log

# Memory BIST, clean from zeros and from a random start, and with the stuck bit, whose model must name exactly
# one macro
netsim-top-mbist: $(NETSIM)/top/sre_top_netsim $(HANDOFF_TAP)
	$(call netsim_run,$< +test=mbist +tap=$(HANDOFF_TAP),mbist_clean,MBIST PASS)
	$(call netsim_run,$< +test=mbist +tap=$(HANDOFF_TAP) +verilator+rand+reset+2 +verilator+seed+11,mbist_random,MBIST PASS)
	$(call netsim_run,$< +test=mbist +tap=$(HANDOFF_TAP) $(NETSIM_STUCK),mbist_stuck,MBIST PASS)
	@test $$(grep -c "stuck at" $(NETSIM)/mbist_stuck.log) -eq 1 || { echo "netsim: the stuck bit must be in exactly one macro"; exit 1; }
	@grep -hE "^(TAP:|done|controller|slice 0|macro|MBIST|.*stuck at)" $(NETSIM)/mbist_clean.log $(NETSIM)/mbist_random.log \
	  $(NETSIM)/mbist_stuck.log

# The MBIST bench must fail on a TAP description whose MBIST_STATUS opcode is taken by a BYPASS code, and on one
# whose MBIST_STATUS is a bit longer than the design's.
NETSIM_BROKEN_TAP := $(NETSIM)/broken_tap

netsim-tap-negative: $(NETSIM)/top/sre_top_netsim $(HANDOFF_TAP) $(TAP_DESCRIPTION)
	@mkdir -p $(NETSIM_BROKEN_TAP)
	tclsh netsim/broken_inputs.tcl opcode $(TAP_BSDL) $(NETSIM_BROKEN_TAP)/opcode.bsdl
	tclsh handoff/tap_facts.tcl $(NETSIM_BROKEN_TAP)/opcode.bsdl $(TAP_ICL) $(TAP_PDL) $(NETSIM_BROKEN_TAP)/opcode.txt
	$(call netsim_run,$< +test=mbist +tap=$(NETSIM_BROKEN_TAP)/opcode.txt,negative_tap_opcode,TAP FAIL)
	tclsh netsim/broken_inputs.tcl register_length $(TAP_BSDL) $(NETSIM_BROKEN_TAP)/length.bsdl
	tclsh netsim/broken_inputs.tcl register_length $(TAP_ICL) $(NETSIM_BROKEN_TAP)/length.icl
	tclsh handoff/tap_facts.tcl $(NETSIM_BROKEN_TAP)/length.bsdl $(NETSIM_BROKEN_TAP)/length.icl $(TAP_PDL) \
	  $(NETSIM_BROKEN_TAP)/length.txt
	$(call netsim_run,$< +test=mbist +tap=$(NETSIM_BROKEN_TAP)/length.txt,negative_tap_length,TAP FAIL)
	@grep -h "^TAP FAIL" $(NETSIM)/negative_tap_opcode.log $(NETSIM)/negative_tap_length.log

# Run by make signoff under the names that signoff/pending uses
PROJECT_CHECKS += chain_file:check-chain-file chain_file_negative:check-chain-file-negative tap_negative:netsim-tap-negative
