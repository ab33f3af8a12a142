# Tool commands for the Makefile

# Synthesis: $(call synthesize,TOP,OUT_DIR,SDC,SOURCES,BLACKBOXES,MACRO_LIBS)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = SYNTH_BLACKBOXES="$(5)" SYNTH_MACRO_LIBS="$(6)" \
	gatesyn $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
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
