# ----------------------------------------------------------------------------
# checks.mk
# Commands of the project's own checks
# ----------------------------------------------------------------------------
CHECKS_OUT    ?= build/checks
CHECKS_PYTHON ?= python3
CHECKS_SEED   ?= 1
FLOW_HOME     ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The scripts fill in {files}, their file list, and {top}, the harness.
# Specify blocks are off, so a gate netlist runs with zero delays.
CHECKS_SIMULATE = poppy sim -f {files} --top {top} +define+FUNCTIONAL -nospecify \
                  --seed $(CHECKS_SEED) --threads 1

# Files that replace the RTL of the modules they hold, such as netlists
LOOP_SOURCES  ?=
RESET_SOURCES ?=

.PHONY: checks loop-latency loop-latency-netlist reset-x reset-x-netlist reset-pins checks-netlists

checks: loop-latency reset-x reset-pins

loop-latency:
	$(CHECKS_PYTHON) scripts/loop_latency.py --simulate '$(CHECKS_SIMULATE)' \
	  --out $(CHECKS_OUT)/loop_latency $(addprefix --source ,$(LOOP_SOURCES))

loop-latency-netlist: $(CHECKS_OUT)/netlist/branch.v $(CHECKS_OUT)/netlist/combiner.v
	$(CHECKS_PYTHON) scripts/loop_latency.py --simulate '$(CHECKS_SIMULATE)' \
	  --out $(CHECKS_OUT)/loop_latency_netlist $(addprefix --source ,$^)

reset-x:
	$(CHECKS_PYTHON) scripts/reset_x.py --simulate '$(CHECKS_SIMULATE)' \
	  --out $(CHECKS_OUT)/reset_x $(addprefix --source ,$(RESET_SOURCES))

reset-x-netlist: $(CHECKS_OUT)/netlist/branch.v $(CHECKS_OUT)/netlist/combiner.v
	$(CHECKS_PYTHON) scripts/reset_x.py --simulate '$(CHECKS_SIMULATE)' \
	  --out $(CHECKS_OUT)/reset_x_netlist $(addprefix --source ,$^)

# ----------------------------------------------------------------------------
# Quick netlists
# ----------------------------------------------------------------------------
# Both levels are synthesized at the slow corner without constraints, the
# top with the partition as a black box.
CHECKS_KIT      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_LIBERTY  = $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
CHECKS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CHECKS_RTL      = rtl/coshocton_pkg.sv $(filter-out rtl/coshocton_pkg.sv,$(sort $(wildcard rtl/*.sv)))

CHECKS_SYNTHESIZE = gatesyn $(addprefix --lib ,$(CHECKS_LIBERTY)) --lef $(CHECKS_TECH_LEF) \
                    --same-polarity --threads 4

checks-netlists: $(CHECKS_OUT)/netlist/branch.v $(CHECKS_OUT)/netlist/combiner.v

$(CHECKS_OUT)/netlist/branch.v: $(CHECKS_RTL)
	mkdir -p $(@D)
	$(CHECKS_SYNTHESIZE) --top branch -o $@ $(CHECKS_RTL) > $(@D)/branch.log 2>&1 \
	  || { tail -n 20 $(@D)/branch.log; exit 1; }

$(CHECKS_OUT)/netlist/combiner.v: $(CHECKS_RTL)
	mkdir -p $(@D)
	$(CHECKS_SYNTHESIZE) --top combiner --blackbox branch -o $@ $(CHECKS_RTL) > $(@D)/combiner.log 2>&1 \
	  || { tail -n 20 $(@D)/combiner.log; exit 1; }

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# Any gate netlist of either level can be named here instead.
RESET_PIN_NETLISTS ?= $(CHECKS_OUT)/netlist/branch.v $(CHECKS_OUT)/netlist/combiner.v

# The flops of both reset synchronizers of the top are cleared by their own
# ports. Every other clear pin must be tied.
RESET_PIN_RULES ?= --top combiner --port-clear 'u_core_reset_synchronizer.stage*=rst_n' \
                   --port-clear 'u_axi_reset_synchronizer.stage*=aresetn'

reset-pins: $(RESET_PIN_NETLISTS)
	$(CHECKS_PYTHON) scripts/check_reset_pins.py $(addprefix --liberty ,$(CHECKS_LIBERTY)) $(RESET_PIN_RULES) $^
