.PHONY: eco-src eco-synth

# Release 1.4 is a functional change made on the routed top of release 1.3. The frozen sources stay
# as they are; the change is a patch, applied here to a copy of them.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/lock_lost.patch
ECO_TREES := rtl tb tests model
ECO_DESIGN := designs/suhail_tr_eco.json

$(ECO_SRC)/.key: FORCE
	$(call content_key,$@,$(ECO_PATCH) $(sort $(shell find $(ECO_TREES) -type f)))

$(ECO_SRC)/.applied: $(ECO_SRC)/.key
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_TREES))
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.applied

# The ECO's top: the patched RTL synthesized as the top was, the patch found against the release's
# netlists, then stages on the release's routed database. The last two are the top's own finish and
# GDS merge, run on the ECO's folder.
.PHONY: eco eco-patch eco-route eco-repair eco-finish eco-picture
ECO_TOP := $(ECO)/suhail_tr
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_COMMON := $(TOP_COMMON) flow/suhail_tr_eco/patch_netlist.py
ECO_SCAN_TWINS := DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L=SDFHx2_ASAP7_75t_L

$(ECO_TOP)/%: export GRADE := $(LAYOUT_GRADE)
$(ECO_TOP)/%: export TOP_BUILD := $(ECO_TOP)
$(ECO_TOP)/%: export ECO_START := $(TOP)
$(ECO_TOP)/%.odb: PNR_THREADS := $(TOP_THREADS)

$(ECO_TOP)/1_synth.key: FORCE $(ECO_SRC)/.applied | $(KIT_LIBS)
	$(call content_key,$@,$(ECO_RTL) $(ECO_DESIGN) tools/synth.tcl tools/tools.mk $(TOP_SDC))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.key
	@mkdir -p $(ECO_TOP)/logs
	$(call synthesize,suhail_tr,suhail_tr,$(ECO_RTL),constraints/suhail_tr/synthesis.sdc,$(ECO_TOP)/synth,,tr_lane,$(ECO_TOP)/logs/1_synth.log)
	cp $(ECO_TOP)/synth/1_synth.v $@

eco-synth: $(ECO_TOP)/1_synth.v

# the patch: changed registers and their cones, against the release's synthesis and routed netlist
$(ECO_TOP)/patch.key: $(ECO_TOP)/1_synth.key $(TOP)/10_finish.key FORCE
	$(call content_key,$@,$(ECO_TOP)/1_synth.key $(TOP)/10_finish.key flow/suhail_tr_eco/patch_netlist.py)

$(ECO_TOP)/patch.tcl: $(ECO_TOP)/patch.key $(ECO_TOP)/1_synth.v $(TOP)/10_finish.odb
	@mkdir -p $(ECO_TOP)/reports
	python3 flow/suhail_tr_eco/patch_netlist.py --release $(TOP)/1_synth.v --patched $(ECO_TOP)/1_synth.v \
	  --routed $(TOP)/10_finish.v --liberty $(call kit_libs,SS) $(TOP_LANE_LIB_SS) \
	  $(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) --inserted-port scan_out \
	  --tcl $@ --report $(ECO_TOP)/reports/patch.json

# $(call eco_stage,STAGE,SCRIPT,PREVIOUS_KEY,PREVIOUS_RESULT)
define eco_stage
$(ECO_TOP)/$(1).key: $(ECO_TOP)/$(3).key FORCE
	$$(call content_key,$$@,$(ECO_TOP)/$(3).key $(2) $(ECO_COMMON))

$(ECO_TOP)/$(1).odb: $(ECO_TOP)/$(1).key $(4)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	$$(call layout,$(2),$(ECO_TOP)/logs/$(1).log)
endef

$(eval $(call eco_stage,eco_1_patch,flow/suhail_tr_eco/1_patch.tcl,patch,$(ECO_TOP)/patch.tcl))
$(eval $(call eco_stage,eco_2_route,flow/suhail_tr_eco/2_route.tcl,eco_1_patch,$(ECO_TOP)/eco_1_patch.odb))
$(eval $(call eco_stage,9_eco,flow/suhail_tr_eco/3_repair.tcl,eco_2_route,$(ECO_TOP)/eco_2_route.odb))
$(eval $(call eco_stage,10_finish,flow/suhail_tr/10_finish.tcl,9_eco,$(ECO_TOP)/9_eco.odb))

eco-patch: $(ECO_TOP)/eco_1_patch.odb
eco-route: $(ECO_TOP)/eco_2_route.odb
eco-repair: $(ECO_TOP)/9_eco.odb
eco-finish: $(ECO_TOP)/10_finish.odb

$(ECO_TOP)/suhail_tr.gds: $(ECO_TOP)/10_finish.odb flow/suhail_tr/gds_merge.py $(TOP_LANE)/tr_lane.gds
	TOP_LANE=$(TOP_LANE) klayout -zz -r flow/suhail_tr/gds_merge.py > $(ECO_TOP)/logs/gds_merge.log 2>&1

$(ECO_TOP)/suhail_tr.png: $(ECO_TOP)/10_finish.odb flow/suhail_tr/picture.tcl
	$(call picture,flow/suhail_tr/picture.tcl,$(ECO_TOP)/logs/picture.log)

$(ECO_TOP)/suhail_tr_eco.png: $(ECO_TOP)/10_finish.odb flow/suhail_tr_eco/patch_picture.py
	python3 flow/suhail_tr_eco/patch_picture.py $(ECO_TOP)/10_finish.def $@

eco-picture: $(ECO_TOP)/suhail_tr.png $(ECO_TOP)/suhail_tr_eco.png
eco: $(ECO_TOP)/suhail_tr.gds

# Sign-off of the ECO's top at GRADE, beside the lane's report of the same grade. It takes the patched
# sources as make eco left them: runs at both grades start side by side, and two makes that patch the
# copy at once would clash over it.
.PHONY: eco-signoff eco-check
eco-signoff: $(ECO_TOP)/suhail_tr.gds $(GRADE_FILES)
	$(SIGNOFF) run signoff/suhail_tr_eco.toml -D grade=$(GRADE) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

eco-check: $(ECO_TOP)/10_finish.odb $(GRADE_FILES)
	$(SIGNOFF) run signoff/suhail_tr_eco.toml -D grade=$(GRADE) -j $(THREADS) --only frozen,slack,electrical,clocks \
	  --out build/signoff/suhail_tr_eco-$(GRADE).check
