# Tool commands for the Makefile

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES,MACRO_LIBS,DEFINES,AIM), four threads.
# DEFINES are the design file's NAME=VALUE words; AIM is the level's kind (ice_tile or ice_top).
# The top aims at 80% of the period, since its wires across the spine take more than the
# estimate gives them: at 90% the same RTL placed 143 ps worse.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CPUS ?= 4-7
SYNTH_AIM_ice_tile := 1.0
SYNTH_AIM_ice_top := 0.8
synthesize = SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" SYNTH_DEFINES="$(7)" SYNTH_AIM=$(SYNTH_AIM_$(or $(8),$(1))) \
	taskset -c $(SYNTH_CPUS) gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# Equivalence: $(call prove,JOB_FILE), run from the folder above the inputs
prove = eqcheck --config $(1)

# Versions, for the record
tool-versions:
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

.PHONY: tool-versions
