# Rawang-RPC build
#
# Each layout stage runs the router on flow/STAGE.tcl from the repository's root. The script reads
# flow/settings.tcl and these variables:
#   FLOW_NETLIST    the synthesized netlist
#   FLOW_SDC        the functional constraints (FLOW_SDC_SHIFT the shift ones)
#   FLOW_IN         the previous stage's database (.odb), empty for the first stage
#   FLOW_OUT        the database that the stage writes (.odb), with a DEF of the same name beside it
#   FLOW_REPORTS    a folder for the stage's reports
# A stage is run again only when the content of its inputs changes: scripts, settings, constraints, the
# previous database and the tools' versions. Results go to $(BUILD)/rawang_rpc, which may be a link.

TOP := rawang_rpc
BUILD ?= build
THREADS ?= 4

# A derivative (VARIANT=compact, fast or lp) lays out the patched sources of the ECO afresh, with the settings of
# flow/variants/$(VARIANT).tcl over flow/settings.tcl, in a build folder and sign-off level of its own. The fast
# grade also builds those sources with its define and its own clock periods, and the low-power version with its
# define at the periods of release 1.2.
VARIANT ?=
LEVEL := $(TOP)$(if $(VARIANT),_$(VARIANT))
VARIANT_SETTINGS := $(if $(VARIANT),flow/variants/$(VARIANT).tcl)
export FLOW_VARIANT := $(VARIANT)
D := $(BUILD)/$(LEVEL)

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
CONFIG := signoff/$(LEVEL).toml
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO := $(BUILD)/$(TOP)_eco
ECO_SRC := $(ECO)/src
FROZEN_D := $(BUILD)/$(TOP)

# sources of the level: the frozen ones, or for a derivative the ECO's patched copy
ifneq ($(VARIANT),)
LEVEL_SOURCES := $(ECO_SRC)/design.json
LEVEL_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
LEVEL_RTL_DIR := $(ECO_SRC)/rtl
else
LEVEL_SOURCES :=
LEVEL_RTL = $(RTL)
LEVEL_RTL_DIR :=
endif

# The fast grade: its define selects the grade's pipeline stages in the RTL, and its functional constraints are
# those of constraints/func.sdc with its clock periods, in ns for clk and cfg_clk. The low-power version's define
# selects its clock gates and coefficient reads, and it keeps constraints/func.sdc.
FAST := $(filter fast,$(VARIANT))
GRADE_DEFINES := $(if $(FAST),RAWANG_FAST,$(if $(filter lp,$(VARIANT)),RAWANG_LP))
GRADE_PERIODS := $(if $(FAST),6.666 13.332,8.333 16.666)
ifneq ($(FAST),)
SDC := $(D)/constraints/func.sdc
else
SDC := $(FUNC_SDC)
endif
ifneq ($(GRADE_DEFINES),)
LEVEL_SOURCES := $(D)/design.json
endif

# Empty builds the lane count of the package.
LANES ?=

FLOORPLAN_STAGES := floorplan pdn
PLACE_STAGES := place
# Every level repairs slew, capacitance and the clock trunks' layers and spacing on the routed database before
# the finish.
ROUTE_STAGES := cts route repair finish
STAGES := $(FLOORPLAN_STAGES) $(PLACE_STAGES) $(ROUTE_STAGES)
STAGE_SCRIPTS := $(STAGES:%=flow/%.tcl)
FLOW_HELPERS := $(filter-out $(STAGE_SCRIPTS) flow/picture.tcl flow/eco.tcl flow/repair.tcl,$(sort $(wildcard flow/*.tcl)))

# Checks that CI runs, in order
CI_STEPS := signoff-function unit synth floorplan place check scan-sim reset-xcheck equiv signoff-early finish check-rules check-rules-case \
    compact-place compact-check compact-signoff-early fast-bench fast-unit fast-place fast-check fast-signoff-early \
    lp-bench lp-place lp-check lp-signoff-early
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

export TMPDIR := /tmp

.PHONY: all synth synth-timing floorplan place cts route finish check scan-sim scan-sim-final unit own-checks reset-xcheck equiv signoff-function signoff-early signoff-ci ci signoff clean FORCE gds check-rules check-rules-case macro-clock macro-clock-case handoff picture congestion-picture feed-points handoff-update clock-tree-report
.DELETE_ON_ERROR:

all: place

# A stamp holds the hashes of a step's inputs, and is rewritten only when they change.
define stamp
@mkdir -p $(@D)
@{ $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

hashes = sha256sum $(1)

# synthesis
synth: $(D)/synth/$(TOP).v

ifneq ($(GRADE_DEFINES),)
# The grade synthesizes the patched sources with its define, for its clock.
$(D)/synth.inputs: $(ECO_SRC)/design.json $(SDC) FORCE
	$(call stamp,$(call hashes,$(LEVEL_RTL) $(SDC) $(SYNTH_SCRIPT)); echo '$(SYNTH_RUN) lanes $(LANES) defines $(GRADE_DEFINES)'; $(SYNTH_VERSION))

$(D)/synth/$(TOP).v: $(D)/synth.inputs
	@rm -rf $(D)/synth
	@mkdir -p $(D)/synth
	@echo "synthesis of $(LEVEL) with $(GRADE_DEFINES)"
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(LEVEL_RTL)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(D)/synth SYNTH_THREADS=$(THREADS) SYNTH_LANES=$(LANES) \
	    SYNTH_DEFINES="$(GRADE_DEFINES)" $(SYNTH_RUN) > $(D)/synth.log 2>&1 || { tail -30 $(D)/synth.log; exit 1; }
	@cat $(D)/synth/summary.txt

# The grade's functional constraints: the clock periods replaced, and the reset bound kept at half a core period
$(D)/constraints/func.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@set -- $(GRADE_PERIODS); \
	sed -e "1s/.*/& of the fast grade, made by the Makefile from $(subst /,\/,$(FUNC_SDC)) with the grade's periods/" \
	    -e "s/^create_clock -name clk -period 8\.333 /create_clock -name clk -period $$1 /" \
	    -e "s/^create_clock -name cfg_clk -period 16\.666 /create_clock -name cfg_clk -period $$2 /" \
	    -e "s/^set_max_delay 4\.0 -ignore_clock_latency -from \[get_ports {rst_n cfg_rst_n}\]/set_max_delay 3.3 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]/" \
	    $< > $@.new
	@test $$(grep -c -e "-period $(word 1,$(GRADE_PERIODS)) " -e "-period $(word 2,$(GRADE_PERIODS)) " -e "^set_max_delay 3\.3 " $@.new) -eq 3 \
	    || { echo "$(FUNC_SDC) no longer has the clocks or the reset bound that the grade replaces"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# The grade's or version's design description for sign-off: the ECO's, with the define and the periods
$(D)/design.json: $(ECO_SRC)/design.json $(SDC) scripts/grade_design.py
	@mkdir -p $(@D)
	@python3 scripts/grade_design.py $(ECO)/design.json $@ --define $(GRADE_DEFINES) --periods $(GRADE_PERIODS) --sdc $(SDC)
else ifneq ($(VARIANT),)
# A derivative takes the netlist of the patched sources as the ECO synthesizes them.
$(D)/synth/$(TOP).v: $(ECO)/synth/$(TOP).v
	@rm -rf $(D)/synth
	@mkdir -p $(D)
	@cp -r $(ECO)/synth $(D)/synth
	@echo "synthesis of $(LEVEL): the patched sources' netlist"
	@cat $(D)/synth/summary.txt
else
$(D)/synth.inputs: FORCE
	$(call stamp,$(call hashes,$(RTL) $(SDC) $(SYNTH_SCRIPT)); echo '$(SYNTH_RUN) lanes $(LANES)'; $(SYNTH_VERSION))

$(D)/synth/$(TOP).v: $(D)/synth.inputs
	@rm -rf $(D)/synth
	@mkdir -p $(D)/synth
	@echo "synthesis of $(TOP)$(if $(LANES), with $(LANES) lanes)"
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(D)/synth SYNTH_THREADS=$(THREADS) SYNTH_LANES=$(LANES) \
	    $(SYNTH_RUN) > $(D)/synth.log 2>&1 || { tail -30 $(D)/synth.log; exit 1; }
	@cat $(D)/synth/summary.txt
endif

# slow-corner timing of the netlist, with ideal clocks and no wires
synth-timing: $(D)/synth/timing.txt

$(D)/synth/timing.txt: $(D)/synth/$(TOP).v scripts/netlist_timing.tcl $(SDC)
	@FLOW_NETLIST=$< FLOW_SDC=$(SDC) sta -no_splash -exit scripts/netlist_timing.tcl > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }
	@grep -m1 -A14 "group clk" $@

# layout stages: $(1) stage, $(2) the stage before it
define layout_stage
$(D)/$(1).inputs: $(if $(2),$(D)/$(2).odb,$(D)/synth/$(TOP).v) FORCE
	$$(call stamp,$$(call hashes,flow/$(1).tcl $(FLOW_HELPERS) $(VARIANT_SETTINGS) $(SDC) $(SDC_SHIFT) $(if $(2),$(D)/$(2).odb,$(D)/synth/$(TOP).v)); echo '$$(PNR)'; $$(PNR_VERSION))

$(D)/$(1).odb: $(D)/$(1).inputs
	@mkdir -p $(D)/logs $(D)/reports/$(1)
	@echo "layout stage $(1)"
	@FLOW_NETLIST=$(D)/synth/$(TOP).v FLOW_SDC=$(SDC) FLOW_SDC_SHIFT=$(SDC_SHIFT) \
	    FLOW_IN=$(if $(2),$(D)/$(2).odb) FLOW_OUT=$$@ FLOW_REPORTS=$(D)/reports/$(1) \
	    $$(PNR) flow/$(1).tcl > $(D)/logs/$(1).log 2>&1 || { tail -30 $(D)/logs/$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ && test -s $(D)/$(1).def || { echo "flow/$(1).tcl wrote no $$@ and DEF"; rm -f $$@; exit 1; }
endef
chain = $(if $(2),$(eval $(call layout_stage,$(firstword $(2)),$(1)))$(call chain,$(firstword $(2)),$(wordlist 2,$(words $(2)),$(2))))
$(call chain,,$(STAGES))

floorplan: $(D)/$(lastword $(FLOORPLAN_STAGES)).odb
place: $(D)/$(lastword $(PLACE_STAGES)).odb
cts: $(D)/cts.odb
route: $(D)/route.odb
finish: $(D)/finish.odb

PLACED := $(D)/$(lastword $(PLACE_STAGES))

# netlist of the placed design, scan included
$(PLACED).v: $(PLACED).odb scripts/write_netlist.tcl
	@FLOW_IN=$< FLOW_OUT=$@ $(PNR) scripts/write_netlist.tcl > $(D)/logs/write_netlist.log 2>&1 || { tail -20 $(D)/logs/write_netlist.log; exit 1; }

# placed design against its floorplan and scan targets, its macros and its supplies
check: $(PLACED).odb
	@mkdir -p $(D)/reports/check
	@FLOW_IN=$(PLACED).odb FLOW_REPORTS=$(D)/reports/check $(PNR) scripts/check_placed.tcl > $(D)/logs/check_placed.log 2>&1 \
	    || { tail -30 $(D)/logs/check_placed.log; exit 1; }
	@echo "placed design: macros legal, supplies connected"
	@check=$$(ls scripts/check_floorplan.* 2>/dev/null | head -1); \
	if [ -z "$$check" ]; then echo "scripts/check_floorplan is missing, so the floorplan and scan targets are unchecked"; exit 1; fi; \
	case $$check in \
	    *.tcl) run="$(PNR) $$check" ;; \
	    *.py) run="python3 $$check" ;; \
	    *) run="bash $$check" ;; \
	esac; \
	FLOW_IN=$(PLACED).odb FLOW_DEF=$(PLACED).def FLOW_NETLIST=$(D)/synth/$(TOP).v FLOW_REPORTS=$(D)/reports/check $$run

# scan shift through every chain of the placed netlist
scan-sim: $(PLACED).v
	@SIM="$(SIM_CELLS)" tclsh scripts/scan_shift_sim.tcl $(PLACED).v $(D)/scan_sim

# scan shift through every chain of the routed netlist
scan-sim-final: $(D)/finish.odb
	@SIM="$(SIM_CELLS)" tclsh scripts/scan_shift_sim.tcl $(D)/finish.v $(D)/scan_sim_final

# unit tests: model arithmetic, lookup latency, divider cycle count
unit:
	@sh tests/unit/run.sh

# four-state simulation: no control output unknown after reset
reset-xcheck: $(LEVEL_SOURCES)
	@SIM="$(SIM_CELLS)$(if $(GRADE_DEFINES), $(call SIM_DEFINES,$(GRADE_DEFINES)))" tclsh scripts/reset_xcheck.tcl $(D)/reset_xcheck $(LEVEL_RTL_DIR)

# equivalence of the placed netlist with the RTL
equiv: $(D)/equiv/passed

$(D)/equiv.inputs: $(PLACED).v $(LEVEL_SOURCES) FORCE
	$(call stamp,$(call hashes,$(LEVEL_RTL) $(PLACED).v $(EQUIV_JOB) tools/drop_ports.py tools/tools.mk); $(EQUIV_VERSION); echo '$(GRADE_DEFINES)')

$(D)/equiv/passed: $(D)/equiv.inputs
	@rm -rf $(D)/equiv
	@mkdir -p $(D)/equiv/in
	@$(call EQUIV_REFERENCE,$(D)/equiv/in,$(LEVEL_RTL),$(GRADE_DEFINES)) > $(D)/equiv/reference.log 2>&1 || { tail -20 $(D)/equiv/reference.log; exit 1; }
	@$(call EQUIV_NETLIST,$(PLACED).v,$(D)/equiv/in/net.v)
	@cp -r $(D)/synth/stages $(D)/equiv/in/stages
	@$(call EQUIV_JOB_FILE,$(D)/equiv)
	@$(call EQUIV_RUN,$(D)/equiv)
	@touch $@

# sign-off
signoff-function:
	signoff run $(CONFIG) --only $(SIGNOFF_FUNCTION)

signoff-early: $(PLACED).odb $(LEVEL_SOURCES)
	signoff run $(CONFIG) --early $(PLACED).def

signoff-ci: signoff-function signoff-early

# The project's own checks of what sign-off does not measure, each run even when one before it fails
LAYOUT_CHECKS := reset-xcheck check scan-sim-final macro-clock check-rules check-rules-case \
    check-lef check-lef-case check-model check-model-case check-scan-description check-scan-description-case handoff-sdc-case \
    check-case scan-sim-case
# A derivative's RTL checks are the ECO's (make eco-checks), on the same patched sources; the fast grade adds the
# unit tests of the stages that its define selects, and the low-power version those of its changes.
OWN_CHECKS := $(if $(VARIANT),$(LAYOUT_CHECKS) $(if $(FAST),macro-clock-case fast-unit-cases) $(if $(filter lp,$(VARIANT)),lp-unit-cases),unit $(LAYOUT_CHECKS) reset-xcheck-case unit-cases)

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# release 1.1, ECO 1, the compact derivative, the fast grade and the low-power version, each signed off and its own
# checks run
signoff:
	@status=0; \
	$(MAKE) --no-print-directory VARIANT= signoff-level || status=1; \
	$(MAKE) --no-print-directory VARIANT= eco || status=1; \
	signoff run $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory VARIANT=compact signoff-level || status=1; \
	$(MAKE) --no-print-directory VARIANT=fast signoff-level || status=1; \
	$(MAKE) --no-print-directory VARIANT=lp signoff-level || status=1; \
	exit $$status

signoff-level: $(D)/finish.odb $(D)/final.gds handoff $(LEVEL_SOURCES)
	@status=0; signoff run $(CONFIG) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Every CI step runs, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the compact derivative in CI: its flow through global placement, the floorplan and scan check, the early sign-off
.PHONY: compact-place compact-check compact-signoff-early signoff-level
compact-place:
	@$(MAKE) --no-print-directory VARIANT=compact place
compact-check:
	@$(MAKE) --no-print-directory VARIANT=compact check
compact-signoff-early:
	@$(MAKE) --no-print-directory VARIANT=compact signoff-early

# the fast grade in CI: its bench at its period, the unit tests of its stages, its flow through global placement,
# the floorplan and scan check and the early sign-off
FAST_CONFIG := signoff/$(TOP)_fast.toml

.PHONY: fast-bench fast-unit fast-unit-cases fast-place fast-check fast-signoff-early
fast-bench:
	@$(MAKE) --no-print-directory VARIANT=fast $(BUILD)/$(TOP)_fast/design.json
	signoff run $(FAST_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_fast.bench
fast-unit: $(ECO_SRC)/design.json
	@sh tests/unit/fast/run.sh $(ECO_SRC)/rtl $(BUILD)/$(TOP)_fast/unit

# the same with the failing cases, each of which must fail its test
fast-unit-cases: $(ECO_SRC)/design.json
	@sh tests/unit/fast/run.sh $(ECO_SRC)/rtl $(BUILD)/$(TOP)_fast/unit cases
fast-place:
	@$(MAKE) --no-print-directory VARIANT=fast place
fast-check:
	@$(MAKE) --no-print-directory VARIANT=fast check
fast-signoff-early:
	@$(MAKE) --no-print-directory VARIANT=fast signoff-early

# the low-power version in CI: its bench, its flow through global placement, the floorplan and scan check and the
# early sign-off; its unit tests, which run the bench twice over, are own checks
LP_CONFIG := signoff/$(TOP)_lp.toml

.PHONY: lp-bench lp-unit lp-unit-cases lp-place lp-check lp-signoff-early
lp-bench:
	@$(MAKE) --no-print-directory VARIANT=lp $(BUILD)/$(TOP)_lp/design.json
	signoff run $(LP_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(TOP)_lp.bench
lp-unit: $(ECO_SRC)/design.json
	@sh tests/unit/lp/run.sh $(ECO_SRC)/rtl $(BUILD)/$(TOP)_lp/unit

# the same with the failing cases, each of which must fail its test
lp-unit-cases: $(ECO_SRC)/design.json
	@sh tests/unit/lp/run.sh $(ECO_SRC)/rtl $(BUILD)/$(TOP)_lp/unit cases
lp-place:
	@$(MAKE) --no-print-directory VARIANT=lp place
lp-check:
	@$(MAKE) --no-print-directory VARIANT=lp check
lp-signoff-early:
	@$(MAKE) --no-print-directory VARIANT=lp signoff-early

clean:
	rm -rf $(D) build/signoff/$(LEVEL) build/signoff/$(LEVEL).early

FORCE:

# GDS of the finished design: its DEF streamed with the kit's layer map, cell and SRAM layouts merged in
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
GDS_LAYOUTS := $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

gds: $(D)/final.gds

$(D)/final.gds: $(D)/finish.odb scripts/merge_gds.py
	@echo "GDS of $(TOP)"
	@klayout -b -r scripts/merge_gds.py -rd design=$(D)/finish.def -rd output=$@ -rd layer_map=$(KIT_LAYER_MAP) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(D)/logs/gds.log 2>&1 \
	    || { tail -20 $(D)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^merge_gds:' $(D)/logs/gds.log

# feed points of the grid for the drop analysis, where the chip's TopMetal2 straps cross
FEED_PITCH := 150
FEED_OFFSET := 75

feed-points: $(D)/finish.odb scripts/feed_points.tcl
	@FLOW_IN=$(D)/finish.def FLOW_OUT=signoff/feed_points$(if $(VARIANT),_$(VARIANT)).toml FEED_PITCH=$(FEED_PITCH) FEED_OFFSET=$(FEED_OFFSET) \
	    openroad -no_init -exit scripts/feed_points.tcl > $(D)/logs/feed_points.log 2>&1 || { tail -20 $(D)/logs/feed_points.log; exit 1; }
	@grep '^feed_points:' $(D)/logs/feed_points.log

# picture of the finished layout, cells and macros only
picture: $(D)/finish.png

$(D)/finish.png: $(D)/finish.odb flow/picture.tcl
	@FLOW_IN=$(D)/finish.def FLOW_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(D)/logs/picture.log 2>&1 || { tail -20 $(D)/logs/picture.log; exit 1; }

PICTURE_WIDTH ?= 800

# Global route alone on the clock tree's database, to judge a floorplan before detailed routing
.PHONY: global-route

global-route: $(D)/cts.odb
	@mkdir -p $(D)/reports/global_route $(D)/logs
	@FLOW_GLOBAL_ONLY=1 FLOW_NETLIST=$(D)/synth/$(TOP).v FLOW_SDC=$(SDC) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_IN=$(D)/cts.odb \
	    FLOW_REPORTS=$(D)/reports/global_route $(PNR) flow/route.tcl > $(D)/logs/global_route.log 2>&1 \
	    || { tail -30 $(D)/logs/global_route.log; exit 1; }
	@grep -E 'GRT-9038|GRT-9011|GRT-0018|route: global route' $(D)/logs/global_route.log | tail -4

# congestion map of the global route: wiring demand per gcell and the overflowed gcells
congestion-picture: $(D)/congestion.png

CONGESTION_PICTURE_WIDTH ?= 600
CONGESTION_REPORTS ?= $(D)/reports/route

$(D)/congestion.png: $(D)/cts.odb flow/congestion_picture.py $(CONGESTION_REPORTS)/guides.txt
	@klayout -b -r flow/congestion_picture.py -rd design=$(D)/cts.def -rd lefs="$(GDS_LEFS)" \
	    -rd guides=$(CONGESTION_REPORTS)/guides.txt -rd congestion=$(CONGESTION_REPORTS)/congestion.rpt \
	    -rd output=$@ -rd width=$(CONGESTION_PICTURE_WIDTH) \
	    -rd label="$(TOP) global route, commit $$(git describe --always --dirty)" > $(D)/logs/congestion_picture.log 2>&1 \
	    || { tail -20 $(D)/logs/congestion_picture.log; rm -f $@; exit 1; }
	@grep '^congestion_picture:' $(D)/logs/congestion_picture.log

# manufacturability rules on the routed design, and the case that it must fail
check-rules: $(D)/finish.odb
	@FLOW_IN=$< $(PNR) scripts/check_rules.tcl > $(D)/logs/check_rules.log 2>&1; status=$$?; \
	grep '^check_rules:' $(D)/logs/check_rules.log || tail -20 $(D)/logs/check_rules.log; exit $$status

check-rules-case: $(D)/finish.odb
	@for case in reserved_track supply_landing trunk_spacing; do \
	    PNR="$(PNR)" sh tests/cases/check_rules_$$case.sh $< > $(D)/logs/check_rules_$$case.log 2>&1 \
	        || { tail -20 $(D)/logs/check_rules_$$case.log; exit 1; }; \
	    tail -1 $(D)/logs/check_rules_$$case.log; \
	done

# Trial power before routing, for judging RTL changes and layouts: sign-off's activity step on the clock-tree
# database (its power check then stops at the extraction, because nothing is routed), placement parasitics from
# the router and the static timer's power at the typical corner. Never a sign-off figure.
TRIAL := $(D)/trial
TRIAL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
    $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: trial-power
trial-power: $(D)/cts.odb $(LEVEL_SOURCES)
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL)
	@sed -e 's|^def = "$(D)/finish.def"|def = "$(D)/cts.def"|' $(CONFIG) > $(TRIAL)/trial.toml
	@grep -q '^def = "$(D)/cts.def"' $(TRIAL)/trial.toml || { echo "trial-power: $(CONFIG) names no $(D)/finish.def"; exit 1; }
	@signoff run $(TRIAL)/trial.toml --only power --out $(TRIAL)/signoff > $(TRIAL)/signoff.log 2>&1 || true
	@test -s $(TRIAL)/signoff/activity/activity.tcl || { tail -5 $(TRIAL)/signoff.log; echo "trial-power: no activity"; exit 1; }
	@FLOW_IN=$(D)/cts.odb TRIAL_OUT=$(TRIAL)/cts $(PNR) scripts/trial_parasitics.tcl > $(TRIAL)/parasitics.log 2>&1 \
	    || { tail -20 $(TRIAL)/parasitics.log; exit 1; }
	@TRIAL_LIBS="$(TRIAL_LIBS)" TRIAL_OUT=$(TRIAL)/cts TRIAL_ACTIVITY=$(TRIAL)/signoff/activity/activity.tcl TRIAL_LOAD_PF=0.02 \
	    sta -no_splash -exit scripts/trial_power.tcl > $(TRIAL)/power.log 2>&1 || { tail -20 $(TRIAL)/power.log; exit 1; }
	@cat $(TRIAL)/cts.power

# SRAM clock arrival against the register mean at the slow corner
# The fast grade's plan sets the lead's range, which the check then holds every SRAM clock pin to.
MACRO_CLOCK_LEAD := $(if $(FAST),0.9 1.2)

macro-clock: $(D)/finish.odb
	@FLOW_IN=$< FLOW_SDC=$(SDC) MACRO_CLOCK_LEAD="$(MACRO_CLOCK_LEAD)" $(PNR) scripts/macro_clock_arrival.tcl > $(D)/logs/macro_clock.log 2>&1 \
	    || { sed -n '/^macro clock pin/,$$p' $(D)/logs/macro_clock.log | tail -20; exit 1; }
	@sed -n '/^macro clock pin/,$$p' $(D)/logs/macro_clock.log

# one clock's tree in the routed database: cells by level, routed wire and the spread of its sinks
TREE_CLOCK ?= cfg_clk
clock-tree-report: $(D)/finish.odb
	@mkdir -p $(D)/logs
	@FLOW_IN=$< TREE_CLOCK=$(TREE_CLOCK) $(PNR) scripts/clock_tree_report.tcl > $(D)/logs/clock_tree_$(TREE_CLOCK).log 2>&1 \
	    || { tail -20 $(D)/logs/clock_tree_$(TREE_CLOCK).log; exit 1; }
	@grep '^clock_tree_report:' $(D)/logs/clock_tree_$(TREE_CLOCK).log

# the same layout against a lead 0.5 ns above the plan's, which the check must refuse
macro-clock-case: $(D)/finish.odb
	@test -n "$(MACRO_CLOCK_LEAD)" || { echo "macro-clock-case: the level has no planned lead range"; exit 1; }
	@set -- $(MACRO_CLOCK_LEAD); raised="$$(awk "BEGIN { print $$1 + 0.5, $$2 + 0.5 }")"; \
	if FLOW_IN=$< FLOW_SDC=$(SDC) MACRO_CLOCK_LEAD="$$raised" $(PNR) scripts/macro_clock_arrival.tcl > $(D)/logs/macro_clock_case.log 2>&1; then \
	    echo "macro-clock-case: a lead of $$raised ns was not refused"; exit 1; \
	fi; \
	grep -q '^macro_clock_arrival: FAIL' $(D)/logs/macro_clock_case.log || { tail -20 $(D)/logs/macro_clock_case.log; exit 1; }; \
	echo "macro-clock-case: a lead of $$raised ns refused, as it must be"

# LEF abstract for chip integration, its check against the routed database, and the case that the check must fail
LEF_DB ?= $(D)/finish.odb
LEF := $(D)/lef/$(TOP).lef

.PHONY: lef check-lef check-lef-case

lef: $(LEF)

$(LEF): $(LEF_DB) scripts/write_lef.tcl flow/settings.tcl
	@mkdir -p $(@D) $(D)/logs
	@FLOW_IN=$(LEF_DB) FLOW_LEF=$@ $(PNR) scripts/write_lef.tcl > $(D)/logs/write_lef.log 2>&1 \
	    || { tail -20 $(D)/logs/write_lef.log; rm -f $@; exit 1; }
	@grep '^write_lef: [^ ]' $(D)/logs/write_lef.log

check-lef: $(LEF)
	@FLOW_IN=$(LEF_DB) FLOW_LEF=$(LEF) $(PNR) scripts/check_lef.tcl > $(D)/logs/check_lef.log 2>&1; status=$$?; \
	grep '^check_lef:' $(D)/logs/check_lef.log || tail -20 $(D)/logs/check_lef.log; exit $$status

check-lef-case: $(LEF)
	@PNR="$(PNR)" sh tests/cases/check_lef_broken.sh $(LEF_DB) $(LEF) > $(D)/logs/check_lef_case.log 2>&1 \
	    || { tail -20 $(D)/logs/check_lef_case.log; exit 1; }
	@tail -1 $(D)/logs/check_lef_case.log

# scan description, netlist and boundary constraints for the chip's integration
INTEGRATION := $(D)/integration
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: integration scan-description handoff-netlist handoff-sdc check-scan-description check-scan-description-case handoff-sdc-case

integration: scan-description handoff-netlist handoff-sdc check-scan-description

scan-description: $(INTEGRATION)/$(TOP)_scan.txt

$(INTEGRATION)/$(TOP)_scan.txt: $(D)/finish.odb scripts/scan_description.tcl flow/settings.tcl $(SDC_SHIFT)
	@mkdir -p $(@D) $(D)/logs
	@FLOW_IN=$< FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_OUT=$@ $(PNR) scripts/scan_description.tcl > $(D)/logs/scan_description.log 2>&1 \
	    || { tail -20 $(D)/logs/scan_description.log; rm -f $@; exit 1; }
	@grep '^scan_description:' $(D)/logs/scan_description.log

handoff-netlist: $(INTEGRATION)/$(TOP).v

$(INTEGRATION)/$(TOP).v: $(D)/finish.odb scripts/handoff_netlist.tcl
	@mkdir -p $(@D) $(D)/logs
	@FLOW_IN=$< FLOW_OUT=$@ $(PNR) scripts/handoff_netlist.tcl > $(D)/logs/handoff_netlist.log 2>&1 \
	    || { tail -20 $(D)/logs/handoff_netlist.log; rm -f $@; exit 1; }
	@grep '^handoff_netlist:' $(D)/logs/handoff_netlist.log

# Each boundary form is read back beside the block's own constraints and must resolve to the same ones.
# The shift views' constraints, with scan_en free, get a boundary form of their own.
handoff-sdc: $(INTEGRATION)/$(TOP)_func.sdc $(INTEGRATION)/$(TOP)_shift.sdc $(INTEGRATION)/$(TOP)_shift_view.sdc

handoff_sdc_source = $(if $(filter shift_view,$(1)),$(SHIFT_VIEW_SDC),$(if $(filter func,$(1)),$(SDC),$(SDC_SHIFT)))

$(INTEGRATION)/$(TOP)_func.sdc: $(SDC)
$(INTEGRATION)/$(TOP)_shift.sdc: $(SDC_SHIFT)
$(INTEGRATION)/$(TOP)_shift_view.sdc: $(SHIFT_VIEW_SDC)
$(INTEGRATION)/$(TOP)_%.sdc: $(D)/finish.odb scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl
	@mkdir -p $(@D) $(D)/logs
	@tclsh scripts/handoff_sdc.tcl $(call handoff_sdc_source,$*) $@ || { rm -f $@; exit 1; }
	@FLOW_IN=$< FLOW_SDC=$(call handoff_sdc_source,$*) HANDOFF_SDC=$@ $(PNR) scripts/check_handoff_sdc.tcl > $(D)/logs/check_handoff_sdc_$*.log 2>&1; \
	    status=$$?; grep '^check_handoff_sdc:' $(D)/logs/check_handoff_sdc_$*.log || tail -20 $(D)/logs/check_handoff_sdc_$*.log; \
	    if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# scan description against the hand-off netlist, and the case that it must fail
check-scan-description: $(INTEGRATION)/$(TOP).v $(INTEGRATION)/$(TOP)_scan.txt
	@tclsh scripts/check_scan_description.tcl $^ $(CELL_LIBERTY)

check-scan-description-case: $(INTEGRATION)/$(TOP).v $(INTEGRATION)/$(TOP)_scan.txt
	@sh tests/cases/scan_description_swapped_outputs.sh $^ $(CELL_LIBERTY) $(INTEGRATION)/swapped_outputs \
	    > $(D)/logs/scan_description_case.log 2>&1 || { tail -20 $(D)/logs/scan_description_case.log; exit 1; }
	@tail -1 $(D)/logs/scan_description_case.log

handoff-sdc-case: $(INTEGRATION)/$(TOP)_func.sdc
	@PNR="$(PNR)" sh tests/cases/handoff_sdc_changed_budget.sh $(D)/finish.odb $(SDC) $< $(INTEGRATION)/changed_budget \
	    > $(D)/logs/handoff_sdc_case.log 2>&1 || { tail -20 $(D)/logs/handoff_sdc_case.log; exit 1; }
	@tail -1 $(D)/logs/handoff_sdc_case.log

# Timing views from the routed database, each corner in sessions of its own, since with several corners loaded
# the fast view takes the slow clock-to-output. The functional views cover three corners, the shift views the two
# of sign-off. Ports that a bound ignoring clock latency measures take their arcs from a second session with ideal
# clocks. The shift views reuse their corner's SPEF and come from the shift constraints with scan_en free.
ROUTED_DB ?= $(D)/finish.odb
VIEWS := $(D)/views
VIEW_CORNERS := slow typ fast
SHIFT_CORNERS := slow fast
SHIFT_VIEW_SDC := $(VIEWS)/$(TOP)_shift_view.sdc
MODEL_CHECK := $(D)/model_check
VIEW_SCRIPTS := scripts/handoff.tcl scripts/view_corners.tcl scripts/port_timing.tcl scripts/merge_view.tcl flow/settings.tcl

# mode:view:corner of each view
MODEL_VIEWS := $(foreach corner,$(VIEW_CORNERS),func:$(corner):$(corner)) $(foreach corner,$(SHIFT_CORNERS),shift:shift_$(corner):$(corner))
LIBERTY := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib) $(SHIFT_CORNERS:%=$(VIEWS)/$(TOP)_shift_%.lib)

.PHONY: liberty check-model check-model-case worst-paths

liberty: $(LIBERTY)

$(SHIFT_VIEW_SDC): $(SDC_SHIFT) scripts/view_sdc.tcl
	@mkdir -p $(@D)
	@tclsh scripts/view_sdc.tcl $(SDC_SHIFT) $@ || { rm -f $@; exit 1; }

# A view: $(1) its name, $(2) corner, $(3) constraints. A functional view writes its corner's SPEF afresh.
define view_rule
$(VIEWS)/$(TOP)_$(1).lib: $(ROUTED_DB) $(VIEW_SCRIPTS) $(3) $(if $(filter shift_%,$(1)),$(VIEWS)/$(TOP)_$(2).spef)
	@mkdir -p $(VIEWS) $(D)/logs
	$(if $(filter shift_%,$(1)),,@rm -f $(VIEWS)/$(TOP)_$(2).spef)
	@for clocks in propagated ideal; do \
	    FLOW_IN=$(ROUTED_DB) FLOW_SDC=$(3) HANDOFF_DIR=$(VIEWS) HANDOFF_CORNER=$(2) HANDOFF_VIEW=$(1) HANDOFF_CLOCKS=$$$$clocks \
	        HANDOFF_SPEF=$(VIEWS)/$(TOP)_$(2).spef $(PNR) scripts/handoff.tcl > $(D)/logs/view_$(1)_$$$$clocks.log 2>&1 \
	        || { tail -20 $(D)/logs/view_$(1)_$$$$clocks.log; rm -f $$@; exit 1; }; \
	    grep '^handoff:' $(D)/logs/view_$(1)_$$$$clocks.log; \
	done
	@tclsh scripts/merge_view.tcl $(VIEWS)/$(TOP)_$(1)_propagated.lib $(VIEWS)/$(TOP)_$(1).bounded $$@ || { rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner),$(corner),$(SDC))))
$(foreach corner,$(SHIFT_CORNERS),$(eval $(call view_rule,shift_$(corner),$(corner),$(SHIFT_VIEW_SDC))))

$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_%.lib
	@test -s $@ || { echo "$@ was not written with its view"; exit 1; }

# each view in a small top against the block's own port timing at its corner and in its mode, every view run
check-model: liberty $(SHIFT_VIEW_SDC)
	@mkdir -p $(MODEL_CHECK)
	@status=0; \
	for run in $(MODEL_VIEWS); do \
	    set -- $$(echo $$run | tr : ' '); \
	    sdc=$(SDC); if [ $$1 = shift ]; then sdc=$(SHIFT_VIEW_SDC); fi; \
	    FLOW_IN=$(ROUTED_DB) FLOW_SDC=$$sdc VIEW_CORNER=$$3 VIEW_SPEF=$(VIEWS)/$(TOP)_$$3.spef \
	        FIGURES=$(MODEL_CHECK)/block_$$2.txt $(PNR) scripts/block_port_timing.tcl > $(D)/logs/block_ports_$$2.log 2>&1 \
	        || { tail -20 $(D)/logs/block_ports_$$2.log; echo "check_model: FAIL $$2: no block figures"; status=1; continue; }; \
	    MODEL_LIB=$(VIEWS)/$(TOP)_$$2.lib MODEL_VIEW=$$2 MODEL_CORNER=$$3 MODEL_MODE=$$1 FLOW_SDC=$$sdc \
	        BLOCK_FIGURES=$(MODEL_CHECK)/block_$$2.txt WORK=$(MODEL_CHECK) \
	        sta -no_splash -exit scripts/check_model.tcl > $(D)/logs/check_model_$$2.log 2>&1 || status=1; \
	    grep '^check_model:' $(D)/logs/check_model_$$2.log || { tail -20 $(D)/logs/check_model_$$2.log; status=1; }; \
	done; \
	exit $$status

# Views that the model check must refuse: the fast functional view read as the slow one, the slow view with the
# setup arc of rst_n 0.1 ns late, and the fast shift view read as the slow one
check-model-case: liberty $(SHIFT_VIEW_SDC)
	@for case in swapped_corner shifted_reset_arc swapped_shift_corner; do \
	    PNR="$(PNR)" MODEL_SDC=$(SDC) sh tests/cases/check_model_$$case.sh $(ROUTED_DB) $(VIEWS) $(SHIFT_VIEW_SDC) > $(D)/logs/check_model_$$case.log 2>&1 \
	        || { tail -20 $(D)/logs/check_model_$$case.log; exit 1; }; \
	    tail -1 $(D)/logs/check_model_$$case.log; \
	done

# ten worst setup endpoints in func at the slow corner, ten worst hold endpoints in both modes at the fast one
# PATHS_SPEF_DIR may name a sign-off run's parasitics folder, whose SPEF of each corner is then timed in place
# of the router's extraction.
PATHS_SPEF_DIR ?=
worst-paths: $(ROUTED_DB) scripts/worst_paths.tcl scripts/view_corners.tcl
	@mkdir -p $(D)/logs
	@rm -f $(D)/worst_paths.txt
	@for run in func:$(SDC):slow:setup func:$(SDC):fast:hold shift:$(SDC_SHIFT):fast:hold; do \
	    set -- $$(echo $$run | tr : ' '); \
	    spef=$$(if [ -n "$(PATHS_SPEF_DIR)" ]; then ls $(PATHS_SPEF_DIR)/$$3_*.spef; fi); \
	    FLOW_IN=$(ROUTED_DB) FLOW_SDC=$$2 PATHS_MODE=$$1 PATHS_CORNER=$$3 PATHS_CHECK=$$4 PATHS_OUT=$(D)/worst_paths.txt PATHS_SPEF=$$spef \
	        $(PNR) scripts/worst_paths.tcl > $(D)/logs/worst_paths_$$1_$$3.log 2>&1 \
	        || { tail -20 $(D)/logs/worst_paths_$$1_$$3.log; exit 1; }; \
	done
	@cat $(D)/worst_paths.txt

# Views for chip integration. The text views are also kept under handoff/, where sign-off compares them with
# the ones rebuilt here; the GDS, netlist and SPEF are built only. HANDOFF_RUN names the layout run in MANIFEST.
HANDOFF := $(D)/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_TEXT := $(TOP).lef $(VIEW_CORNERS:%=$(TOP)_%.lib) $(SHIFT_CORNERS:%=$(TOP)_shift_%.lib) \
    $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_shift_view.sdc $(TOP)_scan.txt
HANDOFF_BUILT := $(TOP).gds $(TOP).v $(VIEW_CORNERS:%=$(TOP)_%.spef)
HANDOFF_SOURCES := $(LEF) $(LIBERTY) $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef) \
    $(INTEGRATION)/$(TOP)_func.sdc $(INTEGRATION)/$(TOP)_shift.sdc $(INTEGRATION)/$(TOP)_shift_view.sdc \
    $(INTEGRATION)/$(TOP)_scan.txt $(INTEGRATION)/$(TOP).v $(D)/final.gds

handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_SOURCES) scripts/manifest.sh
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@cp $(filter-out scripts/%,$^) $(HANDOFF)/
	@mv $(HANDOFF)/final.gds $(HANDOFF)/$(TOP).gds
	@sh scripts/manifest.sh $(HANDOFF) "$(HANDOFF_RUN)" $(HANDOFF_TEXT) $(HANDOFF_BUILT) > $@.new && mv $@.new $@
	@cat $@

# the text views and MANIFEST of the last hand-off build, copied into handoff/ for a commit
HANDOFF_KEPT := handoff$(if $(VARIANT),/$(VARIANT))

handoff-update: $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_KEPT)
	@cp $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT) MANIFEST) $(HANDOFF_KEPT)/
	@echo "$(HANDOFF_KEPT)/ holds the views of run $(HANDOFF_RUN)"

# Bad inputs that sign-off plants in a copy of the project at release, one for each own check with a failing case.
# Each changes a built file in place; the check that must then fail names the same file with -o.
.PHONY: plant-supply-landing plant-trunk-spacing plant-broken-lef plant-swapped-view plant-shifted-reset-arc \
    plant-swapped-shift-view plant-swapped-scan-outputs plant-cut-scan-link plant-changed-budget check-handoff-sdc

plant-supply-landing:
	@FLOW_IN=$(D)/finish.odb FLOW_OUT=$(D)/finish.odb $(PNR) tests/cases/reserved_track_supply.tcl > $(D)/logs/plant.log 2>&1 \
	    || { tail -20 $(D)/logs/plant.log; exit 1; }

plant-trunk-spacing:
	@FLOW_IN=$(D)/finish.odb FLOW_OUT=$(D)/finish.odb $(PNR) tests/cases/trunk_single_spacing.tcl > $(D)/logs/plant.log 2>&1 \
	    || { tail -20 $(D)/logs/plant.log; exit 1; }

plant-broken-lef:
	@FLOW_IN=$(LEF_DB) FLOW_LEF=$(LEF) FLOW_OUT=$(LEF).broken $(PNR) tests/cases/check_lef_broken.tcl > $(D)/logs/plant.log 2>&1 \
	    || { tail -20 $(D)/logs/plant.log; exit 1; }
	@mv $(LEF).broken $(LEF)

plant-swapped-view:
	@cp $(VIEWS)/$(TOP)_fast.lib $(VIEWS)/$(TOP)_slow.lib

plant-shifted-reset-arc:
	@tclsh tests/cases/shift_view_arc.tcl $(VIEWS)/$(TOP)_slow.lib rst_n setup_rising 0.1 $(VIEWS)/$(TOP)_slow.lib.shifted
	@mv $(VIEWS)/$(TOP)_slow.lib.shifted $(VIEWS)/$(TOP)_slow.lib

plant-swapped-shift-view:
	@cp $(VIEWS)/$(TOP)_shift_fast.lib $(VIEWS)/$(TOP)_shift_slow.lib

plant-swapped-scan-outputs:
	@sed -i -e 's/(scan_out\[0\])/(scan_out_swap)/' -e 's/(scan_out\[1\])/(scan_out[0])/' -e 's/(scan_out_swap)/(scan_out[1])/' \
	    $(INTEGRATION)/$(TOP).v

plant-cut-scan-link:
	@awk '/\.SCD\(/ && ++count == 100 { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' $(D)/finish.v > $(D)/finish.v.cut
	@mv $(D)/finish.v.cut $(D)/finish.v

plant-changed-budget:
	@sed -i 's/-max 3\.3 /-max 3.4 /' $(INTEGRATION)/$(TOP)_func.sdc

# the boundary SDCs as they stand, against the block's own constraints
check-handoff-sdc:
	@status=0; \
	for mode in func shift shift_view; do \
	    case $$mode in func) sdc=$(SDC) ;; shift) sdc=$(SDC_SHIFT) ;; *) sdc=$(SHIFT_VIEW_SDC) ;; esac; \
	    FLOW_IN=$(D)/finish.odb FLOW_SDC=$$sdc HANDOFF_SDC=$(INTEGRATION)/$(TOP)_$$mode.sdc \
	        $(PNR) scripts/check_handoff_sdc.tcl > $(D)/logs/check_handoff_sdc_$$mode.log 2>&1 || status=1; \
	    grep '^check_handoff_sdc:' $(D)/logs/check_handoff_sdc_$$mode.log || { tail -20 $(D)/logs/check_handoff_sdc_$$mode.log; status=1; }; \
	done; \
	exit $$status


# failing cases of the placed-design, four-state, scan and unit checks
.PHONY: check-case reset-xcheck-case scan-sim-case unit-cases

check-case: $(PLACED).odb
	@sh tests/cases/check_floorplan_moved_macro.sh $(PLACED).def > $(D)/logs/check_case.log 2>&1 \
	    || { tail -20 $(D)/logs/check_case.log; exit 1; }
	@tail -1 $(D)/logs/check_case.log

reset-xcheck-case:
	@mkdir -p $(D)/logs
	@SIM="$(SIM_CELLS)" sh tests/cases/reset_xcheck_lost_reset.sh $(D)/reset_xcheck_case > $(D)/logs/reset_xcheck_case.log 2>&1 \
	    || { tail -20 $(D)/logs/reset_xcheck_case.log; exit 1; }
	@tail -1 $(D)/logs/reset_xcheck_case.log

scan-sim-case: $(D)/finish.odb
	@SIM="$(SIM_CELLS)" sh tests/cases/scan_shift_cut_link.sh $(D)/finish.v $(D)/scan_sim_case > $(D)/logs/scan_sim_case.log 2>&1 \
	    || { tail -20 $(D)/logs/scan_sim_case.log; exit 1; }
	@tail -1 $(D)/logs/scan_sim_case.log

unit-cases:
	@sh tests/unit/run.sh cases

# Functional ECO
# The frozen sources are copied, the patches in eco/ applied to the copy, and the copy synthesized as the frozen
# design was. The functional patch between the two netlists is then applied by flow/eco.tcl to the released
# routed database, which stays as make builds it.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests doc constraints design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SDC := $(ECO_SRC)/$(FUNC_SDC)
ECO_SDC_SHIFT := $(ECO_SRC)/$(SDC_SHIFT)

.PHONY: eco eco-source eco-synth eco-patch eco-layout eco-gds eco-checks eco-equiv eco-scan-sim eco-reset-xcheck \
    eco-check-rules eco-lef eco-check-lef eco-signoff eco-unit eco-handoff eco-view-checks eco-handoff-update

eco-source: $(ECO_SRC)/design.json

$(ECO)/source.inputs: FORCE
	$(call stamp,$(call hashes,$(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_PATCHES)))

$(ECO_SRC)/design.json: $(ECO)/source.inputs
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch \
	        || { echo "eco: $$patch does not apply to the frozen sources"; rm -f $@; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: rejected hunks"; rm -f $@; exit 1; fi
	@python3 scripts/eco_design.py $(ECO_SRC) $(ECO)/design.json

eco-synth: $(ECO)/synth/$(TOP).v

$(ECO)/synth.inputs: $(ECO_SRC)/design.json FORCE
	$(call stamp,(cd $(ECO_SRC) && $(call hashes,$(RTL) $(FUNC_SDC))); $(call hashes,$(SYNTH_SCRIPT)); echo '$(SYNTH_RUN) lanes $(LANES)'; $(SYNTH_VERSION))

$(ECO)/synth/$(TOP).v: $(ECO)/synth.inputs
	@rm -rf $(ECO)/synth
	@mkdir -p $(ECO)/synth
	@echo "synthesis of the patched $(TOP)"
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(ECO_SDC) SYNTH_OUT=$(ECO)/synth SYNTH_THREADS=$(THREADS) SYNTH_LANES=$(LANES) \
	    $(SYNTH_RUN) > $(ECO)/synth.log 2>&1 || { tail -30 $(ECO)/synth.log; exit 1; }
	@cat $(ECO)/synth/summary.txt

# The patch: new and changed registers with the gates behind them, matched to the routed netlist
ECO_PREFIX := eco1_
ECO_LIBERTY := $(SLOW_LIBS)

eco-patch: $(ECO)/patch.txt

$(ECO)/patch.txt: $(ECO)/synth/$(TOP).v $(FROZEN_D)/synth/$(TOP).v $(FROZEN_D)/finish.odb scripts/eco_patch.py
	@mkdir -p $(ECO)/logs
	@python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --frozen $(FROZEN_D)/synth/$(TOP).v --patched $(ECO)/synth/$(TOP).v \
	    --routed $(FROZEN_D)/finish.v --prefix $(ECO_PREFIX) --patch $@.new --report $(ECO)/patch_report.txt --work $(ECO)/sweep \
	    > $(ECO)/logs/patch.log 2>&1 || { tail -20 $(ECO)/logs/patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep -v '^eco_patch: changed pins' $(ECO)/logs/patch.log

# the patch applied to the released routed database by flow/eco.tcl
eco-layout: $(ECO)/eco.odb

$(ECO)/eco.inputs: $(ECO)/patch.txt $(FROZEN_D)/finish.odb FORCE
	$(call stamp,$(call hashes,flow/eco.tcl $(FLOW_HELPERS) $(ECO_SDC) $(ECO_SDC_SHIFT) $(FROZEN_D)/finish.odb $(ECO)/patch.txt); echo '$(PNR) $(ECO_PREFIX)'; $(PNR_VERSION))

$(ECO)/eco.odb: $(ECO)/eco.inputs
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@echo "ECO on $(FROZEN_D)/finish.odb"
	@FLOW_SDC=$(ECO_SDC) FLOW_SDC_SHIFT=$(ECO_SDC_SHIFT) FLOW_IN=$(FROZEN_D)/finish.odb FLOW_OUT=$@ FLOW_REPORTS=$(ECO)/reports \
	    ECO_PATCH=$(ECO)/patch.txt ECO_PREFIX=$(ECO_PREFIX) \
	    $(PNR) flow/eco.tcl > $(ECO)/logs/eco.log 2>&1 || { tail -30 $(ECO)/logs/eco.log; rm -f $@; exit 1; }
	@test -s $@ && test -s $(ECO)/eco.def || { echo "flow/eco.tcl wrote no $@ and DEF"; rm -f $@; exit 1; }
	@cat $(ECO)/reports/eco.txt

eco-gds: $(ECO)/eco.gds

$(ECO)/eco.gds: $(ECO)/eco.odb scripts/merge_gds.py
	@echo "GDS of the ECO"
	@klayout -b -r scripts/merge_gds.py -rd design=$(ECO)/eco.def -rd output=$@ -rd layer_map=$(KIT_LAYER_MAP) \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(ECO)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO)/logs/gds.log; rm -f $@; exit 1; }
	@grep '^merge_gds:' $(ECO)/logs/gds.log

# The project's own checks on the ECO, with the frozen targets' scripts and their failing cases
ECO_CHECKS := eco-unit eco-equiv eco-scan-sim eco-reset-xcheck eco-check-rules eco-check-lef eco-view-checks

eco-checks:
	@passed=0; failed=0; \
	for step in $(ECO_CHECKS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ECO checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

eco: eco-gds
	@$(MAKE) --no-print-directory eco-checks

# equivalence of the ECO's routed netlist with the patched RTL
eco-equiv: $(ECO)/equiv/passed

$(ECO)/equiv.inputs: $(ECO)/eco.odb FORCE
	$(call stamp,$(call hashes,$(ECO_RTL) $(ECO)/eco.v $(EQUIV_JOB) tools/drop_ports.py tools/tools.mk); $(EQUIV_VERSION))

$(ECO)/equiv/passed: $(ECO)/equiv.inputs
	@rm -rf $(ECO)/equiv
	@mkdir -p $(ECO)/equiv/in
	@$(call EQUIV_REFERENCE,$(ECO)/equiv/in,$(ECO_RTL)) > $(ECO)/equiv/reference.log 2>&1 || { tail -20 $(ECO)/equiv/reference.log; exit 1; }
	@$(call EQUIV_NETLIST,$(ECO)/eco.v,$(ECO)/equiv/in/net.v)
	@cp -r $(ECO)/synth/stages $(ECO)/equiv/in/stages
	@$(call EQUIV_JOB_FILE,$(ECO)/equiv)
	@$(call EQUIV_RUN,$(ECO)/equiv)
	@touch $@

# scan shift through every chain of the ECO's routed netlist
eco-scan-sim: $(ECO)/eco.odb
	@SIM="$(SIM_CELLS)" tclsh scripts/scan_shift_sim.tcl $(ECO)/eco.v $(ECO)/scan_sim

# unit tests of the patched copy, the result counter's wrap among them, with their failing cases
eco-unit: $(ECO_SRC)/design.json
	@sh $(ECO_SRC)/tests/unit/run.sh
	@sh $(ECO_SRC)/tests/unit/run.sh cases > $(ECO)/logs/unit_cases.log 2>&1 || { tail -20 $(ECO)/logs/unit_cases.log; exit 1; }
	@tail -3 $(ECO)/logs/unit_cases.log

# Hand-off views of the ECO: the frozen targets run on a build folder whose finished database, netlist and GDS
# are the ECO's, taken as up to date. The folder starts empty each time, since make -o would keep views
# of an earlier ECO database.
ECO_VIEWS := $(ECO)/views_build
ECO_VIEWS_D := $(ECO_VIEWS)/$(TOP)

eco-handoff: $(ECO)/eco.gds
	@rm -rf $(ECO_VIEWS)
	@mkdir -p $(ECO_VIEWS_D)/logs
	@cp $(ECO)/eco.odb $(ECO_VIEWS_D)/finish.odb
	@cp $(ECO)/eco.def $(ECO_VIEWS_D)/finish.def
	@cp $(ECO)/eco.v $(ECO_VIEWS_D)/finish.v
	@cp $(ECO)/eco.gds $(ECO_VIEWS_D)/final.gds
	@$(MAKE) --no-print-directory BUILD=$(ECO_VIEWS) -o $(ECO_VIEWS_D)/finish.odb -o $(ECO_VIEWS_D)/final.gds \
	    handoff HANDOFF_RUN=$(HANDOFF_RUN)

# the ECO's text views and MANIFEST, copied into handoff/eco1 for a commit
eco-handoff-update: eco-handoff
	@mkdir -p handoff/eco1
	@cp $(addprefix $(ECO_VIEWS_D)/handoff/,$(HANDOFF_TEXT) MANIFEST) handoff/eco1/
	@echo "handoff/eco1 holds the ECO's views of run $(HANDOFF_RUN)"

# the model check and the scan description's check on the ECO's views
eco-view-checks: eco-handoff
	@status=0; for check in check-model check-scan-description; do \
	    $(MAKE) --no-print-directory BUILD=$(ECO_VIEWS) -o $(ECO_VIEWS_D)/finish.odb -o $(ECO_VIEWS_D)/final.gds $$check \
	        || status=1; \
	done; exit $$status

# four-state reset check of the patched RTL
eco-reset-xcheck: $(ECO_SRC)/design.json
	@SIM="$(SIM_CELLS)" tclsh scripts/reset_xcheck.tcl $(ECO)/reset_xcheck $(ECO_SRC)/rtl

# manufacturability rules on the ECO's routed database
eco-check-rules: $(ECO)/eco.odb
	@FLOW_IN=$< $(PNR) scripts/check_rules.tcl > $(ECO)/logs/check_rules.log 2>&1; status=$$?; \
	grep '^check_rules:' $(ECO)/logs/check_rules.log || tail -20 $(ECO)/logs/check_rules.log; exit $$status

# LEF abstract of the ECO's database and its check
eco-lef: $(ECO)/lef/$(TOP).lef

$(ECO)/lef/$(TOP).lef: $(ECO)/eco.odb scripts/write_lef.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@FLOW_IN=$< FLOW_LEF=$@ $(PNR) scripts/write_lef.tcl > $(ECO)/logs/write_lef.log 2>&1 \
	    || { tail -20 $(ECO)/logs/write_lef.log; rm -f $@; exit 1; }
	@grep '^write_lef: [^ ]' $(ECO)/logs/write_lef.log

eco-check-lef: $(ECO)/lef/$(TOP).lef
	@FLOW_IN=$(ECO)/eco.odb FLOW_LEF=$< $(PNR) scripts/check_lef.tcl > $(ECO)/logs/check_lef.log 2>&1; status=$$?; \
	grep '^check_lef:' $(ECO)/logs/check_lef.log || tail -20 $(ECO)/logs/check_lef.log; exit $$status

eco-signoff: eco-gds
	signoff run $(ECO_CONFIG)
