# pixels of D against C on the same stimulus, in order and without cycles

REVD_PIXELS = $(abspath $(REVD_DIR))/pixels
REVD_VICTIM_SLOTS ?= 32
RECORD_PIXELS = python3 tests/port_trace/record.py --jobs $(NUM_CORES) --pixel-trace
REVD_OWN_CASES ?= revd/own_cases.py

.PHONY: revd-pixels revd-pixels-test revc-copy-made

# C's copy is used as it stands and never remade from here
revc-copy-made:
	@test -f $(REVC_DIR)/src.applied || { echo "FAIL C's copy $(REVC_SRC) is not made (make revc-copy)"; exit 1; }

# $(1) recording, $(2) source tree, $(3) folder of cases, $(4) victim slots:
# the tree with those cases alone, recorded in every run given after
pixels_record = rm -rf $(REVD_PIXELS)/trees/$(1) $(REVD_PIXELS)/$(1) $(REVD_PIXELS)/$(1).txt && \
  mkdir -p $(REVD_PIXELS)/trees && \
  rsync -a --exclude __pycache__ $(2)/ $(REVD_PIXELS)/trees/$(1)/ && \
  rsync -a --delete --include '*.hex' --exclude '*' $(3)/ $(REVD_PIXELS)/trees/$(1)/tests/cases/ && \
  $(RECORD_PIXELS) $(REVD_PIXELS)/trees/$(1) $(REVD_PIXELS)/$(1) --build $(REVD_PIXELS)/build/$(1) --victim-slots $(4)

# $(1) own recording, $(2) the other tree's recording
pixels_compare = python3 scripts/compare_pixels.py $(REVD_PIXELS)/$(1) $(REVD_PIXELS)/$(2) \
  --summary $(REVD_PIXELS)/$(1).txt

# Each tree runs its own bench on its own cases and on the other's. The
# benches check each pipe's fill count, so a tree fails the other's cases
# there; the comparison takes such a run only if its bench stopped at that
# last check, and the run on the tree's own cases must pass. The own cases
# are written from each tree's model and run in the same way.
revd-pixels: revd-copy revc-copy-made
	rm -rf $(REVD_PIXELS)/trees $(REVD_PIXELS)/own
	@status=0; \
	echo "== C on C's cases"; \
	$(call pixels_record,c,$(REVC_SRC),$(REVC_SRC)/tests/cases,16) || status=1; \
	echo "== D on D's cases"; \
	$(call pixels_record,d,$(REVD_SRC),$(REVD_SRC)/tests/cases,$(REVD_VICTIM_SLOTS)) || status=1; \
	echo "== C on D's cases"; \
	$(call pixels_record,c_on_d,$(REVC_SRC),$(REVD_SRC)/tests/cases,16); \
	echo "== D on C's cases"; \
	$(call pixels_record,d_on_c,$(REVD_SRC),$(REVC_SRC)/tests/cases,$(REVD_VICTIM_SLOTS)); \
	echo "== pixels on C's cases, C against D"; \
	$(call pixels_compare,c,d_on_c) || status=1; \
	echo "== pixels on D's cases, D against C"; \
	$(call pixels_compare,d,c_on_d) || status=1; \
	echo "== own cases"; \
	if [ ! -f $(REVD_OWN_CASES) ]; then \
	  echo "own cases NOT RUN, $(REVD_OWN_CASES) is missing"; status=1; \
	elif ! python3 $(REVD_OWN_CASES) --root $(REVC_SRC) --out $(REVD_PIXELS)/own/c || \
	     ! python3 $(REVD_OWN_CASES) --root $(REVD_SRC) --out $(REVD_PIXELS)/own/d; then \
	  echo "own cases NOT RUN, $(REVD_OWN_CASES) failed"; status=1; \
	else \
	  runs=$$(for hex in $(REVD_PIXELS)/own/d/*.hex; do [ -f $$hex ] && echo "+test=$$(basename $$hex .hex)"; done); \
	  if [ -z "$$runs" ]; then echo "own cases NOT RUN, no case in $(REVD_PIXELS)/own/d"; status=1; else \
	    $(call pixels_record,own_c,$(REVC_SRC),$(REVD_PIXELS)/own/c,16) --runs $$runs || status=1; \
	    $(call pixels_record,own_d,$(REVD_SRC),$(REVD_PIXELS)/own/d,$(REVD_VICTIM_SLOTS)) --runs $$runs || status=1; \
	    $(call pixels_record,own_c_on_d,$(REVC_SRC),$(REVD_PIXELS)/own/d,16) --runs $$runs; \
	    $(call pixels_record,own_d_on_c,$(REVD_SRC),$(REVD_PIXELS)/own/c,$(REVD_VICTIM_SLOTS)) --runs $$runs; \
	    echo "== pixels on the own cases from C's model, C against D"; \
	    $(call pixels_compare,own_c,own_d_on_c) || status=1; \
	    echo "== pixels on the own cases from D's model, D against C"; \
	    $(call pixels_compare,own_d,own_c_on_d) || status=1; \
	  fi; \
	fi; \
	if [ $$status -ne 0 ]; then echo "revd-pixels: FAIL"; else echo "revd-pixels: PASS"; fi; \
	exit $$status

# the comparison's bad inputs on C's random run, the victim order check
# sized for D and seen to fail, and C's victim order test as before
revd-pixels-test: revd-copy revc-copy-made
	rm -rf $(REVD_PIXELS)/test
	python3 tests/compare_pixels/run.py $(REVC_SRC) --work $(REVD_PIXELS)/test/compare --jobs $(NUM_CORES)
	@echo "== D's check on C's 4-bit pointer must refuse to run"; \
	if python3 tests/port_trace/record.py $(REVC_SRC) $(REVD_PIXELS)/test/slots/traces --jobs $(NUM_CORES) \
	  --build $(REVD_PIXELS)/test/slots/build --victim-slots 32 --runs +test=dr6; then \
	  echo "revd-pixels-test: FAIL C's tree passed a check sized for 32 slots"; exit 1; fi; \
	grep -q "victim is 4 bits wide, 32 slots need 5" $(REVD_PIXELS)/test/slots/build/logs/verilator.test=dr6.log || \
	  { echo "revd-pixels-test: FAIL C's tree failed, but not on the pointer's width"; exit 1; }
	@echo "== D's victim output with bit 4 inverted must fail the 32-slot order"
	mkdir -p $(REVD_PIXELS)/test/victim_d
	rsync -a --exclude __pycache__ $(REVD_SRC)/ $(REVD_PIXELS)/test/victim_d/src/
	grep -c "^  assign victim = pointer;$$" $(REVD_PIXELS)/test/victim_d/src/rtl/tmu_miss.sv | grep -qx 1
	sed -i "s/^  assign victim = pointer;$$/  assign victim = pointer ^ 5'b10000;/" \
	  $(REVD_PIXELS)/test/victim_d/src/rtl/tmu_miss.sv
	@if python3 tests/port_trace/record.py $(REVD_PIXELS)/test/victim_d/src $(REVD_PIXELS)/test/victim_d/traces \
	  --jobs $(NUM_CORES) --build $(REVD_PIXELS)/test/victim_d/build --victim-slots $(REVD_VICTIM_SLOTS) \
	  --runs +test=workload; then \
	  echo "revd-pixels-test: FAIL the inverted bit 4 was not caught"; exit 1; fi; \
	grep -q "victim slot 16, expected 0" $(REVD_PIXELS)/test/victim_d/build/logs/verilator.test=workload.log || \
	  { echo "revd-pixels-test: FAIL the run failed, but not on the victim order"; exit 1; }; \
	echo "caught: $$(grep -m1 'victim slot' $(REVD_PIXELS)/test/victim_d/build/logs/verilator.test=workload.log)"
	python3 tests/victim_order/run.py $(REVC_SRC) --work $(REVD_PIXELS)/test/victim_c
	@echo "revd-pixels-test: PASS"
