# -----------------------------------------------------------------------------
# netlist.mk
# Scan flush and reset X check on the netlist
# -----------------------------------------------------------------------------

NETLIST ?= $(BUILD)/6_final.v
CHAINS  ?= $(BUILD)/scan_chains.txt
NETSIM  ?= $(BUILD)/netsim

NETLIST_SIM   := $(PYTHON) scripts/netlist_sim.py
NETLIST_SPOIL := $(PYTHON) scripts/netlist_spoil.py

.PHONY: scan-flush scan-flush-fault xcheck xcheck-fault

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

scan-flush: $(NETLIST) $(CHAINS)
	@mkdir -p $(NETSIM)
	$(NETLIST_SIM) flush $(NETLIST) --chains $(CHAINS) --out $(NETSIM)/flush | tee $(NETSIM)/flush.log

xcheck: $(NETLIST)
	@mkdir -p $(NETSIM)
	$(NETLIST_SIM) xcheck $(NETLIST) --out $(NETSIM)/xcheck | tee $(NETSIM)/xcheck.log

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
