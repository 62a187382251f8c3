# -----------------------------------------------------------------------------
# formal.mk
# Equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------

FORMAL     := build/formal
SBY        ?= sby
PYTHON     ?= python3
FORMAL_RUN := cd formal && $(SBY) -f

FORMAL_CHANGES := 12 24 95 104 corner-turn-control despread-control cdc-control

.PHONY: formal formal-sources formal-controls formal-12 formal-24 formal-95 formal-104

# make -k formal runs every proof even when one does not finish
formal: formal-104 formal-24 formal-95 formal-12

formal-104: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/cdc_mutant cdc.sby mutant
	$(FORMAL_RUN) -d ../$(FORMAL)/cdc_cover cdc.sby cover

formal-24: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/despread_m24 despread.sby m24

formal-95: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/despread_m95 despread.sby m95

formal-12: formal-controls
	$(FORMAL_RUN) -d ../$(FORMAL)/corner_turn_mutant corner_turn.sby mutant

# Each harness must fail on a change that reaches an output
formal-controls: formal-sources
	$(FORMAL_RUN) -d ../$(FORMAL)/cdc_control cdc.sby control
	$(FORMAL_RUN) -d ../$(FORMAL)/despread_control despread.sby control
	$(FORMAL_RUN) -d ../$(FORMAL)/corner_turn_control corner_turn.sby control

formal-sources:
	@for change in $(FORMAL_CHANGES); do \
	    folder=$$change; case $$change in [0-9]*) folder=m$$change ;; esac; \
	    $(PYTHON) formal/mutate.py $$change $(FORMAL)/$$folder > /dev/null || exit 1; \
	done
