# The B stepping's sources for its design descriptions: the RTL with both RTL
# patches, and the benches with theirs, copied below the build folder. Each
# copy is made again when the content of its sources or patches changes, and
# the RTL's digest leaves out the benches, so that a bench change redoes no
# synthesis.
STEPPING_B = $(B)/stepping_b
STEPPING_B_RTL = $(sort $(wildcard rtl/common/*.v rtl/part/*.v rtl/top/*.v))
STEPPING_B_RTL_PATCHES = eco/ptu_part_rounding.patch eco/ptu_top_saturation.patch
STEPPING_B_BENCHES = tb/ptu_tb.sv tests/part/ptu_part_tb.sv
STEPPING_B_BENCH_PATCHES = eco/ptu_tb_b.patch eco/ptu_part_tb_b.patch

# copy FILES into FOLDERS below the B folder and apply PATCHES:
# $(call stepping_b_copy,FOLDERS,FILES,PATCHES)
define stepping_b_copy
@rm -rf $(addprefix $(STEPPING_B)/,$(1))
@cp --parents $(2) $(STEPPING_B)
@for file in $(3); do \
  patch -p1 -s -N --no-backup-if-mismatch -d $(STEPPING_B) < $$file || { echo "$$file does not apply"; exit 1; }; \
done
@touch $@
endef

$(STEPPING_B)/sources.sig: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="" scripts/stamp.sh $@ $(STEPPING_B_RTL) $(STEPPING_B_RTL_PATCHES)

$(STEPPING_B)/sources.done: $(STEPPING_B)/sources.sig
	$(call stepping_b_copy,rtl,$(STEPPING_B_RTL),$(STEPPING_B_RTL_PATCHES))

$(STEPPING_B)/benches.sig: FORCE
	@mkdir -p $(@D)
	@STAMP_TEXT="" scripts/stamp.sh $@ $(STEPPING_B_BENCHES) $(STEPPING_B_BENCH_PATCHES)

$(STEPPING_B)/benches.done: $(STEPPING_B)/benches.sig
	$(call stepping_b_copy,tb tests,$(STEPPING_B_BENCHES),$(STEPPING_B_BENCH_PATCHES))

b-sources: $(STEPPING_B)/sources.done $(STEPPING_B)/benches.done

.PHONY: b-sources
