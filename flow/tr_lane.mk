.PHONY: tr_lane tr_lane-equivalence tr_lane-synth tr_lane-floorplan tr_lane-pdn tr_lane-place tr_lane-scan tr_lane-cts tr_lane-groute \
  tr_lane-route tr_lane-eco tr_lane-finish tr_lane-abstract tr_lane-picture tr_lane-early tr_lane-check tr_lane-signoff

LANE := build/tr_lane
LANE_SIGNOFF := build/signoff

# sources as sign-off reads them
LANE_RTL = $(if $(wildcard designs/tr_lane.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tr_lane.json"))["files"]))'))
LANE_SDC := constraints/tr_lane/flow.sdc constraints/tr_lane/clocks.sdc constraints/tr_lane/ports.sdc constraints/grades.tcl

# every step of the lane's layout reads the constraints at the layout's grade
$(LANE)/%: export GRADE := $(LAYOUT_GRADE)
LANE_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The SRAM's view carries placeholder internal power. Sign-off gets a copy without it, and adds the
# SRAM's 3 mW from the limits.
LANE_SRAM_BARE := $(LANE)/fakeregfile_128x64.lib

$(LANE_SRAM_BARE): $(LANE_SRAM_LIB)
	@mkdir -p $(@D)
	awk '/internal_power *\(/ { skip = 1; depth = 0 } \
	  skip { n = gsub(/\{/, "{"); m = gsub(/\}/, "}"); depth += n - m; if (depth <= 0 && (n || m)) skip = 0; next } \
	  { print }' $< > $@

# what every layout stage reads beside its own script
export PLATFORM_DIR KIT_LIB_DIR
export LANE_BUILD := $(LANE)
LANE_COMMON := flow/common.tcl flow/tr_lane/settings.tcl $(LANE_SDC) $(wildcard tools/hooks/*.tcl)

# synthesis
$(LANE)/1_synth.key: FORCE $(LANE_RTL) | $(KIT_LIBS)
	$(call content_key,$@,$(LANE_RTL) tools/synth.tcl tools/tools.mk $(LANE_SDC))

$(LANE)/1_synth.v: $(LANE)/1_synth.key
	@mkdir -p $(LANE)/logs
	$(call synthesize,tr_lane,tr_lane,$(LANE_RTL),constraints/tr_lane/flow.sdc,$(LANE)/synth,$(LANE_SRAM_LIB),,$(LANE)/logs/1_synth.log)
	cp $(LANE)/synth/1_synth.v $@

tr_lane-synth: $(LANE)/1_synth.v

# layout stages, each from the database of the one before
2_floorplan_inputs := flow/scan_swap.tcl flow/tr_lane/pins.tcl
5_scan_inputs := flow/scan_stitch.tcl

# $(call lane_stage,STAGE,PREVIOUS_KEY,PREVIOUS_RESULT)
define lane_stage
$(LANE)/$(1).key: $(LANE)/$(2).key FORCE
	$$(call content_key,$$@,$(LANE)/$(2).key flow/tr_lane/$(1).tcl $(LANE_COMMON) $$($(1)_inputs))

$(LANE)/$(1).odb: $(LANE)/$(1).key | $(3)
	$$(call layout,flow/tr_lane/$(1).tcl,$(LANE)/logs/$(1).log)

tr_lane-$(word 2,$(subst _, ,$(1))): $(LANE)/$(1).odb
endef

$(eval $(call lane_stage,2_floorplan,1_synth,$(LANE)/1_synth.v))
$(eval $(call lane_stage,3_pdn,2_floorplan,$(LANE)/2_floorplan.odb))
$(eval $(call lane_stage,4_place,3_pdn,$(LANE)/3_pdn.odb))
$(eval $(call lane_stage,5_scan,4_place,$(LANE)/4_place.odb))
$(eval $(call lane_stage,6_cts,5_scan,$(LANE)/5_scan.odb))
$(eval $(call lane_stage,7_groute,6_cts,$(LANE)/6_cts.odb))
$(eval $(call lane_stage,8_route,7_groute,$(LANE)/7_groute.odb))
$(eval $(call lane_stage,9_eco,8_route,$(LANE)/8_route.odb))
$(eval $(call lane_stage,10_finish,9_eco,$(LANE)/9_eco.odb))

# the finished lane as the project's checks read it
LANE_FINAL_NETLIST := $(LANE)/10_finish.v
LANE_FINAL_SPEF := $(LANE)/10_finish.spef
LANE_PLACED_DEF := $(LANE)/5_scan.def

# equivalence of the placed netlist with the RTL, scan held off
LANE_EQUIV := $(LANE)/equivalence

$(LANE_EQUIV)/inputs/ref.v: $(LANE)/1_synth.v
	@mkdir -p $(@D)
	$(call reference,tr_lane,$(LANE_RTL),$(LANE_SRAM_LIB),scan_out,$@,$(LANE)/logs/reference.log)
	rm -rf $(@D)/stages
	cp -r $(LANE)/synth/stages $(@D)/stages

$(LANE_EQUIV)/inputs/netlist.v: $(LANE)/5_scan.odb flow/tr_lane/equivalence.tcl
	@mkdir -p $(@D)
	EQUIVALENCE_NETLIST=$@ $(call layout,flow/tr_lane/equivalence.tcl,$(LANE)/logs/equivalence_netlist.log)

$(LANE_EQUIV)/pass: $(LANE_EQUIV)/inputs/ref.v $(LANE_EQUIV)/inputs/netlist.v
	rm -f $@
	$(call equivalence,$(LANE_EQUIV),tr_lane,clk_lane clk_core,scan_en,$(LANE_SRAM_LIB))
	touch $@

tr_lane-equivalence: $(LANE_EQUIV)/pass

# hand-off views: LEF, GDS and Liberty at each corner, each corner in a session of its own
LANE_VIEWS := $(LANE)/tr_lane.lef $(foreach corner,ss tt ff,$(LANE)/tr_lane_$(corner).lib)

$(LANE)/tr_lane.lef: $(LANE)/10_finish.odb flow/tr_lane/abstract.tcl
	VIEW=lef $(call layout,flow/tr_lane/abstract.tcl,$(LANE)/logs/abstract_lef.log)

$(LANE)/tr_lane_%.lib: $(LANE)/10_finish.odb flow/tr_lane/abstract.tcl $(LANE_SDC)
	VIEW=$* $(call layout,flow/tr_lane/abstract.tcl,$(LANE)/logs/abstract_$*.log)

tr_lane-abstract: $(LANE_VIEWS)
tr_lane: tr_lane-abstract

# layout picture
$(LANE)/tr_lane.png: $(LANE)/10_finish.odb flow/tr_lane/picture.tcl
	$(call picture,flow/tr_lane/picture.tcl,$(LANE)/logs/picture.log)

tr_lane-picture: $(LANE)/tr_lane.png

# sign-off: constraints on the placed lane, timing between layouts, and the whole run
# at GRADE: make tr_lane-signoff GRADE=g1125
GRADE_FILES = $(if $(filter-out $(BASE_GRADE),$(GRADE)),build/grades/suhail_tr-$(GRADE).json build/grades/tr_lane-$(GRADE).json)

tr_lane-early: $(LANE)/5_scan.odb $(LANE_SRAM_BARE) $(GRADE_FILES)
	$(SIGNOFF) run signoff/tr_lane.toml -D grade=$(GRADE) -j $(THREADS) --early $(LANE)/5_scan.def

tr_lane-check: $(LANE)/10_finish.odb $(LANE_SRAM_BARE) $(GRADE_FILES)
	$(SIGNOFF) run signoff/tr_lane.toml -D grade=$(GRADE) -j $(THREADS) --only slack,electrical,clocks \
	  --out $(LANE_SIGNOFF)/tr_lane-$(GRADE).check

tr_lane-signoff: $(LANE)/10_finish.odb $(LANE_VIEWS) $(LANE_SRAM_BARE) $(GRADE_FILES)
	$(SIGNOFF) run signoff/tr_lane.toml -D grade=$(GRADE) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
