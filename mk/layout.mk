# -----------------------------------------------------------------------------
# layout.mk
# Layout checks of the final routed database
# -----------------------------------------------------------------------------

FINAL ?= $(BUILD)/6_final.odb

.PHONY: check-final check-final-fault census

check-final: $(FINAL)
	$(ODB_PY) scripts/check_layout.py --routed $(FINAL) 2>&1 | grep -v '^\[WARNING ORD-0039\]'

# Each fault must fail its item, and that item must pass on the database
# itself, or the fault shows nothing. Pending rows are ignored here, so that
# a fault in a pending item still sets the exit status.
check-final-fault: $(FINAL)
	@mkdir -p $(BUILD)
	@$(ODB_PY) scripts/check_layout.py --routed --pending /dev/null $(FINAL) > $(BUILD)/final_clean.log 2>&1; \
	for fault in slvt:slvt wire:layers via:layers strap:layers unrouted:layers halo:keep-out; do \
	    name=$${fault%%:*}; check=$${fault##*:}; \
	    if ! grep -q "^PASS  $$check " $(BUILD)/final_clean.log || grep -q "^FAIL  $$check " $(BUILD)/final_clean.log; then \
	        echo "$$check does not pass on $(FINAL), so the $$name fault shows nothing"; \
	        grep "^FAIL  $$check \|^LAYOUT" $(BUILD)/final_clean.log; exit 1; \
	    fi; \
	    spoiled=$(BUILD)/spoiled_final_$$name; \
	    if ! $(ODB_PY) scripts/spoil_layout.py $$name $(FINAL) $$spoiled.odb > $$spoiled.log 2>&1; then \
	        cat $$spoiled.log; exit 1; \
	    fi; \
	    if $(ODB_PY) scripts/check_layout.py --routed --pending /dev/null $$spoiled.odb > $$spoiled.log 2>&1; then \
	        echo "check_layout.py passed a database with a $$name fault"; exit 1; \
	    fi; \
	    grep -q "^FAIL  $$check " $$spoiled.log || { cat $$spoiled.log; exit 1; }; \
	    echo "$$name fault caught:"; grep "^FAIL  $$check " $$spoiled.log; \
	    rm -f $$spoiled.odb; \
	done

# Standard-cell area of the final layout by kind of cell, the figure of the
# area target
census: $(FINAL)
	$(ODB_PY) scripts/cell_census.py $(FINAL) 2>&1 | grep -v '^\[WARNING ORD-0039\]' | tee $(BUILD)/6_final_census.txt
