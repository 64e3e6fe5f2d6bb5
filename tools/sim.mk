# ----------------------------------------------------------------------------
# sim.mk
# Bench runs in Poppy and Verilator
# ----------------------------------------------------------------------------
# Sources, bench and runs are read from the design description.

SIM_DESIGN  ?= design.json
SIM_OUT     ?= build/sim
SIM_SEED    ?= 1
SIM_THREADS ?= 4

# Design description
sim_comma   := ,
sim_json     = $(shell python3 -c "import json; d = json.load(open('$(SIM_DESIGN)')); print($(1))")
SIM_TOP     := $(call sim_json,d['bench']['top'])
SIM_SOURCES := $(call sim_json,' '.join(d['files'] + d['bench']['files']))
SIM_PERIOD  := $(call sim_json,d['clocks'][0]['period_ns'])
SIM_RUNS    := $(call sim_json,' '.join(p.replace('+'$(sim_comma) '').replace(' '$(sim_comma) '$(sim_comma)') for p in d['bench']['plusargs']))

# Kit models of the clock gate cell and the SRAM macro
SIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS  := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v

# Runs each entry of SIM_RUNS with the command in $(2), logs into $(1).
# Verilator closes every run with report lines that start with '- ', so they
# are dropped before the last line is compared with BENCH PASS.
define sim_all
	@mkdir -p $(SIM_OUT)/$(1); \
	failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_OUT)/$(1)/$$(echo $$run | tr / _).log; \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD)"; \
	  start=$$(date +%s%N); \
	  $(2) $$args > $$log 2>&1; \
	  status=$$?; \
	  time=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(sed '/^- /d;/^[[:space:]]*$$/d' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-8s %-32s %8d ms  PASS\n' $(1) $$run $$time; \
	  else \
	    printf '%-8s %-32s %8d ms  FAIL  %s\n' $(1) $$run $$time $$log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
endef

.PHONY: sim-four-state sim-verilator

# Four-state runs, compiled afresh for each run
sim-four-state:
	@mkdir -p $(SIM_OUT)/poppy
	@printf '%s\n' $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_OUT)/poppy/files.f
	$(call sim_all,poppy,poppy sim -f $(SIM_OUT)/poppy/files.f +define+FUNCTIONAL --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1)

# Two-state runs from a random start, as sign-off builds the bench
$(SIM_OUT)/verilator/V$(SIM_TOP): $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(SIM_OUT)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module $(SIM_TOP) \
	  -Mdir $(SIM_OUT)/verilator -o V$(SIM_TOP) $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_OUT)/verilator.build.log 2>&1 \
	  || { tail -n 20 $(SIM_OUT)/verilator.build.log; exit 1; }

sim-verilator: $(SIM_OUT)/verilator/V$(SIM_TOP)
	$(call sim_all,verilator,$(SIM_OUT)/verilator/V$(SIM_TOP) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED))

# ----------------------------------------------------------------------------
# One case on the RTL and on a gate netlist
# ----------------------------------------------------------------------------
# SIM_CASE of the design's bench runs four-state on its RTL, then on
# SIM_NETLIST (the design's top as gates, with the package and the kit's cell
# models, zero delays) in place of the RTL. Both must end in BENCH PASS.
SIM_CASE      ?= regimes
SIM_NETLIST   ?=
SIM_CASES_DIR  = $(call sim_json,' '.join(sorted({w[7:] for p in d['bench']['plusargs'] for w in p.split() if w.startswith('+cases=')})))
SIM_PACKAGE   := $(call sim_json,d['files'][0])
SIM_BENCH     := $(call sim_json,' '.join(d['bench']['files']))

define sim_case_run
	poppy sim -f $(1) +define+FUNCTIONAL $(2) --top $(SIM_TOP) --seed $(SIM_SEED) --threads 1 \
	  +test=$(SIM_CASE) +cases=$(SIM_CASES_DIR) +period_ns=$(SIM_PERIOD) > $(3) 2>&1; \
	last=$$(sed '/^[[:space:]]*$$/d' $(3) | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(3); then echo "$(SIM_CASE) on $(4)  PASS"; \
	else echo "$(SIM_CASE) on $(4)  FAIL  $(3)"; exit 1; fi
endef

.PHONY: sim-case
sim-case:
	@test -n "$(SIM_NETLIST)" || { echo "SIM_NETLIST is not set."; exit 1; }
	@test -f "$(SIM_NETLIST)" || { echo "No netlist $(SIM_NETLIST)."; exit 1; }
	@test $(words $(SIM_CASES_DIR)) -eq 1 || { echo "$(SIM_DESIGN) gives no single +cases= folder."; exit 1; }
	@mkdir -p $(SIM_OUT)/case
	@printf '%s\n' $(SIM_MODELS) $(SIM_SOURCES) > $(SIM_OUT)/case/rtl.f
	@printf '%s\n' $(SIM_MODELS) $(SIM_PACKAGE) $(SIM_NETLIST) $(SIM_BENCH) > $(SIM_OUT)/case/netlist.f
	@$(call sim_case_run,$(SIM_OUT)/case/rtl.f,,$(SIM_OUT)/case/$(SIM_CASE)_rtl.log,RTL)
	@$(call sim_case_run,$(SIM_OUT)/case/netlist.f,-nospecify,$(SIM_OUT)/case/$(SIM_CASE)_netlist.log,$(SIM_NETLIST))

# ----------------------------------------------------------------------------
# Hand-made mutants
# ----------------------------------------------------------------------------
# Each patch in MUTANT_PATCHES breaks one line of the RTL, and the bench of
# MUTANT_DESIGN must fail on it in one of MUTANT_RUNS. By default these are
# the gate conditions of the delay buffer under tests/mutants, on the
# partition bench; the Makefile runs the top's under tests/mutants/combiner
# too. The RTL as it stands is run the same way first and must pass, so that
# a harness that fails on its own is not taken for a caught mutant.
MUTANT_DESIGN  ?= designs/branch.json
MUTANT_PATCHES ?= $(sort $(wildcard tests/mutants/*.patch))
MUTANT_RUNS    ?= regimes delay
MUTANT_OUT     ?= build/mutants

.PHONY: sim-mutants
sim-mutants:
	@test -n "$(MUTANT_PATCHES)" || { echo "No mutant patch under tests/mutants."; exit 1; }
	@files=$$(python3 -c "import json; d = json.load(open('$(MUTANT_DESIGN)')); print(' '.join(d['files'] + d['bench']['files']))"); \
	top=$$(python3 -c "import json; print(json.load(open('$(MUTANT_DESIGN)'))['bench']['top'])"); \
	failed=0; \
	for patch in none $(MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); \
	  folder=$(MUTANT_OUT)/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	  if [ $$patch != none ]; then patch -p1 --quiet -d $$folder < $$patch || exit 1; fi; \
	  printf '%s\n' $(SIM_MODELS) $$(for file in $$files; do case $$file in rtl/*) echo $$folder/$$file;; *) echo $$file;; esac; done) > $$folder/files.f; \
	  caught=""; \
	  for run in $(MUTANT_RUNS); do \
	    poppy sim -f $$folder/files.f +define+FUNCTIONAL --top $$top --seed $(SIM_SEED) --threads 1 \
	      +test=$$run +period_ns=$(SIM_PERIOD) > $$folder/$$run.log 2>&1; \
	    status=$$?; \
	    last=$$(sed '/^[[:space:]]*$$/d' $$folder/$$run.log | tail -n 1); \
	    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then caught="$$caught $$run"; fi; \
	  done; \
	  if [ $$patch = none ]; then \
	    if [ -n "$$caught" ]; then echo "rtl as it stands    FAIL in$$caught"; failed=$$((failed + 1)); \
	    else echo "rtl as it stands    passes $(MUTANT_RUNS)"; fi; \
	  elif [ -n "$$caught" ]; then echo "$$name  caught by$$caught"; \
	  else echo "$$name  SURVIVED $(MUTANT_RUNS)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
