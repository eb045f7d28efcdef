# metal revision on the spares of a routed release
# FLOW_BUILD is the metal revision's own folder, $(METAL_BUILD) or
# $(HASH_METAL_BUILD), whose patched sources the Makefile copies; gds, views
# and the sign-off configuration then take its final database as they take a
# release's. METAL_BASE is the release's folder.
#   make FLOW_BUILD=build/metal METAL_BASE=build/flow metal-eco
#   make FLOW_BUILD=build/hash_metal METAL_BASE=build/hash metal-eco

include tools/eco.mk

METAL_BASE ?= build/flow
METAL_RTL = $(patsubst rtl/%,$(FLOW_BUILD)/src/rtl/%,$(RTL_FILES))
METAL_ECO := $(FLOW_BUILD)/eco
METAL_REPORTS := $(FLOW_BUILD)/metal_eco
ECO_PATCH_ARGS = --routed $(METAL_BASE)/final/ppe_tile.v --def $(METAL_BASE)/final/ppe_tile.def \
  --lef $(ECO_LEF) --liberty $(ECO_LIBERTY)

.PHONY: metal-synth metal-edits metal-route metal-eco metal-equivalence

# full netlist of the changed RTL, by the release's own synthesis rule; it is
# the reference of equivalence and sign-off
metal-synth: $(FLOW_BUILD)/src/applied
	$(MAKE) --no-print-directory RTL_FILES="$(METAL_RTL)" synth

# changed logic, mapped onto the spare kinds and assigned to spares
metal-edits: metal-synth
	mkdir -p $(METAL_ECO)
	$(PYTHON_EXE) scripts/eco_patch.py cone $(ECO_PATCH_ARGS) --synth $(SYNTH_NETLIST) --out $(METAL_ECO)
	$(call run_eco_cone,$(METAL_ECO))
	$(PYTHON_EXE) scripts/eco_patch.py place $(ECO_PATCH_ARGS) --mapped $(METAL_ECO)/cone_mapped.v --out $(METAL_ECO)

# pins moved and touched nets routed again on the release's database, then
# the new netlist against the changed RTL's and the nets whose wiring differs
# from the release
metal-route: metal-edits
	$(call run_layout,flow/metal_eco.tcl,$(METAL_REPORTS)/metal_eco.log,ECO_BASE=$(abspath $(METAL_BASE)) ECO_EDITS=$(abspath $(METAL_ECO))/edits.txt)
	$(PYTHON_EXE) scripts/eco_patch.py check --synth $(SYNTH_NETLIST) --routed $(FINAL).v \
	  --registers $(METAL_ECO)/registers.json --liberty $(ECO_LIBERTY) > $(METAL_REPORTS)/check.log \
	  || { tail -20 $(METAL_REPORTS)/check.log; exit 1; }
	$(PYTHON_EXE) scripts/eco_patch.py routes --before $(METAL_BASE)/final/ppe_tile.def --after $(FINAL).def \
	  --touched $(METAL_REPORTS)/touched_nets.txt --out $(METAL_REPORTS)/routes.rpt

metal-eco: metal-route
	rm -f $(FINAL).gds
	$(MAKE) --no-print-directory -o $(FINAL).def gds

metal-equivalence:
	$(call run_metal_equivalence,$(FINAL).v,$(FLOW_BUILD)/synth/rtl.f,$(METAL_ECO)/registers.json)
