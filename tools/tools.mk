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

# release 1.1, an eco on the routed layout of release 1.0, one stage a script, each from the database of the one before
ECO ?= $(BUILD)/eco
ECO_SETTINGS := flow/eco_settings.tcl flow/eco_start.tcl $(FLOW_SETTINGS)
ECO_COMMAND = $(PNR) -exit -log $(ECO)/logs/$(notdir $(basename $@)).log

# the layout of release 1.0, whichever level the call names, and a stop for the stages of releases 1.1 and 1.2
# under another level's settings
BASE_FLOW_BUILD := $(BUILD)/flow
RELEASE_LEVEL_ONLY = @test -z "$(LEVEL_TAG)" || { echo "releases 1.1 and 1.2 are built without GRADE or DRAVA_LANES"; false; }

# the eco starts only from the signed-off layout of release 1.0
$(ECO)/start.ok: $(BASE_FLOW_BUILD)/final.def eco/1.1/start.sha256
	$(RELEASE_LEVEL_ONLY)
	sha256sum -c eco/1.1/start.sha256
	mkdir -p $(ECO)/logs
	touch $@

$(ECO)/synth/drava.v: $(ECO)/src/patched $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(ECO)/synth $(ECO)/logs
	$(SYNTH) tools/synth.tcl $(ECO)/synth $(SDC_FUNC) $(ECO_RTL_FILES) > $(ECO)/logs/0_synth.log 2>&1

$(ECO)/1_patch.odb: $(ECO)/start.ok $(BASE_FLOW_BUILD)/final.odb $(ECO)/synth/drava.v flow/eco_patch.tcl scripts/eco_patch.py \
		$(ECO_SETTINGS)
	$(ECO_COMMAND) flow/eco_patch.tcl

# spare cells, on the patched layout or on another one named in SPARES_INPUT
SPARES_INPUT ?= $(ECO)/1_patch.odb

$(ECO)/2_spares.odb: $(SPARES_INPUT) flow/eco_spares.tcl flow/spare_leaves.tcl flow/spare_groups.tcl flow/spare_report.tcl $(ECO_SETTINGS)
	mkdir -p $(ECO)/logs
	SPARES_INPUT=$(SPARES_INPUT) $(ECO_COMMAND) flow/eco_spares.tcl

$(ECO)/2_spares.def $(ECO)/reports/2_spares.txt: $(ECO)/2_spares.odb ;

$(ECO)/3_route.odb: $(ECO)/2_spares.odb flow/eco_route.tcl tools/hooks/eco_route.tcl flow/corners.tcl $(SDC_FUNC)
	ECO_ROUTE_HOOK=tools/hooks/eco_route.tcl $(ECO_COMMAND) flow/eco_route.tcl

$(ECO)/final.odb: $(ECO)/3_route.odb flow/eco_final.tcl flow/final_steps.tcl signoff/drava.toml signoff/drava.limits.toml
	$(ECO_COMMAND) flow/eco_final.tcl

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.sdc: $(ECO)/final.odb ;

.PHONY: eco-start eco-synth eco-patch eco-spares eco-route
eco-start: $(ECO)/start.ok
eco-synth: $(ECO)/synth/drava.v
eco-patch: $(ECO)/1_patch.odb
eco-spares: $(ECO)/2_spares.odb
eco-route: $(ECO)/3_route.odb

# release 1.2, a metal-only fix on the routed layout of release 1.1 with its spare cells, one stage a script
METAL ?= $(BUILD)/metal
METAL_COMMAND = $(PNR) -exit -log $(METAL)/logs/$(notdir $(basename $@)).log

# the fix starts only from the signed-off layout of release 1.1
$(METAL)/start.ok: $(ECO)/final.def eco/1.2/start.sha256
	$(RELEASE_LEVEL_ONLY)
	sha256sum -c eco/1.2/start.sha256
	mkdir -p $(METAL)/logs
	touch $@

# synthesis of rtl/, the netlist that the sign-off equivalence compares the fixed layout with
$(METAL)/synth/drava.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	mkdir -p $(METAL)/synth $(METAL)/logs
	$(SYNTH) tools/synth.tcl $(METAL)/synth $(SDC_FUNC) $(RTL_FILES) > $(METAL)/logs/0_synth.log 2>&1

$(METAL)/1_fix.odb: $(METAL)/start.ok $(ECO)/final.odb flow/metal_fix.tcl $(FLOW_SETTINGS)
	$(METAL_COMMAND) flow/metal_fix.tcl

$(METAL)/1_fix.def $(METAL)/touched_nets.txt: $(METAL)/1_fix.odb ;

$(METAL)/2_route_nets.def: $(METAL)/1_fix.def flow/metal_route.tcl flow/corners.tcl
	$(METAL_COMMAND) flow/metal_route.tcl

$(METAL)/final.odb: $(METAL)/2_route.def flow/metal_final.tcl flow/final_steps.tcl signoff/drava.toml signoff/drava.limits.toml
	$(METAL_COMMAND) flow/metal_final.tcl

$(METAL)/final.def $(METAL)/final.v $(METAL)/final.sdc $(METAL)/final.spef: $(METAL)/final.odb ;

.PHONY: metal-start metal-synth metal-fix metal-route
metal-start: $(METAL)/start.ok
metal-synth: $(METAL)/synth/drava.v
metal-fix: $(METAL)/1_fix.odb
metal-route: $(METAL)/2_route_nets.def

# worst setup and hold slack by class of path at SS and FF, on the layout in CLASS_LAYOUT
CLASS_LAYOUT ?= $(METAL)/final.odb
.PHONY: path-classes
path-classes: $(CLASS_LAYOUT) scripts/path_classes.tcl
	mkdir -p $(dir $(CLASS_LAYOUT))logs
	LAYOUT=$(CLASS_LAYOUT) FIX_FLOPS='$(FIX_FLOPS)' $(PNR) -exit -log $(dir $(CLASS_LAYOUT))logs/path_classes.log \
		scripts/path_classes.tcl

# insertion delay and skew of clk at three corners, on the tree or, with CLOCK_LAYOUT, a later database
CLOCK_LAYOUT ?= $(FLOW_BUILD)/5_cts.odb
clock-report: $(CLOCK_LAYOUT) scripts/clock_report.tcl
	LAYOUT=$(CLOCK_LAYOUT) $(PNR) -exit -log $(FLOW_BUILD)/logs/clock_report.log scripts/clock_report.tcl

# power at TT and FF, one corner a session, of the final layout of the grade or of POWER_LAYOUT
POWER_LAYOUT ?= $(if $(LEVEL_TAG),$(FLOW_BUILD),$(METAL))/final.odb
POWER_REPORTS := $(dir $(POWER_LAYOUT))reports
.PHONY: power-corners
power-corners: $(POWER_REPORTS)/power_TT.txt $(POWER_REPORTS)/power_FF.txt

$(POWER_REPORTS)/power_%.txt: $(POWER_LAYOUT) scripts/power_corners.tcl flow/corners.tcl $(FLOW_SETTINGS) $(SDC_FUNC)
	mkdir -p $(POWER_REPORTS) $(dir $(POWER_LAYOUT))logs
	LAYOUT=$(POWER_LAYOUT) POWER_CORNER=$* POWER_OUT=$@ $(PNR) -exit -log $(dir $(POWER_LAYOUT))logs/power_$*.log \
		scripts/power_corners.tcl
	cat $@

# hold eco of a level on its routed layout, with the parasitics that sign-off extracts; its final layout then takes the
# place of the level's own as the one that the level's sign-off, views and checks read
HOLD_ECO := $(FLOW_BUILD)/hold_eco

$(HOLD_ECO)/0_signoff.spef: $(FLOW_BUILD)/final.def flow/extract.tcl flow/kit.tcl $(FLOW_SETTINGS)
	mkdir -p $(HOLD_ECO)/logs
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ VIEW_CORNER=FF openroad -no_init -exit flow/extract.tcl > $(HOLD_ECO)/logs/0_extract.log \
		2>&1 || (tail -5 $(HOLD_ECO)/logs/0_extract.log; rm -f $@; false)

$(HOLD_ECO)/1_hold.odb: $(FLOW_BUILD)/final.odb $(HOLD_ECO)/0_signoff.spef flow/hold_eco.tcl flow/hold.tcl flow/eco_start.tcl \
		tools/hooks/hold_repair.tcl $(SDC_FUNC)
	$(PNR_ENV) $(PNR) -exit -log $(HOLD_ECO)/logs/1_hold.log flow/hold_eco.tcl

$(HOLD_ECO)/final.odb: $(HOLD_ECO)/1_hold.odb flow/hold_eco_final.tcl flow/final_steps.tcl $(CONFIG) $(LIMITS)
	$(PNR) -exit -log $(HOLD_ECO)/logs/final.log flow/hold_eco_final.tcl

$(HOLD_ECO)/final.def $(HOLD_ECO)/final.v $(HOLD_ECO)/final.sdc $(HOLD_ECO)/final.spef: $(HOLD_ECO)/final.odb ;

.PHONY: hold-eco
hold-eco: $(HOLD_ECO)/final.odb $(HOLD_ECO)/final.gds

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

# simulation of a copy of the release 1.1 sources, the copy's folder as the argument
# registers start at 0, as in the sign-off bench, so that a lost reset shows only where a run checks a reset
ECO_SIM_RUN = $(SIM) sim --x-initial 0 $(MODEL_FILES) $(addprefix $(1)/,$(RTL_FILES) $(TB_FILES)) --top $(SIM_TOP)

# equivalence of the placed and the final netlist of release 1.0 with its rtl
.PHONY: equivalence equivalence-final
equivalence: $(FLOW_BUILD)/4_place.odb
	sh tools/eqcheck/prove.sh $(FLOW_BUILD) 4_place $(SYNTH_SOURCES)

equivalence-final: $(LAYOUT_BUILD)/final.odb
	EQUIVALENCE_STAGES=$(FLOW_BUILD)/synth/stages sh tools/eqcheck/prove.sh $(LAYOUT_BUILD) final $(SYNTH_SOURCES)

# the eco's final netlist against the 1.1 rtl
.PHONY: equivalence-eco
equivalence-eco: $(ECO)/final.odb
	sh tools/eqcheck/prove.sh $(ECO) final $(ECO_RTL_FILES)

# the final netlist of the metal fix against rtl/, the release 1.2 rtl
.PHONY: equivalence-metal
equivalence-metal: $(METAL)/final.odb $(METAL)/synth/drava.v
	EQUIVALENCE_RENAME='$(FIX_FLOP_NAMES)' sh tools/eqcheck/prove.sh $(METAL) final $(RTL_FILES)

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

# release 1.1 rtl against release 1.0 from the repository
RELEASE_COMMIT ?= cce4249
EQUIVALENCE_CONTROL ?= tests/mutants/release_status_control.patch
.PHONY: eco-rtl-equivalence eco-rtl-equivalence-control
eco-rtl-equivalence: $(BUILD)/eco/src/patched
	$(call RELEASE_PROOF,1.1,$(RELEASE_COMMIT),$(BUILD)/eco/src/rtl)

# the control changes the STATUS read, and the proof must find the difference
eco-rtl-equivalence-control: $(BUILD)/eco/src/patched
	$(call RELEASE_CONTROL,1.1,$(RELEASE_COMMIT),$(BUILD)/eco/src/rtl,$(EQUIVALENCE_CONTROL))

# the proofs of releases 1.2, 1.4 and 1.6 read rtl/ as it is without the low-power define: a copy with the define's
# blocks dropped, which must read as rtl/ does without the define, one folder a proof
RTL_WITHOUT_LOW_POWER = $(BUILD)/without_low_power/$(1)
COPY_WITHOUT_LOW_POWER = sh tools/eqcheck/without_define.sh DRAVA_LOW_POWER rtl $(call RTL_WITHOUT_LOW_POWER,$(1))

# release 1.2 rtl in rtl/ against release 1.1, and its control, which inverts busy in the STATUS read
RELEASE_1_2_CONTROL ?= tests/mutants/recip_status_control.patch
.PHONY: release-rtl-equivalence release-rtl-equivalence-control
release-rtl-equivalence: $(BUILD)/eco/src/patched
	$(call COPY_WITHOUT_LOW_POWER,1.2)
	$(call RELEASE_PROOF,1.2,$(BUILD)/eco/src/rtl,$(call RTL_WITHOUT_LOW_POWER,1.2))

release-rtl-equivalence-control: $(BUILD)/eco/src/patched
	$(call COPY_WITHOUT_LOW_POWER,1.2_control)
	$(call RELEASE_CONTROL,1.2,$(BUILD)/eco/src/rtl,$(call RTL_WITHOUT_LOW_POWER,1.2_control),$(RELEASE_1_2_CONTROL))

# release 1.4 rtl in rtl/, with the lane-count define unset, against release 1.2 from the repository, and its
# control, which inverts busy in the STATUS read
RELEASE_1_2_COMMIT ?= 68c4ae2
.PHONY: lanes-rtl-equivalence lanes-rtl-equivalence-control
lanes-rtl-equivalence:
	$(call COPY_WITHOUT_LOW_POWER,1.4)
	$(call RELEASE_PROOF,1.4,$(RELEASE_1_2_COMMIT),$(call RTL_WITHOUT_LOW_POWER,1.4))

lanes-rtl-equivalence-control:
	$(call COPY_WITHOUT_LOW_POWER,1.4_control)
	$(call RELEASE_CONTROL,1.4,$(RELEASE_1_2_COMMIT),$(call RTL_WITHOUT_LOW_POWER,1.4_control),$(RELEASE_1_2_CONTROL))

# release 1.6 rtl in rtl/ without the low-power define against release 1.2 from the repository, and its control
.PHONY: low-power-rtl-equivalence low-power-rtl-equivalence-control
low-power-rtl-equivalence:
	$(call COPY_WITHOUT_LOW_POWER,1.6)
	$(call RELEASE_PROOF,1.6,$(RELEASE_1_2_COMMIT),$(call RTL_WITHOUT_LOW_POWER,1.6))

low-power-rtl-equivalence-control:
	$(call COPY_WITHOUT_LOW_POWER,1.6_control)
	$(call RELEASE_CONTROL,1.6,$(RELEASE_1_2_COMMIT),$(call RTL_WITHOUT_LOW_POWER,1.6_control),$(RELEASE_1_2_CONTROL))

# scan shift on a gate-level netlist, the file list and plusargs follow
SCAN_SHIFT_SIM = $(SIM) sim --top scan_tb -f

# reset from an unknown start, on the rtl
RESET_X_RUN = $(SIM) sim $(SIM_DEFINES) $(MODEL_FILES) $(RTL_FILES) tb/reset_x_tb.sv --top reset_x_tb

# placement gate: check_setup, macros, supplies, then any constraint of either mode that matched nothing
UNMATCHED_CONSTRAINT := STA-0(36[3-7]|471)
check-place: $(FLOW_BUILD)/4_place.odb flow/check_place.tcl
	$(PNR) -exit -log $(FLOW_BUILD)/logs/check_place.log flow/check_place.tcl
	! grep -E '$(UNMATCHED_CONSTRAINT)' $(FLOW_BUILD)/logs/check_place.log
.PHONY: check-place

# hand-off views of the layout in LAYOUT_BUILD, each corner's and mode's timing model in a session of its own
LAYOUT_BUILD ?= $(METAL)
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
