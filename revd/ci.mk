# continuous integration of derivative D (its lock, design, bench, coverage
# and mutant checks run in ci-bench): D's partition through global placement
# with its checks and proof, both levels placed for the early sign-off runs,
# the floorplan checks and their bad inputs, the bench with the internal
# checks, the case check, the pixel comparison and the errors case with
# their bad inputs
.PHONY: ci-revd ci-revd-layout ci-revd-early ci-revd-floorplan

ci-revd: ci-revd-early ci-revd-floorplan revd-tb revd-cases revd-cases-test revd-pixels-test revd-errors revd-errors-test

ci-revd-layout: check-piped equiv-piped place-piped abstract-piped place-topd check-topd

ci-revd-early: ci-revd-layout
	$(SIGNOFF) signoff/tmu_pipe_d.toml --early $(piped_DIR)/gpl.def --out $(CI_OUT)/tmu_pipe_d.early
	$(SIGNOFF) signoff/loach_tmu_d.toml --early $(topd_DIR)/place.def --out $(CI_OUT)/loach_tmu_d.early

ci-revd-floorplan: ci-revd-layout floorplan-check-piped floorplan-check-topd floorplan-files-d-test
	python3 flow/loach_tmu_d/floorplan.py --check --lef $(piped_DIR)/tmu_pipe.lef
