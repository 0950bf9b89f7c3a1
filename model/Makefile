# Reference model self-tests

BUILD ?= ../build/model
VERILATOR ?= verilator

.PHONY: test clean

test: $(BUILD)/sre_model_test
	$(BUILD)/sre_model_test

$(BUILD)/sre_model_test: sre_model_pkg.sv tests/sre_model_test.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND --Mdir $(BUILD)/obj --top-module sre_model_test \
	  -o ../sre_model_test sre_model_pkg.sv tests/sre_model_test.sv

clean:
	rm -rf $(BUILD)
