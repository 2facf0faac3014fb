# Tool commands of the build, included by the Makefile

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# router, which takes OpenROAD Tcl
PNR := laypnr -exit -no_splash

# simulator
SIM := poppy sim
# The kit's models carry zero delays, so their timing checks would fire on every shared edge.
SIM_CELLS := $(SIM) -nospecify
# the simulator's flags for defines: $(1) names
SIM_DEFINES = $(foreach define,$(1),+define+$(define))

# equivalence
EQUIV := eqcheck
EQUIV_JOB := tools/equiv.yaml
EQUIV_REMOVED_PORTS := scan_out

# The reference of the RTL, without the ports that scan adds: $(1) folder, $(2) sources, $(3) defines if any.
EQUIV_REFERENCE = $(SYNTH) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach define,$(3),-D $(define)) \
    $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
    --findings $(1)/findings.txt -o $(1)/ref.v $(2)

# A copy of the netlist without those ports: $(1) netlist, $(2) copy.
EQUIV_NETLIST = python3 tools/drop_ports.py $(1) $(2) $(EQUIV_REMOVED_PORTS)

# The job, with x of the reference taken as don't-care where the findings show some: $(1) folder.
EQUIV_JOB_FILE = golden_x=free; \
    if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(1)/in/findings.txt; then golden_x=dont_care; fi; \
    sed -e 's|@KIT@|$(KIT_LIBS)|g' -e "s|@GOLDEN_X@|$$golden_x|" $(EQUIV_JOB) > $(1)/job.yaml

# The check runs in the real folder, with its inputs one folder below, and prints its verdict: $(1) folder.
EQUIV_RUN = cd "$$(realpath $(1))" && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -m1 "Verdict" run.log | sed 's/.*Verdict/equivalence: Verdict/' || tail -20 run.log; exit $$status; }

# versions, which the input stamps record
SYNTH_VERSION := $(SYNTH) --version
PNR_VERSION := laypnr --version
EQUIV_VERSION := $(EQUIV) --version
