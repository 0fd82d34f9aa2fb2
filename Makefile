SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all kit ci ci-lane ci-top signoff clean FORCE

all: tr_lane

# kit: ASAP7 from the flow scripts' platform, used in place; Liberty is unpacked under build/
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := build/tr_lane/kit
VT_TAGS := LVT RVT SLVT

# $(call kit_libs,CORNER): standard cells of every Vt at one corner, LVT first
kit_lib_names = $(foreach vt,$(VT_TAGS),asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
kit_libs = $(addprefix $(KIT_LIB_DIR)/,$(call kit_lib_names,$(1)))
SYNTH_LIBS = $(call kit_libs,SS)
KIT_LIBS := $(call kit_libs,SS) $(call kit_libs,TT) $(call kit_libs,FF)

kit: $(KIT_LIBS)

$(KIT_LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

# $(call content_key,FILE,INPUTS): FILE changes only when the content of INPUTS does, so stages
# restart from the first one whose inputs changed. Each make writes its own scratch file, named by
# its shell's process number, since make signoff runs a level's sign-off at both grades side by side
# and each of them checks the same keys.
define content_key
	@mkdir -p $(dir $(1))
	@new=$(1).new.$$$$; cat $(2) | sha256sum > $$new && \
	  if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

# Speed grades of rate A, from constraints/grades.tcl. The layout is built at LAYOUT_GRADE, the fastest;
# sign-off and the checks run at GRADE, and make signoff at every grade. The released design files
# hold the first grade; the others' are generated from them (make grade-designs).
GRADES := $(shell python3 scripts/grades.py list)
LAYOUT_GRADE := $(shell python3 scripts/grades.py layout)
BASE_GRADE := $(firstword $(GRADES))
GRADE ?= $(BASE_GRADE)
export GRADE
GRADE_PERIOD_NS = $(shell python3 scripts/grades.py period $(GRADE) --ns)
GRADE_DESIGNS := $(foreach grade,$(filter-out $(BASE_GRADE),$(GRADES)),designs/suhail_tr-$(grade).json designs/tr_lane-$(grade).json)

# $(call grade_design,GRADE,BASE,OUT,CLOCKS)
grade_design = python3 scripts/grades.py design --grade $(1) --base $(2) --base-grade $(BASE_GRADE) \
  $(addprefix --clock ,$(4)) --out $(3)

.PHONY: grade-designs
grade-designs:
	$(foreach grade,$(filter-out $(BASE_GRADE),$(GRADES)),\
	  $(call grade_design,$(grade),design.json,designs/suhail_tr-$(grade).json,clk_a) && \
	  $(call grade_design,$(grade),designs/tr_lane.json,designs/tr_lane-$(grade).json,clk_lane clk_core) &&) true

# the same files written under build/grades, which sign-off compares with the committed ones
build/grades/suhail_tr-%.json: design.json constraints/grades.tcl scripts/grades.py
	@mkdir -p $(@D)
	$(call grade_design,$*,design.json,$@,clk_a)

build/grades/tr_lane-%.json: designs/tr_lane.json constraints/grades.tcl scripts/grades.py
	@mkdir -p $(@D)
	$(call grade_design,$*,designs/tr_lane.json,$@,clk_lane clk_core)

include tools/tools.mk
include flow/tr_lane.mk
-include flow/suhail_tr.mk
-include scripts/checks.mk

# Whole sign-off runs apply the release bars; a release also records its figures with
# SIGNOFF_FLAGS="--release --record".
SIGNOFF_FLAGS ?= --release
SIGNOFF_THREADS ?= 6

# Every level from its sources to sign-off at each grade, then the project's own checks at each grade.
# The top is laid out while the lane's sign-off runs, since it needs only the lane's views; the top's
# sign-off at a grade waits for the lane's report at that grade. Each part runs, and the target fails
# if any did.
signoff:
	status=0; lanes=; tops=; \
	$(MAKE) tr_lane tr_lane-picture || status=1; \
	for grade in $(GRADES); do \
	  $(MAKE) tr_lane-signoff GRADE=$$grade > build/tr_lane-signoff-$$grade.log 2>&1 & lanes="$$lanes $$!"; \
	done; \
	$(MAKE) suhail_tr suhail_tr-picture || status=1; \
	for lane in $$lanes; do wait $$lane || status=1; done; \
	for grade in $(GRADES); do cat build/tr_lane-signoff-$$grade.log; done; \
	for grade in $(GRADES); do \
	  $(MAKE) suhail_tr-signoff GRADE=$$grade > build/suhail_tr-signoff-$$grade.log 2>&1 & tops="$$tops $$!"; \
	done; \
	for top in $$tops; do wait $$top || status=1; done; \
	for grade in $(GRADES); do cat build/suhail_tr-signoff-$$grade.log; done; \
	for grade in $(GRADES); do $(MAKE) checks GRADE=$$grade || status=1; done; \
	exit $$status

# continuous integration: sign-off's checks of the sources at both levels, the lane through placement
# with its floorplan and scan check and the equivalence of its placed netlist with the RTL, the early
# sign-off of both levels at every grade, and the model's test cases against their generator
ci:
	$(MAKE) kit
	$(MAKE) -j 4 ci-sources-suhail_tr ci-sources-tr_lane ci-lane ci-top

# Four branches side by side, after the kit's Liberty is unpacked once for all of them. The top's
# mutants are the longest part, so its source checks take the cores that the other three leave.
CI_CORES ?= $(shell nproc)
CI_SHARE = $(shell echo $$(( $(CI_CORES) > 10 ? $(CI_CORES) / 5 : 2 )))
CI_TOP_SHARE = $(shell echo $$(( $(CI_CORES) > 10 ? $(CI_CORES) - 3 * ($(CI_CORES) / 5) : 2 )))

ci-sources-suhail_tr: THREADS = $(CI_TOP_SHARE)
ci-sources-tr_lane: THREADS = $(CI_SHARE)

# The floorplan check reads the placed DEF that the early run builds, and names no prerequisite of
# its own (it also serves make checks on a finished lane): it runs after the other two.
ci-lane:
	$(MAKE) tr_lane-early tr_lane-equivalence THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE)
	$(foreach grade,$(filter-out $(BASE_GRADE),$(GRADES)),$(MAKE) tr_lane-early GRADE=$(grade) THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE);)
	$(MAKE) check-floorplan THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE)

ci-top:
	$(MAKE) model-cases suhail_tr-early-synth THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE)
	$(foreach grade,$(filter-out $(BASE_GRADE),$(GRADES)),$(MAKE) suhail_tr-early-synth GRADE=$(grade) THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE);)

ci-sources-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/$*.sources

FORCE:

clean:
	rm -rf build/tr_lane build/signoff/tr_lane*
