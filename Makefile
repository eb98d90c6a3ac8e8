# Falsterbo-RCE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

YOSYS := yosys
OPENROAD := openroad -no_splash -exit
BANK := build/rce_bank
TOP := build/rce_top
RTL := $(sort $(wildcard rtl/*.sv))
TOOLS := $(shell $(YOSYS) -V; $(OPENROAD) -version)

.PHONY: all bank-synth bank-floorplan bank-pdn bank-place bank-abstract \
	top-synth top-floorplan top-pdn top-place ci-flow check-bank check-top check-floorplan-bad \
	check-sdc-bad ci ci-early bank-cts bank-route bank-final top-cts top-route top-final \
	views signoff model clean FORCE

all: bank-place top-place

# Stage stamps
# A stamp holds the hash of a stage's inputs, the tool versions and THREADS.
# It is rewritten only when that hash changes, so a stage reruns when the
# content of its inputs changes, never for a date alone.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) THREADS=$(THREADS)"; sha256sum $(INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Bank
$(BANK)/.synth.hash: INPUTS = $(RTL) flow/synth.tcl
$(BANK)/1_synth.v: $(BANK)/.synth.hash
	LEVEL=rce_bank $(YOSYS) -q -l $(BANK)/1_synth.log -c flow/synth.tcl
	@sed -n '/Chip area/,$$p;/cells$$/p' $(BANK)/synth_stat.rpt | head -3

$(BANK)/.floorplan.hash: $(BANK)/1_synth.v
$(BANK)/.floorplan.hash: INPUTS = $(BANK)/1_synth.v flow/kit.tcl flow/floorplan_bank.tcl \
	flow/pins_bank.tcl flow/scan_swap.tcl
$(BANK)/2_floorplan.odb: $(BANK)/.floorplan.hash
	LEVEL=rce_bank $(OPENROAD) flow/floorplan_bank.tcl 2>&1 | tee $(BANK)/2_floorplan.log

$(BANK)/.pdn.hash: $(BANK)/2_floorplan.odb
$(BANK)/.pdn.hash: INPUTS = $(BANK)/2_floorplan.odb flow/kit.tcl flow/pdn_bank.tcl
$(BANK)/3_pdn.odb: $(BANK)/.pdn.hash
	LEVEL=rce_bank $(OPENROAD) flow/pdn_bank.tcl 2>&1 | tee $(BANK)/3_pdn.log

$(BANK)/.place.hash: $(BANK)/3_pdn.odb
$(BANK)/.place.hash: INPUTS = $(BANK)/3_pdn.odb flow/kit.tcl flow/place.tcl flow/image.tcl \
	constraints/rce_bank.sdc
$(BANK)/4_place.odb: $(BANK)/.place.hash
	LEVEL=rce_bank $(OPENROAD) flow/place.tcl 2>&1 | tee $(BANK)/4_place.log
	LEVEL=rce_bank QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(BANK)/4_place_image.log 2>&1

# Abstract of the placed bank for the top
$(BANK)/.abstract.hash: $(BANK)/4_place.odb
$(BANK)/.abstract.hash: INPUTS = $(BANK)/4_place.odb flow/kit.tcl flow/abstract.tcl \
	constraints/rce_bank.sdc
$(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib $(BANK)/rce_bank_tt.lib $(BANK)/rce_bank_ff.lib &: $(BANK)/.abstract.hash
	for corner in SS TT FF; do \
	  LEVEL=rce_bank CORNER=$$corner $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BANK)/abstract_$$corner.log; \
	done

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-place: $(BANK)/4_place.odb
bank-abstract: $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib $(BANK)/rce_bank_tt.lib $(BANK)/rce_bank_ff.lib

# Top
$(TOP)/.synth.hash: INPUTS = $(RTL) flow/synth.tcl
$(TOP)/1_synth.v: $(TOP)/.synth.hash
	LEVEL=rce_top $(YOSYS) -q -l $(TOP)/1_synth.log -c flow/synth.tcl
	@sed -n '/Chip area/,$$p;/cells$$/p' $(TOP)/synth_stat.rpt | head -3

$(TOP)/.floorplan.hash: $(TOP)/1_synth.v $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib
$(TOP)/.floorplan.hash: INPUTS = $(TOP)/1_synth.v $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib \
	flow/kit.tcl flow/floorplan_top.tcl flow/pins_top.tcl flow/scan_swap.tcl
$(TOP)/2_floorplan.odb: $(TOP)/.floorplan.hash
	LEVEL=rce_top $(OPENROAD) flow/floorplan_top.tcl 2>&1 | tee $(TOP)/2_floorplan.log

$(TOP)/.pdn.hash: $(TOP)/2_floorplan.odb
$(TOP)/.pdn.hash: INPUTS = $(TOP)/2_floorplan.odb flow/kit.tcl flow/pdn_top.tcl
$(TOP)/3_pdn.odb: $(TOP)/.pdn.hash
	LEVEL=rce_top $(OPENROAD) flow/pdn_top.tcl 2>&1 | tee $(TOP)/3_pdn.log

$(TOP)/.place.hash: $(TOP)/3_pdn.odb
$(TOP)/.place.hash: INPUTS = $(TOP)/3_pdn.odb flow/kit.tcl flow/place.tcl flow/image.tcl \
	constraints/rce_top.sdc
$(TOP)/4_place.odb: $(TOP)/.place.hash
	LEVEL=rce_top $(OPENROAD) flow/place.tcl 2>&1 | tee $(TOP)/4_place.log
	LEVEL=rce_top QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(TOP)/4_place_image.log 2>&1

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

# CI: the bank through placement, then its floorplan and constraint checks
ci-flow: check-bank

check-bank check-top: check-%: build/rce_%/4_place.odb
	status=0; \
	LEVEL=rce_$* $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee build/rce_$*/check_floorplan.log || status=1; \
	for mode in func shift mbist; do \
	  LEVEL=rce_$* SDC_MODE=$$mode $(OPENROAD) flow/check_sdc.tcl 2>&1 | tee build/rce_$*/check_sdc_$$mode.log || status=1; \
	done; \
	exit $$status

# Each check must fail on its bad case
check-floorplan-bad: $(BANK)/4_place.odb
	! LEVEL=rce_bank CHECK_CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) flow/check_floorplan.tcl \
		2>&1 | tee $(BANK)/check_floorplan_bad.log
	grep -q '^FAIL bank/tag_orient' $(BANK)/check_floorplan_bad.log
	grep -q '^FAIL bank/pin_side' $(BANK)/check_floorplan_bad.log

check-sdc-bad: $(BANK)/4_place.odb
	! LEVEL=rce_bank SDC_MODE=func SDC_EXTRA=tests/cases/sdc_bad.sdc $(OPENROAD) flow/check_sdc.tcl \
		2>&1 | tee $(BANK)/check_sdc_bad.log
	grep -q '^FAIL sdc/func' $(BANK)/check_sdc_bad.log
	grep -q '^FAIL constrained/func' $(BANK)/check_sdc_bad.log

# Sign-off's early runs: the bank as placed, the top as synthesized
ci-early: $(BANK)/4_place.odb $(TOP)/1_synth.v bank-abstract
	signoff run signoff/rce_bank.toml --early $(BANK)/4_place.odb
	signoff run signoff/rce_top.toml --early $(TOP)/1_synth.v

# Everything CI runs on a landing
ci: ci-flow ci-early
	signoff run signoff/rce_bank.toml --only lock,design,bench
	signoff run signoff/rce_top.toml --only lock,design,bench

# Stages not written yet
bank-cts bank-route bank-final top-cts top-route top-final views signoff:
	@echo "$@: this stage is not written yet"; exit 1

-include model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

clean:
	rm -rf $(BANK) $(TOP) build/lib

FORCE:
