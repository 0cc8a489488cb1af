# bank reads of revision C against the rule of zero weights, with B1's beside them

REVC_READS = $(abspath $(REVC_DIR))/reads

.PHONY: revc-reads revc-reads-test

revc-reads: revb-copy revc-copy
	python3 tests/bank_reads/check.py $(REVC_SRC) --b1 $(REVB_B1_SRC) --work $(REVC_READS)/check \
	  --summary $(REVC_READS)/summary.txt --result $(REVC_READS)/result.json

revc-reads-test: revc-copy
	python3 tests/bank_reads/mutants.py $(REVC_SRC) --work $(REVC_READS)/test
