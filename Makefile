# the engine count follows the RTL's default unless given on the command line
ENGINES ?= $(shell sed -n 's/^ *parameter int ENGINES = \([0-9]\).*/\1/p' rtl/ppe_tile.sv)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_BUILD ?= build/flow
# layout scripts and their settings; the two-engine derivative runs copies
FLOW_DIR ?= flow
PYTHON_EXE ?= python3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/ppe_tile.func.sdc
# constraints of synthesis and the layout sessions; the release targets give
# those that their layouts were made with, and views and sign-off keep FUNC_SDC
LAYOUT_SDC ?= $(FUNC_SDC)
export LAYOUT_SDC
SYNTH_NETLIST := $(FLOW_BUILD)/synth/ppe_tile.synth.v

include tools/tools.mk
include tools/eco.mk

.PHONY: all synth floorplan scan global_place place cts global_route detail_route final gds views eco flow-ci ci equivalence picture model signoff cell-counts clean-flow readme-picture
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

FLOW_COMMON := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/checks.tcl $(LAYOUT_SDC) tools/tools.mk \
  $(wildcard $(FLOW_DIR)/hold_repair.tcl)

# synthesis
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(LAYOUT_SDC) tools/synth.tcl tools/tools.mk,ENGINES=$(ENGINES) $(PLATFORM_DIR))

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth/inputs.sha
	rm -rf $(@D)/stages
	printf '%s\n' $(abspath $(RTL_FILES)) > $(@D)/rtl.f
	$(call run_synth,$(@D),$(@D)/rtl.f,ENGINES=$(ENGINES),$(LAYOUT_SDC))

synth: $(SYNTH_NETLIST)

# floorplan, macros, pins and power grid
$(FLOW_BUILD)/floorplan/inputs.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/grid.tcl,$(PLATFORM_DIR))

$(FLOW_BUILD)/floorplan/ppe_tile.def: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run_layout,$(FLOW_DIR)/floorplan.tcl,$(@D)/floorplan.log)

floorplan: $(FLOW_BUILD)/floorplan/ppe_tile.def

# scan swap
$(FLOW_BUILD)/scan/inputs.sha: $(FLOW_BUILD)/floorplan/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan/ppe_tile.def $(FLOW_COMMON) $(FLOW_DIR)/scan.tcl $(wildcard $(FLOW_DIR)/scan_swap.tcl),)

$(FLOW_BUILD)/scan/ppe_tile.def: $(FLOW_BUILD)/scan/inputs.sha
	$(call run_layout,$(FLOW_DIR)/scan.tcl,$(@D)/scan.log)

scan: $(FLOW_BUILD)/scan/ppe_tile.def

# global placement and scan stitch
$(FLOW_BUILD)/global_place/inputs.sha: $(FLOW_BUILD)/scan/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/scan/ppe_tile.def $(FLOW_COMMON) $(FLOW_DIR)/global_place.tcl $(wildcard $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/engine_regions.tcl),)

$(FLOW_BUILD)/global_place/ppe_tile.def: $(FLOW_BUILD)/global_place/inputs.sha
	$(call run_layout,$(FLOW_DIR)/global_place.tcl,$(@D)/global_place.log)

global_place: $(FLOW_BUILD)/global_place/ppe_tile.def

# repair, detailed placement and timing
# only the derivative's copied flow holds lite_spares.tcl, so the one-engine
# stamp stays as it was
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/global_place/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/global_place/ppe_tile.def $(FLOW_COMMON) $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/spares.tcl $(wildcard $(FLOW_DIR)/lite_spares.tcl) $(FLOW_DIR)/timing.tcl,)

$(FLOW_BUILD)/place/ppe_tile.def: $(FLOW_BUILD)/place/inputs.sha
	$(call run_layout,$(FLOW_DIR)/detail_place.tcl,$(@D)/detail_place.log)

place: $(FLOW_BUILD)/place/ppe_tile.def

# clock tree, memory clocks, lite_clk balance, scan chains by leaf net and
# repair at both corners
$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/place/ppe_tile.def $(FLOW_BUILD)/place/scan_chains.txt $(FLOW_COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/corner_timing.tcl,)

$(FLOW_BUILD)/cts/ppe_tile.def: $(FLOW_BUILD)/cts/inputs.sha
	$(call run_layout,$(FLOW_DIR)/cts.tcl,$(@D)/cts.log)

cts: $(FLOW_BUILD)/cts/ppe_tile.def

# global route, repair on its parasitics, antenna check
$(FLOW_BUILD)/global_route/inputs.sha: $(FLOW_BUILD)/cts/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/cts/ppe_tile.def $(FLOW_COMMON) $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/corner_timing.tcl,)

$(FLOW_BUILD)/global_route/ppe_tile.def: $(FLOW_BUILD)/global_route/inputs.sha
	$(call run_layout,$(FLOW_DIR)/global_route.tcl,$(@D)/global_route.log)

global_route: $(FLOW_BUILD)/global_route/ppe_tile.def

# detailed route
$(FLOW_BUILD)/detail_route/inputs.sha: $(FLOW_BUILD)/global_route/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/global_route/ppe_tile.def $(FLOW_COMMON) $(FLOW_DIR)/detail_route.tcl,)

$(FLOW_BUILD)/detail_route/ppe_tile.def: $(FLOW_BUILD)/detail_route/inputs.sha
	$(call run_layout,$(FLOW_DIR)/detail_route.tcl,$(@D)/detail_route.log)

detail_route: $(FLOW_BUILD)/detail_route/ppe_tile.def

# fillers, checks, final database, netlist and parasitics
FINAL := $(FLOW_BUILD)/final/ppe_tile
$(FLOW_BUILD)/final/inputs.sha: $(FLOW_BUILD)/detail_route/ppe_tile.def FORCE
	$(call stamp,$(FLOW_BUILD)/detail_route/ppe_tile.def $(FLOW_COMMON) $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/corner_timing.tcl,)

$(FINAL).def: $(FLOW_BUILD)/final/inputs.sha
	$(call run_layout,$(FLOW_DIR)/finish.tcl,$(@D)/finish.log)

final: $(FINAL).def

# layout stream, merged with the cells' own layouts
GDS_FILES := $(sort $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds))
$(FINAL).gds: $(FINAL).def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FINAL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(GDS_FILES) --allow-empty 'fake(ram|regfile).*' --out $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }

gds: $(FINAL).gds

# hand-off views: abstract, timing models by corner, netlist, parasitics, constraints
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := ss tt ff
$(VIEWS)/ppe_tile.views.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/ppe_tile_%.lib: $(FINAL).def $(VIEWS)/ppe_tile.views.sdc $(FLOW_DIR)/views.tcl
	$(call run_layout,$(FLOW_DIR)/views.tcl,$(VIEWS)/views_$*.log,VIEW_CORNER=$*)

# pin order for the chip
$(VIEWS)/ppe_tile.pins.csv: $(FINAL).def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/pin_order.py --def $(FINAL).def --out $@

views: $(FINAL).gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ppe_tile_$(corner).lib) $(VIEWS)/ppe_tile.pins.csv
	cp $(FUNC_SDC) constraints/ppe_tile.shift.sdc $(VIEWS)/
	cp $(FINAL).v $(FINAL).gds $(VIEWS)/
	ls -l $(VIEWS)

# scripted round on the routed database for the last violations, then the
# final stage again from its result
# The round runs once for each final stage, so that the released database is
# rebuilt, never repaired a second time.
$(FLOW_BUILD)/eco/inputs.sha: $(FLOW_BUILD)/final/inputs.sha FORCE
	$(call stamp,$(FLOW_BUILD)/final/inputs.sha $(FLOW_COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/corner_timing.tcl,)

$(FLOW_BUILD)/eco/done: $(FLOW_BUILD)/eco/inputs.sha $(FINAL).def
	$(call run_layout,$(FLOW_DIR)/eco.tcl,$(FLOW_BUILD)/eco/eco.log)
	$(call run_layout,$(FLOW_DIR)/finish.tcl,$(FLOW_BUILD)/final/finish_eco.log,FINISH_FROM=eco)
	rm -f $(FINAL).gds
	$(MAKE) --no-print-directory gds
	touch $@

eco: $(FLOW_BUILD)/eco/done

# picture of the placed design
$(FLOW_BUILD)/place/ppe_tile.png: $(FLOW_BUILD)/place/ppe_tile.def $(FLOW_DIR)/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	  PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	  openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

$(FINAL).png: $(FINAL).def $(FLOW_DIR)/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	  PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	  openroad -no_init -exit $(FLOW_DIR)/picture.tcl > $(@D)/picture.log 2>&1
	test -s $@

picture: $(FLOW_BUILD)/place/ppe_tile.png $(if $(wildcard $(FINAL).def),$(FINAL).png)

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

# whole sign-off from the sources: layout to GDS with the ECO round and views,
# then the sign-off command and the project's own checks
SIGNOFF_CONFIG ?= signoff/ppe_tile.toml
SIGNOFF_PICTURE ?= readme-picture
SIGNOFF_JOBS ?= 8
REVISION ?= base
# a committed digest of a release's whole final DEF, where one is named,
# shows that the release rebuilt exactly, routing included
RELEASE_DEF ?=
release_def_check = $(if $(RELEASE_DEF),$(PYTHON_EXE) scripts/base_layers.py --whole --def $(FINAL).def \
  --check $(RELEASE_DEF); digest=$$?;,digest=0;)
# a committed slot, the die and pin order of a release, holds a later
# build to the same place in the chip's array
SLOT ?=
slot_check = $(if $(SLOT),$(PYTHON_EXE) scripts/slot_check.py --def $(FINAL).def --check $(SLOT); slot=$$?;,slot=0;)
revision-signoff:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views $(SIGNOFF_PICTURE)
	$(release_def_check) $(slot_check) \
	scripts/own_checks.sh $(FLOW_BUILD) $(REVISION) $(FLOW_DIR)/settings.tcl; own=$$?; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS); status=$$?; \
	test $$digest -eq 0 && test $$slot -eq 0 && test $$own -eq 0 && test $$status -eq 0

# constraints of the released layouts
# Every release up to E2-1.1 was laid out before the crossings between clk and
# lite_clk took their inter-clock uncertainty. The release targets lay out
# with a copy of the constraints that eco/release_constraints.patch takes it
# out of, so that each layout rebuilds as released, and judge it with
# FUNC_SDC.
RELEASE_SDC := build/release/ppe_tile.func.sdc
$(RELEASE_SDC): $(FUNC_SDC) eco/release_constraints.patch
	mkdir -p $(@D)
	cp $(FUNC_SDC) $@
	patch -s -F0 --no-backup-if-mismatch $@ < eco/release_constraints.patch

# every configuration in turn, each judged whatever the ones before gave
# the derivative first, as the newest release
SIGNOFF_TARGETS := e2-signoff e2-hash-signoff base-signoff hash-signoff metal-signoff hash-metal-signoff
.PHONY: revision-signoff base-signoff hash-signoff
base-signoff: $(RELEASE_SDC)
	$(MAKE) --no-print-directory RELEASE_DEF=eco/final_def_base.txt LAYOUT_SDC=$(RELEASE_SDC) revision-signoff
hash-signoff: $(RELEASE_SDC)
	$(MAKE) --no-print-directory RELEASE_DEF=eco/final_def_hash.txt LAYOUT_SDC=$(RELEASE_SDC) hash-revision-signoff
signoff:
	@failed=; for target in $(SIGNOFF_TARGETS); do \
	  $(MAKE) --no-print-directory $$target; status=$$?; \
	  echo "signoff: make $$target exited $$status"; \
	  test $$status -eq 0 || failed="$$failed $$target"; \
	done; \
	for target in $(SIGNOFF_TARGETS); do \
	  case " $$failed " in *" $$target "*) echo "failed: $$target";; *) echo "passed: $$target";; esac; \
	done; \
	test -z "$$failed"

# digest of the released base layers, and the check of a rebuild against it
BASE_LAYERS = eco/base_layers_$(REVISION).txt
.PHONY: base-layers-digest base-layers-check
base-layers-digest: eco
	$(PYTHON_EXE) scripts/base_layers.py --def $(FINAL).def --write $(BASE_LAYERS) \
	  --label "the $(if $(filter hash,$(REVISION)),flow-hash,base) revision's release 1.3 database"

base-layers-check: eco
	$(PYTHON_EXE) scripts/base_layers.py --def $(FINAL).def --check $(BASE_LAYERS)

# flow-hash revision
# the patch in eco/ is applied to a copy of the RTL, and the same flow runs in
# a folder of its own with the same outline and pins; make hash-STAGE runs
# any target above for it, such as hash-final or hash-signoff
HASH_BUILD := build/hash
HASH_RTL = $(patsubst rtl/%,$(HASH_BUILD)/src/rtl/%,$(RTL_FILES))
$(HASH_BUILD)/src/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) eco/hash.patch,)

$(HASH_BUILD)/src/applied: $(HASH_BUILD)/src/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -s -d $(@D) < eco/hash.patch
	touch $@

.PHONY: hash-rtl
hash-rtl: $(HASH_BUILD)/src/applied

hash-%: hash-rtl
	$(MAKE) --no-print-directory FLOW_BUILD=$(HASH_BUILD) RTL_FILES="$(HASH_RTL)" \
	  SIGNOFF_CONFIG=signoff/ppe_tile_hash.toml SIGNOFF_PICTURE=picture REVISION=hash $*

# metal revision 1
# eco/axil_errors.patch is applied to copies of the RTL and the bench, after
# eco/hash.patch for the flow-hash revision, and the change is made on each
# revision's release 1.3 database by reconnecting spare and tie cells
METAL_PATCH := eco/axil_errors.patch
BASE_RTL := $(sort $(wildcard rtl/*.sv))
TB_FILES := $(sort $(wildcard tb/*))
METAL_BUILD := build/metal
HASH_METAL_BUILD := build/hash_metal

$(METAL_BUILD)/src/inputs.sha: FORCE
	$(call stamp,$(BASE_RTL) $(TB_FILES) $(METAL_PATCH),)

$(HASH_METAL_BUILD)/src/inputs.sha: FORCE
	$(call stamp,$(BASE_RTL) $(TB_FILES) eco/hash.patch $(METAL_PATCH),)

%/src/applied: %/src/inputs.sha
	rm -rf $(@D)/rtl $(@D)/tb
	mkdir -p $(@D)/rtl $(@D)/tb
	cp $(BASE_RTL) $(@D)/rtl/
	cp $(TB_FILES) $(@D)/tb/
	$(if $(findstring hash,$(@D)),patch -p1 -s -F0 --no-backup-if-mismatch -d $(@D) < eco/hash.patch)
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(@D) < $(METAL_PATCH)
	touch $@

.PHONY: metal-src hash-metal-src
metal-src: $(METAL_BUILD)/src/applied
hash-metal-src: $(HASH_METAL_BUILD)/src/applied

# the stage on the release database
# FLOW_BUILD is the metal revision's own folder and METAL_BASE the release's;
# gds, views and sign-off then take its final database as a release's
#   make FLOW_BUILD=build/metal METAL_BASE=build/flow metal-eco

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

# rebuild of the release, checked against its digest, then the metal
# revision's stage, views and sign-off
# The release's own stages run at the release's thread count and the check
# stops on any difference, so the change always starts from the released
# base layers.
METAL_CONFIG ?= signoff/ppe_tile_metal.toml
.PHONY: metal-revision-signoff metal-signoff hash-metal-signoff
metal-revision-signoff:
	$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_BASE) RTL_FILES="$(RELEASE_RTL)" REVISION=$(REVISION) eco
	$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_BASE) RTL_FILES="$(RELEASE_RTL)" REVISION=$(REVISION) base-layers-check
	$(MAKE) --no-print-directory METAL_BASE=$(METAL_BASE) metal-eco
	mkdir -p $(FLOW_BUILD)/cts
	cp $(METAL_BASE)/cts/scan_chains.txt $(FLOW_BUILD)/cts/
	$(MAKE) --no-print-directory -o $(FINAL).def views $(FINAL).png
	$(release_def_check) \
	scripts/own_checks.sh $(FLOW_BUILD) $(REVISION); own=$$?; \
	signoff run $(METAL_CONFIG) --record -j $(SIGNOFF_JOBS); status=$$?; \
	test $$digest -eq 0 && test $$own -eq 0 && test $$status -eq 0

metal-signoff: $(RELEASE_SDC)
	$(MAKE) --no-print-directory FLOW_BUILD=$(METAL_BUILD) METAL_BASE=build/flow REVISION=base RELEASE_DEF=eco/final_def_metal.txt LAYOUT_SDC=$(RELEASE_SDC) \
	  RELEASE_RTL="$(BASE_RTL)" METAL_CONFIG=signoff/ppe_tile_metal.toml metal-revision-signoff

hash-metal-signoff: hash-rtl $(RELEASE_SDC)
	$(MAKE) --no-print-directory FLOW_BUILD=$(HASH_METAL_BUILD) METAL_BASE=$(HASH_BUILD) REVISION=hash RELEASE_DEF=eco/final_def_hash_metal.txt LAYOUT_SDC=$(RELEASE_SDC) \
	  RELEASE_RTL="$(HASH_RTL)" METAL_CONFIG=signoff/ppe_tile_hash_metal.toml metal-revision-signoff

# setup slack of each engine's X and F1 stages on a stage database
SLACK_STAGE ?= place
.PHONY: stage-slack
stage-slack:
	$(call run_layout,scripts/stage_slack.tcl,$(FLOW_BUILD)/$(SLACK_STAGE)/stage_slack.log,FLOW_SETTINGS=$(abspath $(FLOW_DIR))/settings.tcl SLACK_STAGE=$(SLACK_STAGE))
	grep -E '^(engine|crossing)' $(FLOW_BUILD)/$(SLACK_STAGE)/stage_slack.log

# two-engine derivative
# Its sources are copies made here: the one-engine RTL and bench, then
# eco/axil_errors.patch and eco/e2.patch (engine count 2, revision ties back
# to 0), and eco/hash.patch on top for its flow-hash revision. Its layout runs
# copies of the flow's scripts, changed by flow/e2/flow.patch, whose settings
# end with flow/e2/settings.tcl,
# and the engine count that synthesis and equivalence force is read from the
# copied RTL. Every one-engine stage input therefore stays as it is.
E2_PATCH := eco/e2.patch
E2_SETTINGS := flow/e2/settings.tcl
E2_FLOW_PATCH := flow/e2/flow.patch
E2_FLOW_SCRIPTS := $(sort $(wildcard flow/e2/*.tcl))
FLOW_SCRIPTS := $(sort $(wildcard flow/*.tcl))
E2_SOURCES := $(BASE_RTL) $(TB_FILES) $(METAL_PATCH) $(E2_PATCH) $(FLOW_SCRIPTS) $(E2_SETTINGS) $(E2_FLOW_PATCH) $(E2_FLOW_SCRIPTS) \
  $(sort $(wildcard constraints/*.sdc))
E2_BUILD := build/e2
E2_HASH_BUILD := build/e2_hash

$(E2_BUILD)/src/inputs.sha: FORCE
	$(call stamp,$(E2_SOURCES),)

$(E2_HASH_BUILD)/src/inputs.sha: FORCE
	$(call stamp,$(E2_SOURCES) eco/hash.patch,)

# $(call e2_copy,folder,extra patch)
define e2_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/flow $(1)/constraints
	mkdir -p $(1)/rtl $(1)/tb $(1)/flow $(1)/constraints
	cp $(BASE_RTL) $(1)/rtl/
	cp $(TB_FILES) $(1)/tb/
	cp $(FLOW_SCRIPTS) $(1)/flow/
	cp $(filter-out $(E2_SETTINGS),$(E2_FLOW_SCRIPTS)) $(1)/flow/
	cp $(sort $(wildcard constraints/*.sdc)) $(1)/constraints/
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(1) < $(METAL_PATCH)
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(1) < $(E2_PATCH)
	$(if $(2),patch -p1 -s -F0 --no-backup-if-mismatch -d $(1) < $(2))
	patch -p1 -s -F0 --no-backup-if-mismatch -d $(1) < $(E2_FLOW_PATCH)
	cat $(E2_SETTINGS) >> $(1)/flow/settings.tcl
endef

$(E2_BUILD)/src/applied: $(E2_BUILD)/src/inputs.sha
	$(call e2_copy,$(@D),)
	touch $@

$(E2_HASH_BUILD)/src/applied: $(E2_HASH_BUILD)/src/inputs.sha
	$(call e2_copy,$(@D),eco/hash.patch)
	touch $@

.PHONY: e2-src e2-hash-src e2-signoff e2-hash-signoff
e2-src: $(E2_BUILD)/src/applied
e2-hash-src: $(E2_HASH_BUILD)/src/applied

# make e2-STAGE and e2-hash-STAGE run any target above for the derivative,
# such as e2-global_place or e2-hash-signoff
E2_ENGINES = $$(sed -n 's/^ *parameter int ENGINES = \([0-9]\).*/\1/p' $(1)/src/rtl/ppe_tile.sv)
E2_RTL = $$(export LC_ALL=C; echo $(1)/src/rtl/*.sv)
# whole sign-off of each revision, as for the one-engine tile
e2-signoff: $(RELEASE_SDC)
	$(MAKE) --no-print-directory SLOT=eco/e2_1_0_slot.csv RELEASE_DEF=eco/e2_1_1_def_base.txt LAYOUT_SDC=$(RELEASE_SDC) e2-revision-signoff

e2-hash-signoff: $(RELEASE_SDC)
	$(MAKE) --no-print-directory RELEASE_DEF=eco/e2_1_1_def_hash.txt LAYOUT_SDC=$(RELEASE_SDC) e2-hash-revision-signoff

e2-hash-%: e2-hash-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(E2_HASH_BUILD) FLOW_DIR=$(E2_HASH_BUILD)/src/flow \
	  ENGINES=$(call E2_ENGINES,$(E2_HASH_BUILD)) RTL_FILES="$(call E2_RTL,$(E2_HASH_BUILD))" \
	  SIGNOFF_CONFIG=signoff/ppe_tile_e2_hash.toml SIGNOFF_PICTURE=picture REVISION=hash $*

e2-%: e2-src
	$(MAKE) --no-print-directory FLOW_BUILD=$(E2_BUILD) FLOW_DIR=$(E2_BUILD)/src/flow \
	  ENGINES=$(call E2_ENGINES,$(E2_BUILD)) RTL_FILES="$(call E2_RTL,$(E2_BUILD))" \
	  SIGNOFF_CONFIG=signoff/ppe_tile_e2.toml SIGNOFF_PICTURE=picture REVISION=base $*

# pin order of the two revisions
# the files are read and never built here, so a missing one fails the check
PIN_ORDER_BASE ?= build/flow/views/ppe_tile.pins.csv
PIN_ORDER_HASH ?= $(HASH_BUILD)/views/ppe_tile.pins.csv
.PHONY: pin-order-check
pin-order-check:
	$(PYTHON_EXE) scripts/pin_order_check.py $(PIN_ORDER_BASE) $(PIN_ORDER_HASH)

# release E2-1.0, rebuilt from its own commit at eight threads (README),
# against the digests of its final DEFs
E2_1_0_BUILD ?= build
.PHONY: e2-release-1.0-check
e2-release-1.0-check:
	$(PYTHON_EXE) scripts/base_layers.py --whole --def $(E2_1_0_BUILD)/e2/final/ppe_tile.def --check eco/e2_1_0_def_base.txt
	$(PYTHON_EXE) scripts/base_layers.py --whole --def $(E2_1_0_BUILD)/e2_hash/final/ppe_tile.def --check eco/e2_1_0_def_hash.txt

.PHONY: e2-pin-order-check
e2-pin-order-check:
	$(PYTHON_EXE) scripts/pin_order_check.py $(E2_BUILD)/views/ppe_tile.pins.csv $(E2_HASH_BUILD)/views/ppe_tile.pins.csv

# standard-cell area by unit and class, of the synthesized and the routed netlist
# HOLD_LIST, a hold cell list of the routed layout, splits its hold buffers by class
HOLD_LIST ?=
.PHONY: area-inventory
area-inventory:
	$(PYTHON_EXE) scripts/area_inventory.py --netlist $(SYNTH_NETLIST) --def $(FLOW_BUILD)/floorplan/ppe_tile.def \
	  --settings flow/settings.tcl --label "$(REVISION) revision, synthesis"
	$(PYTHON_EXE) scripts/area_inventory.py --netlist $(FINAL).v --def $(FLOW_BUILD)/floorplan/ppe_tile.def \
	  --settings flow/settings.tcl --label "$(REVISION) revision, routed" $(if $(HOLD_LIST),--hold-list $(HOLD_LIST))

# workload power of sign-off runs by class, with the saving of a clock gate at
# each memory clock pin
# HOLD_LISTS, one hold cell list for each run in turn, splits the hold buffers
POWER_RUNS ?= build/signoff/ppe_tile build/signoff/ppe_tile-hash
HOLD_LISTS ?=
.PHONY: power-inventory
power-inventory:
	$(PYTHON_EXE) scripts/power_inventory.py $(POWER_RUNS) $(foreach list,$(HOLD_LISTS),--hold-list $(list))

# area, points of utilization and workload power of one revision by class,
# with its hold cells by the endpoints they serve, from the final database
# and DEF and the configuration's sign-off run; nothing is built here
#   make e2-class-inventory, make e2-hash-class-inventory
INVENTORY_DIR ?= $(FLOW_BUILD)/inventory
INVENTORY_RUN ?= build/signoff/$(shell sed -n 's/^name = "\(.*\)"/\1/p' $(SIGNOFF_CONFIG))
INVENTORY_POWER_FILES = $(shell grep -l '^macro_mw' $$(sed -n 's/^include = \[\(.*\)\]/\1/p' $(SIGNOFF_CONFIG) | tr -d '",'))
.PHONY: class-inventory
class-inventory:
	$(call run_layout,scripts/hold_classes.tcl,$(INVENTORY_DIR)/hold_classes.log,HOLD_DESIGN=$(abspath $(FINAL)).odb HOLD_LIST=$(abspath $(INVENTORY_DIR))/hold_cells.csv)
	$(PYTHON_EXE) scripts/class_inventory.py --def $(FINAL).def --settings $(FLOW_DIR)/settings.tcl \
	  --hold-list $(INVENTORY_DIR)/hold_cells.csv --run $(INVENTORY_RUN) \
	  $(foreach file,$(INVENTORY_POWER_FILES),--macro-power $(file)) > $(INVENTORY_DIR)/classes.rst; \
	  status=$$?; cat $(INVENTORY_DIR)/classes.rst; exit $$status

clean-flow:
	rm -rf $(FLOW_BUILD)

# the README's picture: the final layout without wires, drawn at three times
# the README's width and shrunk, so that the cells blend into their density
README_PICTURE_WIDTH := 900
$(FINAL)_readme.png: $(FINAL).def $(FLOW_DIR)/readme_picture.tcl $(FLOW_DIR)/settings.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	  PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$$(( 3 * $(README_PICTURE_WIDTH) )) \
	  openroad -no_init -gui -exit $(FLOW_DIR)/readme_picture.tcl > $(@D)/readme_picture.log 2>&1
	test -s $@

README_PICTURE_FILE ?= doc/ppe_tile.png
readme-picture: $(FINAL)_readme.png
	convert $< -scale $(README_PICTURE_WIDTH)x -colors 64 $(README_PICTURE_FILE)

# the bench with the bound assertions in Verilator: every run at the default
# engine count, and four runs each at two and three engines
BENCH_BUILD ?= build/bench
BENCH_JSON = $(PYTHON_EXE) -c "import json, sys; d = json.load(open('design.json')); print(sys.argv[1].join($(1)))"
BENCH_SOURCES = $(shell $(call BENCH_JSON,d['files']) ' ') $(wildcard models/*.sv) \
  $(shell $(call BENCH_JSON,d['bench']['files']) ' ') tb/ppe_tile_assertions.sv
BENCH_RUNS_1 = $(shell $(call BENCH_JSON,d['bench']['plusargs']) ,)
BENCH_RUNS_N = +test=egress_full,+test=workload,+test=random +seed=1,+test=conflict

.PHONY: bench-engines
bench-engines:
	@for engines in 1 2 3; do \
	  out=$(BENCH_BUILD)/engines_$$engines; \
	  mkdir -p $$out; \
	  echo "bench with $$engines engines in $$out"; \
	  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itb --top-module ppe_tile_tb \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "-DTILE_PARAMETERS=.ENGINES($$engines)" \
	    --Mdir $$out/obj $(BENCH_SOURCES) -o ppe_tile_tb > $$out/build.log 2>&1 \
	    || { tail -20 $$out/build.log; exit 1; }; \
	  if [ $$engines -eq 1 ]; then runs='$(BENCH_RUNS_1)'; else runs='$(BENCH_RUNS_N)'; fi; \
	  IFS=,; for run in $$runs; do \
	    unset IFS; \
	    log=$$out/$$(echo "$$run" | tr -d '+' | tr ' =' '_-').log; \
	    $$out/obj/ppe_tile_tb $$run +period_ns=1.176 > $$log 2>&1; \
	    echo "  $$run: $$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)"; \
	    grep -q '^BENCH PASS' $$log || exit 1; \
	  done; \
	done
