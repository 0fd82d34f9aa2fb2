.PHONY: handoff suhail_tr suhail_tr-synth suhail_tr-floorplan suhail_tr-pdn suhail_tr-place suhail_tr-scan suhail_tr-cts \
  suhail_tr-groute suhail_tr-route suhail_tr-eco suhail_tr-finish suhail_tr-gds suhail_tr-ir suhail_tr-picture suhail_tr-pin-order suhail_tr-early \
  suhail_tr-early-synth suhail_tr-check suhail_tr-signoff suhail_tr-bench

TOP := build/suhail_tr

# sources as sign-off reads them
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := $(wildcard constraints/suhail_tr/*.sdc) constraints/grades.tcl

# every step of the top's layout reads the constraints at the layout's grade
$(TOP)/%: export GRADE := $(LAYOUT_GRADE)

# The lane's hand-off views; TOP_LANE may name another folder that holds views of the same names.
TOP_LANE ?= $(LANE)
TOP_LANE_VIEWS = $(TOP_LANE)/tr_lane.lef $(foreach corner,ss tt ff,$(TOP_LANE)/tr_lane_$(corner).lib)
export TOP_BUILD := $(TOP)
export TOP_LANE_LEF = $(TOP_LANE)/tr_lane.lef
export TOP_LANE_LIB_SS = $(TOP_LANE)/tr_lane_ss.lib
export TOP_LANE_LIB_TT = $(TOP_LANE)/tr_lane_tt.lib
export TOP_LANE_LIB_FF = $(TOP_LANE)/tr_lane_ff.lib
TOP_COMMON := flow/common.tcl flow/suhail_tr/settings.tcl $(TOP_SDC) $(wildcard tools/hooks/*.tcl)

# Layout of the top takes four threads while the lane's flow runs beside it.
TOP_THREADS ?= 4
$(TOP)/%.odb: PNR_THREADS := $(TOP_THREADS)

# synthesis, with the lane as a black box
$(TOP)/1_synth.key: FORCE $(TOP_RTL) | $(KIT_LIBS)
	$(call content_key,$@,$(TOP_RTL) design.json tools/synth.tcl tools/tools.mk $(TOP_SDC))

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	@mkdir -p $(TOP)/logs
	$(call synthesize,suhail_tr,suhail_tr,$(TOP_RTL),constraints/suhail_tr/synthesis.sdc,$(TOP)/synth,,tr_lane,$(TOP)/logs/1_synth.log)
	cp $(TOP)/synth/1_synth.v $@

suhail_tr-synth: $(TOP)/1_synth.v

# layout stages, each from the database of the one before
2_floorplan_top_inputs := flow/scan_swap.tcl scripts/pin_order.tcl $(TOP_LANE_VIEWS)
4_place_top_inputs := flow/suhail_tr/stream_bank.tcl
5_scan_top_inputs := flow/suhail_tr/scan_chains.tcl flow/suhail_tr/stream_bank.tcl
6_cts_top_inputs := flow/suhail_tr/lane_insertion.tcl
9_eco_top_inputs := flow/suhail_tr/vt_swap.tcl flow/suhail_tr/port_hold.tcl
10_finish_top_inputs := flow/suhail_tr/stream_bank.tcl flow/suhail_tr/port_registers.tcl

# $(call top_stage,STAGE,PREVIOUS_KEY,PREVIOUS_RESULT)
define top_stage
$(TOP)/$(1).key: $(TOP)/$(2).key FORCE
	$$(call content_key,$$@,$(TOP)/$(2).key flow/suhail_tr/$(1).tcl $(TOP_COMMON) $$($(1)_top_inputs))

$(TOP)/$(1).odb: $(TOP)/$(1).key $(3)
	@mkdir -p $(TOP)/logs
	$$(call layout,flow/suhail_tr/$(1).tcl,$(TOP)/logs/$(1).log)

suhail_tr-$(word 2,$(subst _, ,$(1))): $(TOP)/$(1).odb
endef

$(eval $(call top_stage,2_floorplan,1_synth,$(TOP)/1_synth.v))
$(eval $(call top_stage,3_pdn,2_floorplan,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,4_place,3_pdn,$(TOP)/3_pdn.odb))
$(eval $(call top_stage,5_scan,4_place,$(TOP)/4_place.odb))
$(eval $(call top_stage,6_cts,5_scan,$(TOP)/5_scan.odb))
$(eval $(call top_stage,7_groute,6_cts,$(TOP)/6_cts.odb))
$(eval $(call top_stage,8_route,7_groute,$(TOP)/7_groute.odb))
$(eval $(call top_stage,9_eco,8_route,$(TOP)/8_route.odb))
$(eval $(call top_stage,10_finish,9_eco,$(TOP)/9_eco.odb))

# the pin order as the floorplan placed it
suhail_tr-pin-order: $(TOP)/2_floorplan.odb
	cp $(TOP)/pin_order.txt constraints/suhail_tr/pin_order.txt

# GDS: the top's cells and wires with the kit's cells and the lanes' GDS
$(TOP)/suhail_tr.gds: $(TOP)/10_finish.odb flow/suhail_tr/gds_merge.py $(TOP_LANE)/tr_lane.gds
	TOP_LANE=$(TOP_LANE) klayout -zz -r flow/suhail_tr/gds_merge.py > $(TOP)/logs/gds_merge.log 2>&1

suhail_tr-gds: $(TOP)/suhail_tr.gds
suhail_tr: suhail_tr-gds

# static drop estimate between layouts
$(TOP)/reports/ir.txt: PNR_THREADS := $(TOP_THREADS)
$(TOP)/reports/ir.txt: $(TOP)/10_finish.odb flow/suhail_tr/ir.tcl signoff/suhail_tr.toml
	$(call layout,flow/suhail_tr/ir.tcl,$(TOP)/logs/ir.log)

suhail_tr-ir: $(TOP)/reports/ir.txt

# layout picture
$(TOP)/suhail_tr.png: $(TOP)/10_finish.odb flow/suhail_tr/picture.tcl
	$(call picture,flow/suhail_tr/picture.tcl,$(TOP)/logs/picture.log)

suhail_tr-picture: $(TOP)/suhail_tr.png

# sign-off: the bench, constraints on the synthesized and the placed top, timing between layouts, the whole run
suhail_tr-bench: $(GRADE_FILES)
	$(SIGNOFF) run signoff/suhail_tr.toml -D grade=$(GRADE) -j $(THREADS) --only design,bench --out build/signoff/top_bench-$(GRADE)

suhail_tr-early-synth: $(TOP)/1_synth.v $(GRADE_FILES)
	$(SIGNOFF) run signoff/suhail_tr.toml -D grade=$(GRADE) -j $(THREADS) --early $(TOP)/1_synth.v

suhail_tr-early: $(TOP)/5_scan.odb $(GRADE_FILES)
	$(SIGNOFF) run signoff/suhail_tr.toml -D grade=$(GRADE) -j $(THREADS) --early $(TOP)/5_scan.def

suhail_tr-check: $(TOP)/10_finish.odb $(GRADE_FILES)
	$(SIGNOFF) run signoff/suhail_tr.toml -D grade=$(GRADE) -j $(THREADS) --only slack,electrical,clocks --out build/signoff/suhail_tr-$(GRADE).check

suhail_tr-signoff: $(TOP)/suhail_tr.gds $(GRADE_FILES)
	$(SIGNOFF) run signoff/suhail_tr.toml -D grade=$(GRADE) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Hand-off views of the block, from the routed layouts of both levels. HANDOFF_TOP names the top's
# final layout and TOP_SIGNOFF_RUN its sign-off configuration, whose reports the manifest reads.
HANDOFF := build/handoff
HANDOFF_TOP ?= $(TOP)
TOP_SIGNOFF_RUN ?= suhail_tr
HANDOFF_LAYOUT_SOURCES ?= $(TOP_LAYOUT_SOURCES)

# Every mode's constraints at the base grade, and func_a's again at each other grade, named by it
# (suhail_tr_func_a_g1125.sdc). func_b and shift do not depend on the grade.
HANDOFF_SDC_VIEWS := func_a $(addprefix func_a_,$(filter-out $(BASE_GRADE),$(GRADES))) func_b shift
handoff_grade = $(or $(firstword $(foreach grade,$(GRADES),$(if $(filter %_$(grade),$(1)),$(grade)))),$(BASE_GRADE))

# a timing model of each mode at each corner (suhail_tr_func_b_ff.lib)
HANDOFF_MODES := func_a func_b shift
HANDOFF_LIB_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,ss tt ff,$(mode)_$(corner)))

HANDOFF_VIEWS := $(HANDOFF)/suhail_tr.gds $(HANDOFF)/tr_lane.gds $(HANDOFF)/suhail_tr.lef $(HANDOFF)/tr_lane.lef \
  $(foreach view,$(HANDOFF_LIB_VIEWS),$(HANDOFF)/suhail_tr_$(view).lib) \
  $(foreach corner,ss tt ff,$(HANDOFF)/tr_lane_$(corner).lib) \
  $(foreach corner,ss tt ff,$(HANDOFF)/suhail_tr_$(corner).spef $(HANDOFF)/tr_lane_$(corner).spef) \
  $(HANDOFF)/suhail_tr.v $(HANDOFF)/tr_lane.v $(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF)/suhail_tr_$(view).sdc) \
  $(HANDOFF)/suhail_tr.pins
export HANDOFF

# The top's floorplan key reads the lane's views, which a clean checkout has yet to build.
$(TOP)/2_floorplan.key: | $(TOP_LANE_VIEWS)

# layouts, and the lane's GDS that the top's merge took
$(HANDOFF)/suhail_tr.gds: $(HANDOFF_TOP)/suhail_tr.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tr_lane.gds: $(HANDOFF_TOP)/suhail_tr.gds
	@mkdir -p $(@D)
	cp $(TOP_LANE)/tr_lane.gds $@

# the lane's abstract and timing models, as the top was built against them
$(HANDOFF)/tr_lane.lef: $(TOP_LANE)/tr_lane.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tr_lane_%.lib: $(TOP_LANE)/tr_lane_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top's abstract, timing models and mode constraints, each in a session of its own
$(HANDOFF)/suhail_tr.lef: PNR_THREADS := $(TOP_THREADS)
$(HANDOFF)/suhail_tr.lef: $(HANDOFF_TOP)/10_finish.odb flow/suhail_tr/handoff.tcl
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	TOP_BUILD=$(HANDOFF_TOP) VIEW=lef $(call layout,flow/suhail_tr/handoff.tcl,$(HANDOFF_TOP)/logs/handoff_lef.log)

# The timing models are made at the base grade, and each SDC at the grade that its name ends in or
# else at the base grade, so that make handoff writes the same views whatever GRADE it is given.
$(HANDOFF)/suhail_tr_%.lib $(HANDOFF)/suhail_tr_%.sdc: PNR_THREADS := $(TOP_THREADS)
$(HANDOFF)/suhail_tr_%.lib: $(HANDOFF_TOP)/10_finish.odb $(HANDOFF_TOP)/10_finish.spef flow/suhail_tr/handoff.tcl $(TOP_SDC)
	@mkdir -p $(@D) $(HANDOFF_TOP)/logs
	GRADE=$(BASE_GRADE) TOP_BUILD=$(HANDOFF_TOP) VIEW=$* \
	  $(call layout,flow/suhail_tr/handoff.tcl,$(HANDOFF_TOP)/logs/handoff_$*.log)

# each mode's constraints with its atomic keys, which the check compares with the written file
$(HANDOFF)/suhail_tr_%.sdc $(HANDOFF_TOP)/handoff/suhail_tr_%.keys: $(HANDOFF_TOP)/10_finish.odb \
  $(HANDOFF_TOP)/10_finish.spef flow/suhail_tr/handoff.tcl scripts/constraint_keys.tcl $(TOP_SDC)
	@mkdir -p $(HANDOFF) $(HANDOFF_TOP)/handoff $(HANDOFF_TOP)/logs
	GRADE=$(call handoff_grade,$*) TOP_BUILD=$(HANDOFF_TOP) VIEW=$* \
	  $(call layout,flow/suhail_tr/handoff.tcl,$(HANDOFF_TOP)/logs/handoff_$*.log)

# netlists: the block as one netlist across both levels, and the lane's alone
$(HANDOFF)/suhail_tr.v: $(HANDOFF_TOP)/10_finish.odb $(LANE)/10_finish.odb
	@mkdir -p $(@D)
	cat $(LANE_FINAL_NETLIST) $(HANDOFF_TOP)/10_finish.v > $@

$(HANDOFF)/tr_lane.v: $(LANE)/10_finish.odb
	@mkdir -p $(@D)
	cp $(LANE_FINAL_NETLIST) $@

# The kit's extraction rules hold one corner. Each level still gets a SPEF per corner, as a chip's
# timing sets take them, and the manifest says that the three carry the same parasitics.
$(HANDOFF)/suhail_tr_%.spef: $(HANDOFF_TOP)/10_finish.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/10_finish.spef $@

$(HANDOFF)/tr_lane_%.spef: $(LANE)/10_finish.odb
	@mkdir -p $(@D)
	cp $(LANE_FINAL_SPEF) $@

$(HANDOFF)/suhail_tr.pins: constraints/suhail_tr/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

# The manifest names each level's run by the last commit of the sources that its layout is built
# from, with a mark where the checkout holds changes to them.
LANE_LAYOUT_SOURCES = $(LANE_RTL) designs/tr_lane.json tools/synth.tcl tools/tools.mk $(LANE_COMMON) \
  $(wildcard flow/tr_lane/[0-9]*.tcl) $(2_floorplan_inputs) $(5_scan_inputs) flow/tr_lane/abstract.tcl
TOP_LAYOUT_SOURCES = $(LANE_LAYOUT_SOURCES) $(TOP_RTL) design.json $(TOP_COMMON) $(wildcard flow/suhail_tr/[0-9]*.tcl) \
  $(filter-out $(TOP_LANE_VIEWS),$(foreach stage,2_floorplan 4_place 5_scan 6_cts 10_finish,$($(stage)_top_inputs))) \
  flow/suhail_tr/gds_merge.py
HANDOFF_SOURCES = flow/suhail_tr/handoff.tcl scripts/constraint_keys.tcl flow/suhail_tr.mk
source_commit = $$(git log -1 --format=%h -- $(sort $(1)))$$(git diff --quiet HEAD -- $(sort $(1)) || echo +changes)

# The SRAM's bare view is among the files that the lane's sign-off hashed.
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) scripts/handoff.py scripts/grades.py constraints/grades.tcl $(LANE_SRAM_BARE)
	rm -f $(filter-out $(HANDOFF_VIEWS) $@,$(wildcard $(HANDOFF)/*))
	@echo "python3 scripts/handoff.py manifest > $@"
	@python3 scripts/handoff.py manifest --handoff $(HANDOFF) --signoff $(SIGNOFF_REPORTS) --top-run $(TOP_SIGNOFF_RUN) \
	  --run tr_lane=$(call source_commit,$(LANE_LAYOUT_SOURCES)) \
	  --run suhail_tr=$(call source_commit,$(HANDOFF_LAYOUT_SOURCES)) \
	  --run handoff=$(call source_commit,$(HANDOFF_LAYOUT_SOURCES) $(HANDOFF_SOURCES)) > $@.new
	@mv $@.new $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF)/MANIFEST.txt
