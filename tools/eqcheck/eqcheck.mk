# ----------------------------------------------------------------------------
# eqcheck.mk
# Placed and final netlists proved equal to the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/. Scan
# is held off: scan_en is 0, and scan_out is left out of both designs. The
# top's partitions come from their timing views, so both designs hold them
# as boxes that are compared at their pins.

# Clocks of each level
# With more than one clock the pulse rule ends without an answer, so it is
# turned off there. Glitches and clock crossings of the top are then left
# unchecked by this job.
EQUIVALENCE_CLOCKS_branch   = clk
EQUIVALENCE_CLOCKS_combiner = clk aclk
EQUIVALENCE_CLOCKS          = $(EQUIVALENCE_CLOCKS_$(DESIGN))
EQUIVALENCE_CONTROL_RULE    = $(if $(word 2,$(EQUIVALENCE_CLOCKS)),off,on)

# Hints and budget
# A job reads the stages of the synthesis that made its netlist, and the
# folders in EQUIVALENCE_HINTS as well. A pass keeps its certificate in
# keep/, which a later job may read as hints. Hints guide the search and are
# not believed.
EQUIVALENCE_HINTS  ?=
EQUIVALENCE_BUDGET ?= 3600
equivalence_hints   = 'in/stages',$(foreach hint,$(EQUIVALENCE_HINTS),'in/hint_$(subst /,_,$(hint))',)

$(eval $(call stamp_rule,equivalence,tools/eqcheck/job.yaml.in tools/eqcheck/remove_ports.py))

# $(call equivalence_rule,FOLDER,NETLIST)
# The real folder is looked up when the job starts. Looked up when make reads
# this file, it is empty on a first build, which has no build folder yet.
define equivalence_rule
$(BUILD)/$(1)/result.txt: EQCHECK_HOME = $$(realpath $(BUILD))
$(BUILD)/$(1)/result.txt: $(2) $(BUILD)/synth/$(DESIGN).v $(call stamp,equivalence)
	@test -n "$(EQUIVALENCE_CLOCKS)" || { echo "No equivalence clocks for $(DESIGN)."; exit 1; }
	@test -d "$$(EQCHECK_HOME)" || { echo "No build folder for $(DESIGN)."; exit 1; }
	rm -rf $$(EQCHECK_HOME)/$(1)
	mkdir -p $$(EQCHECK_HOME)/$(1)/in
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  -y $(RTL_LIBRARY_DIR) +libext+.sv --findings $$(EQCHECK_HOME)/$(1)/in/findings.txt \
	  -o $$(EQCHECK_HOME)/$(1)/in/reference.v $(VERILOG_FILES)
	$(PYTHON) tools/eqcheck/remove_ports.py $(2) $$(EQCHECK_HOME)/$(1)/in/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $$(EQCHECK_HOME)/$(1)/in/stages
	$(foreach hint,$(EQUIVALENCE_HINTS),cp -r $(hint) $$(EQCHECK_HOME)/$(1)/in/hint_$(subst /,_,$(hint)) &&) true
	cp $(SLOW_LIB_FILES) $$(EQCHECK_HOME)/$(1)/in/
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIB_FILES),'in/$(notdir $(lib))',)|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(EQUIVALENCE_CLOCKS),'$(clock)',)|" \
	  -e 's|@CONTROL_RULE@|$(EQUIVALENCE_CONTROL_RULE)|' -e "s|@HINTS@|$(equivalence_hints)|" \
	  -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' -e 's|,\]|]|' \
	  tools/eqcheck/job.yaml.in > $$(EQCHECK_HOME)/$(1)/job.yaml
	cd $$(EQCHECK_HOME)/$(1) && $(EQUIVALENCE) --config job.yaml --keep keep | tee result.txt
endef

$(eval $(call equivalence_rule,equivalence,$(BUILD)/place/placed.v))
$(eval $(call equivalence_rule,equivalence_final,$(FINAL)/final.v))
$(eval $(call equivalence_rule,equivalence_synth,$(BUILD)/synth/$(DESIGN).v))

# The synthesis netlist's own job is the first step of the ECO's chain.
.PHONY: equivalence equivalence_place equivalence_final equivalence_synth
equivalence:       equivalence_place equivalence_final
equivalence_place: $(BUILD)/equivalence/result.txt
equivalence_final: $(BUILD)/equivalence_final/result.txt
equivalence_synth: $(BUILD)/equivalence_synth/result.txt

# ----------------------------------------------------------------------------
# Proof with one module held as a box
# ----------------------------------------------------------------------------
# Where the whole job ends without an answer, one module is proved alone,
# and held as a box in a second job over the rest of the partition. Each
# job proves a netlist of its own, synthesized by the flow's script and
# settings: the module alone as its top, and the partition with the module
# left as a box. The two make a hierarchical netlist of the partition. It
# stands beside the flow's flat netlist, which these jobs do not cover.
# The module alone reads the partition's constraints. Their lines that name
# the partition's ports only warn, so it is timed on its clock alone.
EQUIVALENCE_BOX_branch = widely_linear_fir
EQUIVALENCE_BOX        = $(EQUIVALENCE_BOX_$(DESIGN))
BOXED                  = $(BUILD)/boxed
boxed_module_sources   = $(filter %_pkg.sv,$(VERILOG_FILES)) $(RTL_LIBRARY_DIR)/$(EQUIVALENCE_BOX).sv
boxed_synthesis        = SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_LEF_FILES="$(LEF_FILES)" THREADS=$(THREADS) \
                         RTL_LIBRARY_DIR=$(RTL_LIBRARY_DIR) $(SYNTHESIS)

$(eval $(call stamp_rule,boxed,$(VERILOG_FILES) $(wildcard $(RTL_LIBRARY_DIR)/*.sv) $(SDC_FILES) \
  $(DESIGN_CONFIG) tools/synth.tcl tools/eqcheck/synth_boxed.tcl tools/eqcheck/job.yaml.in \
  tools/eqcheck/remove_ports.py))

# Synthesis of the module and of the rest
$(BOXED)/module/synth/$(EQUIVALENCE_BOX).v: $(call stamp,boxed)
	@test -n "$(EQUIVALENCE_BOX)" || { echo "No module to hold as a box in $(DESIGN)."; exit 1; }
	rm -rf $(BOXED)/module/synth
	mkdir -p $(BOXED)/module/synth
	DESIGN_NAME=$(EQUIVALENCE_BOX) VERILOG_FILES="$(boxed_module_sources)" SYNTH_DIR=$(BOXED)/module/synth \
	  $(boxed_synthesis) tools/synth.tcl 2>&1 | tee $(BOXED)/module/synth/synth.log

$(BOXED)/rest/synth/$(DESIGN_NAME).v: $(call stamp,boxed)
	@test -n "$(EQUIVALENCE_BOX)" || { echo "No module to hold as a box in $(DESIGN)."; exit 1; }
	rm -rf $(BOXED)/rest/synth
	mkdir -p $(BOXED)/rest/synth
	SYNTH_BOX_MODULES="$(EQUIVALENCE_BOX)" SYNTH_DIR=$(BOXED)/rest/synth \
	  $(boxed_synthesis) tools/eqcheck/synth_boxed.tcl 2>&1 | tee $(BOXED)/rest/synth/synth.log

# $(call boxed_job,PART,TOP,SOURCES,REFERENCE_OPTIONS,REMOVED_PORT)
# As the flow's own job, with the stages of the part's own synthesis. The
# module has no scan output, so its netlist is copied as it stands.
define boxed_job
$(BOXED)/$(1)/equivalence/result.txt: EQCHECK_HOME = $$(realpath $(BOXED)/$(1))
$(BOXED)/$(1)/equivalence/result.txt: $(BOXED)/$(1)/synth/$(2).v
	@test -n "$$(EQCHECK_HOME)" || { echo "No folder $(BOXED)/$(1)."; exit 1; }
	rm -rf $$(EQCHECK_HOME)/equivalence
	mkdir -p $$(EQCHECK_HOME)/equivalence/in
	$(SYNTHESIS) ref --top $(2) $(addprefix --lib ,$(SLOW_LIB_FILES)) $(4) $(addprefix --remove-port ,$(5)) \
	  -y $(RTL_LIBRARY_DIR) +libext+.sv --findings $$(EQCHECK_HOME)/equivalence/in/findings.txt \
	  -o $$(EQCHECK_HOME)/equivalence/in/reference.v $(3)
	$(if $(5),$(PYTHON) tools/eqcheck/remove_ports.py $$< $$(EQCHECK_HOME)/equivalence/in/netlist.v $(5),cp $$< $$(EQCHECK_HOME)/equivalence/in/netlist.v)
	cp -r $(BOXED)/$(1)/synth/stages $$(EQCHECK_HOME)/equivalence/in/stages
	cp $(SLOW_LIB_FILES) $$(EQCHECK_HOME)/equivalence/in/
	sed -e 's|@TOP@|$(2)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIB_FILES),'in/$(notdir $(lib))',)|" \
	  -e "s|@CLOCKS@|$(foreach clock,$(EQUIVALENCE_CLOCKS),'$(clock)',)|" \
	  -e 's|@CONTROL_RULE@|$(EQUIVALENCE_CONTROL_RULE)|' -e "s|@HINTS@|'in/stages'|" \
	  -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' -e 's|,\]|]|' \
	  tools/eqcheck/job.yaml.in > $$(EQCHECK_HOME)/equivalence/job.yaml
	cd $$(EQCHECK_HOME)/equivalence && $(EQUIVALENCE) --config job.yaml --keep keep | tee result.txt
endef

# Jobs of the module and of the rest
$(eval $(call boxed_job,module,$(EQUIVALENCE_BOX),$(boxed_module_sources),,))
$(eval $(call boxed_job,rest,$(DESIGN_NAME),$(VERILOG_FILES),--blackbox $(EQUIVALENCE_BOX),scan_out))

.PHONY: equivalence_boxed
equivalence_boxed: $(BOXED)/module/equivalence/result.txt $(BOXED)/rest/equivalence/result.txt
