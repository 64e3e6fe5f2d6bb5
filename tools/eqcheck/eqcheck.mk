# ----------------------------------------------------------------------------
# eqcheck.mk
# Placed netlist proved equal to the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/. Scan
# is held off: scan_en is 0, and scan_out is left out of both designs.
EQCHECK_DIR = $(realpath $(dir $(BUILD)))/$(DESIGN)/equivalence

.PHONY: equivalence
equivalence: $(BUILD)/equivalence/result.txt

$(BUILD)/equivalence/result.txt: $(BUILD)/place/placed.v $(BUILD)/synth/$(DESIGN).v \
                                 tools/eqcheck/job.yaml.in tools/eqcheck/remove_ports.py
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --remove-port scan_out \
	  -y $(RTL_LIBRARY_DIR) +libext+.sv --findings $(EQCHECK_DIR)/in/findings.txt \
	  -o $(EQCHECK_DIR)/in/reference.v $(VERILOG_FILES)
	$(PYTHON) tools/eqcheck/remove_ports.py $(BUILD)/place/placed.v $(EQCHECK_DIR)/in/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	cp $(SLOW_LIB_FILES) $(EQCHECK_DIR)/in/
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIB_FILES),'in/$(notdir $(lib))',)|" -e 's|,\]|]|' \
	  tools/eqcheck/job.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQUIVALENCE) --config job.yaml | tee result.txt
