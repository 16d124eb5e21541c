# Hand-off views of each stepping and level for chip integration, one folder
# each under $(HANDOFF). A stepping is added by one line that names its two
# level folders and the targets that make their routed databases, as for A at
# the end. Each level folder must hold final.odb, final.def and final.gds.
HANDOFF = $(B)/handoff
HANDOFF_WORK = $(HANDOFF)/work
# a run name for the manifests, such as that of a release run, and the commit
# of the scripts, which a build outside a checkout names by hand
HANDOFF_RUN ?= none
HANDOFF_COMMIT ?= $(or $(shell git describe --always --dirty 2>/dev/null),unknown)
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast

# a layout session on one level: $(call handoff_session,LEVEL_FOLDER,OUT,WORK,BLOCK_VIEWS,SCRIPT)
handoff_session = HANDOFF_SOURCE=$(1) HANDOFF_OUT=$(2) BUILD_DIR=$(3) \
  EXTRA_LEFS="$(if $(4),$(4)/ptu_part.lef)" EXTRA_LIBS="$(if $(4),$(4)/ptu_part_slow.lib)" \
  $(call layout_session,$(5))

handoff_block_views = $(if $(1),$(1)/ptu_part.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/ptu_part_$(corner).lib))

handoff_files = $(1)/$(2).gds $(1)/$(2).def $(1)/$(2).lef $(1)/$(2).v $(1)/$(2)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(2)_$(mode).sdc)

# $(call handoff_level,STEPPING,LEVEL,LEVEL_FOLDER,DATABASE_TARGETS,BLOCK_VIEWS,OUT,WORK)
define handoff_level
$(if $(filter ptu_part,$(2)),$(call part_vars,$(7)/%),$(call top_vars,$(7)/%))

# the routed database, its DEF and GDS, redone on new content only
$(7)/source.sig: $(4) FORCE
	@mkdir -p $$(@D)/logs $(6)
	@STAMP_TEXT="$(3)" scripts/stamp.sh $$@ $(3)/final.odb $(3)/final.def $(3)/final.gds

$(7)/copies.done: $(7)/source.sig
	@cp $(3)/final.gds $(6)/$(2).gds
	@cp $(3)/final.def $(6)/$(2).def
	@echo "$$(HANDOFF_COMMIT)" > $$@

# abstract and Liberty, one corner a session
$(7)/views.sig: $(7)/source.sig FORCE
	@STAMP_TEXT="$$(KIT_TEXT) $$(LAYOUT)" scripts/stamp.sh $$@ $$< flow/handoff_views.tcl flow/common.tcl \
	  flow/$(2)/settings.tcl flow/platform.mk $$(SDC_FILES) $(call handoff_block_views,$(5))

$(7)/views.done: $(7)/views.sig
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(7)/logs/views_$$$$corner.log; \
	  echo "layout handoff_views.tcl -> $$$$log"; \
	  VIEW_CORNER=$$$$corner $(call handoff_session,$(3),$(6),$(7),$(5),flow/handoff_views.tcl) > $$$$log 2>&1 \
	    || { tail -30 $$$$log; exit 1; }; \
	done
	@echo "$$(HANDOFF_COMMIT)" > $$@

# netlists, and the parasitics of each corner from one extraction
$(7)/netlist.sig: $(7)/source.sig FORCE
	@STAMP_TEXT="$$(KIT_TEXT) $$(LAYOUT)" scripts/stamp.sh $$@ $$< flow/handoff_netlist.tcl flow/common.tcl \
	  flow/$(2)/settings.tcl $(if $(5),$(5)/ptu_part.lef)

$(7)/netlist.done: $(7)/netlist.sig
	@echo "layout handoff_netlist.tcl -> $(7)/logs/netlist.log"
	@$(call handoff_session,$(3),$(6),$(7),$(5),flow/handoff_netlist.tcl) > $(7)/logs/netlist.log 2>&1 \
	  || { tail -30 $(7)/logs/netlist.log; exit 1; }
	@echo "$$(HANDOFF_COMMIT)" > $$@

# constraints of each mode, with the budgets' reference registers by name
$(7)/sdc.sig: $(7)/source.sig FORCE
	@STAMP_TEXT="$$(KIT_TEXT) $$(LAYOUT)" scripts/stamp.sh $$@ $$< flow/handoff_sdc.tcl flow/common.tcl \
	  flow/$(2)/settings.tcl $$(SDC_FILES) $(call handoff_block_views,$(5))

$(7)/sdc.done: $(7)/sdc.sig
	@for mode in $(HANDOFF_MODES); do \
	  log=$(7)/logs/sdc_$$$$mode.log; \
	  echo "layout handoff_sdc.tcl -> $$$$log"; \
	  HANDOFF_MODE=$$$$mode $(call handoff_session,$(3),$(6),$(7),$(5),flow/handoff_sdc.tcl) > $$$$log 2>&1 \
	    || { tail -30 $$$$log; exit 1; }; \
	done
	@echo "$$(HANDOFF_COMMIT)" > $$@

$(6)/$(2).gds $(6)/$(2).def: $(7)/copies.done ;
$(6)/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(6)/$(2)_$(corner).lib): $(7)/views.done ;
$(6)/$(2).v $(6)/$(2)_pg.v $(foreach corner,$(HANDOFF_CORNERS),$(6)/$(2)_$(corner).spef): $(7)/netlist.done ;
$(foreach mode,$(HANDOFF_MODES),$(6)/$(2)_$(mode).sdc): $(7)/sdc.done ;

# every file read back: the layout views in one session, the timing views in one a mode
$(7)/check.sig: $(call handoff_files,$(6),$(2)) FORCE
	@STAMP_TEXT="$$(KIT_TEXT) $$(LAYOUT)" scripts/stamp.sh $$@ $(call handoff_files,$(6),$(2)) \
	  flow/handoff_check.tcl flow/handoff_check.py flow/common.tcl $(call handoff_block_views,$(5))

$(7)/check.txt: $(7)/check.sig
	@echo "checks of $(6) -> $$@"
	@rm -f $$@.new
	@HANDOFF_CHECK=layout $(call handoff_session,$(3),$(6),$(7),$(5),flow/handoff_check.tcl) \
	  > $(7)/logs/check_layout.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL) ' $(7)/logs/check_layout.log >> $$@.new; \
	  [ $$$$status -eq 0 ] || echo "FAIL layout session, exit $$$$status, see $(7)/logs/check_layout.log" >> $$@.new
	@for mode in $(HANDOFF_MODES); do \
	  log=$(7)/logs/check_$$$$mode.log; \
	  HANDOFF_CHECK=timing HANDOFF_MODE=$$$$mode $(call handoff_session,$(3),$(6),$(7),$(5),flow/handoff_check.tcl) \
	    > $$$$log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL) ' $$$$log >> $$@.new; \
	  [ $$$$status -eq 0 ] || echo "FAIL timing session $$$$mode, exit $$$$status, see $$$$log" >> $$@.new; \
	done
	@python3 flow/handoff_check.py --level $(2) --folder $(6) >> $$@.new 2>&1 \
	  || echo "FAIL file checks, exit $$$$?" >> $$@.new
	@if grep -q '^FAIL' $$@.new || ! grep -q '^PASS' $$@.new; then grep -v '^PASS' $$@.new; exit 1; fi
	@mv $$@.new $$@
	@echo "$$$$(grep -c '^PASS' $$@) checks pass"

# what each file is and where it came from
$(7)/manifest.sig: $(7)/check.txt FORCE
	@STAMP_TEXT="$$(HANDOFF_RUN)" scripts/stamp.sh $$@ $$< flow/handoff_manifest.py

$(6)/manifest.csv: $(7)/manifest.sig
	@cp $(7)/check.txt $(6)/check.txt
	@python3 flow/handoff_manifest.py --stepping $(1) --level $(2) --folder $(6) --work $(7) \
	  --source $(3) --run $$(HANDOFF_RUN) > $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@echo "manifest -> $$@"

handoff-$(1): $(6)/manifest.csv
endef

# $(call handoff_stepping,STEPPING,PART_FOLDER,TOP_FOLDER,PART_TARGETS,TOP_TARGETS)
# The top's views and checks read the same stepping's partition views.
define handoff_stepping
$(call handoff_level,$(1),ptu_part,$(2),$(4),,$(HANDOFF)/$(1)/ptu_part,$(HANDOFF_WORK)/$(1)/ptu_part)
$(call handoff_level,$(1),ptu_top,$(3),$(5),$(HANDOFF)/$(1)/ptu_part,$(HANDOFF)/$(1)/ptu_top,$(HANDOFF_WORK)/$(1)/ptu_top)
$(foreach stage,views netlist sdc check,$(HANDOFF_WORK)/$(1)/ptu_top/$(stage).sig): \
  $(HANDOFF_WORK)/$(1)/ptu_part/views.done

handoff: handoff-$(1)
.PHONY: handoff-$(1)
endef

handoff:
.PHONY: handoff

$(eval $(call handoff_stepping,A,$(B)/ptu_part,$(B)/ptu_top,\
  $(B)/ptu_part/11_final.odb $(B)/ptu_part/final.gds,$(B)/ptu_top/11_final.odb $(B)/ptu_top/final.gds))
$(eval $(call handoff_stepping,B,$(B)/ptu_part_b,$(B)/ptu_top_b,\
  $(B)/ptu_part_b/final.odb $(B)/ptu_part_b/final.gds,$(B)/ptu_top_b/final.odb $(B)/ptu_top_b/final.gds))
