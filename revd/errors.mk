# D's own errors case, a lone bad texel under every pipe, slot and bank of
# D's cache. Included from revd/revd.mk, whose variables it reads.

REVD_ERRORS = $(abspath $(REVD_DIR))/errors
ERRORS_TEST = $(REVD_ERRORS)/test
ERRORS_GAP = 2 17 1

.PHONY: revd-errors revd-errors-test

# The generator counts the places by replaying the written case through
# D's model and fails on a place left uncovered or a beat that disagrees
# with its texels. The locked bench then runs the case on D's copy, where a
# monitor in each partition counts the places again, and both counts must
# agree.
revd-errors: revd-copy
	rm -rf $(REVD_ERRORS)/case
	python3 revd/errors_case.py --root $(REVD_SRC) --out $(REVD_ERRORS)/case/own_errors.hex
	JOBS=$(NUM_CORES) revd/errors_run.sh $(REVD_SRC) $(REVD_ERRORS)/on_d $(REVD_ERRORS)/case
	python3 revd/errors_case.py --root $(REVD_SRC) --check $(REVD_ERRORS)/case/own_errors.hex \
	  --design-log $(REVD_ERRORS)/on_d/build/logs/verilator.test=own_errors.log
	@echo "revd-errors: PASS"

# $(1) root, $(2) generator arguments, $(3) log name: the generator must refuse
define errors_refused
	@if python3 revd/errors_case.py --root $(1) $(2) > $(ERRORS_TEST)/$(3).txt 2>&1; then \
	  cat $(ERRORS_TEST)/$(3).txt; echo "revd-errors-test: FAIL the count passed $(3)"; exit 1; \
	fi
endef

# The count must fail on R26's errors case, on a model of 16 slots and on
# the case written with one place left out, which the bench passes and the
# design's count must see as the replay does. The count and the bench must
# both fail on an error pixel expected with its clean alpha and on one
# expected with no error bit. The comparison of the two counts must fail on
# the full case against the design's log of the gap case.
revd-errors-test: revd-copy
	rm -rf $(ERRORS_TEST)/cases $(ERRORS_TEST)/small $(ERRORS_TEST)/*.txt
	mkdir -p $(ERRORS_TEST)
	python3 revd/errors_case.py --root $(REVD_SRC) --out $(ERRORS_TEST)/own_errors.hex \
	  --gap $(ERRORS_GAP) --gap-out $(ERRORS_TEST)/cases/own_errors_gap.hex \
	  --alpha-out $(ERRORS_TEST)/cases/own_errors_alpha.hex --err-out $(ERRORS_TEST)/cases/own_errors_err.hex
	$(call errors_refused,$(REVD_SRC),--check $(REVD_SRC)/tests/cases/errors.hex,r26)
	grep -E "^(errors.hex: places covered|own errors: FAIL [0-9]+ of 512 places uncovered)" $(ERRORS_TEST)/r26.txt
	mkdir -p $(ERRORS_TEST)/small
	cp -r $(addprefix $(REVD_SRC)/,rtl model tests) $(ERRORS_TEST)/small/
	sed -i 's/^SLOTS = 32$$/SLOTS = 16/' $(ERRORS_TEST)/small/model/tmu_model.py
	grep -q '^SLOTS = 16$$' $(ERRORS_TEST)/small/model/tmu_model.py
	$(call errors_refused,$(ERRORS_TEST)/small,--out $(ERRORS_TEST)/small/own_errors.hex,small)
	grep -x "own errors: FAIL 256 of 512 places uncovered, 0 more never on a fill and 0 more never on a hit" $(ERRORS_TEST)/small.txt
	@for name in alpha err; do \
	  read -r segment beat design < $(ERRORS_TEST)/cases/own_errors_$$name.beat || exit 1; \
	  if python3 revd/errors_case.py --root $(REVD_SRC) --check $(ERRORS_TEST)/cases/own_errors_$$name.hex \
	    > $(ERRORS_TEST)/$$name.txt 2>&1; then \
	    cat $(ERRORS_TEST)/$$name.txt; echo "revd-errors-test: FAIL the count passed own_errors_$$name"; exit 1; \
	  fi; \
	  grep -E "^mismatch segment $$segment beat $$beat lane [01]: " $(ERRORS_TEST)/$$name.txt || exit 1; \
	done
	JOBS=$(NUM_CORES) revd/errors_run.sh $(REVD_SRC) $(ERRORS_TEST)/on_d $(ERRORS_TEST)/cases
	$(call errors_refused,$(REVD_SRC),--check $(ERRORS_TEST)/cases/own_errors_gap.hex \
	  --design-log $(ERRORS_TEST)/on_d/build/logs/verilator.test=own_errors_gap.log,gap)
	grep -x "uncovered pipe $(word 1,$(ERRORS_GAP)) slot $(word 2,$(ERRORS_GAP)) bank $(word 3,$(ERRORS_GAP))" $(ERRORS_TEST)/gap.txt
	grep -x "own errors: FAIL 1 of 512 places uncovered, 0 more never on a fill and 0 more never on a hit" $(ERRORS_TEST)/gap.txt
	grep -E "^own_errors_gap.hex: the design reads a lone bad texel in [0-9]+ pixels and under 511 places$$" $(ERRORS_TEST)/gap.txt
	@if grep "^mismatch" $(ERRORS_TEST)/gap.txt; then echo "revd-errors-test: FAIL the design's count of the gap case differs"; exit 1; fi
	$(call errors_refused,$(REVD_SRC),--check $(ERRORS_TEST)/own_errors.hex \
	  --design-log $(ERRORS_TEST)/on_d/build/logs/verilator.test=own_errors_gap.log,other_log)
	grep -m3 "^mismatch pipe [0-3] slot [0-9]* bank [0-3]: only the" $(ERRORS_TEST)/other_log.txt
	grep -x "own errors: FAIL the design's count differs from the replay's" $(ERRORS_TEST)/other_log.txt
	@echo "revd-errors-test: PASS"
