# -----------------------------------------------------------------------------
# formal.mk
# Equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------

FORMAL     := build/formal
SBY        ?= sby
PYTHON     ?= python3
FORMAL_RUN := cd formal && $(SBY) -f

FORMAL_CHANGES := corner-turn-gate despread-valid despread-align cdc-reset corner-turn-control despread-control cdc-control

.PHONY: formal formal-sources formal-controls formal-corner-turn-gate formal-despread-valid formal-despread-align formal-cdc-reset

# make -k formal runs every proof even when one does not finish
formal: formal-cdc-reset formal-despread-valid formal-despread-align formal-corner-turn-gate

formal-cdc-reset: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/cdc_mutant cdc.sby mutant
	$(FORMAL_RUN) -d ../$(FORMAL)/cdc_cover cdc.sby cover

formal-despread-valid: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/despread_valid despread.sby valid

formal-despread-align: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/despread_align despread.sby align

formal-corner-turn-gate: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/corner_turn_mutant corner_turn.sby mutant

# Each harness must fail on a change that reaches an output
formal-controls: formal-sources
	$(FORMAL_RUN) -d ../$(FORMAL)/cdc_control cdc.sby control
	$(FORMAL_RUN) -d ../$(FORMAL)/despread_control despread.sby control
	$(FORMAL_RUN) -d ../$(FORMAL)/corner_turn_control corner_turn.sby control

formal-sources:
	@for change in $(FORMAL_CHANGES); do \
	    $(PYTHON) formal/mutate.py $$change $(FORMAL)/$$change > /dev/null || exit 1; \
	done
