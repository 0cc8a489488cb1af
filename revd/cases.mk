# D's cases against C's, the bench on D's copy and D's own cases of the
# cache size. Included from revd/revd.mk, whose variables it reads.

REVD_CASES = $(abspath $(REVD_DIR))/cases
REVD_OWN = $(abspath $(REVD_DIR))/own

# the expected latencies may differ only if D's tag stage takes the spare
# cycle, in which case REVD_TAG_CYCLE=1
REVD_TAG_CYCLE ?= 0

.PHONY: revd-refresh revd-cases revd-cases-test revd-tb revd-own

# the model and cases patch and the bench patch cut again
revd-refresh:
	revd/refresh.sh

# D's cases may differ from C's only in the fill counts, the leading fills
# of the DR-1 and DR-6 cases and, with the spare tag cycle, the latencies
revd-cases: revc-copy revd-copy
	python3 scripts/compare_cases.py --rule cache-size $(if $(filter 1,$(REVD_TAG_CYCLE)),--tag-cycle) \
	  $(REVC_SRC)/tests/cases $(REVD_SRC)/tests/cases --summary $(REVD_CASES)/compare.txt

revd-cases-test: revc-copy revd-copy
	python3 tests/compare_cases/cache_size.py $(REVC_SRC)/tests/cases $(REVD_SRC)/tests/cases \
	  --work $(REVD_CASES)/test

# model, cases and the locked bench with its internal checks, on D's copy
revd-tb: revd-copy
	python3 $(REVD_SRC)/model/tmu_model.py --self-test
	python3 $(REVD_SRC)/tests/gen_cases.py --check
	JOBS=$(NUM_CORES) BUILD_DIR=$(abspath $(REVD_DIR))/tb $(REVD_SRC)/tb/run.sh verilator

# The own cases are written twice, from C's model and from D's, which must
# differ only in their fill counts. Each copy runs both: its own must pass and
# the other's must fail on a pipe's line reads. A model of 64 slots never
# wraps on the wrap case, which the generator must refuse.
revd-own: revc-copy revd-copy
	rm -rf $(REVD_OWN)
	python3 revd/own_cases.py --root $(REVC_SRC) --out $(REVD_OWN)/cases/c
	python3 revd/own_cases.py --root $(REVD_SRC) --out $(REVD_OWN)/cases/d
	python3 scripts/compare_cases.py --rule cache-size $(REVD_OWN)/cases/c $(REVD_OWN)/cases/d
	JOBS=$(NUM_CORES) revd/run_own.sh $(REVC_SRC) $(REVD_OWN)/on_c $(REVD_OWN)/cases/c $(REVD_OWN)/cases/d
	JOBS=$(NUM_CORES) revd/run_own.sh $(REVD_SRC) $(REVD_OWN)/on_d $(REVD_OWN)/cases/d $(REVD_OWN)/cases/c
	mkdir -p $(REVD_OWN)/big
	cp -r $(addprefix $(REVD_SRC)/,rtl model tests) $(REVD_OWN)/big/
	sed -i 's/^SLOTS = 32$$/SLOTS = 64/' $(REVD_OWN)/big/model/tmu_model.py
	grep -q '^SLOTS = 64$$' $(REVD_OWN)/big/model/tmu_model.py
	@if python3 revd/own_cases.py --root $(REVD_OWN)/big --out $(REVD_OWN)/cases/big > $(REVD_OWN)/big.log 2>&1; then \
	  cat $(REVD_OWN)/big.log; echo "revd-own: FAIL the generator took a 64-slot model that never wraps"; exit 1; \
	fi
	grep "nothing is evicted" $(REVD_OWN)/big.log
	@echo "revd-own: PASS"

# DR-1 and DR-6 meeting their hazards in D's design, counted inside each
# partition and against the model, per pipe and reset segment. C's cases,
# whose 16-slot wraps leave D's pointer short of the hazard, must fail.
REVD_HAZARDS = $(abspath $(REVD_DIR))/hazards
HAZARD_CASES = dr1_hold dr1_release dr6

.PHONY: revd-hazards

# $(1) folder, $(2) case files to run
define revd_hazard_copy
	rm -rf $(1)
	mkdir -p $(1)/src
	rsync -a --exclude __pycache__ $(REVD_SRC)/ $(1)/src/
	cp $(2)/*.hex $(1)/src/tests/cases/
	cp revd/hazards.sv $(1)/src/tb/
endef

revd-hazards: revc-copy revd-copy
	$(call revd_hazard_copy,$(REVD_HAZARDS)/d,$(REVD_SRC)/tests/cases)
	JOBS=$(NUM_CORES) BUILD_DIR=$(REVD_HAZARDS)/d/build $(REVD_HAZARDS)/d/src/tb/run.sh verilator $(HAZARD_CASES)
	python3 revd/hazards.py --root $(REVD_HAZARDS)/d/src --logs $(REVD_HAZARDS)/d/build/logs
	$(call revd_hazard_copy,$(REVD_HAZARDS)/c_cases,$(REVC_SRC)/tests/cases)
	-JOBS=$(NUM_CORES) BUILD_DIR=$(REVD_HAZARDS)/c_cases/build $(REVD_HAZARDS)/c_cases/src/tb/run.sh verilator $(HAZARD_CASES)
	@if python3 revd/hazards.py --root $(REVD_HAZARDS)/c_cases/src --logs $(REVD_HAZARDS)/c_cases/build/logs \
	  > $(REVD_HAZARDS)/c_cases.txt; then \
	  cat $(REVD_HAZARDS)/c_cases.txt; echo "revd-hazards: FAIL C's cases meet the hazards in D"; exit 1; \
	fi
	grep -m1 "no pipe meets the held hazard" $(REVD_HAZARDS)/c_cases.txt
	@echo "revd-hazards: PASS"
