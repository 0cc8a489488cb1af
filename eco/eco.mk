ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TREES = rtl model tests tb design.json

eco_DESIGN = designs/tmu_pipe_eco.json
eco_RTL := $(call json_list,$(eco_DESIGN),files)

.PHONY: eco-copy eco-refresh eco-synth eco-bounds eco-equiv eco-bench eco-tb eco-region eco-dr3 dr3-12 ci-eco

# patched copy
# The copy is rebuilt in a stage folder and synced by content, so a file
# keeps its date unless the patches or sources change it.
eco-copy: $(ECO_DIR)/src.applied

$(ECO_DIR)/src.settings: FORCE
	$(call settings,$@,$(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | sort) $(ECO_PATCHES),)

$(ECO_DIR)/src.applied: $(ECO_DIR)/src.settings
	rm -rf $(ECO_DIR)/stage $@
	mkdir -p $(ECO_DIR)/stage $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_DIR)/stage/
	find $(ECO_DIR)/stage -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_DIR)/stage -p1 -s -f --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_DIR)/stage/ $(ECO_SRC)/
	rm -rf $(ECO_DIR)/stage
	touch $@

$(eco_RTL): $(ECO_DIR)/src.applied ;

# patches cut again against the current sources
eco-refresh:
	eco/refresh.sh

# synthesis of the patched partition, as the frozen one
eco-synth: $(ECO_DIR)/synth/tmu_pipe.v $(ECO_DIR)/synth/compare.txt

$(ECO_DIR)/synth/tmu_pipe.v: $(eco_DESIGN) $(eco_RTL) $(pipe_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	SYNTH_TOP=tmu_pipe SYNTH_OUT=$(@D) SYNTH_FILES="$(eco_RTL)" SYNTH_INCLUDES="$(pipe_INC)" \
	SYNTH_BLACKBOXES="$(pipe_BOXES)" SYNTH_SDC=$(pipe_SDC) SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	SYNTH_LIBS="$(pipe_LIBS)" SYNTH_LEFS="$(pipe_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) \
	$(stage_time) $(@D)/time.txt $(SYNTH_RUN) > $(@D)/synth.log 2>&1
	@cat $(@D)/figures.txt

# region stage at the slow corner, on ideal clocks and wires unless parasitics are given
# $(1) netlist, $(2) report, $(3) parasitics
region_timing = $(call layout_run,TIMING_NETLIST=$(1) TIMING_LIBS="$(pipe_LIBS)" TIMING_SDC=$(pipe_SDC) \
  $(if $(3),TIMING_SPEF=$(3)) TIMING_REPORT=$(2),eco/region_timing.tcl) > $(2:.txt=.log) 2>&1

$(ECO_DIR)/synth/compare.txt: $(ECO_DIR)/synth/tmu_pipe.v $(pipe_DIR)/synth/tmu_pipe.v eco/region_timing.tcl
	$(call region_timing,$(pipe_DIR)/synth/tmu_pipe.v,$(ECO_DIR)/synth/region_frozen.txt)
	$(call region_timing,$(ECO_DIR)/synth/tmu_pipe.v,$(ECO_DIR)/synth/region_patched.txt)
	awk 'NF == 2' $(pipe_DIR)/synth/figures.txt $(ECO_DIR)/synth/region_frozen.txt > $(ECO_DIR)/synth/frozen.fig
	awk 'NF == 2' $(ECO_DIR)/synth/figures.txt $(ECO_DIR)/synth/region_patched.txt > $(ECO_DIR)/synth/patched.fig
	awk 'BEGIN { printf "%-24s %10s %10s\n", "figure", "frozen", "patched" } \
	  NR == FNR { frozen[$$1] = $$2; next } { printf "%-24s %10s %10s\n", $$1, frozen[$$1], $$2 }' \
	  $(ECO_DIR)/synth/frozen.fig $(ECO_DIR)/synth/patched.fig > $@.new
	mv $@.new $@
	@cat $@

# comparison cells and region slack of the routed partition, the base of the
# change's bounds
eco-bounds: $(ECO_DIR)/region_final.txt

$(ECO_DIR)/region_final.txt: $(pipe_DIR)/final.v $(pipe_DIR)/tmu_pipe_slow.spef eco/region_timing.tcl
	mkdir -p $(@D)
	$(call region_timing,$<,$@,$(pipe_DIR)/tmu_pipe_slow.spef)
	@cat $@

# proof of the patched netlist against the patched RTL; synthesis stitches no
# scan, so no port is left out
eco-equiv: $(ECO_DIR)/equiv/proved

$(ECO_DIR)/equiv/proved: $(ECO_DIR)/synth/tmu_pipe.v $(EQUIV_RUN)
	mkdir -p $(@D)
	rm -f $@
	$(stage_time) $(@D)/time.txt $(EQUIV_RUN) $(@D) tmu_pipe $< $(ECO_DIR)/synth/stages \
	  "$(pipe_LIBS)" "$(eco_RTL)" "$(pipe_INC)" "" scan_en=0 test_mode=0
	touch $@

# bench, region unit test and the 12-level run on the patched copy
eco-bench: eco-tb eco-region eco-dr3

eco-tb: eco-copy
	python3 $(ECO_SRC)/model/tmu_model.py --self-test
	python3 $(ECO_SRC)/tests/gen_cases.py --check
	BUILD_DIR=$(abspath $(ECO_DIR))/tb $(ECO_SRC)/tb/run.sh verilator

eco-region: eco-copy
	REGION_BUILD=$(abspath $(ECO_DIR))/region $(ECO_SRC)/tests/region/run.sh

# DR-3 at 12 clip levels: a copy with CLIP_LEVELS set to 12 and one fragment
# at the centre of level 11, which must sample level 0
# $(1) folder, $(2) sources
define dr3_run
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(addprefix $(2)/,$(ECO_TREES)) $(1)/
	sed -i 's/\(localparam int CLIP_LEVELS = \)[0-9]*;/\112;/' $(1)/rtl/tmu_pkg.sv
	grep -q 'localparam int CLIP_LEVELS = 12;' $(1)/rtl/tmu_pkg.sv
	python3 eco/dr3_case.py $(1)
	BUILD_DIR=$(abspath $(1))/build $(1)/tb/run.sh verilator dr3_12
endef

eco-dr3: eco-copy
	$(call dr3_run,$(ECO_DIR)/dr3/patched,$(ECO_SRC))

dr3-12:
	$(call dr3_run,$(ECO_DIR)/dr3/frozen,.)

# continuous integration of the late change
# The bench of these sources and cases runs in ci-bench as B0's, whose design
# files name the same copy, so only the lock and design checks run here.
ci-eco: eco-copy
	$(MAKE) --no-print-directory eco-region eco-dr3 dr3-12
	$(SIGNOFF) signoff/tmu_pipe_eco.toml --only lock,design --out $(CI_OUT)/tmu_pipe_eco
	$(SIGNOFF) signoff/loach_tmu_eco.toml --only lock,design --out $(CI_OUT)/loach_tmu_eco
