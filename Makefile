# ----------------------------------------------------------------------------
# Makefile
# Build, checks and sign-off of both levels
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN        ?= branch
GRADE         ?=
THREADS       ?= 4
ROUTE_THREADS ?= $(THREADS)
# A speed grade is a level of its own, named after the design and the grade
# (branch_150), with its own settings, constraints and build folder.
LEVEL         := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD         := build/$(LEVEL)
OPENROAD      ?= openroad
KLAYOUT       ?= klayout
PYTHON        ?= python3
MACRO_ORIENT  ?= R0

FLOW_HOME     ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# ----------------------------------------------------------------------------
# ECO source
# ----------------------------------------------------------------------------
# The late ECO's change to the RTL, the specifications, the model, the cases
# and the testbench is a patch that is applied to a copy of those folders,
# so that the frozen design builds from the tree as it stands.
ECO_PATCH   = eco/tap_leakage.patch
ECO_SOURCE  = build/eco/source
ECO_FOLDERS = rtl doc model tests tb

.PHONY: eco-source meco-source
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -c --exclude __pycache__ $(ECO_FOLDERS) | tar -x -C $(ECO_SOURCE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)

# The metal-only ECO's change (CONTROL.skip_large) is a second patch, applied
# on top of the tap-leakage ECO's.
MECO_PATCH  = eco/skip_large.patch
MECO_SOURCE = build/meco/source

meco-source:
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)
	tar -c --exclude __pycache__ $(ECO_FOLDERS) | tar -x -C $(MECO_SOURCE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(MECO_SOURCE) < $(ECO_PATCH)
	patch -p1 --quiet --no-backup-if-mismatch -d $(MECO_SOURCE) < $(MECO_PATCH)

# The 150 MHz speed grade is a new base with the metal-only ECO's function:
# both ECO patches and the grade's own patch, applied to a copy of the same
# folders in a folder of its own, so that the released levels build from the
# tree unchanged.
GRADE_PATCH  = grade/grade_150.patch
GRADE_SOURCE = build/grade_150/source

.PHONY: grade-source
grade-source:
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	tar -c --exclude __pycache__ $(ECO_FOLDERS) | tar -x -C $(GRADE_SOURCE)
	patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SOURCE) < $(ECO_PATCH)
	patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SOURCE) < $(MECO_PATCH)
	patch -p1 --quiet --no-backup-if-mismatch -d $(GRADE_SOURCE) < $(GRADE_PATCH)

# ----------------------------------------------------------------------------
# ECO layouts
# ----------------------------------------------------------------------------
# The patched partition is synthesized into its own build folder, its
# changed cones are brought into the frozen partition's routed database, and
# the top takes the ECO partition's views and stream.
# Its steps run on four threads whatever THREADS says, so that they repeat
# exactly.
ECO_RTL   = $(CURDIR)/$(ECO_SOURCE)/rtl
ECO_BUILD = build/branch_eco
ECO_SYNTH = DESIGN=branch THREADS=4 BUILD=$(ECO_BUILD) \
            VERILOG_FILES="$(ECO_RTL)/coshocton_pkg.sv $(ECO_RTL)/branch.sv" RTL_LIBRARY_DIR=$(ECO_RTL)

.PHONY: eco-build eco-equivalence meco-equivalence
eco-build: eco-source
	$(MAKE) $(ECO_SYNTH) synth
	$(MAKE) DESIGN=branch THREADS=4 ECO_START=build/branch/final/final.odb \
	  ECO_NETLIST=$(ECO_BUILD)/synth/branch.v ECO_OUT=$(ECO_BUILD) eco eco-views
	$(MAKE) DESIGN=combiner THREADS=4 BRANCH_BUILD=$(CURDIR)/$(ECO_BUILD) eco-top

# The metal-only ECO synthesizes the RTL with both patches for its sign-off
# and equivalence, and maps the change onto spare cells of the tap-leakage
# ECO's routed partition by a script. The top takes its views and stream.
MECO_RTL   = $(CURDIR)/$(MECO_SOURCE)/rtl
MECO_BUILD = build/branch_meco
MECO_SYNTH = DESIGN=branch THREADS=4 BUILD=$(MECO_BUILD) \
             VERILOG_FILES="$(MECO_RTL)/coshocton_pkg.sv $(MECO_RTL)/branch.sv" RTL_LIBRARY_DIR=$(MECO_RTL)

.PHONY: meco-build
meco-build: meco-source
	$(MAKE) $(MECO_SYNTH) synth
	$(MAKE) DESIGN=branch THREADS=4 MECO_OUT=$(MECO_BUILD) meco meco-views
	$(MAKE) DESIGN=combiner THREADS=4 BRANCH_BUILD=$(CURDIR)/$(MECO_BUILD) ECO_TOP_OUT=build/combiner_meco eco-top

# The ECO's routed netlist against the patched RTL, in two steps: the ECO's
# synthesis netlist against the routed one, gate to gate, and the patched
# RTL against that synthesis netlist. The second job also reads the frozen
# synthesis's stages and the certificate of its own proof, which cover the
# logic that the ECO left alone.
ECO_EQUIVALENCE_HINTS = build/branch/synth/stages build/branch/equivalence_synth/keep

eco-equivalence:
	$(MAKE) DESIGN=branch THREADS=4 ECO_NETLIST=$(ECO_BUILD)/synth/branch.v ECO_OUT=$(ECO_BUILD) \
	  eco-equivalence-layout
	$(MAKE) DESIGN=branch THREADS=4 equivalence_synth
	$(MAKE) $(ECO_SYNTH) EQUIVALENCE_HINTS="$(ECO_EQUIVALENCE_HINTS)" EQUIVALENCE_BUDGET=1200 \
	  equivalence_synth

# The metal-only ECO's chain: its routed netlist against the synthesis of
# the RTL with both patches (gate to gate, in own-checks-meco), and that RTL
# against the synthesis netlist, as for the tap-leakage ECO.
meco-equivalence:
	$(MAKE) DESIGN=branch THREADS=4 MECO_OUT=$(MECO_BUILD) meco-equivalence-layout
	$(MAKE) DESIGN=branch THREADS=4 equivalence_synth
	$(MAKE) $(MECO_SYNTH) EQUIVALENCE_HINTS="$(ECO_EQUIVALENCE_HINTS)" EQUIVALENCE_BUDGET=1200 \
	  equivalence_synth

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The views of both levels before and after the ECO, from the finished
# layouts, under build/handoff
.PHONY: handoff
handoff:
	$(MAKE) -f tools/handoff.mk handoff

# ----------------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------------
# These goals include no level's settings, so the settings that one level
# exports never reach the make call of the other.
PROJECT_GOALS  = ci signoff own-checks own-checks-eco own-checks-meco own-checks-150 eco-source meco-source \
                 grade-source eco-build \
                 meco-build eco-equivalence meco-equivalence handoff spare-map
LEVEL_NETLISTS = build/branch/final/final.v build/combiner/final/final.v
# Hand-made mutants of the top, each of which the core_flush run must catch
TOP_MUTANTS    = MUTANT_DESIGN=design.json MUTANT_RUNS=core_flush MUTANT_OUT=build/mutants_combiner \
                 MUTANT_PATCHES="$(sort $(wildcard tests/mutants/combiner/*.patch))"
CI_OUT         = build/ci

ifneq ($(filter $(PROJECT_GOALS) fill-checks-%,$(MAKECMDGOALS)),)

.PHONY: $(PROJECT_GOALS)
# The test command of CI. The top is checked early on its netlist with the
# partitions as black boxes, since the partitions are only placed here.
ci:
	signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/combiner
	signoff run signoff/branch.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/branch
	$(MAKE) DESIGN=branch place gate check equivalence_place
	signoff run signoff/branch.toml --early build/branch/place/placed.def --out $(CI_OUT)/branch_early
	$(MAKE) -f tools/checks.mk checks-netlists reset-pins
	$(MAKE) -f tools/sim.mk sim-mutants
	$(MAKE) -f tools/sim.mk sim-mutants $(TOP_MUTANTS)
	signoff run signoff/combiner.toml --early build/checks/netlist/combiner.v --out $(CI_OUT)/combiner_early
	$(MAKE) eco-source
	signoff run signoff/combiner_eco.toml --only design,bench,coverage,mutants --out $(CI_OUT)/combiner_eco
	signoff run signoff/branch_eco.toml --only design,bench,coverage,mutants --out $(CI_OUT)/branch_eco
	$(MAKE) meco-source
	signoff run signoff/combiner_meco.toml --only design,bench,coverage,mutants --out $(CI_OUT)/combiner_meco
	signoff run signoff/branch_meco.toml --only design,bench,coverage,mutants --out $(CI_OUT)/branch_meco
	$(MAKE) grade-source
	signoff run signoff/combiner_150.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/combiner_150
	signoff run signoff/branch_150.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/branch_150

# Every level from a clean checkout to GDS, before and after each ECO and at
# the 150 MHz grade, each with its whole sign-off run at the release bars,
# then the project's own checks on the final netlists of each, the hand-off views, flat timing and
# power with the fill, which sign-off's extraction leaves out, and both
# ECOs' equivalence chains. The last four run even when one before fails,
# and the target fails with the status of the last that failed.
SIGNOFF_FLAGS ?= --release

# The grade's levels run every stage of 'all' but the equivalence of the
# placed netlist with the RTL, which runs at the end with the ECOs' chains:
# at the partition it had no answer within its hour (signoff/pending).
GRADE_STAGES = finish views check

signoff:
	$(MAKE) DESIGN=branch all gate level-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) DESIGN=combiner all gate level-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) own-checks
	$(MAKE) eco-build
	signoff run signoff/branch_eco.toml $(SIGNOFF_FLAGS)
	signoff run signoff/combiner_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) own-checks-eco
	$(MAKE) meco-build
	signoff run signoff/branch_meco.toml $(SIGNOFF_FLAGS)
	signoff run signoff/combiner_meco.toml $(SIGNOFF_FLAGS)
	$(MAKE) own-checks-meco
	$(MAKE) grade-source
	$(MAKE) DESIGN=branch GRADE=150 $(GRADE_STAGES) views_route gate level-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) DESIGN=combiner GRADE=150 $(GRADE_STAGES) gate level-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
	$(MAKE) own-checks-150
	$(MAKE) handoff
	status=0; \
	$(MAKE) -f tools/flat_fill.mk -j3 flat-fill || status=$$?; \
	$(MAKE) -f tools/fill_power.mk fill-power || status=$$?; \
	$(MAKE) eco-equivalence || status=$$?; $(MAKE) meco-equivalence || status=$$?; \
	$(MAKE) DESIGN=branch GRADE=150 equivalence || status=$$?; \
	$(MAKE) DESIGN=combiner GRADE=150 equivalence || status=$$?; exit $$status

# Spare map of the integration notes, from the final layouts of the
# metal-only ECO's partition and of the top
SPARE_MAP_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
                 build/branch/views/branch.lef

spare-map:
	$(PYTHON) scripts/spare_map.py $(MECO_BUILD)/final/final.def $(addprefix --lef ,$(SPARE_MAP_LEFS)) \
	  --title "The partition's groups, after the metal-only ECO, are given in the following table." \
	  --rst build/spare_map_branch.rst
	$(PYTHON) scripts/spare_map.py build/combiner/final/final.def $(addprefix --lef ,$(SPARE_MAP_LEFS)) \
	  --title "The top's groups are given in the following table." --rst build/spare_map_combiner.rst
	cat build/spare_map_branch.rst build/spare_map_combiner.rst > doc/spare_map.rst

# Flat timing runs with both copies of the standard-cell Liberty: the
# platform's, which layout and sign-off read, and the kit's own, which an
# integrator may read instead.
KIT_CELL_LIBERTY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# Fill checks of each level: the final DEF against the layout without fill
# (nothing but fill may differ), the fill drawn again in some tiles and in
# all (the same shapes), and the partition's abstract (no TopMetal2). The
# tops after the ECOs keep the base top's database.
FILL_LAYERS          = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
FILL_BEFORE_branch       = build/branch/fill/before.def
FILL_BEFORE_branch_eco   = build/branch_eco/fill_before.def
FILL_BEFORE_branch_meco  = build/branch_meco/fill_before.def
FILL_BEFORE_combiner     = build/combiner/fill/before.def
FILL_BEFORE_combiner_eco = build/combiner/fill/before.def
FILL_BEFORE_combiner_meco = build/combiner/fill/before.def
FILL_BEFORE_branch_150   = build/branch_150/fill/before.def
FILL_BEFORE_combiner_150 = build/combiner_150/fill/before.def
FILL_REPEATED        = branch combiner branch_eco branch_meco branch_150 combiner_150

fill-checks-%:
	mkdir -p build/fillchecks/$*
	$(PYTHON) scripts/def_compare.py $(FILL_BEFORE_$*) build/$*/final/final.def --require-fill \
	  $(addprefix --fill-layer ,$(FILL_LAYERS)) --report build/fillchecks/$*/def_compare.txt
	$(if $(filter $*,$(FILL_REPEATED)),$(MAKE) DESIGN=$(if $(filter branch%,$*),branch,combiner) \
	  FILL_REPEAT_LEVEL=$* fill-repeat)
	$(if $(filter branch%,$*),$(PYTHON) scripts/abstract_layers.py build/$*/views/branch.lef --macro branch \
	  --forbid TopMetal2 --report build/fillchecks/$*/abstract_layers.txt)

# The own checks of one pair of levels: $(call own_checks,BRANCH,COMBINER,SUFFIX)
# Flat timing reads each level's netlist and parasitics from its whole
# sign-off run, and the scan check the chain lengths from each layout's log.
define own_checks
	$(MAKE) fill-checks-$(1) fill-checks-$(2)
	$(MAKE) -f tools/checks.mk checks CHECKS_OUT=build/checks$(3) \
	  LOOP_SOURCES="build/$(1)/final/final.v build/$(2)/final/final.v" \
	  RESET_SOURCES="build/$(1)/final/final.v build/$(2)/final/final.v" \
	  RESET_PIN_NETLISTS="build/$(1)/final/final.v build/$(2)/final/final.v"
	$(MAKE) -f tools/scan.mk scan-shift SCAN_OUT=build/scan$(3) \
	  SCAN_BRANCH_NETLIST=build/$(1)/final/final.v SCAN_COMBINER_NETLIST=build/$(2)/final/final.v \
	  SCAN_PARTITION=build/$(1)/final/final.v $(SCAN_REPORTS$(3))
	$(MAKE) -f tools/flat.mk flat-timing FLAT_OUT=build/flat$(3) \
	  FLAT_BRANCH_FOLDER=build/$(1) FLAT_COMBINER_FOLDER=build/$(2) \
	  FLAT_BRANCH_RUN=build/signoff/$(1) FLAT_COMBINER_RUN=build/signoff/$(2) $(FLAT_ARGS$(3))
	$(MAKE) -f tools/flat.mk flat-timing FLAT_OUT=build/flat$(3)_kit \
	  FLAT_BRANCH_FOLDER=build/$(1) FLAT_COMBINER_FOLDER=build/$(2) \
	  FLAT_BRANCH_RUN=build/signoff/$(1) FLAT_COMBINER_RUN=build/signoff/$(2) $(FLAT_ARGS$(3)) \
	  FLAT_CELL_LIBERTY_DIR=$(KIT_CELL_LIBERTY_DIR)
endef

# The ECO's chains are stitched by the ECO's placement step, and the
# metal-only ECO's by its edit, whose logs give their lengths. The top's own
# chains come from its unchanged layout.
SCAN_REPORTS_eco  = SCAN_BRANCH_REPORT=build/branch_eco/2_place.log
SCAN_REPORTS_meco = SCAN_BRANCH_REPORT=build/branch_meco/1_edit.log
# The grade's chains are stitched in its own layouts, and its function is
# timed with its own constraints.
SCAN_REPORTS_150  = SCAN_BRANCH_REPORT=build/branch_150/orfs/logs/ihp-sg13g2/branch/base/3_3_place_gp.log \
                    SCAN_COMBINER_REPORT=build/combiner_150/orfs/logs/ihp-sg13g2/combiner/base/3_3_place_gp.log
FLAT_ARGS_150     = FLAT_SDC_func=constraints/combiner_150/func.sdc

own-checks:
	$(MAKE) -f tools/sim.mk sim-four-state
	$(MAKE) -f tools/sim.mk sim-mutants
	$(MAKE) -f tools/sim.mk sim-mutants $(TOP_MUTANTS)
	$(call own_checks,branch,combiner,)

own-checks-eco:
	$(MAKE) -f tools/sim.mk sim-four-state SIM_DESIGN=designs/combiner_eco.json SIM_OUT=build/sim_eco
	$(call own_checks,branch_eco,combiner_eco,_eco)

# The 150 MHz grade adds the regimes case, which its sign-off bench leaves
# out, on its RTL and on its routed partition netlist.
own-checks-150:
	$(MAKE) -f tools/sim.mk sim-four-state SIM_DESIGN=designs/combiner_150.json SIM_OUT=build/sim_150
	$(MAKE) -f tools/sim.mk sim-case SIM_DESIGN=designs/branch_150.json SIM_OUT=build/sim_150 \
	  SIM_CASE=regimes SIM_NETLIST=build/branch_150/final/final.v
	$(call own_checks,branch_150,combiner_150,_150)

# The metal-only ECO adds its gate-to-gate equivalence and the layer-by-layer
# comparison of its stream with the tap-leakage ECO's.
own-checks-meco:
	$(MAKE) -f tools/sim.mk sim-four-state SIM_DESIGN=designs/combiner_meco.json SIM_OUT=build/sim_meco
	$(call own_checks,branch_meco,combiner_meco,_meco)
	$(MAKE) DESIGN=branch MECO_OUT=$(MECO_BUILD) meco-equivalence-layout
	$(PYTHON) scripts/gds_compare.py build/branch_eco/final/final.gds $(MECO_BUILD)/final/final.gds \
	  --lyp $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --report $(MECO_BUILD)/gds_compare.txt

else

# A speed grade's settings include the design's and change what differs, so
# its stages also follow the design's settings.
DESIGN_CONFIG := $(CURDIR)/flow/$(LEVEL)/config.mk
GRADE_BASE_CONFIG := $(if $(GRADE),$(CURDIR)/flow/$(DESIGN)/config.mk)
LEVEL_CONFIGS := $(DESIGN_CONFIG) $(GRADE_BASE_CONFIG)
include $(DESIGN_CONFIG)
include flow/$(DESIGN)/fill.mk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)

LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
SDC_FILES = $(wildcard $(dir $(SDC_FILE))*.sdc) $(GRADE_SDC_FILES)
MODE_SDCS ?= constraints/$(DESIGN)/func.sdc constraints/$(DESIGN)/shift.sdc

FINAL        = $(BUILD)/final
FINAL_FILES  = $(FINAL)/final.gds $(FINAL)/final.def $(FINAL)/final.v \
               $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(corner).spef)
VIEW_CORNERS = slow typ fast
VIEW_FILES   = $(BUILD)/views/$(DESIGN).lef $(VIEW_CORNERS:%=$(BUILD)/views/$(DESIGN)_%.lib)
ROUTE_VIEWS  = $(BUILD)/views_route/$(DESIGN).lef $(VIEW_CORNERS:%=$(BUILD)/views_route/$(DESIGN)_%.lib)
EARLY_FILES  = $(BUILD)/views_early/$(DESIGN).lef $(CORNERS:%=$(BUILD)/views_early/$(DESIGN)_%.lib)
VIEW_SDC     = $(BUILD)/views_sdc/$(notdir $(SDC_FILE))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan place cts grt route fill finish views views_route views_early check gate early \
        level-signoff signoff ci own-checks clean
all: finish views $(if $(filter branch,$(DESIGN)),views_route) check equivalence

synth:       $(BUILD)/synth/$(DESIGN).v
floorplan:   $(BUILD)/floorplan/floorplan.png
place:       $(BUILD)/place/placed.png
cts:         $(BUILD)/cts/cts.png
grt:         $(BUILD)/grt/timing.txt
route:       $(BUILD)/route/routed.png
fill:        $(BUILD)/fill/fill.odb
finish:      $(FINAL_FILES) $(FINAL)/final.png
views:       $(VIEW_FILES)
views_route: $(ROUTE_VIEWS)
views_early: $(EARLY_FILES)
check:       $(BUILD)/place/check.txt

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# Each stage is done again when the contents of its own sources change, and
# when the stage before it is done again.
include flow/common/stamp.mk

HELPERS = $(COMMON)/export.tcl $(COMMON)/scan.tcl $(COMMON)/timing_report.tcl

$(eval $(call stamp_rule,floorplan,$(LEVEL_CONFIGS) $(SDC_FILES) $(HELPERS) $(PRE_FLOORPLAN_TCL) \
  $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL) $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) \
  $(PDN_TCL) $(POST_PDN_TCL)))
$(eval $(call stamp_rule,place,$(LEVEL_CONFIGS) $(HELPERS) $(PRE_IO_PLACEMENT_TCL) \
  $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(COMMON)/spares.tcl))
$(eval $(call stamp_rule,cts,$(LEVEL_CONFIGS) $(SDC_FILES) $(HELPERS) $(POST_CTS_TCL) $(COMMON)/clock_sizing.tcl))
$(eval $(call stamp_rule,grt,$(LEVEL_CONFIGS) $(HELPERS) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)))
$(eval $(call stamp_rule,route,$(LEVEL_CONFIGS) $(HELPERS) $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)))
$(eval $(call stamp_rule,fill,$(FILL_RULES) $(COMMON)/metal_fill.tcl $(COMMON)/fill_stage.tcl flow/$(DESIGN)/fill.mk \
  $(SDC_FILES)))
$(eval $(call stamp_rule,finish,$(LEVEL_CONFIGS) $(HELPERS) $(POST_FINAL_REPORT_TCL) $(COMMON)/gds_pins.py \
  $(COMMON)/gds_fill.py))
$(eval $(call stamp_rule,views,$(SDC_FILES) $(COMMON)/abstract.tcl))
$(eval $(call stamp_rule,check,$(LEVEL_CONFIGS) scripts/check_floorplan.py))

include tools/flow.mk

# ----------------------------------------------------------------------------
# Layout for the top
# ----------------------------------------------------------------------------
# Pin shapes are copied onto the drawn metal, where the top's wires meet
# them, and the Activ and GatPoly fill, which the database has no layer
# for, is drawn into the top cell. $(call GDS_FINISH,STREAM,FINAL)
define GDS_FINISH
$(KLAYOUT) -zz -rd input=$(1) -rd output=$(2:.gds=_pins.gds) -rd pin_datatype=$(GDS_PIN_DATATYPE) \
  -rd drawing_datatype=$(GDS_DRAWING_DATATYPE) -r $(COMMON)/gds_pins.py
$(KLAYOUT) -zz -rd input=$(2:.gds=_pins.gds) -rd output=$(2) -rd report=$(dir $(2))base_fill.txt \
  -r $(COMMON)/gds_fill.py
rm -f $(2:.gds=_pins.gds)
endef

$(FINAL)/final.gds: $(FINAL)/stream.gds $(call stamp,finish)
	$(call GDS_FINISH,$<,$@)

# The metal fill of a finished layout drawn again, in some tiles and in all,
# keeping the nets that its fill step kept clear
FILL_REPEAT_LEVEL ?= $(DESIGN)
FILL_CRITICAL_branch      = build/branch/fill/critical_nets.txt
FILL_CRITICAL_combiner    = build/combiner/fill/critical_nets.txt
FILL_CRITICAL_branch_eco  = build/branch_eco/fill_critical_nets.txt
FILL_CRITICAL_branch_meco = build/branch_eco/fill_critical_nets.txt
FILL_CRITICAL_branch_150  = build/branch_150/fill/critical_nets.txt
FILL_CRITICAL_combiner_150 = build/combiner_150/fill/critical_nets.txt
FILL_REPEAT_OUT    = build/fillchecks/$(FILL_REPEAT_LEVEL)

.PHONY: fill-repeat
fill-repeat:
	mkdir -p $(FILL_REPEAT_OUT)
	FILL_REPEAT_DATABASE=build/$(FILL_REPEAT_LEVEL)/final/final.odb FILL_REPEAT_REPORT=$(FILL_REPEAT_OUT)/fill_repeat.txt \
	  FILL_CRITICAL_NETS=$(FILL_CRITICAL_$(FILL_REPEAT_LEVEL)) \
	  FILL_WORK=$(FILL_REPEAT_OUT)/rules $(LAYOUT) -exit $(COMMON)/fill_repeat.tcl > $(FILL_REPEAT_OUT)/fill_repeat.log 2>&1

# Timing views are written without driving cells on the inputs.
$(VIEW_SDC): $(call stamp,views)
	mkdir -p $(@D)
	for sdc in $(SDC_FILES); do grep -v '^ *set_driving_cell' $$sdc > $(@D)/$$(basename $$sdc); done

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
%.png: %.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(LEF_FILES)" \
	  $(OPENROAD) -no_init -exit $(COMMON)/picture.tcl

# Spare groups of a final layout, those that an edit log names as used in
# another colour
SPARE_PICTURE_DEF   ?= $(FINAL)/final.def
SPARE_PICTURE_EDITS ?=
SPARE_PICTURE       ?= $(FINAL)/spares.png

.PHONY: spares-picture
spares-picture:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SPARE_PICTURE_DEF) IMAGE_FILE=$(SPARE_PICTURE) IMAGE_WIDTH=400 \
	  LEF_FILES="$(LEF_FILES)" SPARES_IN_USE="$(if $(SPARE_PICTURE_EDITS),$$(awk '$$1 == "use" { print $$2 }' $(SPARE_PICTURE_EDITS)))" \
	  $(OPENROAD) -gui -no_init $(COMMON)/spares_picture.tcl

# Close view of the metal fill beside the clock wires and a spare group
FILL_PICTURE_GROUP ?= spare_10

.PHONY: fill-picture
fill-picture:
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL)/final.def IMAGE_FILE=$(FINAL)/fill.png IMAGE_WIDTH=800 \
	  IMAGE_MARGIN_UM=12 SPARE_GROUP=$(FILL_PICTURE_GROUP) LEF_FILES="$(LEF_FILES)" \
	  $(OPENROAD) -gui -no_init $(COMMON)/fill_picture.tcl

# The picture in the README, from the stream
$(FINAL)/layout.png: $(FINAL)/final.gds $(COMMON)/gds_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -rd gds=$< -rd out=$@ -rd width=1000 -rd height=500 \
	  -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -r $(COMMON)/gds_picture.py

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
$(BUILD)/place/check.txt: $(BUILD)/place/placed.def $(BUILD)/floorplan/floorplan.def $(call stamp,check)
	$(PYTHON) scripts/check_floorplan.py $(addprefix --config ,$(GRADE_BASE_CONFIG) $(DESIGN_CONFIG)) \
	  --floorplan $(BUILD)/floorplan/floorplan.def --placed $(BUILD)/place/placed.def \
	  $(addprefix --liberty ,$(SLOW_LIB_FILES)) $(LEF_FILES) | tee $@

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and unconnected supply pins stop the flow after placement.
gate: $(BUILD)/place/placed.def
	for sdc in $(MODE_SDCS); do \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIB_FILES)" DEF_FILE=$< MODE_SDC=$$sdc \
	  MACRO_ORIENT=$(MACRO_ORIENT) $(OPENROAD) -no_init -exit $(COMMON)/place_gate.tcl \
	  > $(BUILD)/place/gate_$$(basename $$sdc .sdc).log 2>&1; status=$$?; \
	  grep '^GATE' $(BUILD)/place/gate_$$(basename $$sdc .sdc).log; \
	  [ $$status = 0 ] || exit 1; \
	done

early: $(BUILD)/place/placed.def
	signoff run signoff/$(LEVEL).toml --early $< --out $(BUILD)/early

# The whole run of a level writes to build/signoff/NAME, where the top's
# check of its partition finds it.
level-signoff: $(FINAL_FILES) $(VIEW_FILES)
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/orfs $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt \
	  $(BUILD)/route $(FINAL) $(BUILD)/views $(BUILD)/views_sdc $(BUILD)/equivalence \
	  $(BUILD)/equivalence_final $(BUILD)/early $(STAMP_DIR)
include tools/top.mk
include tools/eco_top.mk
ifeq ($(DESIGN),branch)
include tools/eco.mk
include tools/meco.mk
endif

endif
