# B stepping: each metal-only change as a stage on the routed database of its
# level's A stepping, the partition first, then the top on the partition's B
# views. Every file below a B folder is redone when the content of its inputs
# changes, and no B stage writes into an A folder.
PART_B = $(B)/ptu_part_b
TOP_B = $(B)/ptu_top_b

# the patched sources, unless the make file has read them already
ifndef STEPPING_B
include eco/b_sources.mk
endif

PART_B_LEF = $(PART_B)/abstract/ptu_part.lef
PART_B_LIB = $(PART_B)/abstract/ptu_part_slow.lib
PART_B_VIEWS = $(PART_B)/abstract/ptu_part_typical.lib $(PART_B)/abstract/ptu_part_fast.lib

$(eval $(call part_vars,$(PART_B)/%))
$(eval $(call level_vars,$(TOP_B)/%,ptu_top,$$(TOP_RTL),$$(TOP_SDC),$$(TOP_SDC_FILES),$$(TOP_BLOCKS),\
  $$(PART_B_LEF),$$(PART_B_LIB)))

ECO_SCRIPT_ptu_part = eco/ptu_part_rounding.tcl
ECO_SCRIPT_ptu_top = eco/ptu_top_saturation.tcl

# DEF to GDS with the kit's cells: $(call stepping_gds,LEVEL,DEF,OUT,EXTRA_LEFS,EXTRA_GDS,OPTIONS)
stepping_gds = @echo "GDS -> $(3)"; \
  klayout -zz -r flow/merge_gds.py -rd def=$(2) -rd out=$(3) -rd lyt=$(LAYER_MAP) \
    -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(4)" -rd gds="$(CELL_GDS) $(5)" -rd empty='fakeram.*' $(6) \
    > $(B)/$(1)_b/logs/gds.log 2>&1 || { tail -20 $(B)/$(1)_b/logs/gds.log; exit 1; }

# the XOR below M1 of the A and B drawings of a level, whose blocks are flattened
stepping_xor = @klayout -zz -r eco/xor_base_layers.py -rd a=$(1) -rd b=$(2) -rd threads=$(THREADS) -rd key=$(4) \
  > $(3).new 2>&1 || { cat $(3).new; exit 1; }; mv $(3).new $(3); tail -1 $(3)

define stepping_level

# the change on a level's routed A database, writing the B database, DEF and netlist
$(B)/$(1)_b/eco.sig: $(B)/$(1)/11_final.sig FORCE
	@mkdir -p $$(@D)/logs
	@STAMP_TEXT="$$(KIT_TEXT) $$(LAYOUT)" scripts/stamp.sh $$@ $$(filter %.sig,$$^) eco/common.tcl \
	  $$(ECO_SCRIPT_$(1)) flow/common.tcl flow/corners.tcl flow/$(1)/settings.tcl flow/$(1)/backend.tcl \
	  tools/hooks/$(1).tcl \
	  $$(SDC_FILES) $$(EXTRA_LEFS) $$(EXTRA_LIBS) $$(subst _slow.lib,_fast.lib,$$(EXTRA_LIBS))

$(B)/$(1)_b/final.odb: $(B)/$(1)_b/eco.sig | $(B)/$(1)/11_final.odb
	@echo "layout $$(notdir $$(ECO_SCRIPT_$(1))) -> $$(@D)/logs/eco.log"
	@ln -sfn $$(abspath $(B)/$(1)/final.odb) $$(@D)/start.odb
	@BUILD_DIR=$$(@D) $$(call layout_session,$$(ECO_SCRIPT_$(1))) > $$(@D)/logs/eco.log 2>&1 \
	  || { tail -30 $$(@D)/logs/eco.log; exit 1; }

# the same cells in the same places, the changed nets routed, and the spares taken
$(B)/$(1)_b/compare.sig: $(B)/$(1)_b/eco.sig FORCE
	@STAMP_TEXT="" scripts/stamp.sh $$@ $$< eco/compare_layouts.py

$(B)/$(1)_b/compare.txt: $(B)/$(1)_b/compare.sig | $(B)/$(1)_b/final.odb
	@python3 eco/compare_layouts.py --max-spares 30 --key eco_$(1)_b $(B)/$(1)/final.def $(B)/$(1)_b/final.def \
	  > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@

$(B)/$(1)_b/xor.sig: $(B)/$(1)/gds.sig $(B)/$(1)_b/gds.sig FORCE
	@STAMP_TEXT="" scripts/stamp.sh $$@ $$(filter %.sig,$$^) eco/xor_base_layers.py

$(B)/$(1)_b/xor.txt: $(B)/$(1)_b/xor.sig | $(B)/$(1)/final.gds $(B)/$(1)_b/final.gds
	$$(call stepping_xor,$(B)/$(1)/final.gds,$(B)/$(1)_b/final.gds,$$@,xor_$(1)_b)

# the patched sources synthesized, which the sign-off compares with the changed netlist
$(B)/$(1)_b/synth.sig: $(STEPPING_B)/sources.sig FORCE
	@mkdir -p $$(@D)
	@STAMP_TEXT="$$(KIT_TEXT) $$(SYNTH) $$(BLACKBOXES)" scripts/stamp.sh $$@ $$< $$(SDC_FILES) $$(EXTRA_LIBS) \
	  tools/synth.tcl flow/platform.mk

$(B)/$(1)_b/synth/synth.v: $(B)/$(1)_b/synth.sig | $(STEPPING_B)/sources.done
	@mkdir -p $$(@D)/logs
	$$(call synthesize,$(1),$$(@D),$$(addprefix $(STEPPING_B)/,$$(RTL)),$$(SDC),$$(BLACKBOXES),$$(EXTRA_LIBS))
endef
$(foreach level,ptu_part ptu_top,$(eval $(call stepping_level,$(level))))

# the top's change times the partitions by their B views
$(TOP_B)/eco.sig: $(PART_B)/abstract/views.done
$(TOP_B)/synth.sig: $(PART_B)/abstract/views.done

# the partition's B drawing, and its views for the top, one corner a session
$(PART_B)/gds.sig: $(PART_B)/eco.sig FORCE
	@STAMP_TEXT="$(CELL_GDS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" scripts/stamp.sh $@ $< flow/merge_gds.py $(LAYER_MAP)

$(PART_B)/final.gds: $(PART_B)/gds.sig | $(PART_B)/final.odb
	$(call stepping_gds,ptu_part,$(PART_B)/final.def,$@,,,)

$(PART_B)/abstract.sig: $(PART_B)/eco.sig FORCE
	@STAMP_TEXT="$(LAYOUT)" scripts/stamp.sh $@ $< flow/abstract.tcl flow/platform.mk

# the view script reads the flow's last stage by name
$(PART_B)/abstract/views.done: $(PART_B)/abstract.sig | $(PART_B)/final.odb
	@mkdir -p $(@D)
	@ln -sfn final.odb $(PART_B)/11_final.odb
	@for corner in slow typical fast; do \
	  log=$(PART_B)/logs/abstract_$$corner.log; \
	  echo "layout abstract.tcl -> $$log"; \
	  BUILD_DIR=$(PART_B) VIEW_CORNER=$$corner $(call layout_session,flow/abstract.tcl) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	done
	@touch $@
$(PART_B_LEF) $(PART_B_LIB) $(PART_B_VIEWS): $(PART_B)/abstract/views.done ;

# the top's B drawing holds the partition's B drawing in all eight places
$(TOP_B)/gds.sig: $(TOP_B)/eco.sig $(PART_B)/gds.sig FORCE
	@STAMP_TEXT="$(CELL_GDS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" scripts/stamp.sh $@ $(filter %.sig,$^) \
	  $(PART_B_LEF) flow/merge_gds.py $(LAYER_MAP)

$(TOP_B)/final.gds: $(TOP_B)/gds.sig | $(TOP_B)/final.odb $(PART_B)/final.gds
	$(call stepping_gds,ptu_top,$(TOP_B)/final.def,$@,$(PART_B_LEF),$(PART_B)/final.gds,-rd one_library=1)

# The XOR is seen to fail on a copy of the partition's B drawing with one
# inverter moved by one site; only its own FAIL line counts as that failure.
$(PART_B)/xor_moved.sig: $(PART_B)/xor.sig FORCE
	@STAMP_TEXT="" scripts/stamp.sh $@ $< eco/move_cell.py

$(PART_B)/xor_moved.txt: $(PART_B)/xor_moved.sig | $(B)/ptu_part/final.gds $(PART_B)/final.gds
	@klayout -zz -r eco/move_cell.py -rd in=$(PART_B)/final.gds -rd out=$(PART_B)/moved.gds \
	  -rd cell=INVx1_ASAP7_75t_R -rd dx_um=0.054 > $@.new 2>&1 || { cat $@.new; exit 1; }
	@if klayout -zz -r eco/xor_base_layers.py -rd a=$(B)/ptu_part/final.gds -rd b=$(PART_B)/moved.gds \
	    -rd threads=$(THREADS) >> $@.new 2>&1; then \
	  cat $@.new; echo "xor: the moved cell was not seen"; exit 1; \
	fi
	@grep -q '^xor: FAIL, ' $@.new || { cat $@.new; exit 1; }
	@rm -f $(PART_B)/moved.gds
	@mv $@.new $@
	@grep -E '^(moved|xor):' $@

# The changed partition proved equal to the patched RTL. The proof takes its
# hints from the synthesis of the patched RTL, because with those of the A
# stepping it ends with no answer.
$(PART_B)/equivalence.sig: $(PART_B)/synth.sig $(PART_B)/eco.sig FORCE
	@STAMP_TEXT="$(KIT_TEXT) $(EQUIVALENCE)" scripts/stamp.sh $@ $(filter %.sig,$^) $(EQUIVALENCE_JOB) \
	  tools/tools.mk

$(PART_B)/equivalence/proof: $(PART_B)/equivalence.sig | $(PART_B)/synth/synth.v $(PART_B)/final.odb
	$(call equivalence,ptu_part,$(@D),$(PART_B)/final.v,$(addprefix $(STEPPING_B)/,$(RTL)),$(PART_B)/synth/stages,core_clk,scan_en,scan_out)

part-b: $(PART_B)/compare.txt $(PART_B)/xor.txt $(PART_B_LEF) $(PART_B_LIB) $(PART_B_VIEWS) $(PART_B)/synth/synth.v
	@cat $(PART_B)/eco_summary.txt
top-b: $(TOP_B)/compare.txt $(TOP_B)/xor.txt $(TOP_B)/synth/synth.v
	@cat $(TOP_B)/eco_summary.txt

# the XOR seen to fail once, and the partition's proof
part-b-check: $(PART_B)/xor_moved.txt $(PART_B)/equivalence/proof

.PHONY: part-b part-b-check top-b
