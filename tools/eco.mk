# metal-only change on the spare cells of a routed release
# needs tools.mk first, for the tool names, libraries and log faults

# kinds that the cone is mapped onto; spare flops and delay cells are
# assigned by the placement step, never by synthesis
ECO_CONE_CELLS := INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L \
  OAI21x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L BUFx4_ASAP7_75t_L

# fast corner views, for the delays of the hold estimate; functions are the
# same at every corner
ECO_LIBERTY = $(subst _SS_,_FF_,$(EQUIV_LIB_FILES))
ECO_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call run_eco_cone,eco_dir)
# maps eco_dir/cone.sv onto the spare kinds alone
define run_eco_cone
	env LIB_DIR=$(LIB_NLDM) CONE_OUT=$(abspath $(1)) CONE_RTL=$(abspath $(1))/cone.sv CONE_TOP=eco_cone \
	  THREADS=$(THREADS) CONE_CELLS="$(ECO_CONE_CELLS)" \
	  $(SYNTH_TOOL) $(TOOLS_DIR)/eco_cone.tcl > $(1)/cone_synth.log 2>&1 \
	  || { tail -20 $(1)/cone_synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(1)/cone_synth.log
	test -s $(1)/cone_mapped.v
endef

# $(call run_metal_equivalence,netlist,rtl_list,register_names)
# the equivalence job of tools.mk, at the make's own thread count; it proves
# the rerouted netlist against the changed RTL, whose synthesis stages give
# the hints. The checker pairs registers by name, so the netlist's copy names
# each spare flop after the register that it took.
define run_metal_equivalence
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/*.log && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top ppe_tile -G ENGINES=$(ENGINES) --remove-port scan_out \
	  $(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt -f $(2) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(realpath $(FLOW_BUILD))/synth/stages $(EQUIV_DIR)/in/stages
	python3 $(TOOLS_DIR)/drop_ports.py scan_out < $(1) > $(EQUIV_DIR)/dropped.v
	python3 $(TOOLS_DIR)/rename_registers.py $(3) < $(EQUIV_DIR)/dropped.v > $(EQUIV_DIR)/in/netlist.v
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	  sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|^threads: .*|threads: $(THREADS)|" \
	  $(TOOLS_DIR)/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > out.log 2>&1; status=$$?; \
	  tail -20 out.log; test $$status -eq 0
endef
