# -----------------------------------------------------------------------------
# netlist.mk
# Scan flush, reset X check and lockstep on the netlist
# -----------------------------------------------------------------------------

NETLIST ?= $(BUILD)/6_final.v
CHAINS  ?= $(BUILD)/scan_chains.txt
NETSIM  ?= $(BUILD)/netsim

NETLIST_SIM   := $(PYTHON) scripts/netlist_sim.py
NETLIST_SPOIL := $(PYTHON) scripts/netlist_spoil.py
LOCKSTEP_SIM  := $(PYTHON) scripts/lockstep.py

.PHONY: scan-flush scan-flush-fault xcheck xcheck-fault lockstep lockstep-fault

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

scan-flush: $(NETLIST) $(CHAINS)
	@mkdir -p $(NETSIM)
	$(NETLIST_SIM) flush $(NETLIST) --chains $(CHAINS) --out $(NETSIM)/flush | tee $(NETSIM)/flush.log

xcheck: $(NETLIST)
	@mkdir -p $(NETSIM)
	$(NETLIST_SIM) xcheck $(NETLIST) --out $(NETSIM)/xcheck | tee $(NETSIM)/xcheck.log

# The recording of the testbench run on the RTL serves both lockstep
# targets. Neither target lists the netlist, so that a run on another
# build folder never restarts its flow, and a missing netlist fails.
LOCKSTEP        := $(NETSIM)/lockstep
LOCKSTEP_SEED   ?= 1
LOCKSTEP_RECORD := $(LOCKSTEP)/record_$(LOCKSTEP_SEED)
LOCKSTEP_TRACE  := $(LOCKSTEP_RECORD)/trace.txt
LOCKSTEP_RUN    := +test=stalls +seed=7
LOCKSTEP_STOP   ?= 10400000
LOCKSTEP_SHARE  := 0.75
LOCKSTEP_INPUTS := design.json $(wildcard rtl/*.sv) tb/mud_tb.sv tb/mud_tb_pkg.sv \
                   tb/models/fakeram_256x128.sv tb/netlist/lockstep_recorder.sv \
                   tb/netlist/clock_gate_model.sv $(wildcard tests/cases/cands/*)

$(LOCKSTEP_TRACE): $(LOCKSTEP_INPUTS) scripts/lockstep.py
	@mkdir -p $(LOCKSTEP)
	$(LOCKSTEP_SIM) record $(LOCKSTEP_RUN) --seed $(LOCKSTEP_SEED) --out $(LOCKSTEP_RECORD) \
	    | tee $(LOCKSTEP_RECORD).log

lockstep: $(LOCKSTEP_TRACE)
	$(LOCKSTEP_SIM) compare $(NETLIST) --trace $(LOCKSTEP_RECORD) --seed $(LOCKSTEP_SEED) \
	    --stop-ps $(LOCKSTEP_STOP) --min-toggled $(LOCKSTEP_SHARE) --out $(LOCKSTEP)/netlist \
	    | tee $(LOCKSTEP)/netlist.log

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The flush must fail on a skipped flop in chain 3, an open scan input in
# chain 7 and an inverted link in chain 15, and pass the other 13 chains
FLUSH_FAULT := $(NETSIM)/flush_fault

scan-flush-fault: $(NETLIST) $(CHAINS)
	@mkdir -p $(NETSIM)
	$(NETLIST_SPOIL) chains $(NETLIST) $(NETSIM)/spoiled_chains.v --skip 3 --open 7 --invert 15
	@if $(NETLIST_SIM) flush $(NETSIM)/spoiled_chains.v --chains $(CHAINS) --out $(FLUSH_FAULT) \
	        > $(FLUSH_FAULT).log 2>&1; then \
	    cat $(FLUSH_FAULT).log; echo "netlist_sim.py passed a netlist with broken chains"; exit 1; \
	fi
	@for expected in "netlist  chain 3: .* flops where" "netlist  chain 7 broken" \
	                 "netlist  chain 15: .* parity differs" "shift    chain 3 length" \
	                 "shift    chain 7 broken" "shift    chain 15 parity"; do \
	    grep -q "^FAIL  $$expected" $(FLUSH_FAULT).log || { \
	        cat $(FLUSH_FAULT).log; echo "no line FAIL  $$expected"; exit 1; }; \
	done
	@passed=$$(grep -c "^PASS  shift" $(FLUSH_FAULT).log); \
	if [ "$$passed" -ne 13 ]; then \
	    cat $(FLUSH_FAULT).log; echo "$$passed chains shifted, not 13"; exit 1; \
	fi
	@echo "chain faults caught:"; grep "^FAIL" $(FLUSH_FAULT).log

# The X check must name dec_valid when its driver is cut, and apb_ready
# when presetn is never asserted
XCHECK_FAULT := $(NETSIM)/xcheck_fault

xcheck-fault: $(NETLIST)
	@mkdir -p $(NETSIM)
	$(NETLIST_SPOIL) output $(NETLIST) dec_valid $(NETSIM)/spoiled_output.v
	@if $(NETLIST_SIM) xcheck $(NETSIM)/spoiled_output.v --out $(XCHECK_FAULT)_cut \
	        > $(XCHECK_FAULT)_cut.log 2>&1; then \
	    cat $(XCHECK_FAULT)_cut.log; echo "netlist_sim.py passed a netlist with dec_valid cut"; exit 1; \
	fi
	@grep -q "^FAIL  xcheck   dec_valid is z" $(XCHECK_FAULT)_cut.log || { \
	    cat $(XCHECK_FAULT)_cut.log; echo "no line FAIL  xcheck   dec_valid is z"; exit 1; }
	@if $(NETLIST_SIM) xcheck $(NETLIST) --skip-reset presetn --out $(XCHECK_FAULT)_reset \
	        > $(XCHECK_FAULT)_reset.log 2>&1; then \
	    cat $(XCHECK_FAULT)_reset.log; echo "netlist_sim.py passed a run without presetn"; exit 1; \
	fi
	@grep -q "^FAIL  xcheck   apb_ready is x" $(XCHECK_FAULT)_reset.log || { \
	    cat $(XCHECK_FAULT)_reset.log; echo "no line FAIL  xcheck   apb_ready is x"; exit 1; }
	@echo "output faults caught:"; grep -h "^FAIL" $(XCHECK_FAULT)_cut.log $(XCHECK_FAULT)_reset.log

# Lockstep must name re_pass and apb_ready when an inverter drives the port
# register of re_pass[0] and the cell in front of apb_ready. With an
# inverter in front of bit 3 of the fit's pilot sum, it must name est_data
# and still find est_valid equal. Both runs stop after the first estimates.
LOCKSTEP_FAULT      := $(LOCKSTEP)/fault
LOCKSTEP_FAULT_STOP := 3800000

lockstep-fault: $(LOCKSTEP_TRACE)
	$(NETLIST_SPOIL) inputs $(NETLIST) $(LOCKSTEP)/spoiled_ports.v "re_pass[0]" apb_ready
	$(NETLIST_SPOIL) registers $(NETLIST) $(LOCKSTEP)/spoiled_fit.v "u_lsfit.lane_sum[3]"
	@for fault in ports fit; do \
	    if $(LOCKSTEP_SIM) compare $(LOCKSTEP)/spoiled_$$fault.v --trace $(LOCKSTEP_RECORD) \
	            --seed $(LOCKSTEP_SEED) --stop-ps $(LOCKSTEP_FAULT_STOP) --min-toggled 0 \
	            --out $(LOCKSTEP_FAULT)_$$fault > $(LOCKSTEP_FAULT)_$$fault.log 2>&1; then \
	        cat $(LOCKSTEP_FAULT)_$$fault.log; echo "lockstep.py passed spoiled_$$fault.v"; exit 1; \
	    fi; \
	done
	@for expected in "ports:FAIL  port     re_pass differs" "ports:FAIL  port     apb_ready differs" \
	                 "fit:FAIL  port     est_data differs" "fit:PASS  port     est_valid equal"; do \
	    log=$(LOCKSTEP_FAULT)_$${expected%%:*}.log; \
	    grep -q "^$${expected#*:}" $$log || { cat $$log; echo "no line $${expected#*:}"; exit 1; }; \
	done
	@echo "lockstep faults caught:"; grep -h -A 10 "^LOCKSTEP FAIL" \
	    $(LOCKSTEP_FAULT)_ports.log $(LOCKSTEP_FAULT)_fit.log
