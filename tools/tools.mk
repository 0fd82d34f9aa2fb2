# synthesis, layout, pictures and sign-off commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
PICTURE := openroad
SIGNOFF := signoff

# thread budget: layout runs one at a time on 8 threads, anything else on 4
PNR_THREADS := 8
THREADS := 4

# layout hooks: the flow's scripts source tools/hooks/NAME.tcl where one exists
export FLOW_HOOKS := $(CURDIR)/tools/hooks

# $(call synthesize,LEVEL,TOP,FILES,SDC,OUT,MACRO_LIBS,BLACKBOXES,LOG): a constraint that the
# synthesis tool could not run is only a warning there (SDC-002), and fails the step here
synthesize = SYNTH_LEVEL=$(1) SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(6)" SYNTH_BLACKBOXES="$(7)" \
  SYNTH_RESETS=rst_n SYNTH_CLOCK_GATE=ICGx2_ASAP7_75t_L SYNTH_EFFORT=high SYNTH_THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl > $(8) 2>&1 && \
  { ! grep 'SDC-002' $(8) || { echo "FAIL synthesis could not run every constraint, $(8)"; false; }; }

# $(call layout,SCRIPT,LOG): one stage in a session of its own
layout = $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call simulate,FILE_LIST,TOP,LOG): four-state simulation of RTL; fails on $$error or a failed assertion
simulate = $(SIM) sim -f $(1) --top $(2) --threads $(THREADS) > $(3) 2>&1

# $(call simulate_gates,FILE_LIST,TOP,LOG): a netlist with the kit's cell models and no delays
simulate_gates = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1

# $(call reference,TOP,FILES,MACRO_LIBS,REMOVED_PORTS,OUT,LOG,BLACKBOXES): the RTL as the golden design
# of the equivalence check, without the outputs that only the netlist drives, and with hardened blocks
# compared at their pins
reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(3)) $(addprefix --remove-port ,$(4)) \
  $(addprefix --blackbox ,$(7)) -o $(5) --findings $(5).findings $(2) > $(6) 2>&1

# $(call equivalence,FOLDER,TOP,CLOCKS,HELD_INPUT,MACRO_LIBS): proves FOLDER/inputs/netlist.v equal to
# FOLDER/inputs/ref.v, guided by the synthesis stages in FOLDER/inputs/stages. The checker refuses a path
# through a link and inputs beside its job, so it runs in the real folder with its inputs one below.
define equivalence
	cd $(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(5),'$(realpath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(3),'$(clock)'))]"; \
	  echo "constants: {'$(4)': 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: 900"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	@grep Verdict $(1)/run.log | cut -c1-200
endef

comma := ,
