HANDOFF_SDC_DIR ?= build/views/sdc
HANDOFF_BUILD ?= build/handoff
HANDOFF_TABLE ?= $(HANDOFF_BUILD)/exceptions.rst
HANDOFF_THREADS ?= 2
HANDOFF_TIMEOUT ?= 1800
HANDOFF_AFTER ?= flow

# both levels' routed netlists and SPEF, each corner with the SRAM, and the partition's own views for the top
HANDOFF_OPTIONS = --constraints constraints --port-build $(PORT_BUILD) --top-build $(VIEWS_TOP_LAYOUT) \
  --libs-ss $(LIBS_SS) $(LIB_DIR)/fakeregfile_128x64.lib --libs-ff $(LIBS_FF) $(LIB_DIR)/fakeregfile_128x64.lib \
  --timer '$(PNR_RUN)' --timeout $(HANDOFF_TIMEOUT)

.PHONY: handoff-sdc handoff-sdc-bad

handoff-sdc handoff-sdc-bad: PNR_THREADS = $(HANDOFF_THREADS)

# one SDC for each level and mode, read back and timed against the project's constraints at SS and FF
handoff-sdc: $(HANDOFF_AFTER)
	$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_OPTIONS) --out $(HANDOFF_SDC_DIR) --work $(HANDOFF_BUILD) \
	  --table $(HANDOFF_TABLE)

# the check must refuse a written partition SDC that has lost the bound of one crossing
HANDOFF_BAD := $(HANDOFF_BUILD)/bad
HANDOFF_DROPPED := held configuration, stable from the request toggle until the acknowledge

handoff-sdc-bad: $(HANDOFF_AFTER)
	$(PYTHON) scripts/handoff_sdc.py $(HANDOFF_OPTIONS) --only bmrx_port.func --out $(HANDOFF_BAD)/written \
	  --work $(HANDOFF_BAD)/written_sessions
	$(PYTHON) tests/cases/handoff/drop_exception.py --sdc $(HANDOFF_BAD)/written/bmrx_port.func.sdc \
	  --reason "$(HANDOFF_DROPPED)" --out $(HANDOFF_BAD)/dropped/bmrx_port.func.sdc
	! $(PYTHON) scripts/handoff_sdc.py $(HANDOFF_OPTIONS) --only bmrx_port.func --check-only \
	  --out $(HANDOFF_BAD)/dropped --work $(HANDOFF_BAD)/dropped_sessions > $(HANDOFF_BAD)/check.txt
	@cat $(HANDOFF_BAD)/check.txt
	grep -q "^  differs: bmrx_port func SS: worst setup slack" $(HANDOFF_BAD)/check.txt
	grep -q "^hand-off constraints: FAIL" $(HANDOFF_BAD)/check.txt
	@echo "handoff-sdc-bad: the SDC without the held configuration's bound was refused"
