# Tool commands of the verification targets

# Four-state simulation, as SIMULATOR LIST_OPTION FILE_LIST TOP_OPTION TOP PLUSARGS
four_state_sim = SIMULATOR="poppy sim --threads 4 --timescale 1ns/1ps -nospecify --seed 1" \
	SIMULATOR_LIST=-f SIMULATOR_TOP=--top

# Register starts of the netlist runs, as NAME=OPTIONS;...: unknown, all ones, and random
four_state_starts = SIMULATOR_STARTS="unknown=;ones=-initreg 1;random=-initreg random:1"

# Simulator option for the design file's defines
four_state_sim_define = SIMULATOR_DEFINE=-D

# Libraries of the equivalence check: the slow corner of every flavour, as synthesis reads it
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib

# Reference of the RTL without its scan outputs: $(call equiv_reference,TOP,FOLDER,SOURCES,BLACKBOXES,DEFINES)
# DEFINES are the design file's NAME=VALUE words.
equiv_reference = gatesyn ref --top $(1)$(foreach define,$(5), -D $(define)) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	--remove-port scan_out --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(3) > $(2)/reference.log 2>&1 \
	|| { tail -5 $(2)/reference.log; exit 1; }

# Job of one level, inputs one folder below the job: $(call equiv_job,TOP,FOLDER,HINTS)
# The reference's out-of-range reads give x, which the netlist may fill with any value.
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "threads: 4"; \
	  $(if $(3),echo "hints: ['$(3)']";) \
	  echo "budget_wall_s: 3600"; \
	} > $(2)/job.yaml
endef
comma := ,

# Prove one level in its own folder, and print the verdict and the time: $(call equiv_prove,NAME,FOLDER,EXPECTED)
# EXPECTED is equal or different, for which the check exits with 0 and 1. It exits
# with 2 when it finds no answer.
define equiv_prove
	@start=$$(date +%s); cd $(2) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(2)/run.log | tail -1 | sed 's/^.*Verdict/Verdict/'; \
	  echo "equivalence: $(1) ended with status $$status in $$(( $$(date +%s) - start )) s, log in $(2)"; \
	  test $$status -eq $(if $(filter different,$(3)),1,0)
endef
