SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

BUILD ?= build
export BUILD
FLOW_BUILD ?= $(BUILD)/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc
FLOW_SETTINGS := flow/settings.tcl flow/kit.tcl flow/pin_groups.tcl $(GRADE_SETTINGS)

# synthesis
SYNTH_NETLIST := $(FLOW_BUILD)/synth/drava.v
SYNTH_SOURCES ?= $(BASE_RTL_FILES)
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl $(FLOW_BUILD)/synth $(SDC_FUNC) $(SYNTH_SOURCES)

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SDC_FUNC) tools/synth.tcl $(GRADE_SETTINGS)
	mkdir -p $(FLOW_BUILD)/synth $(FLOW_BUILD)/logs
	$(SYNTH_COMMAND) > $(FLOW_BUILD)/logs/0_synth.log 2>&1

# layout, one stage a script, each from the database of the one before
PNR_ENV := HOLD_REPAIR_HOOK=tools/hooks/hold_repair.tcl
PNR_COMMAND = $(PNR_ENV) $(PNR) -exit -log $(FLOW_BUILD)/logs/$(notdir $(basename $@)).log

$(FLOW_BUILD)/1_floorplan.odb: $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SETTINGS)
	mkdir -p $(FLOW_BUILD)/logs
	$(PNR_COMMAND) flow/floorplan.tcl

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/1_floorplan.odb flow/pdn.tcl
	$(PNR_COMMAND) flow/pdn.tcl

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/2_pdn.odb flow/scan.tcl
	$(PNR_COMMAND) flow/scan.tcl

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/3_scan.odb flow/place.tcl flow/slvt.tcl $(SDC_FUNC)
	$(PNR_COMMAND) flow/place.tcl

$(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/4_place.v: $(FLOW_BUILD)/4_place.odb ;

$(FLOW_BUILD)/reports/summary.txt: $(FLOW_BUILD)/4_place.odb flow/report.tcl $(SDC_FUNC)
	mkdir -p $(FLOW_BUILD)/reports
	$(PNR) -exit -log $(FLOW_BUILD)/logs/5_report.log flow/report.tcl

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/corners.tcl flow/slvt.tcl flow/hold.tcl tools/hooks/hold_repair.tcl flow/spare_leaves.tcl flow/spare_groups.tcl flow/spare_report.tcl $(SDC_FUNC)
	$(PNR_COMMAND) flow/cts.tcl

$(FLOW_BUILD)/6_route.odb: $(FLOW_BUILD)/5_cts.odb flow/route.tcl flow/slvt.tcl flow/hold.tcl tools/hooks/hold_repair.tcl
	mkdir -p $(FLOW_BUILD)/reports
	$(PNR_COMMAND) flow/route.tcl

$(FLOW_BUILD)/7_eco.odb: $(FLOW_BUILD)/6_route.odb flow/eco.tcl flow/hold.tcl tools/hooks/hold_repair.tcl
	$(PNR_COMMAND) flow/eco.tcl

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/7_eco.odb flow/final.tcl flow/final_steps.tcl $(CONFIG) $(LIMITS)
	$(PNR_COMMAND) flow/final.tcl

$(FLOW_BUILD)/5_cts.def: $(FLOW_BUILD)/5_cts.odb ;
$(FLOW_BUILD)/6_route.def: $(FLOW_BUILD)/6_route.odb ;
$(FLOW_BUILD)/7_eco.def: $(FLOW_BUILD)/7_eco.odb ;
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.sdc: $(FLOW_BUILD)/final.odb ;

# worst setup and hold slack by class of path at SS and FF, on the layout in CLASS_LAYOUT
CLASS_LAYOUT ?= $(LAYOUT_BUILD)/final.odb
.PHONY: path-classes
path-classes: $(CLASS_LAYOUT) scripts/path_classes.tcl
	mkdir -p $(dir $(CLASS_LAYOUT))logs
	LAYOUT=$(CLASS_LAYOUT) $(PNR) -exit -log $(dir $(CLASS_LAYOUT))logs/path_classes.log \
		scripts/path_classes.tcl

# insertion delay and skew of clk at three corners, on the tree or, with CLOCK_LAYOUT, a later database
CLOCK_LAYOUT ?= $(FLOW_BUILD)/5_cts.odb
clock-report: $(CLOCK_LAYOUT) scripts/clock_report.tcl
	LAYOUT=$(CLOCK_LAYOUT) $(PNR) -exit -log $(FLOW_BUILD)/logs/clock_report.log scripts/clock_report.tcl

# power at TT and FF, one corner a session, of the final layout of the level or of POWER_LAYOUT
POWER_LAYOUT ?= $(LAYOUT_BUILD)/final.odb
POWER_REPORTS := $(dir $(POWER_LAYOUT))reports
.PHONY: power-corners
power-corners: $(POWER_REPORTS)/power_TT.txt $(POWER_REPORTS)/power_FF.txt

$(POWER_REPORTS)/power_%.txt: $(POWER_LAYOUT) scripts/power_corners.tcl flow/corners.tcl $(FLOW_SETTINGS) $(SDC_FUNC)
	mkdir -p $(POWER_REPORTS) $(dir $(POWER_LAYOUT))logs
	LAYOUT=$(POWER_LAYOUT) POWER_CORNER=$* POWER_OUT=$@ $(PNR) -exit -log $(dir $(POWER_LAYOUT))logs/power_$*.log \
		scripts/power_corners.tcl
	cat $@

.PHONY: synth floorplan pdn scan place flow-reports cts route eco final clock-report
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
place: $(FLOW_BUILD)/4_place.odb
flow-reports: $(FLOW_BUILD)/reports/summary.txt
cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb
eco: $(FLOW_BUILD)/7_eco.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/routed.png

# the lane count of a four-lane build and the clock gates of the low-power level, for the simulator
SIM_DEFINES := $(if $(DRAVA_LANES),-D DRAVA_LANES=$(DRAVA_LANES)) $(if $(DRAVA_LOW_POWER),-D DRAVA_LOW_POWER)

# simulation, four-state, of the testbench on the rtl
SIM_TOP ?= drava_tb
SIM_RUN = $(SIM) sim $(SIM_DEFINES) $(MODEL_FILES) $(RTL_FILES) $(TB_FILES) --top $(SIM_TOP)

# simulation of a copy of the sources, the copy's folder as the argument
# registers start at 0, as in the sign-off bench, so that a lost reset shows only where a run checks a reset
ECO_SIM_RUN = $(SIM) sim --x-initial 0 $(MODEL_FILES) $(addprefix $(1)/,$(RTL_FILES) $(TB_FILES)) --top $(SIM_TOP)

# equivalence of the placed and the final netlist of the level with its rtl
.PHONY: equivalence equivalence-final
equivalence: $(FLOW_BUILD)/4_place.odb
	sh tools/eqcheck/prove.sh $(FLOW_BUILD) 4_place $(SYNTH_SOURCES)

equivalence-final: $(LAYOUT_BUILD)/final.odb
	EQUIVALENCE_STAGES=$(FLOW_BUILD)/synth/stages sh tools/eqcheck/prove.sh $(LAYOUT_BUILD) final $(SYNTH_SOURCES)

# a mutant of rtl/ against rtl/ from reset on, at the predictor
MUTANT_PATCH ?= tests/mutants/sequencer_original_enable.patch
.PHONY: mutant-proof
mutant-proof:
	sh tools/eqcheck/mutant.sh $(BUILD) $(MUTANT_PATCH)

# a release's rtl against the release before it, a folder or a commit, from reset on, every output of the block,
# with the exception that eqcheck/release_<release>.sed makes in the candidate, and a control that must be found
RELEASE_PROOF = sh tools/eqcheck/release_rtl.sh $(BUILD) $(1) $(2) $(3) $(4)
RELEASE_CONTROL = status=0; $(call RELEASE_PROOF,$(1),$(2),$(3),$(4)) || status=$$?; \
	test $$status = 1 && grep -q '"verdict":"NOT-EQUIVALENT"' $(BUILD)/release_$(1)_control/report.json

# release 1.8 rtl in rtl/ against release 1.7 from the repository, both read as they are without the low-power define,
# with the crossing's reset ending with the core's in the candidate, and its control, which inverts busy in the STATUS
# read
RELEASE_1_7_COMMIT ?= 7db3fa4
RELEASE_CONTROL_PATCH ?= tests/mutants/recip_status_control.patch
RTL_WITHOUT_LOW_POWER = $(BUILD)/without_low_power/$(1)
RELEASE_1_7_RTL = $(BUILD)/release-1.7/rtl

$(RELEASE_1_7_RTL)/drava.v:
	rm -rf $(BUILD)/release-1.7
	mkdir -p $(BUILD)/release-1.7
	git archive $(RELEASE_1_7_COMMIT) rtl | tar -x -C $(BUILD)/release-1.7

.PHONY: handshake-rtl-equivalence handshake-rtl-equivalence-control
handshake-rtl-equivalence handshake-rtl-equivalence-control: $(RELEASE_1_7_RTL)/drava.v
	sh tools/eqcheck/without_define.sh DRAVA_LOW_POWER $(RELEASE_1_7_RTL) $(call RTL_WITHOUT_LOW_POWER,1.7)
	sh tools/eqcheck/without_define.sh DRAVA_LOW_POWER rtl $(call RTL_WITHOUT_LOW_POWER,$@)
	$(if $(filter %-control,$@),$(call RELEASE_CONTROL,1.8,$(call RTL_WITHOUT_LOW_POWER,1.7),$(call RTL_WITHOUT_LOW_POWER,$@),$(RELEASE_CONTROL_PATCH)),$(call RELEASE_PROOF,1.8,$(call RTL_WITHOUT_LOW_POWER,1.7),$(call RTL_WITHOUT_LOW_POWER,$@)))

# scan shift on a gate-level netlist, the file list and plusargs follow
SCAN_SHIFT_SIM = $(SIM) sim --top scan_tb -f

# reset from an unknown start, on the rtl
RESET_X_RUN = $(SIM) sim $(SIM_DEFINES) $(MODEL_FILES) $(RTL_FILES) tb/reset_x_tb.sv --top reset_x_tb

# register handshake benches on the rtl in the folder of the first argument, the bench's top the second, plusargs follow
HANDSHAKE_RUN = $(SIM) sim $(SIM_DEFINES) $(MODEL_FILES) $(addprefix $(1)/,$(RTL_FILES)) tb/$(2).sv --top $(2)

# placement gate: check_setup, macros, supplies, then any constraint of either mode that matched nothing
UNMATCHED_CONSTRAINT := STA-0(36[3-7]|471)
check-place: $(FLOW_BUILD)/4_place.odb flow/check_place.tcl
	$(PNR) -exit -log $(FLOW_BUILD)/logs/check_place.log flow/check_place.tcl
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(FLOW_BUILD)/logs/check_place.log
.PHONY: check-place

# hand-off views of the layout in LAYOUT_BUILD, each corner's and mode's timing model in a session of its own
VIEWS ?= $(BUILD)/views
VIEW_NAMES := ss tt ff
SHIFT_VIEW_NAMES := ss ff
VIEW_FILES := $(VIEWS)/drava.lef $(VIEWS)/drava.gds $(VIEWS)/drava.v \
	$(foreach name,$(VIEW_NAMES),$(VIEWS)/drava_$(name).lib $(VIEWS)/drava_$(name).spef $(VIEWS)/drava_$(name).sdc) \
	$(foreach name,$(SHIFT_VIEW_NAMES),$(VIEWS)/drava_shift_$(name).lib $(VIEWS)/drava_shift_$(name).sdc)

# parasitics from the final DEF by OpenROAD's extraction, which sign-off runs, since the layout tool's own extraction
# of the same layout read up to 2.2 ps more hold at FF than sign-off did (run R38)
$(VIEWS)/drava_%.spef: $(LAYOUT_BUILD)/final.def flow/extract.tcl flow/kit.tcl $(FLOW_SETTINGS)
	mkdir -p $(VIEWS)/logs
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ VIEW_CORNER=$$(echo $* | tr a-z A-Z) openroad -no_init -exit flow/extract.tcl \
		> $(VIEWS)/logs/extract_$*.log 2>&1 || (tail -5 $(VIEWS)/logs/extract_$*.log; rm -f $@; false)

$(VIEWS)/drava_%.lib: $(LAYOUT_BUILD)/final.odb $(VIEWS)/drava_%.spef flow/views.tcl flow/view_pins.tcl flow/corners.tcl \
		$(FLOW_SETTINGS) $(SDC_FUNC)
	mkdir -p $(VIEWS)/logs
	VIEW_LAYOUT=$(LAYOUT_BUILD)/final.odb VIEW_CORNER=$$(echo $* | tr a-z A-Z) $(PNR) -exit -log $(VIEWS)/logs/views_$*.log flow/views.tcl
	for pass in extracted lumped; do \
		VIEW_LAYOUT=$(LAYOUT_BUILD)/final.odb VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_PINS_PASS=$$pass $(PNR) -exit \
			-log $(VIEWS)/logs/view_pins_$*_$$pass.log flow/view_pins.tcl || exit 1; \
	done

$(VIEWS)/drava_%.sdc: $(VIEWS)/drava_%.lib ;
$(VIEWS)/drava.lef: $(VIEWS)/drava_ss.lib ;

# shift mode, on the parasitics of the corner's functional model
$(VIEWS)/drava_shift_%.lib: $(VIEWS)/drava_%.lib flow/views.tcl flow/view_pins.tcl flow/corners.tcl $(FLOW_SETTINGS) \
		$(SDC_SHIFT)
	mkdir -p $(VIEWS)/logs
	VIEW_LAYOUT=$(LAYOUT_BUILD)/final.odb VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=shift $(PNR) -exit -log $(VIEWS)/logs/views_shift_$*.log flow/views.tcl
	for pass in extracted lumped; do \
		VIEW_LAYOUT=$(LAYOUT_BUILD)/final.odb VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=shift VIEW_PINS_PASS=$$pass \
			$(PNR) -exit -log $(VIEWS)/logs/view_pins_shift_$*_$$pass.log flow/view_pins.tcl || exit 1; \
	done

$(VIEWS)/drava_shift_%.sdc: $(VIEWS)/drava_shift_%.lib ;

$(VIEWS)/drava.gds: $(LAYOUT_BUILD)/final.gds
	cp $< $@

$(VIEWS)/drava.v: $(LAYOUT_BUILD)/final.v
	cp $< $@

check-views: $(VIEW_FILES) scripts/check_views.py tests/view_constraints.sh
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --def $(LAYOUT_BUILD)/final.def --shift-corners $(SHIFT_VIEW_NAMES) \
		--config $(CONFIG)
	PYTHON=$(PYTHON) sh tests/view_constraints.sh $(VIEWS) $(CHECKS)/tests/views

.PHONY: views check-views
views: $(VIEW_FILES)

# window read latency, on the rtl
READ_LATENCY_RUN = $(SIM) sim $(SIM_DEFINES) $(MODEL_FILES) $(RTL_FILES) tb/read_latency_tb.sv --top read_latency_tb
