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
# restart from the first one whose inputs changed
define content_key
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include tools/tools.mk
include flow/tr_lane.mk
-include flow/suhail_tr.mk
-include scripts/checks.mk

# Whole sign-off runs apply the release bars; a release also records its figures with
# SIGNOFF_FLAGS="--release --record".
SIGNOFF_FLAGS ?= --release
SIGNOFF_THREADS ?= 6

# Every level from its sources to sign-off, then the project's own checks. The top is laid out while
# the lane's sign-off runs, since it needs only the lane's views; the top's sign-off waits for the
# lane's report. Each part runs, and the target fails if any did.
signoff:
	status=0; \
	$(MAKE) tr_lane tr_lane-picture || status=1; \
	$(MAKE) tr_lane-signoff > build/tr_lane-signoff.log 2>&1 & lane=$$!; \
	$(MAKE) suhail_tr suhail_tr-picture || status=1; \
	wait $$lane || status=1; \
	cat build/tr_lane-signoff.log; \
	$(MAKE) suhail_tr-signoff || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# continuous integration: sign-off's checks of the sources at both levels, the lane through placement
# with its floorplan and scan check and the equivalence of its placed netlist with the RTL, and the
# early sign-off of both levels, and the model's test cases against their generator
ci:
	$(MAKE) kit
	$(MAKE) -j 4 ci-sources-suhail_tr ci-sources-tr_lane ci-lane ci-top

# Four branches side by side, after the kit's Liberty is unpacked once for all of them. The top's
# mutants are the longest part, so its source checks take the cores that the other three leave.
CI_CORES ?= $(shell nproc)
CI_SHARE = $(shell echo $$(( $(CI_CORES) > 8 ? $(CI_CORES) / 4 : 2 )))
CI_TOP_SHARE = $(shell echo $$(( $(CI_CORES) > 8 ? $(CI_CORES) - 3 * ($(CI_CORES) / 4) : 2 )))

ci-sources-suhail_tr: THREADS = $(CI_TOP_SHARE)
ci-sources-tr_lane: THREADS = $(CI_SHARE)

# The floorplan check reads the placed DEF that the early run builds, and names no prerequisite of
# its own (it also serves make checks on a finished lane): it runs after the other two.
ci-lane:
	$(MAKE) tr_lane-early tr_lane-equivalence THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE)
	$(MAKE) check-floorplan THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE)

ci-top:
	$(MAKE) model-cases suhail_tr-early-synth THREADS=$(CI_SHARE) PNR_THREADS=$(CI_SHARE)

ci-sources-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/$*.sources

FORCE:

clean:
	rm -rf build/tr_lane build/signoff/tr_lane*
