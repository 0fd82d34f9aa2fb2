.PHONY: checks check-scan check-scan-lane check-scan-top check-xprop check-flat check-clocks check-vt check-vt-lane \
  check-vt-top check-ir check-ir-top check-rate-switch check-loop check-floorplan check-common-skip check-model-case \
  report-over-lanes check-equivalence check-equivalence-lane check-equivalence-top check-crosstalk

# The design under check: the top's final layout, its design file, the root of the sources that the
# benches and the reference are read from, and the top's sign-off run (TOP_SIGNOFF_RUN, from
# flow/suhail_tr.mk).
CHECK_TOP ?= build/suhail_tr
CHECK_DESIGN ?= design.json
CHECK_SOURCES ?= .
from_sources = $(if $(filter .,$(CHECK_SOURCES)),$(1),$(addprefix $(CHECK_SOURCES)/,$(1)))

# each grade's checks in a folder of its own (make checks GRADE=g1125)
CHECKS_ROOT ?= build/checks
CHECKS := $(CHECKS_ROOT)/$(GRADE)
CHECK_PYTHON := python3

# inputs written by the flows
LANE_FINAL_NETLIST ?= build/tr_lane/10_finish.v
TOP_FINAL_NETLIST ?= $(CHECK_TOP)/10_finish.v
LANE_FINAL_SPEF ?= build/tr_lane/10_finish.spef
TOP_FINAL_SPEF ?= $(CHECK_TOP)/10_finish.spef
LANE_PLACED_DEF ?= build/tr_lane/5_scan.def
TOP_MODE_SDC = constraints/suhail_tr/$(1).sdc
SIGNOFF_REPORTS ?= build/signoff

# the simulator's commands come from tools/tools.mk; a check without them fails
define need_simulator
	$(if $(and $(value simulate),$(value simulate_gates)),@true,@echo "FAIL simulate and simulate_gates are not defined in tools/tools.mk"; exit 1)
endef

# The benches take clk_a's period at GRADE as +period_ns, from constraints/grades.tcl. A grade that the
# file does not hold gives no period, and the check fails before the simulator starts.
define need_grade
	@test -n "$(GRADE_PERIOD_NS)" || { echo "FAIL GRADE=$(GRADE) is not a grade of constraints/grades.tcl"; exit 1; }
endef

# $(call input_key,KEY,FILES): KEY changes only when the content of FILES does; a missing file fails
define input_key
	@mkdir -p $(dir $(1))
	@for file in $(2); do test -f $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

checks: check-scan check-xprop check-flat check-crosstalk check-clocks check-vt check-ir check-rate-switch check-loop \
  check-floorplan check-model-case report-over-lanes check-equivalence

# kit cell models in every Vt flavor: the kit ships RVT models only, so run-time copies are renamed
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(filter-out %/dff.v,$(wildcard $(KIT_VERILOG)/*.v))

$(CHECKS)/cells/kit_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@

GATE_MODELS = $(CHECKS)/cells/kit_R.v $(CHECKS)/cells/kit_L.v $(CHECKS)/cells/kit_SL.v \
  $(call from_sources,tests/cells/physical_cells.v rtl/model/fakeregfile_128x64.v)

# scan shift through every chain, lane alone and the whole chip
check-scan: check-scan-lane check-scan-top

check-scan-lane: $(GATE_MODELS)
	$(need_simulator)
	$(need_grade)
	@mkdir -p $(CHECKS)/scan_lane
	$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(LANE_FINAL_NETLIST) --top tr_lane --chains 4 \
	  --report $(CHECKS)/scan_lane/chains.txt --header $(CHECKS)/scan_lane/scan_chains.svh
	printf '%s\n' +incdir+$(CHECKS)/scan_lane $(GATE_MODELS) $(LANE_FINAL_NETLIST) $(call from_sources,tests/lane_scan_shift_tb.sv) \
	  +period_ns=$(GRADE_PERIOD_NS) > $(CHECKS)/scan_lane/files.f
	$(call simulate_gates,$(CHECKS)/scan_lane/files.f,lane_scan_shift_tb,$(CHECKS)/scan_lane/sim.log) || \
	  { grep -E 'chain|FAIL|rror' $(CHECKS)/scan_lane/sim.log | head -20; exit 1; }
	grep -E '^chain|SCAN' $(CHECKS)/scan_lane/sim.log
	grep -q 'SCAN PASS' $(CHECKS)/scan_lane/sim.log

check-scan-top: $(GATE_MODELS)
	$(need_simulator)
	$(need_grade)
	@mkdir -p $(CHECKS)/scan_top
	$(CHECK_PYTHON) scripts/scan_chains.py --netlist $(LANE_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) \
	  --top suhail_tr --chains 36 --report $(CHECKS)/scan_top/chains.txt --header $(CHECKS)/scan_top/scan_chains.svh
	printf '%s\n' +incdir+$(CHECKS)/scan_top $(GATE_MODELS) $(LANE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) \
	  $(call from_sources,tests/scan_shift_tb.sv) +period_ns=$(GRADE_PERIOD_NS) > $(CHECKS)/scan_top/files.f
	$(call simulate_gates,$(CHECKS)/scan_top/files.f,scan_shift_tb,$(CHECKS)/scan_top/sim.log) || \
	  { grep -E 'chain|FAIL|rror' $(CHECKS)/scan_top/sim.log | head -40; exit 1; }
	grep -E '^chain|SCAN' $(CHECKS)/scan_top/sim.log
	grep -q 'SCAN PASS' $(CHECKS)/scan_top/sim.log

# RTL benches of the checks: the design's files in their order, the bench's cell models, then the bench
DESIGN_FILES = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))' 2>/dev/null)
RTL_CELLS = $(wildcard $(call from_sources,tb/cells/*.v)) $(call from_sources,rtl/model/fakeregfile_128x64.v)
STREAM = $(call from_sources,tb/tr_signal_pkg.sv tests/stream_source.sv)

# $(call rtl_bench,NAME,BENCH_TOP,BENCH_FILES,PASS_WORD)
define rtl_bench
	$(need_simulator)
	$(need_grade)
	@mkdir -p $(CHECKS)/$(1)
	@test -f $(CHECK_DESIGN) || { echo "FAIL $(CHECK_DESIGN) is missing"; exit 1; }
	printf '%s\n' $(RTL_CELLS) $(DESIGN_FILES) $(3) +period_ns=$(GRADE_PERIOD_NS) > $(CHECKS)/$(1)/files.f
	$(call simulate,$(CHECKS)/$(1)/files.f,$(2),$(CHECKS)/$(1)/sim.log) || \
	  { grep -E 'FAIL|rror' $(CHECKS)/$(1)/sim.log | head -20; exit 1; }
	grep -E '$(4)' $(CHECKS)/$(1)/sim.log
	grep -q '$(firstword $(subst |, ,$(4))) PASS' $(CHECKS)/$(1)/sim.log
endef

check-xprop:
	$(call rtl_bench,xprop,reset_x_tb,$(STREAM) $(call from_sources,tests/reset_x_tb.sv),XPROP)

# sixteen seeds of clock phases and request times, each run again with every fall of rate_b_enable
# taken into u_rate_ack_sync at the last clk_b pulse, as the hold exception on that synchronizer allows
RATE_SWITCH_WORDS := ^relock|^shortest|^crossing|^RATE

check-rate-switch:
	$(need_simulator)
	$(need_grade)
	@test -f $(CHECK_DESIGN) || { echo "FAIL $(CHECK_DESIGN) is missing"; exit 1; }
	@rm -rf $(CHECKS)/rate_switch
	@failed=0; runs=0; \
	for seed in $$(seq 1 16); do \
	  for variant in plain early; do \
	    run=$(CHECKS)/rate_switch/seed_$${seed}_$$variant; mkdir -p $$run; runs=$$((runs + 1)); \
	    printf '%s\n' $(RTL_CELLS) $(DESIGN_FILES) $(STREAM) $(call from_sources,tests/rate_switch_tb.sv) +seed=$$seed +period_ns=$(GRADE_PERIOD_NS) \
	      $$([ $$variant = early ] && echo +early_ack) > $$run/files.f; \
	    if $(call simulate,$$run/files.f,rate_switch_tb,$$run/sim.log) && grep -q '^RATE PASS' $$run/sim.log; then \
	      grep -E '$(RATE_SWITCH_WORDS)' $$run/sim.log | sed "s/^/seed $$seed $$variant: /"; \
	    else \
	      echo "FAIL seed $$seed $$variant, $$run/sim.log:"; grep -E 'FAIL|rror' $$run/sim.log | head -20; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "RATE FAIL: $$failed of $$runs runs failed"; exit 1; fi; \
	cat $(CHECKS)/rate_switch/seed_*/sim.log | awk -v runs=$$runs ' \
	  function numbers(line, found,   count, position) { \
	    count = 0; split(line, words, /[ (),;]+/); \
	    for (position = 1; position in words; position++) if (words[position] ~ /^[0-9.]+$$/) found[++count] = words[position] + 0; \
	    return count } \
	  function most(slot, value) { if (!(slot in worst) || value > worst[slot]) worst[slot] = value } \
	  function least(slot, value) { if (!(slot in worst) || value < worst[slot]) worst[slot] = value } \
	  /^relock_cycles/ { if (numbers($$0, n) == 5) { for (k = 1; k <= 4; k++) most("sel" k, n[k]); limit_sel = n[5]; parsed++ } } \
	  /^relock from the change of sb_rate_ack/ { if (numbers($$0, n) == 4) { for (k = 1; k <= 4; k++) most("ack" k, n[k]); \
	    parsed++ } } \
	  /^request to sb_rate_ack/ { if (numbers($$0, n) == 6) { for (k = 1; k <= 4; k++) most("span" k, n[k]); parsed++ } } \
	  /^shortest clk_core phases/ { if (numbers($$0, n) >= 3) { least("high", n[1]); least("low", n[2]); limit_phase = n[3]; parsed++ } } \
	  /^crossing:/ { if (numbers($$0, n) >= 8) { switches += n[1]; to_b += n[2]; to_a += n[3]; least("gap0", n[5]); least("gap1", n[7]); parsed++ } } \
	  END { \
	    if (parsed != 5 * runs) { print "FAIL " parsed " of " 5 * runs " summary lines parsed"; exit 1 } \
	    printf "relock_cycles %d from the last change of sb_rate_sel over %d runs (to A %d, to B %d, withdrawn %d), limit %d\n", \
	      worst["sel1"], runs, worst["sel2"], worst["sel3"], worst["sel4"], limit_sel; \
	    printf "relock from the change of sb_rate_ack %d over %d runs (to A %d, to B %d, withdrawn %d)\n", \
	      worst["ack1"], runs, worst["ack2"], worst["ack3"], worst["ack4"]; \
	    printf "request to sb_rate_ack at most %d cycles over %d runs (to A %d, to B %d, withdrawn %d)\n", worst["span1"], runs, \
	      worst["span2"], worst["span3"], worst["span4"]; \
	    printf "shortest clk_core phases over %d runs: high %.3f ps, low %.3f ps, limit %.3f ps\n", runs, worst["high"], \
	      worst["low"], limit_phase; \
	    printf "crossing over %d runs: %d switches of the select (%d to B, %d to A), closest busy %.3f ns at u_sync_0, %.3f ns at u_sync_1\n", \
	      runs, switches, to_b, to_a, worst["gap0"], worst["gap1"]; \
	    bad = worst["sel1"] > limit_sel || \
	      worst["high"] < limit_phase || worst["low"] < limit_phase || to_a == 0 || to_b == 0; \
	    if (bad) { print "RATE FAIL: a worst figure over the runs is beyond its limit"; exit 1 } \
	    printf "RATE PASS: %d runs, %d switches of the select\n", runs, switches }'

check-loop:
	$(call rtl_bench,loop,loop_latency_tb,$(STREAM) $(call from_sources,tests/loop_probe.sv tests/loop_latency_tb.sv),LOOP|loop_cycles|u_lane)

# a common skip at eight unequal skews drops one common symbol on every lane, with no void
check-common-skip:
	$(call rtl_bench,common_skip,common_skip_tb,$(call from_sources,tb/tr_signal_pkg.sv tests/common_skip_tb.sv),SKIP|COMMON_SLIPS|data beats)

# the model's dp16qam case against the RTL, within the case's own tolerances
check-model-case:
	$(call rtl_bench,model_case,model_case_tb,$(call from_sources,tests/case_source.sv tests/model_case_tb.sv),MODEL|^model case|^case |stream latency|registers after)

# flat timing of the top with every lane's netlist and parasitics, each mode and corner in a session
# of its own, since a session with both corners mixes the generated clocks' latencies
FLAT_RUNS := $(foreach mode,func_a func_b shift,$(foreach corner,SS FF,$(mode)_$(corner)))
FLAT_LANE_DERATES := constraints/tr_lane/clocks.sdc
FLAT_INPUTS = $(TOP_FINAL_NETLIST) $(LANE_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(LANE_FINAL_SPEF) scripts/flat_timing.tcl \
  $(wildcard constraints/suhail_tr/*.sdc) constraints/grades.tcl $(FLAT_LANE_DERATES)

# $(call flat_slack,GRADE,RUNS): the files that mark each run as done
flat_slack = $(foreach run,$(2),$(CHECKS_ROOT)/$(1)/flat/$(run)/slack.txt)
flat_mode = $(firstword $(subst _SS, ,$(subst _FF, ,$(1))))

# Each grade's runs have rules of their own, so that one make can time several grades. The mode SDCs
# take clk_a's period from GRADE, which a run sets to the grade of its folder.
define flat_grade
$(CHECKS_ROOT)/$(1)/flat/inputs.key: FORCE
	$$(call input_key,$$@,$$(FLAT_INPUTS))

$(CHECKS_ROOT)/$(1)/flat/%/slack.txt: $(CHECKS_ROOT)/$(1)/flat/inputs.key
	@mkdir -p $$(@D)
	rm -f $$@
	GRADE=$(1) FLAT_MODE=$$(call flat_mode,$$*) FLAT_CORNER=$$(lastword $$(subst _, ,$$*)) FLAT_OUT=$$(@D) \
	  FLAT_TOP_NETLIST=$$(TOP_FINAL_NETLIST) FLAT_LANE_NETLIST=$$(LANE_FINAL_NETLIST) \
	  FLAT_TOP_SPEF=$$(TOP_FINAL_SPEF) FLAT_LANE_SPEF=$$(LANE_FINAL_SPEF) \
	  FLAT_LANE_DERATES=$$(FLAT_LANE_DERATES) FLAT_SDC="$$(call TOP_MODE_SDC,$$(call flat_mode,$$*))" \
	  $$(call layout,scripts/flat_timing.tcl,$$(@D)/flat.log) || { grep -E 'FAIL|Error|ERROR' $$(@D)/flat.log | head; exit 1; }
	@test -s $$@ || { echo "FAIL flat timing of $$* at $(1) wrote no slack"; exit 1; }

$(call flat_slack,$(1),$(FLAT_RUNS)): PNR_THREADS := 2
endef

$(foreach grade,$(GRADES),$(eval $(call flat_grade,$(grade))))

# two runs side by side keep to four threads: make -j 2 check-flat
check-flat: $(call flat_slack,$(GRADE),$(FLAT_RUNS))
	@failed=0; for run in $(FLAT_RUNS); do \
	  awk '{ bad = ($$4 < 0 || $$6 < 0 || $$8 > 0); printf "%-4s %s %s setup WNS %s ps, hold WNS %s ps, %s nets without parasitics;" \
	    " through lane pins %s / %s ps, at top ports %s / %s ps\n", bad ? "FAIL" : "ok", $$1, $$2, $$4, $$6, $$8, $$10, $$14, $$12, $$16; \
	    exit bad }' $(CHECKS)/flat/$$run/slack.txt || failed=1; \
	  awk 'NF == 10 { printf "     %s %s SRAM read setup %s ps, hold %s ps; write setup %s ps, hold %s ps\n", $$1, $$2, $$4, $$6, $$8, $$10; \
	    next } { print "FAIL unparsed " FILENAME; exit 1 }' $(CHECKS)/flat/$$run/sram_slack.txt || failed=1; \
	done; exit $$failed

# the same runs with switching neighbours counted on the coupling capacitance of both levels' SPEF
check-crosstalk: $(call flat_slack,$(GRADE),$(FLAT_RUNS))
	@failed=0; for run in $(FLAT_RUNS); do \
	  awk 'NF == 14 { bad = ($$8 < 0 || $$10 < 0); \
	    printf "%-4s %s %s coupled setup WNS %s ps (quiet %s), hold WNS %s ps (quiet %s), TNS %s ps, %s failing setup ends\n", \
	      bad ? "FAIL" : "ok", $$1, $$2, $$8, $$4, $$10, $$6, $$12, $$14; exit bad } \
	    { print "FAIL unparsed " FILENAME; exit 1 }' $(CHECKS)/flat/$$run/crosstalk.txt || failed=1; \
	done; exit $$failed

# the top's wiring over and into the lanes, by layer
report-over-lanes:
	@mkdir -p $(CHECKS)
	$(CHECK_PYTHON) scripts/over_lanes.py --def $(CHECK_TOP)/10_finish.def --lef build/tr_lane/tr_lane.lef \
	  --out $(CHECKS)/over_lanes.txt

CLOCK_RUNS ?= $(CHECKS)/flat

# insertion and skew in every mode at both corners, from the flat runs' clock arrivals
check-clocks: $(addprefix $(CLOCK_RUNS)/,$(addsuffix /slack.txt,$(FLAT_RUNS)))
	$(CHECK_PYTHON) scripts/clock_budget.py $(foreach run,$(FLAT_RUNS),--run $(run)=$(CLOCK_RUNS)/$(run)) \
	  --scan-mode shift --insertion 600 --partition 80 --boundary 100

# Equivalence of each level's routed netlist with its RTL, with scan_en held at 0. The scan outputs
# leave both sides, since the RTL ties them low and the chains drive them. At the top the lanes are
# compared at their pins. The synthesis stages guide the proof.
EQUIVALENCE := $(CHECKS)/equivalence

check-equivalence: check-equivalence-lane check-equivalence-top

# The inputs of each level's proof are made in full before its job, which names their real folder.
$(EQUIVALENCE)/tr_lane/inputs/netlist.v: FORCE | $(KIT_LIBS)
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(call reference,tr_lane,$(LANE_RTL),$(LANE_SRAM_LIB),scan_out,$(@D)/ref.v,$(@D)/../reference.log)
	cp -r $(LANE)/synth/stages $(@D)/stages
	$(CHECK_PYTHON) scripts/equivalence_netlist.py --netlist $(LANE_FINAL_NETLIST) --top tr_lane --port scan_out --out $@

$(EQUIVALENCE)/suhail_tr/inputs/netlist.v: FORCE | $(KIT_LIBS)
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(call reference,suhail_tr,$(DESIGN_FILES),,scan_out,$(@D)/ref.v,$(@D)/../reference.log,tr_lane)
	cp -r $(CHECK_TOP)/synth/stages $(@D)/stages
	$(CHECK_PYTHON) scripts/equivalence_netlist.py --netlist $(TOP_FINAL_NETLIST) --top suhail_tr --port scan_out --out $@

# Each proof runs in a make of its own, whose output goes to job.log beside the checker's run.log.
# The verdict is then read from run.log and given in the project's words: only a proof of equality
# passes, and a crash, a time-out or an undecided proof fails.
EQUIVALENCE_VERDICT = python3 tools/equivalence_verdict.py

check-equivalence-lane: $(EQUIVALENCE)/tr_lane/inputs/netlist.v
	rm -f $(EQUIVALENCE)/tr_lane/run.log
	$(MAKE) --no-print-directory equivalence-job-lane > $(EQUIVALENCE)/tr_lane/job.log 2>&1 || true
	$(EQUIVALENCE_VERDICT) $(EQUIVALENCE)/tr_lane tr_lane

check-equivalence-top: $(EQUIVALENCE)/suhail_tr/inputs/netlist.v
	rm -f $(EQUIVALENCE)/suhail_tr/run.log
	$(MAKE) --no-print-directory equivalence-job-top > $(EQUIVALENCE)/suhail_tr/job.log 2>&1 || true
	$(EQUIVALENCE_VERDICT) $(EQUIVALENCE)/suhail_tr suhail_tr

.PHONY: equivalence-job-lane equivalence-job-top
equivalence-job-lane:
	$(call equivalence,$(EQUIVALENCE)/tr_lane,tr_lane,clk_lane clk_core,scan_en,$(LANE_SRAM_LIB))

equivalence-job-top:
	$(call equivalence,$(EQUIVALENCE)/suhail_tr,suhail_tr,clk_a clk_b scan_clk,scan_en,)

# SLVT share a level at a time, so that the lane's sign-off can check its own before the top is laid out
check-vt: check-vt-lane check-vt-top

check-vt-lane:
	$(CHECK_PYTHON) scripts/vt_mix.py --limit 25 --level tr_lane=$(LANE_FINAL_NETLIST)

check-vt-top:
	$(CHECK_PYTHON) scripts/vt_mix.py --limit 25 --level suhail_tr=$(TOP_FINAL_NETLIST)

check-ir:
	$(CHECK_PYTHON) scripts/ir_budget.py --limit 3 --report tr_lane=$(SIGNOFF_REPORTS)/tr_lane-$(GRADE)/report.json \
	  --report suhail_tr=$(SIGNOFF_REPORTS)/$(TOP_SIGNOFF_RUN)-$(GRADE)/report.json

# The same sum while the top's whole sign-off run is still going, since that run writes its report only
# at the end. The top's drop comes from a run of sign-off's ir check alone, on two cores.
check-ir-top:
	@mkdir -p $(CHECKS)
	$(SIGNOFF) run signoff/$(TOP_SIGNOFF_RUN).toml -D grade=$(GRADE) --only ir -j 2 --out $(CHECKS)/ir_top > $(CHECKS)/ir_top.log 2>&1 || \
	  { tail -4 $(CHECKS)/ir_top.log; exit 1; }
	$(CHECK_PYTHON) scripts/ir_budget.py --limit 3 --report tr_lane=$(SIGNOFF_REPORTS)/tr_lane-$(GRADE)/report.json \
	  --report suhail_tr=$(CHECKS)/ir_top/report.json

# floorplan and scan targets on the lane placed with its chains
check-floorplan: PNR_THREADS := 4
check-floorplan: | $(KIT_LIBS)
	@mkdir -p $(CHECKS)/floorplan
	rm -f $(CHECKS)/floorplan/placed.v
	status=0; CHECK_DEF=$(LANE_PLACED_DEF) CHECK_OUT=$(CHECKS)/floorplan LANE_BUILD=build/tr_lane \
	  $(call layout,scripts/floorplan_check.tcl,$(CHECKS)/floorplan/check.log) || status=1; \
	  grep -E '^(ok|FAIL) ' $(CHECKS)/floorplan/check.log || { tail -5 $(CHECKS)/floorplan/check.log; status=1; }; \
	  $(CHECK_PYTHON) scripts/scan_chains.py --netlist $(CHECKS)/floorplan/placed.v --top tr_lane \
	    --settings $(CHECKS)/floorplan/scan_settings.txt --report $(CHECKS)/floorplan/chains.txt | tail -3 || status=1; \
	  exit $$status

# the model's test cases, regenerated in place; fails where they differ from the committed files
.PHONY: model-cases
model-cases:
	OMP_NUM_THREADS=2 OPENBLAS_NUM_THREADS=2 $(CHECK_PYTHON) model/gen_cases.py --out tests/cases
	@git diff --exit-code --stat HEAD -- tests/cases || { echo "FAIL tests/cases differ from the generator's output"; exit 1; }
	@extra=$$(git ls-files --others --exclude-standard -- tests/cases); \
	  test -z "$$extra" || { echo "FAIL tests/cases holds files that are not committed: $$extra"; exit 1; }
	@echo "ok tests/cases match model/gen_cases.py"

# Symbols of the common stream that each lane fails to deliver at a common skip, from the testbench's
# run at a negative frequency offset with unequal skews. At most one per skip may be lost, the symbol
# that the read index steps over.
.PHONY: check-skip-loss

BENCH_SOURCES = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
SKIP_LOSS_ARGS ?= +test=ppm_neg +ppm=-500

check-skip-loss:
	$(need_simulator)
	$(need_grade)
	@mkdir -p $(CHECKS)/skip_loss
	@test -f $(CHECK_DESIGN) || { echo "check-skip-loss: FAIL $(CHECK_DESIGN) is missing"; exit 1; }
	printf '%s\n' $(RTL_CELLS) $(DESIGN_FILES) $(BENCH_SOURCES) $(SKIP_LOSS_ARGS) \
	  +period_ns=$(GRADE_PERIOD_NS) > $(CHECKS)/skip_loss/files.f
	@$(call simulate,$(CHECKS)/skip_loss/files.f,suhail_tr_tb,$(CHECKS)/skip_loss/sim.log) && \
	  grep -q '^BENCH PASS' $(CHECKS)/skip_loss/sim.log || \
	  { grep -E 'ERROR|rror' $(CHECKS)/skip_loss/sim.log | head -20; echo "check-skip-loss: FAIL the run did not pass"; exit 1; }
	@grep -E '^(lane [0-9]: skew .* not delivered|skip loss:)' $(CHECKS)/skip_loss/sim.log
	@awk '/^skip loss: worst lane/ { lost = $$5; skips = $$8; seen = 1 } \
	  END { \
	    if (!seen) { print "check-skip-loss: FAIL the run printed no skip loss"; exit 1 } \
	    if (skips == 0) { print "check-skip-loss: FAIL the run had no common skip"; exit 1 } \
	    figure = sprintf("%.2f symbols lost per common skip (worst lane %d over %d skips, limit 1)", lost / skips, lost, skips); \
	    if (lost > skips) { print "check-skip-loss: FAIL " figure; exit 1 } \
	    print "check-skip-loss: PASS " figure }' $(CHECKS)/skip_loss/sim.log

# The hand-off views, each read as its user reads it: every SDC with the block's netlist and both
# levels' parasitics at each corner, each mode's timing model alone in a context of the mode's port
# constraints, then the abstracts, timing models, GDS, pin order and manifest. Slack between
# registers is held against the flat check at the SDC's grade, which for func_a is each grade in
# turn. The hand-off SDC counts the port budgets from one named register of the top, and the flat
# check from a lane register, so the SDC sessions show port slack without comparing it. The timing
# models are held against the flat check's port slack instead, counted from the flat run's own
# reference register at SS and FF, func_a's at every grade. The check covers every grade, so its
# folder is shared by all of them.
HANDOFF_CHECK ?= $(CHECKS_ROOT)/handoff
HANDOFF_RUNS = $(foreach view,$(HANDOFF_SDC_VIEWS),$(foreach corner,SS TT FF,$(view)_$(corner)))
HANDOFF_LIB_RUNS = $(foreach grade,$(GRADES),$(foreach corner,SS FF,func_a_$(grade)_$(corner))) \
  $(foreach mode,func_b shift,$(foreach corner,SS FF,$(mode)_$(BASE_GRADE)_$(corner)))
HANDOFF_FLAT = $(call flat_slack,$(BASE_GRADE),$(FLAT_RUNS)) \
  $(foreach grade,$(filter-out $(BASE_GRADE),$(GRADES)),$(call flat_slack,$(grade),func_a_SS func_a_FF))

.PHONY: handoff-check
handoff-check: $(HANDOFF_FLAT)
	@test -n "$(PYTHON_EXE)" || { echo "FAIL PYTHON_EXE names no Python with the klayout module"; exit 1; }
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	for run in $(HANDOFF_RUNS); do \
	  HANDOFF_MODE=$${run%_*} HANDOFF_CORNER=$${run##*_} HANDOFF_CHECK=$(HANDOFF_CHECK) \
	    $(call layout,scripts/handoff_timing.tcl,$(HANDOFF_CHECK)/$$run.log) || grep -h '^FAIL' $(HANDOFF_CHECK)/$$run.log || true; \
	done
	for run in $(HANDOFF_LIB_RUNS); do \
	  corner=$${run##*_}; grade=$${run%_*}; grade=$${grade##*_}; mode=$${run%_*_*}; \
	  GRADE=$$grade HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_FLAT=$(CHECKS_ROOT)/$$grade/flat/$${mode}_$$corner \
	    HANDOFF_CHECK=$(HANDOFF_CHECK) $(call layout,scripts/handoff_liberty.tcl,$(HANDOFF_CHECK)/liberty_$$run.log) || \
	    grep -h '^FAIL' $(HANDOFF_CHECK)/liberty_$$run.log || true; \
	done
	HANDOFF_CHECK=$(HANDOFF_CHECK) $(call layout,scripts/handoff_views.tcl,$(HANDOFF_CHECK)/views.log) || true
	$(PYTHON_EXE) scripts/handoff.py check --handoff $(HANDOFF) --out $(HANDOFF_CHECK) --keys $(HANDOFF_TOP)/handoff \
	  $(foreach grade,$(GRADES),--flat $(grade)=$(CHECKS_ROOT)/$(grade)/flat) --signoff $(SIGNOFF_REPORTS) --top-run $(TOP_SIGNOFF_RUN)
