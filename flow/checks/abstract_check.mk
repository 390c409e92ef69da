# ABSTRACT CHECK
# The hand-off abstract's supply pins against the top routing layer. Nothing is
# built here: a missing abstract fails.
ABSTRACT_CHECK_LEF ?= $(BUILD)/handoff/$(TOP).lef
ABSTRACT_CHECK_LAYER ?= $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)
ABSTRACT_CHECK_TECH ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: abstract-check
abstract-check:
	@test -f $(ABSTRACT_CHECK_LEF) || { echo "abstract check: FAIL, no abstract $(ABSTRACT_CHECK_LEF)"; exit 1; }
	$(PYTHON) flow/checks/abstract_check.py --tech $(ABSTRACT_CHECK_TECH) --layer $(ABSTRACT_CHECK_LAYER) $(ABSTRACT_CHECK_LEF)
