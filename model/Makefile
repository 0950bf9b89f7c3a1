# Reference model self-tests, at each metal revision

BUILD ?= ../build/model
VERILATOR ?= verilator
REVISIONS := 1 2

.PHONY: test clean

test: $(foreach revision,$(REVISIONS),$(BUILD)/sre_model_test_rev$(revision))
	$(foreach revision,$(REVISIONS),$(BUILD)/sre_model_test_rev$(revision) &&) true

$(BUILD)/sre_model_test_rev%: sre_model_pkg.sv tests/sre_model_test.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -DSRE_METAL_REVISION=$* --Mdir $(BUILD)/obj_rev$* \
	  --top-module sre_model_test -o ../sre_model_test_rev$* sre_model_pkg.sv tests/sre_model_test.sv

clean:
	rm -rf $(BUILD)
