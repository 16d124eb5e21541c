# B-stepping trial: each metal-only change as a script on a copy of its level's
# database, with its GDS, the comparison with the start, and the proof against
# the patched RTL
ECO = $(B)/eco_trial

$(eval $(call part_vars,$(ECO)/ptu_part/%))
$(eval $(call top_vars,$(ECO)/ptu_top/%))

# the top starts from its routed database once there is one
ECO_TOP_STAGE = $(if $(wildcard $(B)/ptu_top/final.odb),final,7_place)

ECO_START_ptu_part = $(B)/ptu_part/final
ECO_START_ptu_top = $(B)/ptu_top/$(ECO_TOP_STAGE)
ECO_SCRIPT_ptu_part = eco/ptu_part_rounding.tcl
ECO_SCRIPT_ptu_top = eco/ptu_top_saturation.tcl
ECO_PATCH_ptu_part = eco/ptu_part_rounding.patch
ECO_PATCH_ptu_top = eco/ptu_top_saturation.patch
ECO_INPUTS_ptu_part = flow/ptu_part/backend.tcl
ECO_INPUTS_ptu_top = $(PART_ABSTRACT_LEF) $(PART_ABSTRACT_LIB) $(B)/ptu_part/abstract/ptu_part_fast.lib

# GDS drawing: the top keeps its partitions as empty cells, since the
# partition has an XOR of its own
ECO_EMPTY_ptu_part = fakeram.*
ECO_EMPTY_ptu_top = fakeram.*|ptu_part
ECO_LEFS_ptu_top = $(PART_ABSTRACT_LEF)

# Every file below a level's folder is redone when the content of its inputs
# changes. The levels' databases and the partition's views are inputs only, made
# by the flow's own targets (make all part-abstract), so that a trial never
# rebuilds or writes the flow's folders. The change runs with its own folder as
# the build folder for the same reason.
define eco_level

$(ECO)/$(1)/eco.sig: FORCE
	@mkdir -p $$(@D)
	@STAMP_TEXT="$$(KIT_TEXT) $$(LAYOUT) $$(ECO_START_$(1)) $$(ECO_CLOCK_MOVE)" scripts/stamp.sh $$@ $$(ECO_START_$(1)).odb \
	  $$(ECO_START_$(1)).def eco/common.tcl $$(ECO_SCRIPT_$(1)) flow/common.tcl flow/$(1)/settings.tcl \
	  $$(SDC_FILES) $$(ECO_INPUTS_$(1))

$(ECO)/$(1)/eco.odb: $(ECO)/$(1)/eco.sig
	@cp $$(ECO_START_$(1)).odb $$(@D)/start.odb
	@cp $$(ECO_START_$(1)).def $$(@D)/start.def
	@echo "layout $$(notdir $$(ECO_SCRIPT_$(1))) -> $$(@D)/eco.log"
	@BUILD_DIR=$$(@D) ECO_START=$$(@D)/start.odb $$(call layout_session,$$(ECO_SCRIPT_$(1))) > $$(@D)/eco.log 2>&1 \
	  || { tail -30 $$(@D)/eco.log; exit 1; }

$(ECO)/$(1)/compare.sig: $(ECO)/$(1)/eco.sig FORCE
	@STAMP_TEXT="" scripts/stamp.sh $$@ $$< eco/compare_layouts.py

$(ECO)/$(1)/compare.txt: $(ECO)/$(1)/compare.sig | $(ECO)/$(1)/eco.odb
	@python3 eco/compare_layouts.py $$(@D)/start.def $$(@D)/eco.def > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@

$(ECO)/$(1)/xor.sig: $(ECO)/$(1)/eco.sig FORCE
	@STAMP_TEXT="$$(CELL_GDS) $$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS)" scripts/stamp.sh $$@ $$< flow/merge_gds.py \
	  eco/xor_base_layers.py $$(LAYER_MAP)

$(ECO)/$(1)/xor.txt: $(ECO)/$(1)/xor.sig | $(ECO)/$(1)/eco.odb
	@for name in start eco; do \
	  klayout -zz -r flow/merge_gds.py -rd def=$$(@D)/$$$$name.def -rd out=$$(@D)/$$$$name.gds -rd lyt=$$(LAYER_MAP) \
	    -rd lefs="$$(TECH_LEF) $$(SC_LEF) $$(MACRO_LEFS) $$(ECO_LEFS_$(1))" -rd gds="$$(CELL_GDS)" \
	    -rd empty='$$(ECO_EMPTY_$(1))' > $$(@D)/gds_$$$$name.log 2>&1 || { tail -20 $$(@D)/gds_$$$$name.log; exit 1; }; \
	done
	@klayout -zz -r eco/xor_base_layers.py -rd a=$$(@D)/start.gds -rd b=$$(@D)/eco.gds -rd threads=$$(THREADS) \
	  > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -1 $$@

# the patch applied to a copy of the level's sources
$(ECO)/$(1)/rtl.sig: FORCE
	@mkdir -p $$(@D)
	@STAMP_TEXT="" scripts/stamp.sh $$@ $$(RTL) $$(ECO_PATCH_$(1))

$(ECO)/$(1)/rtl/patched: $(ECO)/$(1)/rtl.sig
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp --parents $$(RTL) $$(@D)
	@patch -p1 -s -d $$(@D) < $$(ECO_PATCH_$(1))
	@touch $$@

$(ECO)/$(1)/equivalence.sig: $(ECO)/$(1)/rtl.sig $(ECO)/$(1)/eco.sig FORCE
	@STAMP_TEXT="$$(KIT_TEXT) $$(EQUIVALENCE)" scripts/stamp.sh $$@ $$(filter %.sig,$$^) tools/eqcheck.yaml \
	  tools/tools.mk
endef
$(foreach level,ptu_part ptu_top,$(eval $(call eco_level,$(level))))

# The changed partition against the patched RTL. The proof takes its hints
# from a synthesis of the patched RTL, because with the stepping's own stages
# it ends with no answer.
$(ECO)/ptu_part/synth/synth.v: $(ECO)/ptu_part/rtl.sig | $(ECO)/ptu_part/rtl/patched
	@mkdir -p $(@D)/logs
	$(call synthesize,ptu_part,$(@D),$(addprefix $(ECO)/ptu_part/rtl/,$(RTL)),$(SDC),,)

$(ECO)/ptu_part/equivalence/proof: $(ECO)/ptu_part/equivalence.sig | $(ECO)/ptu_part/synth/synth.v \
  $(ECO)/ptu_part/eco.odb
	$(call equivalence,ptu_part,$(@D),$(ECO)/ptu_part/eco.v,$(addprefix $(ECO)/ptu_part/rtl/,$(RTL)),$(ECO)/ptu_part/synth/stages,core_clk,scan_en,scan_out)

eco-part: $(ECO)/ptu_part/compare.txt $(ECO)/ptu_part/xor.txt $(ECO)/ptu_part/equivalence/proof
	@cat $(ECO)/ptu_part/eco_summary.txt

eco-top: $(ECO)/ptu_top/compare.txt $(ECO)/ptu_top/xor.txt
	@cat $(ECO)/ptu_top/eco_summary.txt

eco-trial: eco-part eco-top eco-bench

.PHONY: eco-part eco-top eco-trial

# The bench against the model's half-to-even outputs: the committed cases with
# expected_even.hex in place of expected.hex, the RTL with both patches, and
# once more with the changed partition netlist in place of the partition RTL.
# The bench opens its cases relative to where it runs, so it runs in a folder
# that holds only that copy.
ECO_BENCH = $(ECO)/bench
ECO_CASES = $(sort $(dir $(wildcard tests/cases/*/expected_even.hex)))
ECO_BENCH_RTL = $(addprefix $(ECO_BENCH)/rtl/,$(sort $(wildcard rtl/common/*.v rtl/top/*.v)))
ECO_BENCH_FILES = $(abspath tb/ptu_tb.sv $(ECO_BENCH_RTL) $(MACRO_MODELS) $(ECO)/cells.v)

$(ECO_BENCH)/inputs.sig: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="" scripts/stamp.sh $@ $(wildcard tests/cases/*/*.hex) rtl/*/*.v $(ECO_PATCH_ptu_part) \
	  $(ECO_PATCH_ptu_top) tb/ptu_tb.sv $(MACRO_MODELS) tools/simulate.sh

$(ECO_BENCH)/ready: $(ECO_BENCH)/inputs.sig
	@rm -rf $(ECO_BENCH)/root $(ECO_BENCH)/rtl && mkdir -p $(ECO_BENCH)/rtl
	@for case in $(ECO_CASES); do \
	  mkdir -p $(ECO_BENCH)/root/$$case && cp $$case*.hex $(ECO_BENCH)/root/$$case && \
	  cp $${case}expected_even.hex $(ECO_BENCH)/root/$${case}expected.hex; \
	done
	@cp --parents rtl/*/*.v $(ECO_BENCH)/rtl
	@patch -p1 -s -d $(ECO_BENCH)/rtl < $(ECO_PATCH_ptu_part)
	@patch -p1 -s -d $(ECO_BENCH)/rtl < $(ECO_PATCH_ptu_top)
	@touch $@

$(ECO)/cells.sig: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="$(SLOW_LIB_FILES) $(SC_LEF)" scripts/stamp.sh $@ scripts/cell_models.py

$(ECO)/cells.v: $(ECO)/cells.sig
	@python3 scripts/cell_models.py $@ --lib $(SLOW_LIB_FILES) --lef $(SC_LEF) > $(ECO)/cells.log 2>&1 \
	  || { cat $(ECO)/cells.log; exit 1; }

# only a closing BENCH PASS passes, since the bench reports its own misses in its log
eco_bench = @echo "bench $(1) -> $(ECO_BENCH)/$(1).log"; \
  cd $(ECO_BENCH)/root && $(abspath tools/simulate.sh) ptu_tb $(abspath $(ECO_BENCH))/$(1).log \
    $(ECO_BENCH_FILES) $(2) > /dev/null 2>&1; \
  tail -1 $(abspath $(ECO_BENCH))/$(1).log | grep -qx 'BENCH PASS' \
  || { grep -m 5 'BENCH FAIL' $(abspath $(ECO_BENCH))/$(1).log; tail -3 $(abspath $(ECO_BENCH))/$(1).log; exit 1; }

$(ECO_BENCH)/rtl_workload.pass: $(ECO_BENCH)/ready $(ECO)/cells.v
	$(call eco_bench,rtl_workload,$(abspath $(addprefix $(ECO_BENCH)/rtl/,$(wildcard rtl/part/*.v))) +test=workload)
	@touch $@

$(ECO_BENCH)/netlist_workload.pass: $(ECO_BENCH)/ready $(ECO)/cells.v $(ECO)/ptu_part/eco.sig | $(ECO)/ptu_part/eco.odb
	$(call eco_bench,netlist_workload,$(abspath $(ECO)/ptu_part/eco.v) +test=workload)
	@touch $@

eco-bench: $(ECO_BENCH)/rtl_workload.pass $(ECO_BENCH)/netlist_workload.pass

.PHONY: eco-bench
