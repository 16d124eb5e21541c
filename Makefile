SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.PHONY: FORCE

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/platform.mk

B ?= build

include flow/ptu_part/config.mk
include flow/ptu_top/config.mk

design_files = $(sort $(wildcard $(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))
PART_RTL ?= $(call design_files,$(PART_DESIGN))
TOP_RTL ?= $(call design_files,$(TOP_DESIGN))

# the top reads the partition as a hardened block
PART_ABSTRACT_LEF = $(B)/ptu_part/abstract/ptu_part.lef
PART_ABSTRACT_LIB = $(B)/ptu_part/abstract/ptu_part_slow.lib
PART_ABSTRACT_VIEWS = $(B)/ptu_part/abstract/ptu_part_typical.lib $(B)/ptu_part/abstract/ptu_part_fast.lib

STAGE_SCRIPTS_ptu_part = flow/ptu_part/floorplan.tcl flow/ptu_part/pdn.tcl flow/scan_swap.tcl \
  flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
  flow/cts.tcl flow/grt.tcl flow/drt.tcl flow/finish.tcl
STAGE_SCRIPTS_ptu_top = flow/ptu_top/floorplan.tcl flow/ptu_top/pdn.tcl flow/scan_swap.tcl \
  flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/detail_place.tcl \
  flow/ptu_top/cts.tcl flow/grt.tcl flow/drt.tcl flow/finish.tcl

KIT_TEXT = $(PLATFORM_DIR) $(VT_LIST) $(DONT_USE_CELLS) $(THREADS)

define level_vars
$(1): LEVEL = $(2)
$(1): RTL = $(3)
$(1): SDC = $(4)
$(1): SDC_FILES = $(5)
$(1): BLACKBOXES = $(6)
$(1): EXTRA_LEFS = $(7)
$(1): EXTRA_LIBS = $(8)
endef
part_vars = $(call level_vars,$(1),ptu_part,$$(PART_RTL),$$(PART_SDC),$$(PART_SDC_FILES),,,)
top_vars = $(call level_vars,$(1),ptu_top,$$(TOP_RTL),$$(TOP_SDC),$$(TOP_SDC_FILES),$$(TOP_BLOCKS),$$(PART_ABSTRACT_LEF),$$(PART_ABSTRACT_LIB))
$(eval $(call part_vars,$(B)/ptu_part/%))
$(eval $(call part_vars,part-run))
$(eval $(call part_vars,part-check))
$(eval $(call part_vars,$(B)/ptu_part/abstract_placed/%))
$(eval $(call top_vars,$(B)/ptu_top/%))
$(eval $(call top_vars,top-run))
$(eval $(call top_vars,top-check))

export LEVEL SDC SDC_FILES EXTRA_LEFS EXTRA_LIBS THREADS
export TOP = $(LEVEL)
export BUILD_DIR = $(B)/$(LEVEL)
export FLOW_DIR = flow
export NETLIST = $(B)/$(LEVEL)/synth.v

# synthesis, redone when the sources, constraints or scripts change in content
$(B)/%/synth.sig: FORCE
	@mkdir -p $(@D)/logs
	@STAMP_TEXT="$(KIT_TEXT) $(SYNTH) $(BLACKBOXES)" scripts/stamp.sh $@ $(RTL) $(SDC_FILES) $(EXTRA_LIBS) \
	  tools/synth.tcl flow/platform.mk

$(B)/ptu_top/synth.sig: $(PART_ABSTRACT_LIB)
$(B)/ptu_top/1_floorplan.sig: $(PART_ABSTRACT_LEF)
$(B)/ptu_top/1_floorplan.sig: private STAGE_EXTRA = flow/ptu_top/pair_pins.txt

$(B)/%/synth.v: $(B)/%/synth.sig
	$(call synthesize,$(LEVEL),$(@D),$(RTL),$(SDC),$(BLACKBOXES),$(EXTRA_LIBS))

# layout stages, each from the one before; a stage is redone when its digest
# changes, and only waits for the database before it
define chain
$(B)/$(1)/$(3).sig: $(B)/$(1)/$(2).sig
$(B)/$(1)/$(3).odb: | $(B)/$(1)/$(2).odb
endef
$(foreach level,ptu_part ptu_top,\
  $(eval $(B)/$(level)/1_floorplan.sig: $(B)/$(level)/synth.sig)\
  $(eval $(B)/$(level)/1_floorplan.odb: | $(B)/$(level)/synth.v)\
  $(eval $(call chain,$(level),1_floorplan,2_pdn))\
  $(eval $(call chain,$(level),2_pdn,3_scan))\
  $(eval $(call chain,$(level),3_scan,4_gpl))\
  $(eval $(call chain,$(level),4_gpl,5_spares))\
  $(eval $(call chain,$(level),5_spares,6_stitch))\
  $(eval $(call chain,$(level),6_stitch,7_place)))
$(eval $(call chain,ptu_part,7_place,8_cts))
$(eval $(call chain,ptu_part,8_cts,9_grt))
$(eval $(call chain,ptu_part,9_grt,10_route))
$(eval $(call chain,ptu_part,10_route,10_eco))
$(eval $(call chain,ptu_part,10_eco,11_final))
$(eval $(call chain,ptu_top,7_place,8_cts))
$(eval $(call chain,ptu_top,8_cts,9_grt))
$(eval $(call chain,ptu_top,9_grt,10_route))
$(eval $(call chain,ptu_top,10_route,10_eco))
$(eval $(call chain,ptu_top,10_eco,11_final))

# the back-end stages share the loading of both corners and their own settings
$(foreach stage,8_cts 9_grt 10_route 10_eco 11_final,\
  $(eval $(B)/ptu_part/$(stage).sig: private STAGE_EXTRA = flow/corners.tcl flow/ptu_part/backend.tcl \
    tools/hooks/ptu_part.tcl))

# the top's back-end stages also time the partitions by their fast view
$(foreach stage,8_cts 9_grt 10_route 10_eco 11_final,\
  $(eval $(B)/ptu_top/$(stage).sig: private STAGE_EXTRA = flow/corners.tcl flow/ptu_top/backend.tcl \
    tools/hooks/ptu_top.tcl $(B)/ptu_part/abstract/ptu_part_fast.lib))
$(B)/ptu_top/8_cts.sig: $(PART_ABSTRACT_VIEWS)
# the top's tree stage also builds the partitions' clock trunk
$(B)/ptu_top/8_cts.sig: private STAGE_EXTRA = flow/corners.tcl flow/ptu_top/backend.tcl \
  tools/hooks/ptu_top.tcl tools/hooks/ptu_top_trunk.tcl $(B)/ptu_part/abstract/ptu_part_fast.lib \
  flow/ptu_top/clock_trunk.tcl
$(B)/ptu_top/7_place.sig: private STAGE_EXTRA = tools/hooks/ptu_top_place.tcl

stage_script = $(word $(1),$(STAGE_SCRIPTS_$(2)))

$(B)/%.sig: FORCE
	@mkdir -p $(@D)/logs
	@STAMP_TEXT="$(KIT_TEXT) $(LAYOUT)" scripts/stamp.sh $@ $(filter %.sig,$^) \
	  $(call stage_script,$(firstword $(subst _, ,$(notdir $*))),$(LEVEL)) \
	  flow/common.tcl flow/$(LEVEL)/settings.tcl $(SDC_FILES) $(EXTRA_LEFS) $(EXTRA_LIBS) $(STAGE_EXTRA)

$(B)/%.odb: $(B)/%.sig
	$(call layout_script,$(call stage_script,$(firstword $(subst _, ,$(notdir $*))),$(LEVEL)),$(@D)/logs/$(notdir $*).log)

# timing ECO between detailed route and finish: one session chooses hold cell
# swaps on extracted parasitics, a second applies them to the routed database
ECO_STAGES = $(B)/ptu_part/10_eco $(B)/ptu_top/10_eco
HOLD_PASSES = 1 2
$(ECO_STAGES:=.sig): $(B)/%/10_eco.sig: $(B)/%/10_route.sig FORCE
	@mkdir -p $(@D)/logs
	@STAMP_TEXT="$(KIT_TEXT) $(LAYOUT) hold passes $(HOLD_PASSES)" scripts/stamp.sh $@ $(filter %.sig,$^) flow/timing_eco.tcl flow/eco_cells.tcl \
	  flow/common.tcl flow/$(LEVEL)/settings.tcl $(SDC_FILES) $(EXTRA_LEFS) $(EXTRA_LIBS) $(STAGE_EXTRA)

$(ECO_STAGES:=.odb): $(B)/%/10_eco.odb: $(B)/%/10_eco.sig | $(B)/%/10_route.odb
	@echo "layout timing_eco.tcl -> $(@D)/logs/10_eco_choose.log $(@D)/logs/10_eco.log"
	@ECO_STEP=choose $(call layout_session,flow/timing_eco.tcl) > $(@D)/logs/10_eco_choose.log 2>&1 \
	  || { tail -30 $(@D)/logs/10_eco_choose.log; exit 1; }
	@ECO_STEP=apply $(call layout_session,flow/timing_eco.tcl) > $(@D)/logs/10_eco.log 2>&1 \
	  || { tail -30 $(@D)/logs/10_eco.log; exit 1; }
	$(if $(HOLD_ECO),@for pass in recover $(HOLD_PASSES) last; do \
	  steps="extract choose apply"; \
	  [ $$pass = recover ] && steps="extract recover apply"; \
	  [ $$pass = last ] && steps="extract report"; \
	  for step in $$steps; do \
	    log=$(@D)/logs/10_hold_$${step}_$$pass.log; \
	    echo "layout $(notdir $(HOLD_ECO)) -> $$log"; \
	    HOLD_STEP=$$step $(call layout_session,$(HOLD_ECO)) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    [ $$step = extract ] || continue; \
	    log=$(@D)/logs/10_hold_parasitics_$$pass.log; \
	    echo "extraction -> $$log"; \
	    EXTRACT_DEF=$(@D)/10_eco.def EXTRACT_SPEF=$(@D)/10_eco_signoff.spef \
	      $(call extract_session,flow/extract.tcl) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  done; \
	  [ $$pass = last ] || for report in $$([ $$pass = recover ] && echo recovery || echo choice) swaps cells applied; do \
	    cp $(@D)/reports/hold_eco_$$report.txt $(@D)/reports/hold_eco_$${report}_$$pass.txt; \
	  done; \
	done)

# After the timing ECO the top recovers setup and then repairs hold in two
# passes. Each pass writes the routed top as DEF, which the open extractor
# reads as the sign-off does, chooses on those parasitics and applies the
# choice, and a last extraction times the result. A pass judges a changed net
# by its global route, which for a port's net can lie tens of ps from its
# detailed route (fan_64 with 147 spare clusters: scan_in_stage[15] read
# +19.9 ps at the choice and -8.0 ps once routed), hence the second pass.
$(B)/ptu_top/10_eco.odb: HOLD_ECO = flow/ptu_top/hold_eco.tcl
$(B)/ptu_top/10_eco.sig: private STAGE_EXTRA = flow/corners.tcl flow/ptu_top/backend.tcl \
  tools/hooks/ptu_top.tcl $(B)/ptu_part/abstract/ptu_part_fast.lib flow/ptu_top/hold_eco.tcl flow/extract.tcl

# the routed partition in GDS, each cell drawn from the kit's libraries; the
# memories have no drawing and stay as their LEF pins
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)
LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
$(B)/ptu_part/gds.sig: $(B)/ptu_part/11_final.sig FORCE
	@STAMP_TEXT="$(CELL_GDS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" scripts/stamp.sh $@ $< flow/merge_gds.py $(LAYER_MAP)

$(B)/ptu_part/final.gds: $(B)/ptu_part/gds.sig | $(B)/ptu_part/11_final.odb
	@echo "GDS -> $@"
	@klayout -zz -r flow/merge_gds.py -rd def=$(B)/ptu_part/final.def -rd out=$@ -rd lyt=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" -rd empty='fakeram.*' \
	  > $(B)/ptu_part/logs/gds.log 2>&1 || { tail -20 $(B)/ptu_part/logs/gds.log; exit 1; }

# abstract and timing views of the routed partition, for its parent, one corner a session
$(B)/%/abstract.sig: $(B)/%/11_final.sig FORCE
	@STAMP_TEXT="$(LAYOUT)" scripts/stamp.sh $@ $< flow/abstract.tcl flow/platform.mk

# The three sessions run from one rule, whose own file marks them done; a grouped
# pattern rule with an order-only prerequisite was remade on every call.
$(B)/%/abstract/views.done: $(B)/%/abstract.sig | $(B)/%/11_final.odb
	@mkdir -p $(@D)
	@for corner in slow typical fast; do \
	  log=$(BUILD_DIR)/logs/abstract_$$corner.log; \
	  echo "layout abstract.tcl -> $$log"; \
	  VIEW_CORNER=$$corner $(call layout_session,flow/abstract.tcl) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	done
	@touch $@
$(PART_ABSTRACT_LEF) $(PART_ABSTRACT_LIB) $(PART_ABSTRACT_VIEWS): $(B)/ptu_part/abstract/views.done ;

$(B)/%/picture.sig: $(B)/%/7_place.sig FORCE
	@STAMP_TEXT="$(VIEWER)" scripts/stamp.sh $@ $< flow/picture.tcl

$(B)/%/placed.png: $(B)/%/picture.sig | $(B)/%/7_place.odb
	$(call picture,flow/picture.tcl,$(@D)/logs/picture.log)

# pictures of the partition's global route and of its final layout
$(B)/ptu_part/congestion.sig: $(B)/ptu_part/9_grt.sig FORCE
	@STAMP_TEXT="$(VIEWER)" scripts/stamp.sh $@ $< flow/picture_congestion.tcl \
	  flow/ptu_part/settings.tcl flow/ptu_part/backend.tcl

$(B)/ptu_part/congestion.png: $(B)/ptu_part/congestion.sig | $(B)/ptu_part/9_grt.odb
	$(call picture,flow/picture_congestion.tcl,$(@D)/logs/congestion.log)

$(B)/ptu_part/routed.sig: $(B)/ptu_part/11_final.sig FORCE
	@STAMP_TEXT="$(VIEWER)" scripts/stamp.sh $@ $< flow/picture_routed.tcl

$(B)/ptu_part/routed.png: $(B)/ptu_part/routed.sig | $(B)/ptu_part/11_final.odb
	$(call picture,flow/picture_routed.tcl,$(@D)/logs/routed_picture.log)

# pictures of the top's global route and final layout, which read the partition's abstract
$(B)/ptu_top/congestion.sig: $(B)/ptu_top/9_grt.sig FORCE
	@STAMP_TEXT="$(VIEWER)" scripts/stamp.sh $@ $< flow/ptu_top/picture_congestion.tcl \
	  flow/ptu_top/settings.tcl flow/ptu_top/backend.tcl

$(B)/ptu_top/congestion.png: $(B)/ptu_top/congestion.sig | $(B)/ptu_top/9_grt.odb
	$(call picture,flow/ptu_top/picture_congestion.tcl,$(@D)/logs/congestion.log)

$(B)/ptu_top/routed.sig: $(B)/ptu_top/11_final.sig FORCE
	@STAMP_TEXT="$(VIEWER)" scripts/stamp.sh $@ $< flow/ptu_top/picture_routed.tcl

$(B)/ptu_top/routed.png: $(B)/ptu_top/routed.sig | $(B)/ptu_top/11_final.odb
	$(call picture,flow/ptu_top/picture_routed.tcl,$(@D)/logs/routed_picture.log)

# every M6 supply shape of the partitions reaches the top's M7 straps
$(B)/ptu_top/supplies.sig: $(B)/ptu_top/11_final.sig FORCE
	@STAMP_TEXT="$(LAYOUT)" scripts/stamp.sh $@ $< flow/ptu_top/partition_supplies.tcl

$(B)/ptu_top/reports/partition_supplies.txt: export SUPPLY_STAGE = 11_final
$(B)/ptu_top/reports/partition_supplies.txt: $(B)/ptu_top/supplies.sig | $(B)/ptu_top/11_final.odb
	$(call layout_script,flow/ptu_top/partition_supplies.tcl,$(B)/ptu_top/logs/supplies.log)

# the routed top in GDS, with the kit's cells and the routed partition's own GDS
$(B)/ptu_top/gds.sig: $(B)/ptu_top/11_final.sig $(B)/ptu_part/final.gds FORCE
	@STAMP_TEXT="$(CELL_GDS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" scripts/stamp.sh $@ $< \
	  $(B)/ptu_part/final.gds $(PART_ABSTRACT_LEF) flow/merge_gds.py $(LAYER_MAP)

$(B)/ptu_top/final.gds: $(B)/ptu_top/gds.sig | $(B)/ptu_top/11_final.odb
	@echo "GDS -> $@"
	@klayout -zz -r flow/merge_gds.py -rd def=$(B)/ptu_top/final.def -rd out=$@ -rd lyt=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(PART_ABSTRACT_LEF)" \
	  -rd gds="$(CELL_GDS) $(B)/ptu_part/final.gds" -rd empty='fakeram.*' -rd one_library=1 \
	  > $(B)/ptu_top/logs/gds.log 2>&1 || { tail -20 $(B)/ptu_top/logs/gds.log; exit 1; }

part-synth: $(B)/ptu_part/synth.v
part-floorplan: $(B)/ptu_part/1_floorplan.odb
part-pdn: $(B)/ptu_part/2_pdn.odb
part-scan: $(B)/ptu_part/3_scan.odb
part-gpl: $(B)/ptu_part/4_gpl.odb
part-spares: $(B)/ptu_part/5_spares.odb
part-stitch: $(B)/ptu_part/6_stitch.odb
part-place: $(B)/ptu_part/7_place.odb $(B)/ptu_part/placed.png
part-cts: $(B)/ptu_part/8_cts.odb
part-grt: $(B)/ptu_part/9_grt.odb $(B)/ptu_part/congestion.png
part-route: $(B)/ptu_part/10_route.odb
part-final: $(B)/ptu_part/11_final.odb $(B)/ptu_part/routed.png
part-gds: $(B)/ptu_part/final.gds
# the placed design against the floorplan and scan targets
part-abstract: $(PART_ABSTRACT_LEF) $(PART_ABSTRACT_LIB) \
  $(B)/ptu_part/abstract/ptu_part_typical.lib $(B)/ptu_part/abstract/ptu_part_fast.lib
part-check: $(B)/ptu_part/7_place.odb
	$(call layout_script,scripts/check_targets.tcl,$(BUILD_DIR)/logs/targets.log)
	@grep -E '^(MISS|targets)' $(BUILD_DIR)/logs/targets.log

# the placed netlist against the RTL, redone when either changes in content
PART_EQUIVALENCE_NETLIST ?= $(B)/ptu_part/7_place.v
$(B)/ptu_part/equivalence.sig: FORCE | $(B)/ptu_part/7_place.odb
	@STAMP_TEXT="$(KIT_TEXT) $(EQUIVALENCE)" scripts/stamp.sh $@ $(PART_EQUIVALENCE_NETLIST) $(PART_RTL) \
	  $(EQUIVALENCE_JOB) tools/tools.mk

$(B)/ptu_part/equivalence/proof: $(B)/ptu_part/equivalence.sig
	$(call equivalence,ptu_part,$(@D),$(PART_EQUIVALENCE_NETLIST),$(PART_RTL),$(B)/ptu_part/stages,core_clk,scan_en,scan_out)

part-equivalence: $(B)/ptu_part/equivalence/proof

top-synth: $(B)/ptu_top/synth.v
top-floorplan: $(B)/ptu_top/1_floorplan.odb
top-place: $(B)/ptu_top/7_place.odb $(B)/ptu_top/placed.png
top-cts: $(B)/ptu_top/8_cts.odb
top-grt: $(B)/ptu_top/9_grt.odb $(B)/ptu_top/congestion.png
top-route: $(B)/ptu_top/10_route.odb
top-final: $(B)/ptu_top/11_final.odb $(B)/ptu_top/routed.png $(B)/ptu_top/reports/partition_supplies.txt
top-gds: $(B)/ptu_top/final.gds
top-check: $(B)/ptu_top/7_place.odb
	$(call layout_script,scripts/check_targets.tcl,$(BUILD_DIR)/logs/targets.log)
	@grep -E '^(MISS|targets)' $(BUILD_DIR)/logs/targets.log

# early views of the placed partition, for the top's early check before the partition is routed
PLACED_VIEWS = $(foreach corner,slow typical fast,$(B)/ptu_part/abstract_placed/ptu_part_$(corner).lib)
$(foreach corner,slow typical fast,\
  $(eval $(B)/ptu_part/abstract_placed/ptu_part_$(corner).lib: export VIEW_CORNER = $(corner)))
$(PLACED_VIEWS): export VIEW_STAGE = placed
$(PLACED_VIEWS): $(B)/ptu_part/7_place.odb
	@mkdir -p $(@D)
	$(call layout_script,flow/abstract.tcl,$(BUILD_DIR)/logs/abstract_placed_$(VIEW_CORNER).log)
part-views-placed: $(PLACED_VIEWS)

# The top's floorplan and power grid on the placed partition's abstract, held to
# the outline, the pins and the supplies before the partition is routed.
TOP_FLOORPLAN_CHECK = $(B)/top_floorplan
$(eval $(call top_vars,top-floorplan-check))
top-floorplan-check: $(B)/ptu_top/synth.v $(PLACED_VIEWS)
	@rm -rf $(TOP_FLOORPLAN_CHECK) && mkdir -p $(TOP_FLOORPLAN_CHECK)/logs; \
	export BUILD_DIR=$(TOP_FLOORPLAN_CHECK) EXTRA_LEFS=$(B)/ptu_part/abstract_placed/ptu_part.lef \
	  EXTRA_LIBS=$(B)/ptu_part/abstract_placed/ptu_part_slow.lib; \
	for script in flow/ptu_top/floorplan.tcl flow/ptu_top/pdn.tcl; do \
	  log=$(TOP_FLOORPLAN_CHECK)/logs/$$(basename $$script .tcl).log; \
	  echo "layout $$(basename $$script) -> $$log"; \
	  $(call layout_session,$$script) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	done; \
	CHECK_STAGE=floorplan CHECK_DB=$(TOP_FLOORPLAN_CHECK)/2_pdn.odb \
	  $(call layout_session,scripts/check_targets.tcl) > $(TOP_FLOORPLAN_CHECK)/logs/targets.log 2>&1; \
	status=$$?; grep -E '^(MISS|note|targets)' $(TOP_FLOORPLAN_CHECK)/logs/targets.log; exit $$status

# a script of one's own in a level's setting: make part-run SCRIPT=file.tcl
part-run top-run:
	@mkdir -p $(BUILD_DIR)/logs
	$(call layout_session,$(SCRIPT))

all: part-check part-place part-grt part-final part-gds part-abstract top-check top-place top-grt top-final top-gds \
  part-b top-b

# the continuous-integration path: the partition through placement, its target check and
# its equivalence with the RTL
ci-flow: part-check part-equivalence

.PHONY: all part-abstract part-synth part-floorplan part-pdn part-scan part-gpl part-spares part-stitch part-place part-check
.PHONY: part-cts part-grt part-route part-final part-gds
.PHONY: part-views-placed top-synth top-floorplan top-place top-check top-floorplan-check ci-flow part-run top-run
.PHONY: top-cts top-grt top-route top-final top-gds
.PHONY: part-equivalence

# the project's own checks of what the sign-off does not measure; each writes
# its figure under its key in signoff/pending while it misses
OWN = $(B)/own_checks
OWN_TOP_FINAL = $(wildcard $(B)/ptu_top/final.odb)
OWN_TOP_DB = $(if $(OWN_TOP_FINAL),$(B)/ptu_top/final.odb,$(B)/ptu_top/7_place.odb)
OWN_TOP_NETLIST = $(if $(OWN_TOP_FINAL),$(B)/ptu_top/final.v,$(B)/ptu_top/7_place.v)
MACRO_MODELS = $(wildcard models/*.v)
# the sign-off reports that the IR sum reads, by default those of the whole runs
IR_REPORTS ?= $(B)/signoff

# simulation models of every cell, from the slow Liberty of each threshold flavour
$(OWN)/cells.sig: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(SLOW_LIB_FILES) $(SC_LEF)" scripts/stamp.sh $@ scripts/cell_models.py

$(OWN)/cells.v: $(OWN)/cells.sig
	@python3 scripts/cell_models.py $@ --lib $(SLOW_LIB_FILES) --lef $(SC_LEF) > $(OWN)/cells.log 2>&1 \
	  || { cat $(OWN)/cells.log; exit 1; }

# parasitics of each routed level, for the flat timing
$(OWN)/ptu_part.spef.sig: $(B)/ptu_part/11_final.odb
$(OWN)/ptu_top.spef.sig: $(PART_ABSTRACT_LEF)
$(OWN)/ptu_top.spef: export EXTRA_LEFS = $(PART_ABSTRACT_LEF)
$(OWN)/ptu_part_b.spef.sig: $(B)/ptu_part_b/final.odb
$(OWN)/ptu_top_b.spef.sig: $(B)/ptu_top_b/final.odb $(B)/ptu_part_b/abstract/ptu_part.lef
$(OWN)/ptu_top_b.spef: export EXTRA_LEFS = $(B)/ptu_part_b/abstract/ptu_part.lef
$(OWN)/%.spef.sig: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(LAYOUT)" scripts/stamp.sh $@ $(B)/$*/final.odb scripts/extract_spef.tcl

$(OWN)/%.spef: export EXTRACT_DB = $(B)/$*/final.odb
$(OWN)/%.spef: export EXTRACT_SPEF = $@
$(OWN)/%.spef: $(OWN)/%.spef.sig
	$(call layout_script,scripts/extract_spef.tcl,$(OWN)/extract_$*.log)

# Each stepping is checked alike, A under the checks' own keys and B under keys
# ending in _b. The B top is timed with the B partition in all eight places.
own-checks: $(OWN)/cells.v $(OWN)/ptu_part.spef $(if $(OWN_TOP_FINAL),$(OWN)/ptu_top.spef) $(B)/ptu_part/11_final.odb \
  $(B)/ptu_top/7_place.odb $(B)/ptu_part/final.gds $(B)/ptu_top/final.gds $(B)/ptu_part_b/final.gds \
  $(B)/ptu_top_b/final.gds $(OWN)/ptu_part_b.spef $(OWN)/ptu_top_b.spef $(B)/stepping_b/sources.done
	@status=0; \
	for stepping in a b; do \
	  suffix=$$([ $$stepping = b ] && echo _b); \
	  part=$(B)/ptu_part$$suffix; \
	  top=$(B)/ptu_top$$suffix; \
	  top_db=$$top/final.odb; top_netlist=$$top/final.v; \
	  if [ $$stepping = a ]; then top_db=$(OWN_TOP_DB); top_netlist=$(OWN_TOP_NETLIST); fi; \
	  OWN_FIGURE_KEY=scan_ptu_part scripts/own_check.sh scan_ptu_part$$suffix $(OWN) python3 scripts/scan_shift.py \
	    --level ptu_part --netlist $$part/final.v --chains 4 --testbench tests/scan/ptu_part_scan_tb.sv \
	    --testbench-top ptu_part_scan_tb --cells $(OWN)/cells.v --models $(MACRO_MODELS) \
	    --out $(OWN)/scan_ptu_part$$suffix || status=1; \
	  OWN_FIGURE_KEY=scan_ptu_top scripts/own_check.sh scan_ptu_top$$suffix $(OWN) python3 scripts/scan_shift.py \
	    --level ptu_top --netlist $$top_netlist --block $$part/final.v --chains 37 \
	    --block-prefix u_part --block-chains 4 --block-stages 2 --testbench tests/scan/ptu_top_scan_tb.sv \
	    --testbench-top ptu_top_scan_tb --cells $(OWN)/cells.v --models $(MACRO_MODELS) \
	    --out $(OWN)/scan_ptu_top$$suffix || status=1; \
	  OWN_FIGURE_KEY=xprop scripts/own_check.sh xprop$$suffix $(OWN) python3 scripts/xprop.py \
	    --design designs/ptu_top$$suffix.json --testbench tests/xprop/ptu_top_xprop_tb.sv \
	    --extra $(MACRO_MODELS) $(OWN)/cells.v --out $(OWN)/xprop$$suffix || status=1; \
	  OWN_FIGURE_KEY=flat_timing scripts/own_check.sh flat_timing$$suffix $(OWN) python3 scripts/flat_timing.py \
	    --layout "$(call layout_session,)" --out $(OWN)/flat$$suffix \
	    --top-netlist $$top/final.v --top-spef $(OWN)/ptu_top$$suffix.spef \
	    --block-netlist $$part/final.v --block-spef $(OWN)/ptu_part$$suffix.spef || status=1; \
	  OWN_FIGURE_KEY=targets_ptu_part scripts/own_check.sh targets_ptu_part$$suffix $(OWN) env LEVEL=ptu_part \
	    BUILD_DIR=$$part TARGETS_DB=$$part/final.odb $(call layout_session,scripts/own_targets.tcl) || status=1; \
	  OWN_FIGURE_KEY=targets_ptu_top scripts/own_check.sh targets_ptu_top$$suffix $(OWN) env LEVEL=ptu_top \
	    BUILD_DIR=$$top EXTRA_LEFS=$$part/abstract/ptu_part.lef TARGETS_DB=$$top_db \
	    $(call layout_session,scripts/own_targets.tcl) || status=1; \
	  OWN_FIGURE_KEY=ir_drop scripts/own_check.sh ir_drop$$suffix $(OWN) python3 scripts/ir_drop.py \
	    --level ptu_part$$suffix $(IR_REPORTS)/ptu_part$$suffix/report.json signoff/ptu_part.limits.toml \
	    $$part/final.def \
	    --level ptu_top$$suffix $(IR_REPORTS)/ptu_top$$suffix/report.json signoff/ptu_top.limits.toml \
	    $$top/final.def || status=1; \
	done; \
	for level in ptu_part ptu_top; do \
	  scripts/own_check.sh eco_$${level}_b $(OWN) python3 eco/compare_layouts.py --max-spares 30 \
	    --key eco_$${level}_b $(B)/$$level/final.def $(B)/$${level}_b/final.def || status=1; \
	  scripts/own_check.sh xor_$${level}_b $(OWN) klayout -zz -r eco/xor_base_layers.py -rd a=$(B)/$$level/final.gds \
	    -rd b=$(B)/$${level}_b/final.gds -rd threads=$(THREADS) -rd key=xor_$${level}_b || status=1; \
	done; \
	exit $$status

.PHONY: own-checks

# Both levels and their B steppings from their sources to GDS, with the B
# stepping's benches, the whole sign-off of each (each partition first, since
# its top's check of its levels reads the partition's run), then the own checks.
# Every step runs even when an earlier one fails, so that one call shows every
# miss.
SIGNOFF_JOBS ?= 8
signoff: all b-sources
	@mkdir -p $(B)/signoff; \
	status=0; \
	for level in ptu_part ptu_part_b ptu_top ptu_top_b; do \
	  echo "signoff $$level -> $(B)/signoff/$$level.log"; \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) --out $(B)/signoff/$$level \
	    > $(B)/signoff/$$level.log 2>&1 || status=1; \
	  tail -n 1 $(B)/signoff/$$level.log; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: signoff

# The release: the same builds, the whole sign-off of each level at the release
# bars, then the own checks. The two partitions run side by side and then the
# two tops, each on half the cores but one, since a top's check of its levels
# reads its partition's run. A release run compares its figures with the record
# (runs/signoff.csv) and cannot write it: `make record` renews the record by the
# same runs at the ordinary bars, and its rows are committed before the release.
RELEASE_JOBS ?= $(shell echo $$(( ($$(nproc) - 1) / 2 > 0 ? ($$(nproc) - 1) / 2 : 1 )))
define signoff_pairs
@mkdir -p $(B)/signoff; \
status=0; \
pairs_start=$$(date +%s); \
for pair in "ptu_part ptu_part_b" "ptu_top ptu_top_b"; do \
  pids=""; \
  for level in $$pair; do \
    echo "signoff $(1) $$level, $(RELEASE_JOBS) threads -> $(B)/signoff/$$level.log"; \
    ( start=$$(date +%s); \
      signoff run signoff/$$level.toml $(1) -j $(RELEASE_JOBS) --out $(B)/signoff/$$level \
        > $(B)/signoff/$$level.log 2>&1; \
      result=$$?; \
      echo "$$level: $$(tail -n 1 $(B)/signoff/$$level.log), $$(( ($$(date +%s) - start + 30) / 60 )) minutes"; \
      exit $$result ) & \
    pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
done; \
$(MAKE) --no-print-directory own-checks || status=1; \
echo "$(2): $$(( ($$(date +%s) - pairs_start + 30) / 60 )) minutes after the layouts, status $$status"; \
exit $$status
endef

release: all b-sources
	$(call signoff_pairs,--release,release)

record: all b-sources
	$(call signoff_pairs,--record,record)

.PHONY: release record

# More draws of the sign-off's DRC windows, for a review: the sign-off checks a
# sample of each die's windows, and --seed draws another. Seed 0 stands for the
# draw without --seed, the one that every sign-off run makes. The levels of a
# seed run side by side, each on DRC_JOBS threads, and scripts/drc_windows.py
# then counts the windows that each level's draws covered together.
DRC_LEVELS ?= ptu_top ptu_top_b
DRC_SEEDS ?= 0 1 2 3
DRC_JOBS ?= 7
drc-draws: all b-sources
	@mkdir -p $(B)/review; \
	status=0; \
	for seed in $(DRC_SEEDS); do \
	  pids=""; \
	  for level in $(DRC_LEVELS); do \
	    seed_arg=$$( [ $$seed = 0 ] || echo "--seed $$seed" ); \
	    echo "signoff $$level --only drc $$seed_arg -> $(B)/review/$${level}_drc_s$$seed.log"; \
	    signoff run signoff/$$level.toml --only drc $$seed_arg -j $(DRC_JOBS) --out $(B)/review/$${level}_drc_s$$seed \
	      > $(B)/review/$${level}_drc_s$$seed.log 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for level in $(DRC_LEVELS); do \
	  klayout -zz -r scripts/drc_windows.py -rd out=$(B)/review/$${level}_drc_windows.txt \
	    -rd runs="$(foreach seed,$(DRC_SEEDS),$(B)/review/$${level}_drc_s$(seed))" || status=1; \
	done; \
	exit $$status

.PHONY: drc-draws

# the B stepping: its patched sources and its metal-only changes as stages on
# the routed A databases
include eco/eco.mk

# views for the chip team, one folder per stepping and level
include flow/handoff.mk
