# the engine count follows the RTL's default unless given on the command line
ENGINES ?= $(shell sed -n 's/^ *parameter int ENGINES = \([0-9]\).*/\1/p' rtl/ppe_tile.sv)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/ppe_tile.func.sdc
SYNTH_NETLIST := $(FLOW_BUILD)/synth/ppe_tile.synth.v

include tools/tools.mk

.PHONY: all synth floorplan scan global_place place flow-ci ci equivalence picture model signoff cell-counts clean-flow
.DELETE_ON_ERROR:

all: place

# stage stamps
# a stage reruns only when the hash of its inputs' content changes
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef
FORCE:

FLOW_COMMON := flow/settings.tcl flow/checks.tcl $(FUNC_SDC) tools/tools.mk

# synthesis
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,ENGINES=$(ENGINES) $(PLATFORM_DIR))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	printf '%s\n' $(abspath $(RTL_FILES)) > $(@D)/rtl.f
	$(call run_synth,$(@D),$(@D)/rtl.f,ENGINES=$(ENGINES),$(FUNC_SDC))

synth: $(SYNTH_NETLIST)

# floorplan, macros, pins and power grid
$(FLOW_BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/grid.tcl,$(PLATFORM_DIR))

$(FLOW_BUILD)/floorplan/ppe_tile.def: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

floorplan: $(FLOW_BUILD)/floorplan/ppe_tile.def

# scan swap
$(FLOW_BUILD)/scan/inputs.sha: $(FLOW_BUILD)/floorplan/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan/ppe_tile.def $(FLOW_COMMON) flow/scan.tcl $(wildcard flow/scan_swap.tcl),)

$(FLOW_BUILD)/scan/ppe_tile.def: $(FLOW_BUILD)/scan/inputs.sha
	$(call run_layout,flow/scan.tcl,$(@D)/scan.log)

scan: $(FLOW_BUILD)/scan/ppe_tile.def

# global placement and scan stitch
$(FLOW_BUILD)/global_place/inputs.sha: $(FLOW_BUILD)/scan/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/scan/ppe_tile.def $(FLOW_COMMON) flow/global_place.tcl $(wildcard flow/scan_stitch.tcl),)

$(FLOW_BUILD)/global_place/ppe_tile.def: $(FLOW_BUILD)/global_place/inputs.sha
	$(call run_layout,flow/global_place.tcl,$(@D)/global_place.log)

global_place: $(FLOW_BUILD)/global_place/ppe_tile.def

# repair, detailed placement and timing
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/global_place/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/global_place/ppe_tile.def $(FLOW_COMMON) flow/detail_place.tcl flow/timing.tcl,)

$(FLOW_BUILD)/place/ppe_tile.def: $(FLOW_BUILD)/place/inputs.sha
	$(call run_layout,flow/detail_place.tcl,$(@D)/detail_place.log)

place: $(FLOW_BUILD)/place/ppe_tile.def

# picture of the placed design
$(FLOW_BUILD)/place/ppe_tile.png: $(FLOW_BUILD)/place/ppe_tile.def flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	  PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

picture: $(FLOW_BUILD)/place/ppe_tile.png

# equivalence of the netlist after global placement and stitching
$(FLOW_BUILD)/equivalence/inputs.sha: $(FLOW_BUILD)/global_place/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/global_place/ppe_tile.v $(RTL_FILES) tools/equivalence.yaml tools/drop_ports.py tools/tools.mk,ENGINES=$(ENGINES))

$(FLOW_BUILD)/equivalence.pass: $(FLOW_BUILD)/equivalence/inputs.sha
	$(call run_equivalence,$(FLOW_BUILD)/global_place/ppe_tile.v,$(FLOW_BUILD)/synth/rtl.f)
	touch $@

equivalence: $(FLOW_BUILD)/equivalence.pass

flow-ci: global_place equivalence

# checks of every landing
ci:
	scripts/ci.sh

# cell counts for each engine count
cell-counts:
	rm -f $(FLOW_BUILD)/cell_counts.txt
	for engines in 1 2 3; do \
	  $(MAKE) --no-print-directory ENGINES=$$engines FLOW_BUILD=$(FLOW_BUILD)/engines_$$engines synth || exit 1; \
	  printf 'ENGINES=%s ' $$engines >> $(FLOW_BUILD)/cell_counts.txt; \
	  $(call cell_count,$(FLOW_BUILD)/engines_$$engines/synth/synth.log) >> $(FLOW_BUILD)/cell_counts.txt; \
	done
	{ echo 'area includes the macros; counts are of the synthesized netlist before scan'; \
	  echo 'command: make cell-counts, which runs for N in 1 2 3:'; \
	  echo '  make ENGINES=N FLOW_BUILD=$(FLOW_BUILD)/engines_N synth'; \
	  echo '  ($(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl, $(FUNC_SDC), slow corner)'; \
	  echo "rtl: $$(cat $(RTL_FILES) | sha256sum | cut -c1-16) over $(words $(RTL_FILES)) files"; \
	} >> $(FLOW_BUILD)/cell_counts.txt
	cat $(FLOW_BUILD)/cell_counts.txt

model:
	$(MAKE) -C model

signoff:
	signoff run signoff/ppe_tile.toml

clean-flow:
	rm -rf $(FLOW_BUILD)
