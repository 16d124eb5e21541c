# synthesis, layout, simulation and equivalence tools of this team
SYNTH = gatesyn
LAYOUT = laypnr
SIMULATE = poppy
EQUIVALENCE = eqcheck
VIEWER = openroad

THREADS ?= 4

# synthesis of one level: $(call synthesize,TOP,OUT_DIR,FILES,SDC,BLACKBOXES,EXTRA_LIBS)
synthesize = @echo "synthesis of $(1) -> $(2)"; SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
  SYNTH_BLACKBOXES="$(5)" SYNTH_LIBS="$(SLOW_LIB_FILES)" SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(6)" \
  SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl > $(2)/logs/synth.log 2>&1 \
  || { tail -20 $(2)/logs/synth.log; exit 1; }

# one layout script: $(call layout_script,SCRIPT,LOG)
layout_script = @echo "layout $(notdir $(1)) -> $(2)"; \
  $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }

# the same in the foreground
layout_session = $(LAYOUT) -threads $(THREADS) -no_init -no_splash -exit $(1)

# pictures come from the open viewer, which reads DEF
picture = @echo "picture -> $(2)"; QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
