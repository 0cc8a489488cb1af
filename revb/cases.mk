# revision B1's cases against the changed design's, which may differ only in
# the alpha of pixels with the error bit, and the check seen to fail
.PHONY: revb-cases revb-tb

revb-cases: eco-copy revb-copy
	python3 scripts/compare_cases.py --rule alpha-on-error $(ECO_SRC)/tests/cases $(REVB_B1_SRC)/tests/cases \
	  --summary $(REVB_DIR)/compare_alpha.txt
	python3 tests/compare_alpha/run.py $(ECO_SRC)/tests/cases $(REVB_B1_SRC)/tests/cases \
	  --work $(abspath $(REVB_DIR))/tests/compare_alpha

# model, cases and bench of the copy
revb-tb: revb-copy
	python3 $(REVB_B1_SRC)/model/tmu_model.py --self-test
	python3 $(REVB_B1_SRC)/tests/gen_cases.py --check
	BUILD_DIR=$(abspath $(REVB_B1_DIR))/tb $(REVB_B1_SRC)/tb/run.sh verilator
