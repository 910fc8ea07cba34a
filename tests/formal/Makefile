# Formal checks of a mutant that no bench run can catch, and of release 1.3's second peak gate
ROOT := ../..
OUT ?= $(ROOT)/build/formal
export FORMAL_OUT := $(abspath $(OUT))
RTL := $(addprefix $(ROOT)/rtl/,foe_peak.sv foe_fit.sv foe_registers.sv foe_grade_pkg.sv foe_divider.sv foe_multiplier.sv \
	foe_log2.sv foe_log2_rom.sv foe_clock_gate.sv)
PEAK_RTL := $(addprefix $(ROOT)/rtl/,foe_peak.sv foe_grade_pkg.sv foe_divider.sv foe_log2.sv foe_log2_rom.sv \
	foe_clock_gate.sv)
GENERATED := $(OUT)/foe_peak_est_zero.sv $(OUT)/equal_registers.svh
RUNNING_GATE := $(OUT)/foe_peak_short_gate.sv $(OUT)/running_gate_registers.svh

.PHONY: all fail reach clean

# The proofs: the est_zero copies agree under the stated inputs, the round ends in time for them,
# and the peak unit gives the same outputs with either gating of its running peak
all: $(GENERATED) $(RUNNING_GATE)
	sby -f -j 2 --prefix $(OUT)/est_zero est_zero.sby equal round_time
	sby -f --prefix $(OUT)/running_gate running_gate.sby equal

# Each proof seen to fail once its assumption or bound is cut short
fail: $(GENERATED) $(RUNNING_GATE)
	sby -f -j 2 --prefix $(OUT)/est_zero est_zero.sby equal_fail round_time_fail
	sby -f --prefix $(OUT)/running_gate running_gate.sby short_gate

# Traces in which the two est_zero registers differ, and the two log2 pipelines
reach: $(GENERATED) $(RUNNING_GATE)
	sby -f --prefix $(OUT)/est_zero est_zero.sby reach
	sby -f --prefix $(OUT)/running_gate running_gate.sby reach

$(OUT)/foe_peak_est_zero.sv: est_zero_mutant.py $(ROOT)/rtl/foe_peak.sv
	mkdir -p $(OUT)
	python3 est_zero_mutant.py $(ROOT)/rtl/foe_peak.sv $@

$(OUT)/check.json: est_zero_check.sv icg_model.sv $(OUT)/foe_peak_est_zero.sv $(RTL)
	yosys -q -p "read_slang --top est_zero_check -j 1 --compat vcs $(RTL) \
		$(OUT)/foe_peak_est_zero.sv icg_model.sv est_zero_check.sv; prep -top est_zero_check; flatten; \
		write_json $@"

# Every register pair of the two copies, except the five that the mutation reaches
$(OUT)/equal_registers.svh: equal_registers.py $(OUT)/check.json
	python3 equal_registers.py $(OUT)/check.json $@ est_zero feed_weight part_low part_high weighted_freq

$(OUT)/foe_peak_short_gate.sv: running_gate_mutant.py $(ROOT)/rtl/foe_peak.sv
	mkdir -p $(OUT)
	python3 running_gate_mutant.py $(ROOT)/rtl/foe_peak.sv $@

$(OUT)/running_gate_check.json: running_gate_check.sv icg_model.sv $(PEAK_RTL)
	mkdir -p $(OUT)
	yosys -q -p "read_slang --top running_gate_check -j 1 --compat vcs $(PEAK_RTL) icg_model.sv running_gate_check.sv; \
		prep -top running_gate_check; flatten; write_json $@"

# Every register pair of the two peak units, except the log2 pipeline's
$(OUT)/running_gate_registers.svh: equal_registers.py $(OUT)/running_gate_check.json
	python3 equal_registers.py $(OUT)/running_gate_check.json $@ nonzero exponent fraction log_output

clean:
	rm -rf $(OUT)/est_zero_* $(GENERATED) $(OUT)/check.json $(OUT)/running_gate_* $(RUNNING_GATE)
