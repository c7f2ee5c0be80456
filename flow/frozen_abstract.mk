# The slice's outline and pins, frozen at run r05, against their record

PYTHON ?= python3
SLICE_VIEWS ?= build/bimini_slice/views
FROZEN_RECORD ?= signoff/bimini_slice.abstract
FROZEN_LEF ?= $(SLICE_VIEWS)/bimini_slice.lef
FROZEN_CASE_DIR ?= build/checks/frozen_abstract
FROZEN_CASE_PIN ?= cfg_dmax[0]

# The record is written by the same script:
#   flow/check_frozen_abstract.py --lef LEF --write RECORD --run r05
# $(call frozen_abstract,LEF)
frozen_abstract = $(PYTHON) flow/check_frozen_abstract.py --lef $(1) --record $(FROZEN_RECORD)

.PHONY: frozen-abstract frozen-abstract-case
frozen-abstract:
	$(call frozen_abstract,$(FROZEN_LEF))

# A copy of the abstract with one pin's first rectangle moved 0.048 um along
# the edge must fail the check on that pin and on nothing else.
frozen-abstract-case:
	rm -rf $(FROZEN_CASE_DIR) && mkdir -p $(FROZEN_CASE_DIR)
	awk -v pin='$(FROZEN_CASE_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" && !moved { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); moved = 1 } \
	  { print } END { exit !moved }' $(FROZEN_LEF) > $(FROZEN_CASE_DIR)/bimini_slice.lef \
	  || { echo "frozen abstract case: no rectangle of pin $(FROZEN_CASE_PIN) to move"; exit 1; }
	status=0; $(call frozen_abstract,$(FROZEN_CASE_DIR)/bimini_slice.lef) > $(FROZEN_CASE_DIR)/check.log || status=$$?; \
	cat $(FROZEN_CASE_DIR)/check.log; \
	if [ $$status -ne 1 ] || ! grep -qF 'pin $(FROZEN_CASE_PIN) shape moved' $(FROZEN_CASE_DIR)/check.log \
	  || ! grep -q 'differences from .*: 1$$' $(FROZEN_CASE_DIR)/check.log; then \
	  echo "frozen abstract case: the check did not fail on the moved pin alone"; exit 1; fi; \
	echo "frozen abstract case: the moved pin fails the check, as it must"
