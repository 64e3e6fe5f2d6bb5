# ----------------------------------------------------------------------------
# scan.mk
# Scan shift check of both levels
# ----------------------------------------------------------------------------
SCAN_OUT    ?= build/scan
SCAN_PYTHON ?= python3
SCAN_SEED   ?= 1

# The script fills in {files}, its file list, and {top}, the harness.
# Specify blocks are off, so the netlist shifts with zero delays. Icarus is
# not used here: with zero delays it let a flop behind a clock buffer take
# the new value of the flop before it, and so lost a bit in the chain.
SCAN_SIMULATE = poppy sim -f {files} --top {top} -nospecify --seed $(SCAN_SEED) --threads 1

SCAN_KIT     = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_LIBERTY = $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib

# Netlists and layout logs. Left empty, the newest netlist of each level
# with stitched chains is taken, with the newest log that gives their
# lengths. SCAN_PARTITION = rtl runs the partitions from RTL under the top.
SCAN_BRANCH_NETLIST   ?=
SCAN_BRANCH_REPORT    ?=
SCAN_COMBINER_NETLIST ?=
SCAN_COMBINER_REPORT  ?=
SCAN_PARTITION        ?=

SCAN_CHECK = $(SCAN_PYTHON) scripts/scan_shift.py --simulate '$(SCAN_SIMULATE)' \
             $(addprefix --liberty ,$(SCAN_LIBERTY))

.PHONY: scan-shift scan-shift-branch scan-shift-combiner

scan-shift: scan-shift-branch scan-shift-combiner

scan-shift-branch:
	$(SCAN_CHECK) --level branch --out $(SCAN_OUT)/branch \
	  $(addprefix --netlist ,$(SCAN_BRANCH_NETLIST)) $(addprefix --report ,$(SCAN_BRANCH_REPORT))

scan-shift-combiner:
	$(SCAN_CHECK) --level combiner --out $(SCAN_OUT)/combiner \
	  $(addprefix --netlist ,$(SCAN_COMBINER_NETLIST)) $(addprefix --report ,$(SCAN_COMBINER_REPORT)) \
	  $(addprefix --partition ,$(SCAN_PARTITION)) \
	  $(addprefix --partition-report ,$(SCAN_BRANCH_REPORT))
