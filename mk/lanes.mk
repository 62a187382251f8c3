# -----------------------------------------------------------------------------
# lanes.mk
# Bench runs of a two-lane build
# -----------------------------------------------------------------------------

.PHONY: lanes2

# The bench instantiates mud with its default of one lane. Verilator sets
# only parameters of the top module, and it rejects a defparam or a config
# parameter override that reaches mud_tb.dut, so the build compiles a copy
# of mud.sv whose default of LANES is 2. A mutant enters through LANES2_RTL.
LANES2_BENCH ?= $(dir $(BUILD))lanes2-bench
LANES2_RTL   ?= $(RTL_FILES)
LANES2_TOP   := $(filter %/mud.sv,$(LANES2_RTL))

# Runs as TEST:CASE:SEED, where an empty field is not passed to the bench:
# the locked runs of the bench entry of design.json, then the range runs. A
# locked run with any other plusarg leaves the list empty, which fails.
LOCKED_RUNS := $(shell $(PYTHON) -c "import json; \
    runs = [dict(word[1:].split('=', 1) for word in entry.split()) \
            for entry in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]; \
    assert all(set(run) <= {'test', 'case', 'seed'} for run in runs); \
    print(' '.join(':'.join(run.get(key, '') for key in ('test', 'case', 'seed')) for run in runs))")
LANES2_RUNS := $(LOCKED_RUNS) $(RANGE_RUNS)

lanes2:
	@[ -n "$(LOCKED_RUNS)" ] || { echo "no locked bench runs read from $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(LANES2_BENCH)
	sed 's/^\( *parameter int LANES = \)1$$/\12/' $(LANES2_TOP) > $(LANES2_BENCH)/mud.sv
	@if [ "$$(diff $(LANES2_TOP) $(LANES2_BENCH)/mud.sv | grep -c '^>')" != 1 ]; then \
	    echo "the default of LANES was not changed in exactly one line"; exit 1; \
	fi
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -j $(THREADS) --Mdir $(LANES2_BENCH)/obj --top-module mud_tb -o bench \
	    tb/netlist/clock_gate_model.sv tb/models/fakeram_256x128.sv \
	    $(filter-out $(LANES2_TOP),$(LANES2_RTL)) $(LANES2_BENCH)/mud.sv tb/mud_tb_pkg.sv tb/mud_tb.sv \
	    > $(LANES2_BENCH)/build.log 2>&1 \
	    || { tail -n 20 $(LANES2_BENCH)/build.log; exit 1; }
	@grep -q 'dut__DOT__g_lane_1__DOT__u_lane_1' $(LANES2_BENCH)/obj/Vmud_tb___024root.h \
	    || { echo "the model holds no u_lane_1 under g_lane_1"; exit 1; }
	@status=0; \
	for run in $(LANES2_RUNS); do \
	    IFS=: read -r test case seed <<< "$$run"; name=$$test$${case:+ $$case}$${seed:+ seed $$seed}; \
	    log=$(LANES2_BENCH)/$$test$${case:+.$$case}$${seed:+.$$seed}.log; \
	    $(LANES2_BENCH)/obj/bench +test=$$test $${case:++case=$$case} $${seed:++seed=$$seed} +period_ns=0.941 \
	        > $$log 2>&1; \
	    if $(bench_passed); then \
	        echo "$$name: BENCH PASS"; \
	    else \
	        tail -n 5 $$log; echo "$$name: failed, see $$log"; status=1; \
	    fi; \
	done; \
	exit $$status
