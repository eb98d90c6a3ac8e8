# Falsterbo-RCE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
BANK_THREADS ?= $(THREADS)
TOP_THREADS ?= $(THREADS)
# TOP_ECO=skip keeps the routed top as the router left it, without the
# post-route stage and its second detailed route; the stage's stamp records it.
TOP_ECO ?= route
# ECO_HOLD_MARGIN (ps) raises the bank's post-route hold margin for a trial,
# so that its stage has buffers to route; the stage's stamp records it.
ECO_HOLD_MARGIN ?=
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

YOSYS := yosys
OPENROAD := openroad -no_splash -exit
KLAYOUT := klayout -b -r flow/stream.py -rd platform=$(FLOW_HOME)/platforms/asap7
IMAGE := QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl
BANK := build/rce_bank
TOP := build/rce_top
RTL := $(sort $(wildcard rtl/*.sv))
TOOLS := $(shell $(YOSYS) -V; openroad -version)

.PHONY: all bank-synth bank-floorplan bank-pdn bank-place bank-abstract \
	top-synth top-floorplan top-pdn top-place ci-flow check-bank check-top check-floorplan-bad \
	check-sdc-bad ci ci-early ci-bench ci-model bank-scan bank-cts bank-grt bank-route bank-eco bank-final bank-timing \
	bank-views check-liberty-bad top-congestion top-bumps top-ir-grid top-ir-grid-bad ir-map-bad top-scan top-cts top-grt top-route top-eco top-final top-timing top-views views signoff model clean FORCE

all: bank-place top-place

# Stage stamps
# A stamp holds the hash of a stage's inputs, the tool versions and the
# level's thread count (BANK_THREADS or TOP_THREADS, THREADS unless set).
# It is rewritten only when that hash changes, so a stage reruns when the
# content of its inputs changes, never for a date alone.
%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$(TOOLS) THREADS=$(if $(filter $(BANK)/%,$@),$(BANK_THREADS),$(TOP_THREADS))$(if \
	  $(filter $(TOP)/.eco.hash,$@),$(if $(filter skip,$(TOP_ECO)), TOP_ECO=skip))$(if \
	  $(filter $(BANK)/.eco.hash,$@),$(if $(ECO_HOLD_MARGIN), ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)))"; \
	  sha256sum $(INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Bank
$(BANK)/.synth.hash: INPUTS = $(RTL) flow/synth.tcl
$(BANK)/1_synth.v: $(BANK)/.synth.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) $(YOSYS) -q -l $(BANK)/1_synth.log -c flow/synth.tcl
	@sed -n '/Chip area/,$$p;/cells$$/p' $(BANK)/synth_stat.rpt | head -3

$(BANK)/.floorplan.hash: $(BANK)/1_synth.v
$(BANK)/.floorplan.hash: INPUTS = $(BANK)/1_synth.v flow/kit.tcl flow/floorplan_bank.tcl \
	flow/pins_bank.tcl flow/scan_swap.tcl
$(BANK)/2_floorplan.odb: $(BANK)/.floorplan.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) $(OPENROAD) flow/floorplan_bank.tcl 2>&1 | tee $(BANK)/2_floorplan.log

$(BANK)/.pdn.hash: $(BANK)/2_floorplan.odb
$(BANK)/.pdn.hash: INPUTS = $(BANK)/2_floorplan.odb flow/kit.tcl flow/pdn_bank.tcl
$(BANK)/3_pdn.odb: $(BANK)/.pdn.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) $(OPENROAD) flow/pdn_bank.tcl 2>&1 | tee $(BANK)/3_pdn.log

$(BANK)/.place.hash: $(BANK)/3_pdn.odb
$(BANK)/.place.hash: INPUTS = $(BANK)/3_pdn.odb flow/kit.tcl flow/place.tcl flow/image.tcl \
	constraints/rce_bank.sdc
$(BANK)/4_place.odb: $(BANK)/.place.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BANK)/4_place.log
	LEVEL=rce_bank THREADS=$(BANK_THREADS) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(BANK)/4_place_image.log 2>&1

# Scan chains, stitched by location
$(BANK)/.scan.hash: $(BANK)/4_place.odb
$(BANK)/.scan.hash: INPUTS = $(BANK)/4_place.odb flow/kit.tcl flow/scan_stitch.tcl
$(BANK)/4_1_scan.odb $(BANK)/chains.txt &: $(BANK)/.scan.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BANK)/4_1_scan.log

# Clock tree and repair at SS and FF
$(BANK)/.cts.hash: $(BANK)/4_1_scan.odb
$(BANK)/.cts.hash: INPUTS = $(BANK)/4_1_scan.odb flow/kit.tcl flow/report.tcl flow/cts.tcl \
	flow/cts_line.tcl flow/cts_bank.tcl constraints/rce_bank.sdc
$(BANK)/5_cts.odb: $(BANK)/.cts.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) CORNERS="SS FF" $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BANK)/5_cts.log

# Global route and repair
$(BANK)/.grt.hash: $(BANK)/5_cts.odb
$(BANK)/.grt.hash: INPUTS = $(BANK)/5_cts.odb flow/kit.tcl flow/report.tcl flow/global_route.tcl \
	constraints/rce_bank.sdc
$(BANK)/5_1_grt.odb: $(BANK)/.grt.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) CORNERS="SS FF" $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BANK)/5_1_grt.log

# Detailed route
$(BANK)/.route.hash: $(BANK)/5_1_grt.odb
$(BANK)/.route.hash: INPUTS = $(BANK)/5_1_grt.odb flow/kit.tcl flow/detail_route.tcl
$(BANK)/5_2_route.odb: $(BANK)/.route.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BANK)/5_2_route.log

# Post-route hold repair on extracted parasitics, routed again incrementally
$(BANK)/.eco.hash: $(BANK)/5_2_route.odb
$(BANK)/.eco.hash: INPUTS = $(BANK)/5_2_route.odb flow/kit.tcl flow/report.tcl flow/eco_hold.tcl \
	flow/eco_tries.tcl flow/eco_hold_route.tcl flow/extract.tcl constraints/rce_bank.sdc
$(BANK)/5_3_eco.odb: $(BANK)/.eco.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) CORNERS="SS FF" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BANK)/5_3_eco.log

# Fill, final database, DEF and GDS
$(BANK)/.final.hash: $(BANK)/5_3_eco.odb
$(BANK)/.final.hash: INPUTS = $(BANK)/5_3_eco.odb flow/kit.tcl flow/final.tcl flow/stream.py flow/image.tcl
$(BANK)/6_final.odb $(BANK)/6_final.def $(BANK)/6_final.gds &: $(BANK)/.final.hash
	LEVEL=rce_bank THREADS=$(BANK_THREADS) $(OPENROAD) flow/final.tcl 2>&1 | tee $(BANK)/6_final.log
	$(KLAYOUT) -rd level=rce_bank 2>&1 | tee $(BANK)/6_stream.log
	LEVEL=rce_bank THREADS=$(BANK_THREADS) STAGE=6_final $(IMAGE) > $(BANK)/6_final_image.log 2>&1

# Final timing on extracted parasitics, a session for each corner
$(BANK)/6_final_ss_timing.rpt $(BANK)/6_final_ff_timing.rpt &: $(BANK)/6_final.odb flow/kit.tcl flow/report.tcl \
	flow/timing.tcl constraints/rce_bank.sdc
	for corner in SS FF; do \
	  LEVEL=rce_bank THREADS=$(BANK_THREADS) CORNER=$$corner $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BANK)/6_final_timing_$$corner.log; \
	done

# Views of the bank for the top
# The top is built on the routed bank. ABSTRACT_SOURCE=4_place gives views
# of the placed bank instead, for CI's early runs.
ABSTRACT_SOURCE ?= 6_final
$(BANK)/.abstract.hash: $(BANK)/$(ABSTRACT_SOURCE).odb
$(BANK)/.abstract.hash: INPUTS = $(BANK)/$(ABSTRACT_SOURCE).odb flow/kit.tcl flow/abstract.tcl \
	constraints/rce_bank.sdc
$(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib $(BANK)/rce_bank_tt.lib $(BANK)/rce_bank_ff.lib \
	$(BANK)/rce_bank_ss.latency &: $(BANK)/.abstract.hash
	for corner in SS TT FF; do \
	  LEVEL=rce_bank THREADS=$(BANK_THREADS) CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl \
	    2>&1 | tee $(BANK)/abstract_$$corner.log; \
	done

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-place: $(BANK)/4_place.odb
bank-scan: $(BANK)/4_1_scan.odb
bank-cts: $(BANK)/5_cts.odb
bank-grt: $(BANK)/5_1_grt.odb
bank-route: $(BANK)/5_2_route.odb
bank-eco: $(BANK)/5_3_eco.odb
bank-final: $(BANK)/6_final.odb $(BANK)/6_final.gds
bank-timing: $(BANK)/6_final_ss_timing.rpt $(BANK)/6_final_ff_timing.rpt
bank-abstract: $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib $(BANK)/rce_bank_tt.lib $(BANK)/rce_bank_ff.lib

# Top
$(TOP)/.synth.hash: INPUTS = $(RTL) flow/synth.tcl
$(TOP)/1_synth.v: $(TOP)/.synth.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(YOSYS) -q -l $(TOP)/1_synth.log -c flow/synth.tcl
	@sed -n '/Chip area/,$$p;/cells$$/p' $(TOP)/synth_stat.rpt | head -3

$(TOP)/.floorplan.hash: $(TOP)/1_synth.v $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib
$(TOP)/.floorplan.hash: INPUTS = $(TOP)/1_synth.v $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib \
	flow/kit.tcl flow/floorplan_top.tcl flow/pins_top.tcl flow/scan_swap.tcl
$(TOP)/2_floorplan.odb: $(TOP)/.floorplan.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/floorplan_top.tcl 2>&1 | tee $(TOP)/2_floorplan.log

$(TOP)/.pdn.hash: $(TOP)/2_floorplan.odb
$(TOP)/.pdn.hash: INPUTS = $(TOP)/2_floorplan.odb flow/kit.tcl flow/pdn_top.tcl
$(TOP)/3_pdn.odb: $(TOP)/.pdn.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/pdn_top.tcl 2>&1 | tee $(TOP)/3_pdn.log

$(TOP)/.place.hash: $(TOP)/3_pdn.odb
$(TOP)/.place.hash: INPUTS = $(TOP)/3_pdn.odb flow/kit.tcl flow/place.tcl flow/image.tcl \
	constraints/rce_top.sdc
$(TOP)/4_place.odb: $(TOP)/.place.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/place.tcl 2>&1 | tee $(TOP)/4_place.log
	LEVEL=rce_top THREADS=$(TOP_THREADS) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(TOP)/4_place_image.log 2>&1

# Trial global route of the placed top: overflow and the congestion map
top-congestion: $(TOP)/4_place.odb
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(TOP)/congestion_trial.log

$(TOP)/.scan.hash: $(TOP)/4_place.odb
$(TOP)/.scan.hash: INPUTS = $(TOP)/4_place.odb flow/kit.tcl flow/scan_stitch.tcl
$(TOP)/4_1_scan.odb $(TOP)/chains.txt &: $(TOP)/.scan.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(TOP)/4_1_scan.log

$(TOP)/.cts.hash: $(TOP)/4_1_scan.odb $(BANK)/rce_bank_ss.latency
$(TOP)/.cts.hash: INPUTS = $(TOP)/4_1_scan.odb $(BANK)/rce_bank_ss.latency flow/kit.tcl flow/report.tcl \
	flow/cts.tcl flow/cts_line.tcl flow/cts_top.tcl constraints/rce_top.sdc
$(TOP)/5_cts.odb: $(TOP)/.cts.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) CORNERS="SS FF" $(OPENROAD) flow/cts.tcl 2>&1 | tee $(TOP)/5_cts.log

$(TOP)/.grt.hash: $(TOP)/5_cts.odb
$(TOP)/.grt.hash: INPUTS = $(TOP)/5_cts.odb flow/kit.tcl flow/report.tcl flow/global_route.tcl \
	constraints/rce_top.sdc
$(TOP)/5_1_grt.odb: $(TOP)/.grt.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) CORNERS="SS FF" $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(TOP)/5_1_grt.log

$(TOP)/.route.hash: $(TOP)/5_1_grt.odb
$(TOP)/.route.hash: INPUTS = $(TOP)/5_1_grt.odb flow/kit.tcl flow/detail_route.tcl
$(TOP)/5_2_route.odb: $(TOP)/.route.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(TOP)/5_2_route.log

# Post-route repair on extracted parasitics in three rounds, and up to two
# more after a round that routed every net again, each followed by a
# detailed route of the changed nets around the kept wires (flow/eco.sh).
# The rounds' stamp leaves out the driver, so that a round whose own inputs
# are unchanged is kept. The bank has a single round (flow/eco_hold.tcl).
ECO_ROUND_INPUTS := $(TOP)/5_2_route.odb flow/kit.tcl flow/report.tcl \
	flow/eco_route.tcl flow/clock_slew.tcl flow/eco_tries.tcl flow/eco_hold_route.tcl flow/extract.tcl constraints/rce_top.sdc
$(TOP)/.eco.hash $(TOP)/.eco_rounds.hash: $(TOP)/5_2_route.odb
$(TOP)/.eco.hash: INPUTS = $(ECO_ROUND_INPUTS) flow/eco.sh
$(TOP)/.eco_rounds.hash: INPUTS = $(ECO_ROUND_INPUTS)
$(TOP)/5_3_eco.odb: $(TOP)/.eco.hash $(TOP)/.eco_rounds.hash
	if [ "$(TOP_ECO)" = skip ]; then \
	  cp $(TOP)/5_2_route.odb $@; \
	  echo "eco: skipped (TOP_ECO=skip), the routed database is kept as it is" | tee $(TOP)/5_3_eco.log; \
	else \
	  LEVEL=rce_top THREADS=$(TOP_THREADS) flow/eco.sh 2>&1 | tee $(TOP)/5_3_eco.log; \
	fi

$(TOP)/.final.hash: $(TOP)/5_3_eco.odb $(BANK)/6_final.gds
$(TOP)/.final.hash: INPUTS = $(TOP)/5_3_eco.odb $(BANK)/6_final.gds flow/kit.tcl flow/final.tcl \
	flow/stream.py flow/image.tcl
$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.gds &: $(TOP)/.final.hash
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/final.tcl 2>&1 | tee $(TOP)/6_final.log
	$(KLAYOUT) -rd level=rce_top 2>&1 | tee $(TOP)/6_stream.log
	LEVEL=rce_top THREADS=$(TOP_THREADS) STAGE=6_final $(IMAGE) > $(TOP)/6_final_image.log 2>&1

$(TOP)/6_final_ss_timing.rpt $(TOP)/6_final_ff_timing.rpt &: $(TOP)/6_final.odb flow/kit.tcl flow/report.tcl \
	flow/timing.tcl constraints/rce_top.sdc
	for corner in SS FF; do \
	  LEVEL=rce_top THREADS=$(TOP_THREADS) CORNER=$$corner $(OPENROAD) flow/timing.tcl 2>&1 | tee $(TOP)/6_final_timing_$$corner.log; \
	done

# Bump feed points of the top's grid, for sign-off's IR check
top-bumps: $(TOP)/3_pdn.odb flow/bumps.py
	openroad -python -no_splash -exit flow/bumps.py $(TOP)/3_pdn.odb signoff/rce_top.bumps.toml

# Grid-only IR drop of the placed top at its bumps, and its bad case
top-ir-grid: $(TOP)/4_place.odb $(BANK)/rce_bank_tt.lib signoff/rce_top.bumps.toml
	LEVEL=rce_top THREADS=$(TOP_THREADS) $(OPENROAD) flow/ir_grid.tcl 2>&1 | tee $(TOP)/ir_grid.log

top-ir-grid-bad: $(TOP)/4_place.odb $(BANK)/rce_bank_tt.lib
	! LEVEL=rce_top THREADS=$(TOP_THREADS) BUMPS=tests/cases/ir_grid_corner_bumps.toml $(OPENROAD) flow/ir_grid.tcl \
		2>&1 | tee $(TOP)/ir_grid_bad.log
	grep -q '^CHECK ir_grid FAIL VDD=' $(TOP)/ir_grid_bad.log

# The IR map must refuse a bad voltage CSV and write no picture
IR_MAP_BAD := build/ir_map_bad
ir-map-bad:
	@mkdir -p $(IR_MAP_BAD)
	rm -f $(IR_MAP_BAD)/*.png
	! python3 flow/ir_map.py --csv tests/cases/ir_map_bad_header.csv --rail VDD --out $(IR_MAP_BAD)/header.png \
		2>&1 | tee $(IR_MAP_BAD)/header.log
	grep -q '^ir_map: .*: header is not' $(IR_MAP_BAD)/header.log
	! python3 flow/ir_map.py --csv tests/cases/ir_map_bad_line.csv --rail VDD --out $(IR_MAP_BAD)/line.png \
		2>&1 | tee $(IR_MAP_BAD)/line.log
	grep -q '^ir_map: .*:3: cannot parse' $(IR_MAP_BAD)/line.log
	test ! -e $(IR_MAP_BAD)/header.png && test ! -e $(IR_MAP_BAD)/line.png

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-scan: $(TOP)/4_1_scan.odb
top-cts: $(TOP)/5_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds
top-timing: $(TOP)/6_final_ss_timing.rpt $(TOP)/6_final_ff_timing.rpt

# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlists with and
# without supply pins, SDC per mode. Each corner's SPEF is the extraction on
# which flow/abstract.tcl wrote that corner's Liberty, and each Liberty is
# checked against the routed timing of its corner (flow/check_liberty.tcl).
BANK_VIEWS := $(addprefix $(BANK)/views/rce_bank,.gds .lef _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef \
	.v _power.v _func.sdc _shift.sdc _mbist.sdc)
TOP_VIEWS := $(addprefix $(TOP)/views/rce_top,.gds .lef _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef \
	.v _power.v _func.sdc _shift.sdc _mbist.sdc)

bank-views: $(BANK_VIEWS) $(foreach corner,SS TT FF,$(BANK)/liberty_check/check_$(corner).log)
top-views: $(TOP_VIEWS) $(foreach corner,SS TT FF,$(TOP)/liberty_check/check_$(corner).log)
views: bank-views top-views

$(BANK_VIEWS) &: $(BANK)/6_final.odb $(BANK)/6_final.gds $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib \
	$(BANK)/rce_bank_tt.lib $(BANK)/rce_bank_ff.lib flow/views.tcl
	test "$(ABSTRACT_SOURCE)" = 6_final
	mkdir -p $(BANK)/views
	cp $(BANK)/6_final.gds $(BANK)/views/rce_bank.gds
	cp $(BANK)/rce_bank.lef $(BANK)/rce_bank_ss.lib $(BANK)/rce_bank_tt.lib $(BANK)/rce_bank_ff.lib $(BANK)/views/
	for corner in ss tt ff; do \
	  cp $(BANK)/rce_bank_abstract_$$corner.spef $(BANK)/views/rce_bank_$$corner.spef; \
	done
	for mode in shift mbist func; do \
	  LEVEL=rce_bank THREADS=$(BANK_THREADS) SDC_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(BANK)/views/views_$$mode.log; \
	done

$(TOP_VIEWS) $(TOP)/rce_top_ss.lib $(TOP)/rce_top_tt.lib $(TOP)/rce_top_ff.lib &: $(TOP)/6_final.odb $(TOP)/6_final.gds \
	flow/abstract.tcl flow/views.tcl
	mkdir -p $(TOP)/views
	cp $(TOP)/6_final.gds $(TOP)/views/rce_top.gds
	for corner in SS TT FF; do \
	  LEVEL=rce_top THREADS=$(TOP_THREADS) CORNER=$$corner ABSTRACT_SOURCE=6_final $(OPENROAD) flow/abstract.tcl \
	    2>&1 | tee $(TOP)/abstract_$$corner.log; \
	done
	cp $(TOP)/rce_top.lef $(TOP)/rce_top_ss.lib $(TOP)/rce_top_tt.lib $(TOP)/rce_top_ff.lib $(TOP)/views/
	for corner in ss tt ff; do \
	  cp $(TOP)/rce_top_abstract_$$corner.spef $(TOP)/views/rce_top_$$corner.spef; \
	done
	for mode in shift mbist func; do \
	  LEVEL=rce_top THREADS=$(TOP_THREADS) SDC_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(TOP)/views/views_$$mode.log; \
	done

# Liberty check at each corner: clock-to-output, setup and hold of a few
# ports in the model against the routed database, and its bad case
.SECONDARY: $(foreach level,$(BANK) $(TOP),$(foreach corner,SS TT FF,$(level)/liberty_check/routed_$(corner).txt))

$(BANK)/liberty_check/routed_%.txt: $(BANK)/rce_bank_ss.lib $(BANK)/6_final.odb flow/liberty_routed.tcl
	test "$(ABSTRACT_SOURCE)" = 6_final
	mkdir -p $(@D)
	LEVEL=rce_bank THREADS=$(BANK_THREADS) CORNER=$* $(OPENROAD) flow/liberty_routed.tcl > $(@D)/routed_$*.log 2>&1

$(TOP)/liberty_check/routed_%.txt: $(TOP)/rce_top_ss.lib $(TOP)/6_final.odb flow/liberty_routed.tcl
	mkdir -p $(@D)
	LEVEL=rce_top THREADS=$(TOP_THREADS) CORNER=$* $(OPENROAD) flow/liberty_routed.tcl > $(@D)/routed_$*.log 2>&1

$(BANK)/liberty_check/check_%.log: $(BANK)/liberty_check/routed_%.txt flow/check_liberty.tcl
	LEVEL=rce_bank CORNER=$* sta -no_splash -exit flow/check_liberty.tcl 2>&1 | tee $@

$(TOP)/liberty_check/check_%.log: $(TOP)/liberty_check/routed_%.txt flow/check_liberty.tcl
	LEVEL=rce_top CORNER=$* sta -no_splash -exit flow/check_liberty.tcl 2>&1 | tee $@

# The fast model reads every clock-to-output at SS over 100 ps short.
check-liberty-bad: $(BANK)/liberty_check/routed_SS.txt
	! LEVEL=rce_bank CORNER=SS CHECK_CASE=tests/cases/liberty_wrong_corner.tcl sta -no_splash -exit flow/check_liberty.tcl \
		2>&1 | tee $(BANK)/liberty_check/bad.log
	grep -Eq '^FAIL liberty/SS/resp_valid: clock-to-output .* off by -[0-9]{3}\.' $(BANK)/liberty_check/bad.log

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
	! LEVEL=rce_bank THREADS=$(BANK_THREADS) CHECK_CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) flow/check_floorplan.tcl \
		2>&1 | tee $(BANK)/check_floorplan_bad.log
	grep -q '^FAIL bank/tag_orient' $(BANK)/check_floorplan_bad.log
	grep -q '^FAIL bank/pin_side' $(BANK)/check_floorplan_bad.log

check-sdc-bad: $(BANK)/4_place.odb
	! LEVEL=rce_bank THREADS=$(BANK_THREADS) SDC_MODE=func SDC_EXTRA=tests/cases/sdc_bad.sdc $(OPENROAD) flow/check_sdc.tcl \
		2>&1 | tee $(BANK)/check_sdc_bad.log
	grep -q '^FAIL sdc/func' $(BANK)/check_sdc_bad.log
	grep -q '^FAIL constrained/func' $(BANK)/check_sdc_bad.log

# Sign-off's early runs: the bank as placed, the top as synthesized on the
# placed bank's views
ci-early: $(BANK)/4_place.odb $(TOP)/1_synth.v
	$(MAKE) bank-abstract ABSTRACT_SOURCE=4_place
	signoff run signoff/rce_bank.toml --early $(BANK)/4_place.odb
	signoff run signoff/rce_top.toml --early $(TOP)/1_synth.v

# Everything CI runs on a landing
ci: ci-flow ci-early ci-bench ci-model ir-map-bad check-four_state check-four_state-bad check-peak_activity \
	check-peak_activity-bad

# Bench, mutants and the bench's logs replayed through the reference model
ci-bench:
	signoff run signoff/rce_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_rce_bank
	signoff run signoff/rce_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_rce_top
	python3 tests/check_bench_log.py build/signoff/ci_rce_top/bench/run.*.log

ci-model:
	python3 -m pytest -q tests/test_model.py

# Sign-off of both levels on their views, the bank first, then the
# project's own checks. Every part runs after a miss, and the target fails
# unless both levels give SIGNOFF PASS and every check passes.
# SIGNOFF_ARGS goes to each sign-off run (for example -j 8 --record).
SIGNOFF_ARGS ?=
signoff: views
	status=0; \
	for level in rce_bank rce_top; do \
	  signoff run $(SIGNOFF_ARGS) signoff/$$level.toml 2>&1 | tee build/signoff_$$level.log || status=1; \
	  tail -n 1 build/signoff_$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	exit $$status

-include model/model.mk
include checks/checks.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

clean:
	rm -rf $(BANK) $(TOP) build/lib

FORCE:
