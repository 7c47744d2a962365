# every level is laid out from rtl/, which holds the newest release; release 1.0's rtl/ and tb/ are extracted from its
# commit, since rtl/ and tb/ are that release with the patches of the later ones
BUILD ?= build
RTL_FILES := $(sort $(wildcard rtl/*.v))
RELEASE_1_0 := cce4249
BASE_SOURCE := $(BUILD)/release-1.0
BASE_RTL_FILES := $(addprefix $(BASE_SOURCE)/,$(RTL_FILES))

# speed grades: 1.0 GHz by default, and with GRADE=1200 the 1.2 GHz grade, built from rtl/ in a folder of its own
GRADE ?=
ifeq ($(GRADE),1200)
FLOW_BUILD := $(BUILD)/flow_1200
SYNTH_SOURCES := $(RTL_FILES)
GRADE_SETTINGS := flow/grade_1200.tcl flow/pins_release_1_2.tcl
DESIGN_NAME := drava_1200
VIEWS := $(BUILD)/views_1200
LAYOUT_BUILD := $(FLOW_BUILD)
export GRADE
export CORE_PERIOD_PS := 833
else ifneq ($(GRADE),)
$(error unknown speed grade $(GRADE))
endif

# the four-lane derivative: rtl/ with the DRAVA_LANES define, which every tool and bench takes, in its own folders
DRAVA_LANES ?=
ifeq ($(DRAVA_LANES),4)
ifneq ($(GRADE),)
$(error the four-lane derivative has the 1.0 GHz grade only)
endif
FLOW_BUILD := $(BUILD)/flow_l4
SYNTH_SOURCES := $(RTL_FILES)
GRADE_SETTINGS := flow/lanes_4.tcl flow/pins_l4_release_1_5.tcl
RELEASE_PINS := flow/pins_l4_release_1_5.tcl
RELEASE_DIE := 212976 162000
DESIGN_NAME := drava_l4
VIEWS := $(BUILD)/views_l4
LAYOUT_BUILD := $(FLOW_BUILD)
LEVEL_TAG := l4
export DRAVA_LANES
else ifneq ($(DRAVA_LANES),)
$(error DRAVA_LANES is 4 or unset, not $(DRAVA_LANES))
endif

# the low-power level: rtl/ with the DRAVA_LOW_POWER define, which adds the clock gates, laid out at 1.0 GHz on the pins
# of release 1.2 in its own folders
DRAVA_LOW_POWER ?=
ifeq ($(DRAVA_LOW_POWER),1)
ifneq ($(GRADE)$(DRAVA_LANES),)
$(error the low-power level has the 1.0 GHz grade and eight lanes only)
endif
FLOW_BUILD := $(BUILD)/flow_lp
SYNTH_SOURCES := $(RTL_FILES)
GRADE_SETTINGS := flow/power_lp.tcl flow/pins_release_1_2.tcl
DESIGN_NAME := drava_lp
VIEWS := $(BUILD)/views_lp
LAYOUT_BUILD := $(FLOW_BUILD)
LEVEL_TAG := lp
TARGETS_LIMITS := --max-slvt 0
export DRAVA_LOW_POWER
else ifneq ($(DRAVA_LOW_POWER),)
$(error DRAVA_LOW_POWER is 1 or unset, not $(DRAVA_LOW_POWER))
endif
# the 1.0 GHz block, from rtl/ on the pins of release 1.2
FLOW_BUILD ?= $(BUILD)/flow
SYNTH_SOURCES ?= $(RTL_FILES)
GRADE_SETTINGS ?= flow/grade_1000.tcl flow/pins_release_1_2.tcl
LAYOUT_BUILD ?= $(FLOW_BUILD)
LEVEL_TAG ?= $(GRADE)

# sign-off configuration and limits of the grade
DESIGN_NAME ?= drava
CONFIG := signoff/$(DESIGN_NAME).toml
LIMITS := signoff/$(DESIGN_NAME).limits.toml

# the tools and their command lines
include tools/tools.mk

SIGNOFF ?= signoff
PYTHON ?= python3

TESTS := workload random backpressure conflicts outoftile frac40 fills tables recip_refused core_reset fabric_reset
TB_FILES := tb/drava_tb_source.sv tb/drava_tb.sv
MODEL_FILES := $(wildcard tb/models/*.v)


.PHONY: print-test-steps
.PHONY: all test cases check-model check-cases sim bench ci-signoff flow-ci check-floorplan early signoff clean
all: flow-reports

# each later release is the one before it with the patches of its folder in eco/
RELEASES_AFTER := 1.1 1.2 1.4 1.5 1.6 1.8

# the extracted files keep the commit's time, so a build folder made from them stays current
$(BASE_SOURCE)/extracted:
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(RELEASE_1_0) rtl tb | tar -x -C $(BASE_SOURCE)
	touch -r $(BASE_SOURCE)/rtl/drava.v $@

$(BASE_RTL_FILES): $(BASE_SOURCE)/extracted ;

.PHONY: check-sources

# rtl/ and tb/ must be release 1.0 with every release's patches applied in order; the pending list of tb/ is the
# sign-off's record of what is open, not a source
check-sources: $(BASE_SOURCE)/extracted
	rm -rf $(BUILD)/sources
	mkdir -p $(BUILD)/sources
	cp -r $(BASE_SOURCE)/rtl $(BASE_SOURCE)/tb $(BUILD)/sources/
	for release in $(RELEASES_AFTER); do \
		for patch in $$(ls eco/$$release/*.patch | sort); do \
			patch -p1 --forward --batch --quiet -d $(BUILD)/sources < $$patch || exit 1; \
		done; \
	done
	diff -r $(BUILD)/sources/rtl rtl
	diff -r -x pending $(BUILD)/sources/tb tb
	echo "rtl/ and tb/ are release 1.0 with the patches of $(RELEASES_AFTER)"

# own mutants of the registers that the releases added, each to be caught by a run below, and rtl/ without them
# passing every run
ECO_MUTANTS := $(filter-out %_control.patch,$(sort $(wildcard tests/mutants/stats_*.patch tests/mutants/recip_*.patch)))
ECO_MUTANT_TESTS := workload conflicts recip_refused

.PHONY: eco-mutants
eco-mutants:
	rm -rf $(BUILD)/mutants
	mkdir -p $(BUILD)/mutants/unmutated
	for test in $(ECO_MUTANT_TESTS); do \
		$(call ECO_SIM_RUN,.) +test=$$test > $(BUILD)/mutants/unmutated/$$test.log 2>&1; \
		tail -1 $(BUILD)/mutants/unmutated/$$test.log | grep -qx 'BENCH PASS' || { echo "unmutated: $$test fails"; exit 1; }; \
	done
	echo "unmutated: $(ECO_MUTANT_TESTS) pass"
	for patch in $(ECO_MUTANTS); do \
		name=$$(basename $$patch .patch); \
		copy=$(BUILD)/mutants/$$name; \
		mkdir -p $$copy; \
		cp -r rtl tb $$copy/; \
		patch -p1 --forward --batch --quiet -d $$copy < $$patch || exit 1; \
		if diff -rq rtl $$copy/rtl > /dev/null; then echo "$$name: changes nothing"; exit 1; fi; \
		caught=""; \
		for test in $(ECO_MUTANT_TESTS); do \
			$(call ECO_SIM_RUN,$$copy) +test=$$test > $$copy/$$test.log 2>&1; \
			last=$$(tail -1 $$copy/$$test.log); \
			if [ "$$last" = "BENCH FAIL" ]; then caught="$$caught $$test"; \
			elif [ "$$last" != "BENCH PASS" ]; then echo "$$name: $$test did not finish"; exit 1; fi; \
		done; \
		if [ -z "$$caught" ]; then echo "$$name: not caught"; exit 1; fi; \
		echo "$$name: caught by$$caught"; \
	done

# reference model and the cases it writes
cases:
	$(PYTHON) model/make_cases.py

check-model:
	$(PYTHON) model/check_model.py --cases tests/cases

check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/make_cases.py --out $(BUILD)/cases
	diff -r --exclude=.gitkeep tests/cases $(BUILD)/cases

# four-state simulation of every testbench run
sim: $(addprefix $(BUILD)/sim/,$(addsuffix .log,$(TESTS)))

$(BUILD)/sim/%.log: $(RTL_FILES) $(TB_FILES) $(MODEL_FILES)
	mkdir -p $(BUILD)/sim
	$(SIM_RUN) +test=$* > $@ 2>&1 || (tail -20 $@; false)
	tail -1 $@ | grep -qx 'BENCH PASS'

# sign-off checks on the sources
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench$(if $(LEVEL_TAG),_$(LEVEL_TAG))

ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci$(if $(LEVEL_TAG),_$(LEVEL_TAG))

# flow through global placement, and its checks
flow-ci: flow-reports check-floorplan equivalence early

check-floorplan: $(FLOW_BUILD)/4_place.odb
	DEF=$(FLOW_BUILD)/4_place.def openroad -no_init -exit scripts/check_floorplan.tcl
	sh tests/turned_macro.sh $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/tests
	sh tests/split_bus.sh $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/tests

early: $(FLOW_BUILD)/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/4_place.def --out $(BUILD)/signoff/early$(if $(LEVEL_TAG),_$(LEVEL_TAG))

# what continuous integration runs, step by step: the common steps first, then the lanes of the four levels, which
# share no build folder, side by side
TEST_COMMON := check-model check-cases check-sources
TEST_LANE_1000 := ci-signoff synth place flow-reports check-place check-floorplan equivalence early reset-x read-latency \
	scan-shift check-targets handshake handshake-control handshake-rtl-equivalence handshake-rtl-equivalence-control
# the 1.2 GHz grade: its description and bench, and its flow through global placement with the same checks
TEST_LANE_1200 := grade-bench grade-synth grade-place grade-flow-reports grade-check-place grade-check-floorplan \
	grade-equivalence grade-early grade-scan-shift grade-check-targets
# the four-lane derivative: its bench at four lanes, and its flow through global placement with the same checks
TEST_LANE_L4 := l4-bench l4-synth l4-place l4-flow-reports l4-check-place l4-check-floorplan l4-equivalence l4-early \
	l4-reset-x l4-read-latency l4-scan-shift l4-check-targets l4-check-spare-report l4-handshake l4-handshake-control
# the low-power level: its bench with the clock gates, and its flow through global placement with the same checks
TEST_LANE_LP := lp-bench lp-synth lp-place lp-flow-reports lp-check-place lp-check-floorplan lp-equivalence lp-early \
	lp-reset-x lp-read-latency lp-scan-shift lp-check-targets lp-handshake lp-handshake-control
TEST_STEPS := $(TEST_COMMON) $(TEST_LANE_1000) $(TEST_LANE_1200) $(TEST_LANE_L4) $(TEST_LANE_LP)

test: $(TEST_STEPS)

# a step of the 1.2 GHz grade, in its own build folder
grade-%:
	$(MAKE) --no-print-directory GRADE=1200 $*

# a step of the four-lane derivative, in its own build folder
l4-%:
	$(MAKE) --no-print-directory DRAVA_LANES=4 $*

# a step of the low-power level, in its own build folder
lp-%:
	$(MAKE) --no-print-directory DRAVA_LOW_POWER=1 $*

print-test-steps:
	@echo $(TEST_STEPS)

.PHONY: print-test-lanes
print-test-lanes:
	@echo $(TEST_COMMON)
	@echo $(TEST_LANE_1000)
	@echo $(TEST_LANE_1200)
	@echo $(TEST_LANE_L4)
	@echo $(TEST_LANE_LP)

# layout stream with the kit's layer map and cell layouts, read in place
KIT ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
KLAYOUT ?= klayout
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_256x34.lef
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the final layout of a level
%/final.gds: %/final.def flow/merge_gds.py
	mkdir -p $*/logs
	$(KLAYOUT) -zz -rd lyt=$(KIT)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
		-rd allow_empty=fakeram -rd expected_macros=9 -rd def_file=$< -rd out=$@ -r flow/merge_gds.py \
		> $*/logs/final_gds.log 2>&1 || (tail -5 $*/logs/final_gds.log; rm -f $@; false)
	tail -1 $*/logs/final_gds.log

# windows of the die that the sign-off drc runs in DRC_RUNS checked, their output folders in order,
# and with DRC_DEF the windows that hold cells named like DRC_CELLS in that DEF
DRC_RUNS ?= $(BUILD)/signoff/drava
DIE_SIZE ?= 224.64 170.64
# and with DRC_NETS the windows that the wiring of the nets listed in that file crosses in DRC_ROUTED
DRC_DEF ?=
DRC_CELLS ?= spare_* crossing_*
DRC_NETS ?=
DRC_ROUTED ?= $(LAYOUT_BUILD)/final.def
.PHONY: drc-windows
drc-windows:
	$(KLAYOUT) -zz -rd die="$(DIE_SIZE)" -rd runs="$(DRC_RUNS)" \
		$(if $(DRC_DEF),-rd def_file=$(DRC_DEF) -rd cells="$(DRC_CELLS)") \
		$(if $(DRC_NETS),-rd nets_file=$(DRC_NETS) -rd routed_def=$(DRC_ROUTED)) -r scripts/drc_windows.py

# floorplan picture of the 1.0 GHz block for the readme, committed, with the registers of the crossing's reset and the
# spare cells marked
doc/layout.png: $(BUILD)/flow/final.def scripts/layout_picture.py
	mkdir -p $(BUILD)/flow/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd kit=$(KIT) -rd out=$@ \
		-rd marks="registers of the crossing's reset=crossing_*;spare cells=spare_*" \
		-r scripts/layout_picture.py > $(BUILD)/flow/logs/layout_png.log 2>&1 || \
		(tail -5 $(BUILD)/flow/logs/layout_png.log; rm -f $@; false)
	tail -1 $(BUILD)/flow/logs/layout_png.log

# floorplan picture of the 1.2 GHz grade, committed, with its spare cells and the slvt cells of check-targets marked
doc/layout_1200.png: $(BUILD)/flow_1200/final.def scripts/layout_picture.py scripts/check_targets.py
	mkdir -p $(BUILD)/flow_1200/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd kit=$(KIT) -rd out=$@ -rd marks="slvt cells=check:slvt;spare cells=spare_*" \
		-r scripts/layout_picture.py > $(BUILD)/flow_1200/logs/layout_png.log 2>&1 || \
		(tail -5 $(BUILD)/flow_1200/logs/layout_png.log; rm -f $@; false)
	tail -1 $(BUILD)/flow_1200/logs/layout_png.log

# floorplan picture of the four-lane derivative, committed, with its spare cells marked
doc/layout_l4.png: $(BUILD)/flow_l4/final.def scripts/layout_picture.py
	mkdir -p $(BUILD)/flow_l4/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd kit=$(KIT) -rd out=$@ -rd marks="spare cells=spare_*" \
		-r scripts/layout_picture.py > $(BUILD)/flow_l4/logs/layout_png.log 2>&1 || \
		(tail -5 $(BUILD)/flow_l4/logs/layout_png.log; rm -f $@; false)
	tail -1 $(BUILD)/flow_l4/logs/layout_png.log

# floorplan picture of the low-power level, committed, with its clock gates and spare cells marked
doc/layout_lp.png: $(BUILD)/flow_lp/final.def scripts/layout_picture.py
	mkdir -p $(BUILD)/flow_lp/logs
	$(KLAYOUT) -zz -rd def_file=$< -rd kit=$(KIT) -rd out=$@ -rd marks="clock gates=master:ICG*;spare cells=spare_*" \
		-r scripts/layout_picture.py > $(BUILD)/flow_lp/logs/layout_png.log 2>&1 || \
		(tail -5 $(BUILD)/flow_lp/logs/layout_png.log; rm -f $@; false)
	tail -1 $(BUILD)/flow_lp/logs/layout_png.log

# picture of the routed layout before fill
$(FLOW_BUILD)/reports/routed.png: $(FLOW_BUILD)/7_eco.def flow/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/logs/routed_png.log 2>&1

clean:
	rm -rf $(BUILD)/*

# annotated tags v1.0 and on, one a release of runs/releases.csv, each set only where it is missing
.PHONY: tags
tags:
	tail -n +2 runs/releases.csv | while IFS=, read -r release commit rest; do \
		if [ "$$(git rev-parse -q --verify "v$$release^{commit}")" = "$$(git rev-parse "$$commit^{commit}")" ]; then \
			echo "v$$release is $$commit"; \
		else \
			git tag -a -f "v$$release" "$$commit" -m "release $$release" || exit 1; \
		fi; \
	done

# scan chains, reset and placement targets
CHECKS := $(BUILD)/checks$(if $(LEVEL_TAG),_$(LEVEL_TAG))
SCAN_NETLIST ?= $(FLOW_BUILD)/4_place.v
SCAN_LOG ?=
SCAN_OFF_CHAIN ?=
RESET_X_LOG ?= $(CHECKS)/reset/reset_x.log
TARGETS_DEF ?= $(FLOW_BUILD)/4_place.def
TARGETS_LIMITS ?=

.PHONY: scan-shift reset-x check-targets
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --out $(CHECKS)/scan \
		$(if $(SCAN_LOG),--scan-log $(SCAN_LOG)) $(if $(SCAN_OFF_CHAIN),--off-chain '$(SCAN_OFF_CHAIN)') \
		--simulator '$(SCAN_SHIFT_SIM)'
	sh tests/unscanned_flop.sh $(SCAN_NETLIST) $(CHECKS)/tests
	$(if $(SCAN_OFF_CHAIN),sh tests/off_chain_flop.sh $(SCAN_NETLIST) $(CHECKS)/tests)

reset-x:
	mkdir -p $(dir $(RESET_X_LOG))
	$(RESET_X_RUN) > $(RESET_X_LOG) 2>&1 || (grep -v warning $(RESET_X_LOG) | tail -20; false)
	grep -v warning $(RESET_X_LOG)
	tail -1 $(RESET_X_LOG) | grep -qx 'BENCH PASS'

check-targets:
	$(PYTHON) scripts/check_targets.py $(TARGETS_DEF) $(TARGETS_LIMITS)

# sign-off of the four levels, each with the project's own checks; every step runs, any failure fails, and
# SIGNOFF_FLAGS=--release applies the release bars
# the derivative shares no build folder with the other levels, so it runs beside them, its output shown after theirs;
# the grade and the low-power level follow the 1.0 GHz block, whose layout and views their pins are compared with
# the low-power level's layout is built beside the 1.0 GHz block, and its sign-off runs beside the grade once the
# derivative is done, so that no more than two sign-off runs share the memory
SIGNOFF_FLAGS ?=
.PHONY: signoff-1000 signoff-1200 signoff-l4 signoff-lp
signoff:
	mkdir -p $(BUILD)
	status=0; \
	$(MAKE) --no-print-directory DRAVA_LANES=4 signoff-l4 > $(BUILD)/signoff-l4.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory DRAVA_LOW_POWER=1 final > $(BUILD)/signoff-lp.log 2>&1 & low_power=$$!; \
	$(MAKE) --no-print-directory signoff-1000 || status=1; \
	$(MAKE) --no-print-directory GRADE=1200 signoff-1200 & grade=$$!; \
	wait $$derivative || status=1; \
	wait $$low_power || status=1; \
	$(MAKE) --no-print-directory DRAVA_LOW_POWER=1 signoff-lp >> $(BUILD)/signoff-lp.log 2>&1 || status=1; \
	wait $$grade || status=1; \
	cat $(BUILD)/signoff-l4.log $(BUILD)/signoff-lp.log; \
	exit $$status

# each level from rtl/ in its own folder; the pins of the grade and the low-power level are compared with the views of
# the 1.0 GHz block, which signoff-1000 makes, every level is held to the pins of its released layout, and the own
# checks of the derivative and the low-power level run with their defines
HANDSHAKE_CHECKS := handshake handshake-control
CHECKS_1000 := equivalence-final handshake-rtl-equivalence handshake-rtl-equivalence-control eco-mutants views \
	check-views harness check-harness check-release-pins reset-x read-latency $(HANDSHAKE_CHECKS)
GRADE_CHECKS := equivalence-final views check-views harness check-harness check-lef-pins check-release-pins
L4_CHECKS := equivalence-final views check-views harness check-harness check-release-pins reset-x read-latency \
	$(HANDSHAKE_CHECKS)
LP_CHECKS := equivalence-final views check-views harness check-harness check-lef-pins check-release-pins reset-x \
	read-latency clock-gates clock-gates-control $(HANDSHAKE_CHECKS)
LEVEL_CHECKS := $(if $(GRADE),$(GRADE_CHECKS),$(if $(DRAVA_LANES),$(L4_CHECKS),$(if $(DRAVA_LOW_POWER),$(LP_CHECKS),\
	$(CHECKS_1000))))
signoff-1000 signoff-1200 signoff-l4 signoff-lp: final $(LAYOUT_BUILD)/final.odb $(LAYOUT_BUILD)/final.gds
	test "$@" = "signoff-$(or $(LEVEL_TAG),1000)"
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN_NAME) || status=1; \
	for check in $(LEVEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(LAYOUT_BUILD)/final.v SCAN_LOG=$(FLOW_BUILD)/logs/3_scan.log \
		|| status=1; \
	$(MAKE) --no-print-directory check-targets TARGETS_DEF=$(LAYOUT_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_LAYOUT=$(LAYOUT_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

# pin shapes and die of a level's final layout against those of the released layout that its floorplan takes the
# pins of, release 1.2 or the derivative's of releases 1.5 to 1.7, and a moved pin and another die that the comparison
# must refuse
RELEASE_PINS ?= flow/pins_release_1_2.tcl
RELEASE_DIE ?= 224640 170640
.PHONY: check-release-pins
check-release-pins: $(LAYOUT_BUILD)/final.def scripts/release_pins.sh scripts/pins_from_def.py $(RELEASE_PINS)
	sh scripts/release_pins.sh $< $(RELEASE_PINS) $(RELEASE_DIE) $(CHECKS)/release_pins
	sh tests/release_pins.sh $< $(RELEASE_PINS) $(RELEASE_DIE) $(CHECKS)/tests/release_pins

# threshold voltage mix by unit, of the final netlist of the level or of VT_NETLIST
VT_NETLIST ?= $(LAYOUT_BUILD)/final.v
.PHONY: vt-mix check-vt-mix
vt-mix: $(VT_NETLIST) scripts/vt_mix.py
	mkdir -p $(dir $(VT_NETLIST))reports
	$(PYTHON) scripts/vt_mix.py $(VT_NETLIST) > $(dir $(VT_NETLIST))reports/vt_mix.txt || \
		(cat $(dir $(VT_NETLIST))reports/vt_mix.txt; false)
	cat $(dir $(VT_NETLIST))reports/vt_mix.txt

check-vt-mix:
	PYTHON=$(PYTHON) sh tests/vt_mix.sh $(BUILD)/tests/vt_mix

# outline and pins of a level's abstract against those of the 1.0 GHz block
RELEASE_LEF ?= $(BUILD)/views/drava.lef
.PHONY: check-lef-pins
check-lef-pins: $(VIEWS)/drava.lef scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py $(RELEASE_LEF) $(VIEWS)/drava.lef
	sh tests/compare_lef.sh $(RELEASE_LEF) $(BUILD)/tests/lef

# the rtl of the newest release beside the views, with its checksums
$(VIEWS)/rtl/SHA256SUMS: $(RTL_FILES)
	rm -rf $(VIEWS)/rtl
	mkdir -p $(VIEWS)/rtl
	cp $(RTL_FILES) $(VIEWS)/rtl/
	cd $(VIEWS)/rtl && sha256sum *.v > SHA256SUMS

views: $(VIEWS)/rtl/SHA256SUMS

.PHONY: check-view-rtl
check-view-rtl: $(VIEWS)/rtl/SHA256SUMS
	cd $(VIEWS)/rtl && sha256sum -c --quiet SHA256SUMS
	diff -r -x SHA256SUMS rtl $(VIEWS)/rtl
	echo "check-view-rtl: the views hold rtl/ with its checksums"

check-views: check-view-rtl

# window read latency on the rtl, or on a changed copy named in RTL_FILES
LATENCY_LOG ?= $(CHECKS)/latency/read_latency.log

.PHONY: read-latency
read-latency:
	mkdir -p $(dir $(LATENCY_LOG))
	$(READ_LATENCY_RUN) > $(LATENCY_LOG) 2>&1 || (grep -v warning $(LATENCY_LOG) | tail -20; false)
	grep -v warning $(LATENCY_LOG)
	tail -1 $(LATENCY_LOG) | grep -qx 'BENCH PASS'

# register handshake benches on rtl/, and on a copy of rtl/ with the handshake patch taken back, where every run must
# end BENCH FAIL; a run is the bench's top, its test and the clk period
HANDSHAKE_LOGS := $(BUILD)/handshake$(if $(LEVEL_TAG),_$(LEVEL_TAG))
HANDSHAKE_PATCH := eco/1.8/register_handshake_rtl.patch
HANDSHAKE_COPY := $(HANDSHAKE_LOGS)/unpatched
HANDSHAKE_RUNS := drava_handshake_tb:short_reset:1.0 drava_handshake_tb:short_reset:0.833 \
	drava_handshake_force_tb:hresetn_split:1.0 drava_handshake_force_tb:hresetn_split:0.833

# every run on the rtl in folder $(1), its log named with prefix $(2), its last line required to be $(3)
HANDSHAKE_BENCHES = status=0; \
	for run in $(HANDSHAKE_RUNS); do \
		top=$$(echo $$run | cut -d: -f1); test=$$(echo $$run | cut -d: -f2); period=$$(echo $$run | cut -d: -f3); \
		log=$(HANDSHAKE_LOGS)/$(2)$${test}_$${period}.log; \
		$(call HANDSHAKE_RUN,$(1),$$top) +test=$$test +period_ns=$$period > $$log 2>&1; \
		code=$$?; last=$$(tail -1 $$log); \
		echo "$(2)$$test at $$period ns: $$last (exit $$code)"; \
		[ "$$last" = "$(3)" ] || status=1; \
		[ "$(3)" != "BENCH PASS" ] || [ $$code = 0 ] || status=1; \
	done; \
	exit $$status

.PHONY: handshake handshake-control
handshake:
	mkdir -p $(HANDSHAKE_LOGS)
	$(call HANDSHAKE_BENCHES,.,,BENCH PASS)

handshake-control: $(HANDSHAKE_PATCH)
	rm -rf $(HANDSHAKE_COPY)
	mkdir -p $(HANDSHAKE_COPY)
	cp -r rtl $(HANDSHAKE_COPY)/
	patch -R -p1 --batch --quiet -d $(HANDSHAKE_COPY) < $(HANDSHAKE_PATCH)
	$(call HANDSHAKE_BENCHES,$(HANDSHAKE_COPY),unpatched_,BENCH FAIL)

# hold buffers by the class of endpoint that they feed, in the final netlist of a level or in HOLD_NETLIST
HOLD_NETLIST ?= $(LAYOUT_BUILD)/final.v
.PHONY: hold-buffers check-hold-buffers
hold-buffers: $(HOLD_NETLIST) scripts/hold_buffers.py
	mkdir -p $(dir $(HOLD_NETLIST))reports
	$(PYTHON) scripts/hold_buffers.py $(HOLD_NETLIST) > $(dir $(HOLD_NETLIST))reports/hold_buffers.txt || \
		(cat $(dir $(HOLD_NETLIST))reports/hold_buffers.txt; false)
	cat $(dir $(HOLD_NETLIST))reports/hold_buffers.txt

check-hold-buffers:
	PYTHON=$(PYTHON) sh tests/hold_buffers.sh $(BUILD)/tests/hold_buffers

# track demand of the global-route guides on the clock tree of a level, by 5 um tile, with the macro outlines
CONGESTION := $(FLOW_BUILD)/reports/congestion
.PHONY: congestion-map check-congestion-map
congestion-map: $(FLOW_BUILD)/5_cts.odb $(FLOW_BUILD)/5_cts.def scripts/congestion_guides.tcl scripts/congestion_map.py
	mkdir -p $(CONGESTION) $(FLOW_BUILD)/logs
	LAYOUT=$(FLOW_BUILD)/5_cts.odb GUIDES=$(CONGESTION)/route.guide $(PNR_COMMAND) scripts/congestion_guides.tcl > /dev/null
	$(PYTHON) scripts/congestion_map.py $(CONGESTION)/route.guide $(CONGESTION)/route.grid \
		--def $(FLOW_BUILD)/5_cts.def --png $(CONGESTION)/congestion.png --title $(DESIGN_NAME)

check-congestion-map:
	PYTHON=$(PYTHON) sh tests/congestion_map.sh $(BUILD)/tests/congestion_map

# the spare stage of a new layout on the placed design, and a group with a changed cell that it must refuse
.PHONY: check-spare-report
check-spare-report: $(FLOW_BUILD)/4_place.odb
	sh tests/spare_report.sh $(FLOW_BUILD)/4_place.def $(CHECKS)/tests/spare_report

# worst-path excerpts cut from the sign-off timing reports
EXCERPT_RUN ?= $(BUILD)/signoff/drava
EXCERPT_OUT ?= runs/signoff/drava

.PHONY: timing-excerpts check-excerpts
timing-excerpts:
	$(PYTHON) scripts/timing_excerpts.py --run $(EXCERPT_RUN) --out $(EXCERPT_OUT)

check-excerpts:
	sh tests/timing_excerpts.sh $(BUILD)/tests/excerpts

# input port paths of a sample before and after each hold repair of a level's flow, whose stages run again from its
# placed layout in a scratch folder, then on its final layout with the flow's and with sign-off's parasitics, one
# corner a session as sign-off times them
PORT_HOLD := $(BUILD)/port_hold$(if $(LEVEL_TAG),_$(LEVEL_TAG))
PORT_HOLD_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_NAME)
PORT_HOLD_PORTS := $(foreach bit,0 9 18 27 36 45 54 63 72 81 90 99 108 117 118 126,win_data[$(bit)]) \
	$(foreach bit,3 16 29 42 55 68 81 94 107 120,org_data[$(bit)]) \
	$(foreach bit,5 19 33 47 61 75 89 103 117,job_data[$(bit)]) $(foreach bit,2 12 22 32 42,col_data[$(bit)]) \
	win_addr[2] win_addr[7] org_addr[3] win_valid org_valid job_valid col_valid res_ready
PORT_HOLD_RUN = PORT_HOLD_OUT=$(PORT_HOLD)/paths.txt PORT_HOLD_PORTS='$(PORT_HOLD_PORTS)'

.PHONY: port-hold-paths
port-hold-paths: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/final.odb scripts/port_hold_paths.tcl scripts/port_hold_stage.tcl \
		scripts/port_hold_layout.tcl scripts/port_hold_summary.py
	rm -rf $(PORT_HOLD)
	mkdir -p $(PORT_HOLD)/$(notdir $(FLOW_BUILD))
	cp $(FLOW_BUILD)/4_place.odb $(PORT_HOLD)/$(notdir $(FLOW_BUILD))/
	for stage in cts route eco; do \
		BUILD=$(PORT_HOLD) PORT_HOLD_STAGE=$$stage PORT_HOLD_SCRIPT=flow/$$stage.tcl $(PORT_HOLD_RUN) \
			$(PNR_ENV) $(PNR) -exit -log $(PORT_HOLD)/$$stage.log scripts/port_hold_stage.tcl > /dev/null || exit 1; \
	done
	cmp $(PORT_HOLD)/$(notdir $(FLOW_BUILD))/7_eco.def $(FLOW_BUILD)/7_eco.def
	PORT_HOLD_STAGE=final PORT_HOLD_LAYOUT=$(FLOW_BUILD)/final.odb PORT_HOLD_PARASITICS=$(FLOW_BUILD)/final.spef \
		PORT_HOLD_CORNERS="SS FF" $(PORT_HOLD_RUN) $(PNR) -exit -log $(PORT_HOLD)/final.log scripts/port_hold_layout.tcl > /dev/null
	for corner in FF SS; do \
		PORT_HOLD_STAGE=signoff PORT_HOLD_LAYOUT=$(PORT_HOLD_SIGNOFF)/layout/final.odb \
			PORT_HOLD_PARASITICS=$(PORT_HOLD_SIGNOFF)/parasitics/$$corner.spef PORT_HOLD_CORNERS=$$corner $(PORT_HOLD_RUN) \
			openroad -no_init -exit scripts/port_hold_layout.tcl > $(PORT_HOLD)/signoff_$$corner.log 2>&1 || exit 1; \
	done
	rm -f $(PORT_HOLD)/paths.txt.*.rpt
	$(PYTHON) scripts/port_hold_summary.py $(PORT_HOLD)/paths.txt | tee $(PORT_HOLD)/summary.txt

.PHONY: print-port-hold-ports
print-port-hold-ports:
	@echo '$(PORT_HOLD_PORTS)'

# power of a final layout by class, its clock gating and the candidates for recovery, from the activity and
# parasitics of a sign-off run of the same layout; the 1.0 GHz block unless another layout folder and run are given
# the layout is no prerequisite, so that the target never builds anew the layout that the run signed off
POWER_RUN ?= $(BUILD)/signoff/drava
POWER_LAYOUT_DIR ?= $(BUILD)/flow
POWER_STUDY ?= $(BUILD)/power_study
.PHONY: power-study
power-study: scripts/power_study.tcl scripts/power_study_leaves.tcl scripts/clock_leaves.tcl scripts/power_study.py \
		scripts/hold_buffers.py flow/corners.tcl flow/settings.tcl
	mkdir -p $(POWER_STUDY)
	POWER_DEF=$(POWER_LAYOUT_DIR)/final.def POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_STUDY) \
		openroad -no_init -exit scripts/power_study.tcl > $(POWER_STUDY)/power_study.log 2>&1 || \
		(tail -20 $(POWER_STUDY)/power_study.log; false)
	for corner in SS FF; do \
		POWER_DEF=$(POWER_LAYOUT_DIR)/final.def POWER_RUN=$(POWER_RUN) POWER_OUT=$(POWER_STUDY) POWER_CORNER=$$corner \
			openroad -no_init -exit scripts/power_study_leaves.tcl > $(POWER_STUDY)/leaves_$$corner.log 2>&1 || \
			{ tail -20 $(POWER_STUDY)/leaves_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_buffers.py $(POWER_LAYOUT_DIR)/final.v --endpoints $(POWER_STUDY)/hold_endpoints.txt \
		> $(POWER_STUDY)/hold_buffers.txt || (cat $(POWER_STUDY)/hold_buffers.txt; false)
	$(PYTHON) scripts/power_study.py --layout $(POWER_LAYOUT_DIR)/final.def --netlist $(POWER_LAYOUT_DIR)/final.v \
		--run $(POWER_RUN) --study $(POWER_STUDY) --hold-endpoints $(POWER_STUDY)/hold_endpoints.txt \
		> $(POWER_STUDY)/power_study.txt || (cat $(POWER_STUDY)/power_study.txt; false)
	cat $(POWER_STUDY)/power_study.txt $(POWER_STUDY)/gating.txt

# two studies side by side: every class, and each candidate's measured saving beside its estimate
POWER_BEFORE ?= $(BUILD)/power_study
POWER_AFTER ?= $(BUILD)/power_study_lp
.PHONY: power-compare
power-compare: scripts/power_study_compare.py scripts/power_study.py
	$(PYTHON) scripts/power_study_compare.py --before $(POWER_BEFORE) --after $(POWER_AFTER) \
		> $(POWER_AFTER)/compare.txt || (cat $(POWER_AFTER)/compare.txt; false)
	cat $(POWER_AFTER)/compare.txt

# clock gates of the low-power level, on every run of the bench: each gate's pulses against the access or load
# that it stands for, edge by edge, and the block's outputs and those loads against rtl/ without the define
GATES ?= $(BUILD)/gates_tb
GATE_RTL ?= rtl
GATE_RUNS := $(GATES)/runs
GATE_COUNT := 29
GATE_BENCH := tests/clock_gates/gate_loads.sv tests/clock_gates/output_trace.sv tests/clock_gates/clock_gates_tb.sv
GATE_UNGATED := $(BUILD)/gates_tb/ungated
GATE_CONTROLS := $(sort $(wildcard tests/mutants/lp_*.patch))

# a run is a test of the bench, with .N for a seed other than 1, as in the sign-off bench
GATE_TESTS := $(TESTS) random.2 backpressure.3
GATE_UNGATED_LOGS := $(addprefix $(GATE_UNGATED)/,$(addsuffix .log,$(GATE_TESTS)))

# the 1.0 GHz block, rtl/ without the define, which the controls leave alone
$(GATE_UNGATED)/%.log: SIM_DEFINES :=
$(GATE_UNGATED)/%.log: TB_FILES += tests/clock_gates/gate_loads.sv tests/clock_gates/output_trace.sv
$(GATE_UNGATED)/%.log: SIM_TOP := output_trace_tb
$(GATE_UNGATED)/%.log: $(RTL_FILES) $(TB_FILES) $(MODEL_FILES) tests/clock_gates/gate_loads.sv \
		tests/clock_gates/output_trace.sv
	mkdir -p $(GATE_UNGATED)
	$(SIM_RUN) +test=$(basename $*) +seed=$(or $(patsubst .%,%,$(suffix $*)),1) +trace=$(GATE_UNGATED)/$*.trace \
		> $@.part 2>&1 || (tail -20 $@.part; false)
	tail -1 $@.part | grep -qx 'BENCH PASS'
	mv $@.part $@

# every run goes on after a failure, so that each is judged by clock-gates
.PHONY: clock-gates clock-gates-runs clock-gates-control
clock-gates-runs: RTL_FILES = $(sort $(wildcard $(GATE_RTL)/*.v))
clock-gates-runs: TB_FILES += $(GATE_BENCH)
clock-gates-runs: SIM_TOP := clock_gates_tb
clock-gates-runs:
	test "$(DRAVA_LOW_POWER)" = 1
	rm -rf $(GATE_RUNS)
	mkdir -p $(GATE_RUNS)
	for run in $(GATE_TESTS); do \
		case $$run in *.*) seed=$${run#*.};; *) seed=1;; esac; \
		$(SIM_RUN) +test=$${run%.*} +seed=$$seed +trace=$(GATE_RUNS)/$$run.trace +scopes=$(GATE_RUNS)/$$run.vcd \
			> $(GATE_RUNS)/$$run.log 2>&1; \
		echo $$? > $(GATE_RUNS)/$$run.exit; \
	done

clock-gates: $(GATE_UNGATED_LOGS)
	$(MAKE) --no-print-directory DRAVA_LOW_POWER=1 clock-gates-runs
	status=0; \
	for run in $(GATE_TESTS); do \
		log=$(GATE_RUNS)/$$run.log; \
		if [ "$$(cat $(GATE_RUNS)/$$run.exit)" != 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
			echo "$$run: the bench fails"; grep -iE '^error|error:' $$log | head -5; status=1; \
		fi; \
		lines=$$(grep -c '^GATE ' $$log); \
		if [ "$$lines" != $(GATE_COUNT) ]; then echo "$$run: $$lines GATE lines, not $(GATE_COUNT)"; status=1; fi; \
		awk -v run=$$run '$$1 == "GATE" && ($$4 != $$6 || $$8 == 0) { print run ": " $$0; bad = 1 } END { exit bad }' \
			$$log || status=1; \
		$(PYTHON) tests/clock_gates/compare_traces.py $$run $(GATE_RUNS)/$$run.trace $(GATE_UNGATED)/$$run.trace || \
			status=1; \
	done; \
	gates=$$(grep -c '^\$$scope module u_icg ' $(GATE_RUNS)/workload.vcd); \
	if [ "$$gates" != $(GATE_COUNT) ]; then echo "the design holds $$gates clock gates, not $(GATE_COUNT)"; status=1; fi; \
	grep '^GATE ' $(GATE_RUNS)/workload.log; \
	exit $$status

# each fault patch of rtl/ must make clock-gates fail at a gate
clock-gates-control: $(GATE_UNGATED_LOGS)
	for patch in $(GATE_CONTROLS); do \
		name=$$(basename $$patch .patch); \
		copy=$(GATES)/control/$$name; \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r rtl $$copy/; \
		patch -p1 --forward --batch --quiet -d $$copy < $$patch || exit 1; \
		if diff -rq rtl $$copy/rtl > /dev/null; then echo "$$name: changes nothing"; exit 1; fi; \
		if $(MAKE) --no-print-directory clock-gates GATE_RTL=$$copy/rtl GATES=$$copy > $$copy/clock_gates.log 2>&1; then \
			echo "$$name: clock-gates passes"; exit 1; \
		fi; \
		rm -f $$copy/runs/*.trace; \
		grep -q 'first clock gate mismatch' $$copy/runs/*.log || \
			{ echo "$$name: clock-gates fails, but at no gate"; tail -20 $$copy/clock_gates.log; exit 1; }; \
		echo "$$name: clock-gates fails"; \
		grep -h 'first clock gate mismatch' $$copy/runs/workload.log | sed 's/^/    workload: /'; \
		grep -E '^[a-z_0-9.]+: (GATE|outputs|gate loads)|^  [a-z_0-9]+: gated' $$copy/clock_gates.log | sed 's/^/    /'; \
	done

# flat timing of the level's views in an encoder harness of two instances, one corner and mode a session, the corners
# of a mode side by side: the block alone first, whose unannotated drivers the harness must match, then the clock wires
# at SS, the harness with the netlists, whose mean register arrivals the port budgets count from, and last with the
# timing models
HARNESS := $(BUILD)/harness/$(DESIGN_NAME)
HARNESS_SPINE_BUFFER := BUFx24_ASAP7_75t_L
HARNESS_GROUPS := alone_func_SS,alone_func_TT,alone_func_FF alone_shift_SS,alone_shift_TT,alone_shift_FF wire_func_SS \
	flat_func_SS,flat_func_TT,flat_func_FF flat_shift_SS,flat_shift_TT,flat_shift_FF \
	model_func_SS,model_func_TT,model_func_FF,model_shift_SS,model_shift_FF
HARNESS_SCRIPTS := scripts/harness.tcl scripts/harness_netlist.py scripts/harness_report.py scripts/harness_func.sdc \
	scripts/harness_shift.sdc scripts/harness_func_ports.sdc scripts/harness_shift_ports.sdc
# OpenSTA times the functional sessions, since the layout tool gave the second of two identical instances other
# delays on some full-adder carry arcs, by up to 20 ps of setup (run R38); the layout tool times scan shift, where
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and finds the clock wires
HARNESS_STA ?= sta
HARNESS_UNMATCHED := STA-0(36[3-7]|471)|^Warning (36[3-7]|471):
HARNESS_TIMER = $$(if [ $(1) = wire ] || [ $(2) = shift ]; then echo $(PNR) -exit -log /dev/null; \
	else echo $(HARNESS_STA) -no_init -exit; fi)
HARNESS_SESSION = HARNESS_KIND=$(1) HARNESS_MODE=$(2) HARNESS_CORNER=$(3) HARNESS_VIEWS=$(4) HARNESS_RUN=$(5) \
	HARNESS_OUT=$(5)/$(1)_$(2)_$$(echo $(3) | tr A-Z a-z) $(call HARNESS_TIMER,$(1),$(2)) scripts/harness.tcl \
	> $(5)/logs/$(1)_$(2)_$(3).log 2>&1

.PHONY: harness check-harness
harness: $(VIEW_FILES) $(HARNESS_SCRIPTS)
	rm -rf $(HARNESS)
	mkdir -p $(HARNESS)/logs
	$(PYTHON) scripts/harness_netlist.py $(VIEWS)/drava.v --spine-buffer $(HARNESS_SPINE_BUFFER) > $(HARNESS)/harness.v
	for group in $(HARNESS_GROUPS); do \
		for session in $$(echo $$group | tr , ' '); do \
			(set -- $$(echo $$session | tr _ ' '); $(call HARNESS_SESSION,$$1,$$2,$$3,$(VIEWS),$(HARNESS)); \
				echo $$? > $(HARNESS)/logs/$$session.exit) & \
		done; \
		wait; \
		for session in $$(echo $$group | tr , ' '); do \
			[ "$$(cat $(HARNESS)/logs/$$session.exit)" = 0 ] || \
				{ echo "harness: session $$session failed"; grep -E '^Error|ERROR' $(HARNESS)/logs/$$session.log; exit 1; }; \
			! awk '/^harness: constraints/{ sdc = 1 } sdc' $(HARNESS)/logs/$$session.log | grep -E '$(HARNESS_UNMATCHED)' || \
				{ echo "harness: a constraint of session $$session matches nothing"; exit 1; }; \
		done; \
	done
	$(PYTHON) scripts/harness_report.py $(HARNESS) --level $(DESIGN_NAME) > $(HARNESS)/report.txt; \
		status=$$?; cat $(HARNESS)/report.txt; exit $$status

# the harness must refuse a missing SPEF or Liberty, an unlinked instance, a SPEF without some nets and an unread
# report
check-harness: tests/harness_inputs.sh
	PYTHON=$(PYTHON) STA="$(HARNESS_STA) -no_init -exit" PNR="$(PNR) -exit -log /dev/null" sh tests/harness_inputs.sh \
		$(VIEWS) $(HARNESS) $(BUILD)/tests/harness/$(DESIGN_NAME)
