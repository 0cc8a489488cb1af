# Tag stage and partition timing of D's synthesized netlist at the slow corner,
# with ideal clocks and no wire, read from revd/revd.mk

.PHONY: revd-stage-timing revd-stage-timing-test

STAGE_TIMING = $(piped_DIR)/synth/stage_timing.txt

stage_timing = $(call layout_run,TIMING_NETLIST=$(1) TIMING_LIBS="$(piped_LIBS)" TIMING_SDC=$(piped_SDC) \
  TIMING_REPORT=$(2),revd/stage_timing.tcl) > $(2:.txt=.log) 2>&1

revd-stage-timing: $(STAGE_TIMING)

$(STAGE_TIMING): $(piped_DIR)/synth/tmu_pipe.v revd/stage_timing.tcl
	rm -f $@
	$(call stage_timing,$<,$@)
	@cat $@

# A netlist without the bank address register must stop the script with no
# report, because a missing group would otherwise read as a pass.
revd-stage-timing-test: $(piped_DIR)/synth/tmu_pipe.v revd/stage_timing.tcl
	mkdir -p $(piped_DIR)/stage_timing_test
	sed 's/u_tags\.address/u_tags.renamed/g' $< > $(piped_DIR)/stage_timing_test/tmu_pipe.v
	rm -f $(piped_DIR)/stage_timing_test/report.txt
	if $(call stage_timing,$(piped_DIR)/stage_timing_test/tmu_pipe.v,$(piped_DIR)/stage_timing_test/report.txt); then \
	  echo "FAIL stage timing ran on a netlist without the bank address register"; exit 1; fi
	test ! -f $(piped_DIR)/stage_timing_test/report.txt
	grep -q "no cell matches u_tags.address" $(piped_DIR)/stage_timing_test/report.log
	@echo "PASS stage timing refuses a netlist without the bank address register"
