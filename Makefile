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
D := $(BUILD)/$(TOP)

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
CONFIG := signoff/$(TOP).toml

# Empty builds the lane count of the package.
LANES ?=

FLOORPLAN_STAGES := floorplan pdn
PLACE_STAGES := place
ROUTE_STAGES := cts route finish
STAGES := $(FLOORPLAN_STAGES) $(PLACE_STAGES) $(ROUTE_STAGES)
STAGE_SCRIPTS := $(STAGES:%=flow/%.tcl)
FLOW_HELPERS := $(filter-out $(STAGE_SCRIPTS) flow/picture.tcl,$(sort $(wildcard flow/*.tcl)))

# Checks that CI runs, in order
CI_STEPS := signoff-function unit synth floorplan place check scan-sim reset-xcheck equiv signoff-early
SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

export TMPDIR := /tmp

.PHONY: all synth synth-timing floorplan place cts route finish check scan-sim scan-sim-final unit own-checks reset-xcheck equiv signoff-function signoff-early signoff-ci ci signoff clean FORCE gds check-rules check-rules-case macro-clock handoff picture congestion-picture feed-points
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

$(D)/synth.inputs: FORCE
	$(call stamp,$(call hashes,$(RTL) $(SDC) $(SYNTH_SCRIPT)); echo '$(SYNTH_RUN) lanes $(LANES)'; $(SYNTH_VERSION))

$(D)/synth/$(TOP).v: $(D)/synth.inputs
	@rm -rf $(D)/synth
	@mkdir -p $(D)/synth
	@echo "synthesis of $(TOP)$(if $(LANES), with $(LANES) lanes)"
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SDC) SYNTH_OUT=$(D)/synth SYNTH_THREADS=$(THREADS) SYNTH_LANES=$(LANES) \
	    $(SYNTH_RUN) > $(D)/synth.log 2>&1 || { tail -30 $(D)/synth.log; exit 1; }
	@cat $(D)/synth/summary.txt

# slow-corner timing of the netlist, with ideal clocks and no wires
synth-timing: $(D)/synth/timing.txt

$(D)/synth/timing.txt: $(D)/synth/$(TOP).v scripts/netlist_timing.tcl $(SDC)
	@FLOW_NETLIST=$< FLOW_SDC=$(SDC) sta -no_splash -exit scripts/netlist_timing.tcl > $@ 2>&1 || { tail -20 $@; rm -f $@; exit 1; }
	@grep -m1 -A14 "group clk" $@

# layout stages: $(1) stage, $(2) the stage before it
define layout_stage
$(D)/$(1).inputs: $(if $(2),$(D)/$(2).odb,$(D)/synth/$(TOP).v) FORCE
	$$(call stamp,$$(call hashes,flow/$(1).tcl $(FLOW_HELPERS) $(SDC) $(SDC_SHIFT) $(if $(2),$(D)/$(2).odb,$(D)/synth/$(TOP).v)); echo '$$(PNR)'; $$(PNR_VERSION))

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
reset-xcheck:
	@SIM="$(SIM_CELLS)" tclsh scripts/reset_xcheck.tcl $(D)/reset_xcheck

# equivalence of the placed netlist with the RTL
equiv: $(D)/equiv/passed

$(D)/equiv.inputs: $(PLACED).v FORCE
	$(call stamp,$(call hashes,$(RTL) $(PLACED).v $(EQUIV_JOB) tools/drop_ports.py tools/tools.mk); $(EQUIV_VERSION))

$(D)/equiv/passed: $(D)/equiv.inputs
	@rm -rf $(D)/equiv
	@mkdir -p $(D)/equiv/in
	@$(call EQUIV_REFERENCE,$(D)/equiv/in,$(RTL)) > $(D)/equiv/reference.log 2>&1 || { tail -20 $(D)/equiv/reference.log; exit 1; }
	@$(call EQUIV_NETLIST,$(PLACED).v,$(D)/equiv/in/net.v)
	@cp -r $(D)/synth/stages $(D)/equiv/in/stages
	@$(call EQUIV_JOB_FILE,$(D)/equiv)
	@$(call EQUIV_RUN,$(D)/equiv)
	@touch $@

# sign-off
signoff-function:
	signoff run $(CONFIG) --only $(SIGNOFF_FUNCTION)

signoff-early: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def

signoff-ci: signoff-function signoff-early

# The project's own checks of what sign-off does not measure, each run even when one before it fails
OWN_CHECKS := unit reset-xcheck check scan-sim-final macro-clock check-rules check-rules-case

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff: $(D)/finish.odb $(D)/final.gds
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

clean:
	rm -rf $(D) build/signoff/$(TOP) build/signoff/$(TOP).early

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
	@FLOW_IN=$(D)/finish.def FLOW_OUT=signoff/feed_points.toml FEED_PITCH=$(FEED_PITCH) FEED_OFFSET=$(FEED_OFFSET) \
	    openroad -no_init -exit scripts/feed_points.tcl > $(D)/logs/feed_points.log 2>&1 || { tail -20 $(D)/logs/feed_points.log; exit 1; }
	@grep '^feed_points:' $(D)/logs/feed_points.log

# picture of the finished layout, cells and macros only
picture: $(D)/finish.png

$(D)/finish.png: $(D)/finish.odb flow/picture.tcl
	@FLOW_IN=$(D)/finish.def FLOW_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(D)/logs/picture.log 2>&1 || { tail -20 $(D)/logs/picture.log; exit 1; }

PICTURE_WIDTH ?= 800

# congestion map of the global route: wiring demand per gcell and the overflowed gcells
congestion-picture: $(D)/congestion.png

CONGESTION_PICTURE_WIDTH ?= 600

$(D)/congestion.png: $(D)/route.odb flow/congestion_picture.py
	@klayout -b -r flow/congestion_picture.py -rd design=$(D)/cts.def -rd lefs="$(GDS_LEFS)" \
	    -rd guides=$(D)/reports/route/guides.txt -rd congestion=$(D)/reports/route/congestion.rpt \
	    -rd output=$@ -rd width=$(CONGESTION_PICTURE_WIDTH) \
	    -rd label="$(TOP) global route, commit $$(git describe --always --dirty)" > $(D)/logs/congestion_picture.log 2>&1 \
	    || { tail -20 $(D)/logs/congestion_picture.log; rm -f $@; exit 1; }
	@grep '^congestion_picture:' $(D)/logs/congestion_picture.log

# manufacturability rules on the routed design, and the case that it must fail
check-rules: $(D)/finish.odb
	@FLOW_IN=$< $(PNR) scripts/check_rules.tcl > $(D)/logs/check_rules.log 2>&1; status=$$?; \
	grep '^check_rules:' $(D)/logs/check_rules.log || tail -20 $(D)/logs/check_rules.log; exit $$status

check-rules-case: $(D)/finish.odb
	@PNR="$(PNR)" sh tests/cases/check_rules_reserved_track.sh $< > $(D)/logs/check_rules_case.log 2>&1 \
	    || { tail -20 $(D)/logs/check_rules_case.log; exit 1; }
	@tail -1 $(D)/logs/check_rules_case.log

# SRAM clock arrival against the register mean at the slow corner
macro-clock: $(D)/finish.odb
	@FLOW_IN=$< FLOW_SDC=$(SDC) $(PNR) scripts/macro_clock_arrival.tcl > $(D)/logs/macro_clock.log 2>&1 \
	    || { tail -20 $(D)/logs/macro_clock.log; exit 1; }
	@sed -n '/^macro clock pin/,$$p' $(D)/logs/macro_clock.log

# views for chip integration: GDS, LEF abstract, Liberty and SPEF per corner, netlist and both SDCs
HANDOFF := $(D)/handoff
HANDOFF_CORNERS := slow fast

handoff: $(HANDOFF)/views.done

$(HANDOFF)/views.done: $(D)/finish.odb $(D)/final.gds scripts/handoff.tcl $(SDC) $(SDC_SHIFT)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "hand-off views at the $$corner corner"; \
	    FLOW_IN=$(D)/finish.odb FLOW_SDC=$(SDC) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner \
	        $(PNR) scripts/handoff.tcl > $(D)/logs/handoff_$$corner.log 2>&1 \
	        || { tail -20 $(D)/logs/handoff_$$corner.log; exit 1; }; \
	done
	@cp $(D)/final.gds $(HANDOFF)/$(TOP).gds
	@cp $(SDC) $(HANDOFF)/$(TOP)_func.sdc
	@cp $(SDC_SHIFT) $(HANDOFF)/$(TOP)_shift.sdc
	@touch $@
	@ls $(HANDOFF)
