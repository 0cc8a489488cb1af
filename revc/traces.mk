# port traces of revision C against B1, and the case of review row RC-3

REVC_TRACES = $(abspath $(REVC_DIR))/traces
REVC_RC3 = $(abspath $(REVC_DIR))/rc3
RC3_CASE = rc3_ufrac

.PHONY: revc-traces revc-traces-test revc-traces-b0 revc-rc3 revc-rc3-b0

# B1 is the reference and must pass its own bench; C's traces are compared
# even when its bench fails, so that the first port difference is shown
revc-traces: revb-copy revc-copy
	python3 tests/port_trace/record.py $(REVB_B1_SRC) $(REVC_TRACES)/b1 --build $(REVC_TRACES)/build/b1
	@status=0; \
	python3 tests/port_trace/record.py $(REVC_SRC) $(REVC_TRACES)/c --build $(REVC_TRACES)/build/c || status=1; \
	python3 scripts/compare_traces.py $(REVC_TRACES)/b1 $(REVC_TRACES)/c --summary $(REVC_TRACES)/compare.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "revc-traces: FAIL"; else echo "revc-traces: PASS"; fi; \
	exit $$status

# one real run of B1 recorded on its own, then the comparator's bad inputs
revc-traces-test: revb-copy
	python3 tests/port_trace/record.py $(REVB_B1_SRC) $(REVC_TRACES)/test/b1 --build $(REVC_TRACES)/test/build \
	  --runs "+test=random +seed=1"
	python3 tests/compare_traces/run.py "$(REVC_TRACES)/test/b1/test=random,seed=1.trace" \
	  --work $(REVC_TRACES)/test/cases

# the changed design's copy must differ from B1 (in the alpha of error pixels)
revc-traces-b0: revb-copy eco-copy
	python3 tests/port_trace/record.py $(REVB_B1_SRC) $(REVC_TRACES)/b1 --build $(REVC_TRACES)/build/b1
	python3 tests/port_trace/record.py $(ECO_SRC) $(REVC_TRACES)/b0 --build $(REVC_TRACES)/build/b0
	@if python3 scripts/compare_traces.py $(REVC_TRACES)/b1 $(REVC_TRACES)/b0; then \
	  echo "revc-traces-b0: FAIL, B0's traces equal B1's"; exit 1; \
	else echo "revc-traces-b0: PASS, the comparator tells B0 from B1"; fi

# The case is written once from B1's model and cases helpers and run on
# scratch copies of B1's and C's trees; the bad copy expects a non-zero
# alpha on the error pixels and must fail on B1's RTL.
revc-rc3: revb-copy revc-copy
	rm -rf $(REVC_RC3)
	mkdir -p $(REVC_RC3)
	python3 tests/rc3/make_case.py --root $(REVB_B1_SRC) --out $(REVC_RC3)/$(RC3_CASE).hex \
	  --bad-out $(REVC_RC3)/$(RC3_CASE)_bad.hex
	tests/rc3/run.sh $(REVB_B1_SRC) $(REVC_RC3)/b1 $(REVC_RC3)/$(RC3_CASE).hex $(RC3_CASE) pass
	tests/rc3/run.sh $(REVC_SRC) $(REVC_RC3)/c $(REVC_RC3)/$(RC3_CASE).hex $(RC3_CASE) pass
	tests/rc3/run.sh $(REVB_B1_SRC) $(REVC_RC3)/b1 $(REVC_RC3)/$(RC3_CASE)_bad.hex $(RC3_CASE)_bad fail
	@echo "revc-rc3: PASS"

revc-rc3-b0: revb-copy eco-copy
	mkdir -p $(REVC_RC3)
	python3 tests/rc3/make_case.py --root $(REVB_B1_SRC) --out $(REVC_RC3)/$(RC3_CASE).hex
	tests/rc3/run.sh $(ECO_SRC) $(REVC_RC3)/b0 $(REVC_RC3)/$(RC3_CASE).hex $(RC3_CASE) fail

# the victim order check inside the design, seen to fail on a pointer whose
# bit 2 reads inverted, which only renumbers the slots
.PHONY: revc-victim-test

revc-victim-test: revc-copy
	python3 tests/victim_order/run.py $(REVC_SRC) --work $(REVC_DIR)/victim
