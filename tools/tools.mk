# synthesis, layout, simulation and equivalence tools

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# messages that fail a stage
# SDC-002 is an SDC line that matched nothing or could not run
SYNTH_LOG_FAULTS := \[SDC-002\]
LAYOUT_LOG_FAULTS := ^\[WARNING STA-[0-9]+\] .*( not found|does nothing)

# $(call run_synth,out_dir,rtl_list,parameters,sdc)
define run_synth
	env SYNTH_OUT=$(1) SYNTH_RTL=$(2) SYNTH_PARAMS="$(3)" SYNTH_SDC=$(4) SYNTH_TOP=ppe_tile \
	  LIB_DIR=$(PLATFORM_DIR)/lib/NLDM THREADS=$(THREADS) \
	  $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(1)/synth.log
endef

# $(call run_layout,script,log[,more environment])
define run_layout
	@mkdir -p $(dir $(2))
	env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	  NETLIST=$(abspath $(SYNTH_NETLIST)) OMP_NUM_THREADS=$(THREADS) $(3) \
	  $(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(2); tail -5 $(2); exit 1; }
	! grep -E '$(LAYOUT_LOG_FAULTS)' $(2)
endef

# one line of cell count and area from a synthesis log
cell_count = grep -o 'FLOW-040\] [0-9]* cells, [0-9]* of them registers, area [0-9.]*' $(1) | sed 's/FLOW-040\] //'

# equivalence of the placed netlist with the RTL
# the checker refuses links and inputs in its own folder, so it runs in the
# real build folder with the inputs one level down
EQUIV_DIR = $(realpath $(FLOW_BUILD))/eqcheck
LIB_NLDM = $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIB_FILES = $(LIB_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
    OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(LIB_NLDM)/asap7sc7p5t_$(group).lib.gz)) \
  $(LIB_NLDM)/fakeram_256x128.lib $(LIB_NLDM)/fakeram7_64x256.lib $(LIB_NLDM)/fakeregfile_64x64.lib
comma := ,
EQUIV_LIBS = $(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(EQUIV_LIB_FILES),'$(lib)')))

# an x in the RTL is a don't-care for synthesis, and the job takes it so too
# $(call run_equivalence,netlist,rtl_list)
define run_equivalence
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/*.log && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top ppe_tile -G ENGINES=$(ENGINES) --remove-port scan_out \
	  $(foreach lib,$(EQUIV_LIB_FILES),--lib $(lib)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/findings.txt -f $(2) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(realpath $(FLOW_BUILD))/synth/stages $(EQUIV_DIR)/in/stages
	python3 $(TOOLS_DIR)/drop_ports.py scan_out < $(1) > $(EQUIV_DIR)/in/netlist.v
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	  sed -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  $(TOOLS_DIR)/equivalence.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > out.log 2>&1; status=$$?; \
	  tail -20 out.log; test $$status -eq 0
endef

# simulator and layout command for the project's own checks
SIM ?= poppy sim -nospecify
PNR ?= laypnr -exit
export SIM PNR
