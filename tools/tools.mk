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

# $(call synthesize,LEVEL,TOP,FILES,SDC,OUT,MACRO_LIBS,BLACKBOXES,LOG)
synthesize = SYNTH_LEVEL=$(1) SYNTH_TOP=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) SYNTH_OUT=$(5) \
  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(6)" SYNTH_BLACKBOXES="$(7)" \
  SYNTH_RESETS=rst_n SYNTH_CLOCK_GATE=ICGx2_ASAP7_75t_L SYNTH_EFFORT=high SYNTH_THREADS=$(THREADS) \
  $(SYNTH) tools/synth.tcl > $(8) 2>&1

# $(call layout,SCRIPT,LOG): one stage in a session of its own
layout = $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call picture,SCRIPT,LOG)
picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# $(call simulate,FILE_LIST,TOP,LOG): four-state simulation of RTL; fails on $$error or a failed assertion
simulate = $(SIM) sim -f $(1) --top $(2) --threads $(THREADS) > $(3) 2>&1

# $(call simulate_gates,FILE_LIST,TOP,LOG): a netlist with the kit's cell models and no delays
simulate_gates = $(SIM) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1
