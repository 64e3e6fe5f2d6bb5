# ----------------------------------------------------------------------------
# fill_power.mk
# Workload power of each level with the fill
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FILL_OUT          ?= build/flat_fill
FILL_POWER_OUT    ?= build/fill_power
FILL_POWER_TOOL   ?= /usr/local/bin/laypnr
FILL_POWER_LEVELS ?= branch combiner branch_eco combiner_eco branch_meco combiner_meco branch_150 combiner_150
FILL_POWER_TREATMENTS ?= none drawn grounded floating
FLOW_HOME         ?= /opt/orfs/flow
PYTHON            ?= python3

# Sign-off's own cell views of its power run, with the router's
# parasitics of each fill treatment (tools/flat_fill.mk)
fill_power_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(wildcard build/signoff/$(1)/power/macro*.lib)

define fill_power_run
$(FILL_POWER_OUT)/$(1)/$(2).tsv: $(FILL_OUT)/parasitics/$(1)/$(2)/typ.spef build/$(1)/final/final.odb \
  build/signoff/$(1)/report.json scripts/fill_power.tcl
	mkdir -p $$(@D)
	POWER_LIBERTY="$$(call fill_power_liberty,$(1))" POWER_DATABASE=build/$(1)/final/final.odb \
	  POWER_SPEF=$(FILL_OUT)/parasitics/$(1)/$(2)/typ.spef POWER_RUN=build/signoff/$(1) POWER_TABLE=$$@.new \
	  $(FILL_POWER_TOOL) -exit scripts/fill_power.tcl > $(FILL_POWER_OUT)/$(1)/$(2).log 2>&1
	mv $$@.new $$@
endef

$(foreach level,$(FILL_POWER_LEVELS),$(foreach treatment,$(FILL_POWER_TREATMENTS),\
  $(eval $(call fill_power_run,$(level),$(treatment)))))

.PHONY: fill-power
fill-power: $(foreach level,$(FILL_POWER_LEVELS),$(FILL_POWER_TREATMENTS:%=$(FILL_POWER_OUT)/$(level)/%.tsv))
	$(PYTHON) scripts/fill_power_summary.py --out $(FILL_POWER_OUT) --levels $(FILL_POWER_LEVELS) \
	  --treatments $(FILL_POWER_TREATMENTS) --judged drawn --report $(FILL_POWER_OUT)/summary.txt
