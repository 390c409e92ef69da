# SLVT SHARE
# The last design of the flow that exists is counted: routed, placed or synthesized.
SLVT_DESIGN ?= $(lastword $(BUILD)/synth/$(TOP).v $(wildcard $(BUILD)/layout/placed.def $(BUILD)/layout/final.def))

.PHONY: slvt-share
slvt-share:
	$(PYTHON) flow/checks/slvt_share.py $(SLVT_DESIGN)
