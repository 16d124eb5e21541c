# synthesis, layout, simulation and equivalence tools of this team
SYNTH = gatesyn
LAYOUT = laypnr
SIMULATE = poppy
EQUIVALENCE = eqcheck
EQUIVALENCE_JOB = tools/equivalence.yaml
VIEWER = openroad
# the open tool's extraction is the sign-off's; the layout tool's read the top's
# root clock nets up to a fifth lighter
EXTRACTOR = openroad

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

# one extraction of a DEF by the open tool
extract_session = $(EXTRACTOR) -threads $(THREADS) -no_init -no_splash -exit $(1)

# pictures come from the open viewer, which reads DEF
picture = @echo "picture -> $(2)"; QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# equivalence of a netlist with the RTL:
# $(call equivalence,TOP,WORK_DIR,NETLIST,FILES,STAGES,CLOCK,SCAN_ENABLE,SCAN_OUT)
# the checker refuses paths through symbolic links and inputs beside its job, so it runs
# in the real folder with its inputs one level below; the scan outputs come off both
# designs, since the RTL ties them low
equivalence_libs = $(realpath $(SLOW_LIB_FILES) $(MACRO_LIBS))
define equivalence
@echo "equivalence of $(3) with the RTL -> $(2)"
@rm -rf $(2) && mkdir -p $(2)/in

@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(equivalence_libs)) --remove-port $(8) \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 \
  || { tail -20 $(2)/ref.log; exit 1; }

@sed -e '/^module $(1) (/,/);$$/{/^ *$(8),$$/d}' \
  -e 's/^ output \(\[[0-9]*:0\] \)\?$(8);$$/ wire \1$(8);/' $(3) > $(2)/in/net.v
@grep -Eq '^ wire (\[[0-9]+:0\] )?$(8);$$' $(2)/in/net.v && ! grep -Eq '^ *$(8)[,)]' $(2)/in/net.v \
  || { echo "equivalence: $(8) is still a port of the netlist copy"; exit 1; }
@cp -r $(5) $(2)/in/stages

@{ printf "verilog_design1_top: '%s'\nverilog_design2_top: '%s'\n" $(1) $(1); \
  printf "clock: ['%s']\nconstants: {%s: 0}\nthreads: %s\nliberty_files:\n" $(6) $(7) $(THREADS); \
  printf "  - '%s'\n" $(equivalence_libs); \
  cat $(EQUIVALENCE_JOB); } > $(2)/job.yaml

@cd $$(realpath $(2)) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -E 'Verdict|diagnosis' run.log; \
  [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; } \
  || { echo "equivalence: no proof, see $(2)/run.log"; exit 1; }
@touch $(2)/proof
endef

# four-state simulation of the project's own checks, called by their scripts
export SIMULATOR = tools/simulate.sh

# settings of the layout tool's own, sourced by a level's first back-end stage
export LAYOUT_HOOKS = tools/hooks
