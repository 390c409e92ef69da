# EQUIVALENCE
# scan_out is tied low in the RTL and driven by the chains in the layout, so it is
# taken off both sides. EQUIVALENCE_NETLIST points the check at a layout netlist.
EQUIVALENCE_NETLIST ?= $(BUILD)/synth/$(TOP).v
EQCHECK_DIR ?= $(BUILD)/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_WALL_S ?= 1800

EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_MACROS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
EQCHECK_CLOCKS := $(shell $(PYTHON) -c "import json; print(' '.join(c['port'] for c in json.load(open('design.json'))['clocks']))")
EQCHECK_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
  $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,$(EQCHECK_MACROS),$(EQCHECK_LIB_DIR)/$(macro).lib)

eqcheck_comma := ,
eqcheck_space := $(subst x, ,x)

.PHONY: equivalence

# REFERENCE
$(EQCHECK_DIR)/in/ref.v: $(RTL_FILES) design.json
	mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $@ $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }

# PROOF
# eqcheck refuses a path through a symbolic link and an input in its own working
# folder, so it runs in the real folder behind build/ and reads its inputs from in/.
# The netlist is copied on every call, because another EQUIVALENCE_NETLIST can be older
# than the last copy. Taps and fill connect nothing and are left out of the copy, so
# any instance that eqcheck still drops fails the check.
equivalence: $(EQCHECK_DIR)/in/ref.v $(EQUIVALENCE_NETLIST) tools/eqcheck.yaml tools/eqcheck_netlist.py
	rm -f $(EQCHECK_DIR)/in/net.v $(EQCHECK_DIR)/report.json $(EQCHECK_DIR)/eqcheck.log
	$(PYTHON) tools/eqcheck_netlist.py --top $(TOP) --port scan_out $(EQUIVALENCE_NETLIST) $(EQCHECK_DIR)/in/net.v
	sha256sum $$(realpath $(EQUIVALENCE_NETLIST)) > $(EQCHECK_DIR)/netlist.sha256
	@sed -e 's|@TOP@|$(TOP)|' -e 's|@LIBRARIES@|$(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $(EQCHECK_LIBS)))|' \
	  -e 's|@CLOCKS@|$(subst $(eqcheck_space),$(eqcheck_comma) ,$(EQCHECK_CLOCKS))|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && /usr/bin/time -f "eqcheck: %e s, %M kB" -o time.log \
	  eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  cat netlist.sha256 time.log; grep -h "Verdict" run.log || tail -5 run.log; \
	  case $$status in 0) result=PASS ;; 1) result="FAIL, a difference was found" ;; *) result="FAIL, no answer (exit $$status)" ;; esac; \
	  if [ $$status -eq 0 ]; then $(PYTHON) -c "import json, sys; dropped = json.load(open('report.json'))['counted']['instances_dropped']; \
	    sys.exit(0 if dropped == [0, 0] else f'instances dropped: {dropped}')" || { status=1; result="FAIL, instances dropped"; }; fi; \
	  echo "equivalence: $$result"; exit $$status
