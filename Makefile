# TXLC build

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/asap7/txlc/base
LOGS := $(WORK)/logs/asap7/txlc/base

# The platform sets DONT_USE_CELLS itself, so only the command line can extend
# it. DFFHQx4 has no scan twin, so synthesis must map to DFFHQN instead.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Time setup at SS and hold at FF from the clock tree on. Earlier stages keep
# the single slow corner of CORNER = WC.
LATE_CORNERS := slow fast

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"
ORFS_LATE = $(ORFS) CORNERS="$(LATE_CORNERS)"

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Release 1.6: release 1.5's RTL with eco/overflow.patch in a copy under
# build/, and the change made in metal on release 1.5's final database
ECO_SRC := build/eco/src
ECO_WORK := $(CURDIR)/build/eco/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/txlc/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/txlc/base
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
# The ECO's detailed route gives its result at one thread count only, so the
# count is pinned whatever THREADS says
ECO_THREADS := 8
ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))"
ORFS_ECO_LATE = $(ORFS_ECO) CORNERS="$(LATE_CORNERS)"

SYNTH_INPUTS := $(RTL) constraints/func.sdc
FLOORPLAN_INPUTS := flow/floorplan_size.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/pin_order.tcl flow/pdn.tcl
PLACE_INPUTS := flow/scan_stitch.tcl flow/spare_cells.tcl flow/spare_clusters.csv flow/spare_kinds.csv flow/place_repair.tcl
CTS_INPUTS := flow/cts_prepare.tcl flow/clock_trunk.tcl flow/cts_finish.tcl flow/timing_modes.tcl constraints/func.sdc constraints/shift.sdc
GRT_INPUTS := flow/route_report.tcl flow/grt_electrical.tcl
ROUTE_INPUTS := flow/detail_route_prepare.tcl
ECO_INPUTS := flow/eco.tcl flow/extract.tcl flow/clock_balance.tcl flow/eco_route.tcl flow/timing_modes.tcl scripts/compare_wires.tcl constraints/func.sdc constraints/shift.sdc
LEAKAGE_INPUTS := flow/leakage.tcl flow/extract.tcl flow/clock_balance.tcl flow/timing_modes.tcl scripts/compare_wires.tcl constraints/func.sdc constraints/shift.sdc
FINAL_INPUTS := flow/final_report.tcl

# A stage runs again when the hash of its inputs differs from its stamp, or
# when its result is missing. The hash covers the stage's scripts, its section
# of flow/config.mk and the previous stage's stamp, never file dates, so a
# fresh checkout reuses build/ where nothing changed.
# $(call stage,NAME,RESULT,HASH ARGUMENTS,COMMANDS[,FOLDER])
define stage
	@mkdir -p $(or $(5),$(WORK))
	@$(PYTHON) scripts/stage_hash.py --out $(or $(5),$(WORK))/$(1).hash $(3)
	@if cmp -s $(or $(5),$(WORK))/$(1).hash $(or $(5),$(WORK))/$(1).stamp && [ -f $(2) ]; then \
		echo "$(1): up to date"; \
	else \
		echo "$(1): running"; \
		rm -f $(or $(5),$(WORK))/$(1).stamp; \
		$(4) && mv $(or $(5),$(WORK))/$(1).hash $(or $(5),$(WORK))/$(1).stamp; \
	fi
	@[ -f $(or $(5),$(WORK))/$(1).stamp ]
endef

.PHONY: all synth floorplan gp place cts grt route eco leakage final signoff views checks check-floorplan check-vt \
	check-overflow check-clock check-cells early ci ci-function ci-flow clean-flow power-report mode-power gating-review \
	view-set spare-map eco-src eco-synth eco-patch eco-grt eco-final FORCE

all: final eco-final

synth: $(WORK)/synth.stamp
floorplan: $(WORK)/floorplan.stamp
gp: $(WORK)/gp.stamp
place: $(WORK)/place.stamp
cts: $(WORK)/cts.stamp
grt: $(WORK)/grt.stamp
route: $(WORK)/route.stamp
eco: $(WORK)/eco.stamp
leakage: $(WORK)/leakage.stamp
final: $(WORK)/final.stamp

# Regenerate the pin order from the bus orders
flow/pin_order.tcl: scripts/gen_pin_order.py
	$(PYTHON) scripts/gen_pin_order.py $@

# Stages
# ORFS's do- targets run their steps without its own date checks, which would
# otherwise repeat earlier stages when an RTL file is touched mid-run.
$(WORK)/synth.stamp: FORCE
	$(call stage,synth,$(RESULTS)/1_synth.odb,--section "TXLC flow settings" --section Design --section Synthesis \
		--text "$(DONT_USE)" --text "$(RTL)" $(SYNTH_INPUTS),$(ORFS) clean_synth && $(ORFS) synth)

$(WORK)/floorplan.stamp: $(WORK)/synth.stamp flow/pin_order.tcl FORCE
	$(call stage,floorplan,$(RESULTS)/2_floorplan.odb,--section Floorplan $(FLOORPLAN_INPUTS) $(WORK)/synth.stamp,\
		$(ORFS) clean_floorplan && $(ORFS) do-floorplan)

$(WORK)/place.stamp: $(WORK)/floorplan.stamp FORCE
	$(call stage,place,$(RESULTS)/3_place.odb,--section Placement $(PLACE_INPUTS) $(WORK)/floorplan.stamp,\
		$(ORFS) clean_place && $(ORFS) do-place)

# Run global placement alone, with the scan chains stitched, for CI. Its inputs
# are those of placement, so a current placement serves too.
$(WORK)/gp.stamp: $(WORK)/floorplan.stamp FORCE
	$(call stage,gp,$(RESULTS)/3_3_place_gp.odb,--section Placement $(PLACE_INPUTS) $(WORK)/floorplan.stamp,\
		{ cmp -s $(WORK)/gp.hash $(WORK)/place.stamp && [ -f $(RESULTS)/3_3_place_gp.odb ]; } || \
		{ rm -f $(WORK)/place.stamp && $(ORFS) clean_place && $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp; })

$(WORK)/cts.stamp: $(WORK)/place.stamp FORCE
	$(call stage,cts,$(RESULTS)/4_cts.odb,--section "Clock tree" --text "$(LATE_CORNERS)" $(CTS_INPUTS) $(WORK)/place.stamp,\
		$(ORFS_LATE) clean_cts && $(ORFS_LATE) do-cts)

# Stop ahead of detailed routing on any pin that the routed wire would take
# over its Liberty slew or capacitance limit, one corner a session.
# $(call grt_electrical,CORNER)
grt_electrical = rm -f $(RESULTS)/5_1_grt_electrical_$(1).pass && \
	$(ORFS) CORNERS=$(1) run RUN_SCRIPT=$(CURDIR)/flow/grt_electrical.tcl RUN_LOG_NAME_STEM=5_1_grt_electrical_$(1) && \
	[ -f $(RESULTS)/5_1_grt_electrical_$(1).pass ]

$(WORK)/grt.stamp: $(WORK)/cts.stamp FORCE
	$(call stage,grt,$(RESULTS)/5_1_grt.odb,--section "Global route" $(GRT_INPUTS) $(WORK)/cts.stamp,\
		$(ORFS_LATE) clean_route && $(ORFS_LATE) do-grt && $(PYTHON) scripts/check_overflow.py $(LOGS)/5_1_grt.log && \
		$(call grt_electrical,slow) && $(call grt_electrical,fast))

$(WORK)/route.stamp: $(WORK)/grt.stamp FORCE
	$(call stage,route,$(RESULTS)/5_3_fillcell.odb,--section "Detailed route and fill" $(ROUTE_INPUTS) $(WORK)/grt.stamp,\
		rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb && \
		$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route.sdc)

# Balance the clocks and repair what the routed parasitics still miss, and
# write the database that the leakage stage reads. ORFS's run target pipes
# its log through tee, so the result file is the sign of success. Every wire
# outside the nets that the stage rerouted must come out as it was routed.
$(WORK)/eco.stamp: $(WORK)/route.stamp FORCE
	$(call stage,eco,$(RESULTS)/5_4_repaired.odb,--section "Routed repair" $(ECO_INPUTS) $(WORK)/route.stamp,\
		rm -f $(RESULTS)/5_4_repaired.odb $(RESULTS)/5_4_eco_nets.txt && \
		$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
		[ -f $(RESULTS)/5_4_repaired.odb ] && \
		WIRES_BEFORE=$(RESULTS)/5_3_fillcell.odb WIRES_AFTER=$(RESULTS)/5_4_repaired.odb WIRES_EXPECTED=$(RESULTS)/5_4_eco_nets.txt \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/compare_wires.tcl > $(LOGS)/5_5_compare_wires.log; \
		status=$$?; tail -4 $(LOGS)/5_5_compare_wires.log; [ $$status -eq 0 ])

# Swap logic cells to slower threshold flavors where slack allows, and write
# the database that the final stage reads. The swaps keep every wire, so no
# net may change.
$(WORK)/leakage.stamp: $(WORK)/eco.stamp FORCE
	$(call stage,leakage,$(RESULTS)/5_route.odb,--section "Routed repair" --section "Leakage recovery" $(LEAKAGE_INPUTS) $(WORK)/eco.stamp,\
		rm -f $(RESULTS)/5_route.odb && \
		$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/leakage.tcl RUN_LOG_NAME_STEM=5_6_leakage && \
		[ -f $(RESULTS)/5_route.odb ] && \
		WIRES_BEFORE=$(RESULTS)/5_4_repaired.odb WIRES_AFTER=$(RESULTS)/5_route.odb \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/compare_wires.tcl > $(LOGS)/5_7_compare_wires.log; \
		status=$$?; tail -4 $(LOGS)/5_7_compare_wires.log; [ $$status -eq 0 ])

$(WORK)/final.stamp: $(WORK)/leakage.stamp FORCE
	$(call stage,final,$(RESULTS)/6_final.gds,--section Final $(FINAL_INPUTS) $(WORK)/leakage.stamp,\
		$(ORFS_LATE) clean_finish && $(ORFS_LATE) do-finish && $(ORFS_LATE) do-gds)

# Release 1.6's sources: the patched RTL and a design description that
# names it
eco-src: FORCE
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < eco/overflow.patch
	$(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		json.dump(d, open("build/eco/design.json", "w"), indent=2)' $(ECO_SRC)

eco-synth: $(ECO_WORK)/synth.stamp
eco-patch: $(ECO_WORK)/patch.stamp
eco-grt: $(ECO_WORK)/grt.stamp
eco-final: $(ECO_WORK)/final.stamp

# Synthesis of the patched RTL, which the ECO's equivalence check takes as
# its reference
$(ECO_WORK)/synth.stamp: eco-src
	$(call stage,synth,$(ECO_RESULTS)/1_synth.odb,--section "TXLC flow settings" --section Design --section Synthesis \
		--text "$(DONT_USE)" --text "$(RTL)" $(ECO_RTL) constraints/func.sdc,\
		$(ORFS_ECO) clean_synth && $(ORFS_ECO) synth,$(ECO_WORK))

# The change on release 1.5's final database: two spares connected and
# their nets routed, every other wire held. No net but the rerouted ones may
# change its wire.
ECO_PATCH_INPUTS := eco/overflow_eco.tcl flow/eco_route.tcl scripts/compare_wires.tcl

$(ECO_WORK)/patch.stamp: $(WORK)/final.stamp FORCE
	$(call stage,patch,$(ECO_RESULTS)/5_route.odb,--section "Detailed route and fill" --text "$(ECO_THREADS) $(LATE_CORNERS)" \
		$(ECO_PATCH_INPUTS) $(WORK)/final.stamp,\
		mkdir -p $(ECO_RESULTS) $(ECO_LOGS) && \
		cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_release.odb && cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_release.sdc && \
		rm -f $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_eco_nets.txt && \
		$(ORFS_ECO_LATE) run RUN_SCRIPT=$(CURDIR)/eco/overflow_eco.tcl RUN_LOG_NAME_STEM=5_3_eco_patch && \
		[ -f $(ECO_RESULTS)/5_route.odb ] && cp $(ECO_RESULTS)/5_0_release.sdc $(ECO_RESULTS)/5_route.sdc && \
		WIRES_BEFORE=$(ECO_RESULTS)/5_0_release.odb WIRES_AFTER=$(ECO_RESULTS)/5_route.odb \
		WIRES_EXPECTED=$(ECO_RESULTS)/5_3_eco_nets.txt \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/compare_wires.tcl > $(ECO_LOGS)/5_4_compare_wires.log; \
		status=$$?; tail -4 $(ECO_LOGS)/5_4_compare_wires.log; [ $$status -eq 0 ],\
		$(ECO_WORK))

# A fresh global route of the changed database, for the overflow check
$(ECO_WORK)/grt.stamp: $(ECO_WORK)/patch.stamp FORCE
	$(call stage,grt,$(ECO_LOGS)/5_5_eco_grt.log,eco/grt_check.tcl $(ECO_WORK)/patch.stamp,\
		GRT_CHECK_ODB=$(ECO_RESULTS)/5_route.odb openroad -no_init -no_splash -exit -threads $(THREADS) \
			eco/grt_check.tcl > $(ECO_LOGS)/5_5_eco_grt.log.tmp && \
		mv $(ECO_LOGS)/5_5_eco_grt.log.tmp $(ECO_LOGS)/5_5_eco_grt.log,\
		$(ECO_WORK))

# Neither the routed repair, the clock balance nor the leakage stage runs,
# since each can change a cell. The final stage extracts and writes the GDS.
$(ECO_WORK)/final.stamp: $(ECO_WORK)/patch.stamp FORCE
	$(call stage,final,$(ECO_RESULTS)/6_final.gds,--section Final $(FINAL_INPUTS) $(ECO_WORK)/patch.stamp,\
		$(ORFS_ECO_LATE) clean_finish && $(ORFS_ECO_LATE) do-finish && $(ORFS_ECO_LATE) do-gds,\
		$(ECO_WORK))

# Project checks on the placed design
checks: check-floorplan check-vt

check-floorplan: $(WORK)/place.stamp
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.odb

check-vt: $(WORK)/place.stamp
	$(PYTHON) scripts/check_vt_share.py $(RESULTS)/3_place.odb

early: $(WORK)/place.stamp
	signoff run signoff/txlc.toml --early $(RESULTS)/3_place.odb --out $(WORK)/signoff-early

# Checks on the routed design
check-overflow: $(WORK)/grt.stamp
	$(PYTHON) scripts/check_overflow.py $(LOGS)/5_1_grt.log

check-clock: $(WORK)/final.stamp
	openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_clock.tcl

check-cells: $(WORK)/final.stamp
	$(PYTHON) scripts/check_cells.py $(RESULTS)/6_final.odb

# Sign-off: the whole flow, the sign-off run and the project's own scripts.
# Every check runs even when an earlier one fails, and any failure fails the
# target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS := \
	"signoff run signoff/txlc.toml $(SIGNOFF_ARGS)" \
	"$(PYTHON) scripts/scan_shift.py $(RESULTS)/6_final.v" \
	"sh tests/run_xcheck.sh" \
	"$(PYTHON) scripts/check_vt_share.py $(RESULTS)/6_final.odb" \
	"$(PYTHON) scripts/check_floorplan.py $(RESULTS)/6_final.odb" \
	"$(PYTHON) scripts/check_overflow.py $(LOGS)/5_1_grt.log" \
	"openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_clock.tcl" \
	"$(PYTHON) scripts/check_cells.py $(RESULTS)/6_final.odb" \
	"$(PYTHON) scripts/check_spares.py $(RESULTS)/6_final.odb"

ECO_SIGNOFF_CHECKS := \
	"signoff run signoff/txlc_eco.toml $(SIGNOFF_ARGS)" \
	"$(PYTHON) scripts/scan_shift.py $(ECO_RESULTS)/6_final.v --work build/eco/dft/scan_shift" \
	"XCHECK_DESIGN=build/eco/design.json XCHECK_OUT=build/eco/xcheck sh tests/run_xcheck.sh" \
	"$(PYTHON) scripts/check_vt_share.py $(ECO_RESULTS)/6_final.odb" \
	"$(PYTHON) scripts/check_floorplan.py $(ECO_RESULTS)/6_final.odb --floorplan $(RESULTS)/2_floorplan.odb" \
	"$(PYTHON) scripts/check_overflow.py $(ECO_LOGS)/5_5_eco_grt.log" \
	"CHECK_CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_CLOCK_SPEF=$(ECO_RESULTS)/6_final.spef \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_clock.tcl" \
	"$(PYTHON) scripts/check_cells.py $(ECO_RESULTS)/6_final.odb" \
	"$(PYTHON) scripts/check_spares.py $(ECO_RESULTS)/6_final.odb --used $(ECO_RESULTS)/5_3_eco_spares.txt"

# Release 1.5 first, then the ECO on its database (release 1.6)
signoff: $(WORK)/final.stamp $(ECO_WORK)/final.stamp $(ECO_WORK)/grt.stamp $(ECO_WORK)/synth.stamp
	@failed=0; total=0; \
	for command in $(SIGNOFF_CHECKS) $(ECO_SIGNOFF_CHECKS); do \
		echo "== $$command"; \
		total=$$((total + 1)); \
		sh -c "$$command" || { failed=$$((failed + 1)); echo "FAIL: $$command"; }; \
	done; \
	echo "signoff: $$failed of $$total failed"; \
	[ $$failed -eq 0 ]


clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/*.stamp $(WORK)/*.hash

# Continuous integration: the bench with mutants and coverage, the model test,
# the four-state check, and the flow through global placement with its checks.
# Release 1.6's RTL takes the bench and coverage, because only the coverage
# check runs the extra benches, the enable_clear case among them.
ci: ci-function ci-flow

ci-function: gating-review
	$(PYTHON) tests/test_model.py
	sh tests/run_xcheck.sh
	$(PYTHON) scripts/gen_pin_order.py --check flow/pin_order.tcl
	$(PYTHON) scripts/spare_plan.py --check flow/spare_clusters.csv
	signoff run signoff/txlc.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 6
	$(MAKE) --no-print-directory eco-src
	XCHECK_DESIGN=build/eco/design.json XCHECK_OUT=build/eco/xcheck sh tests/run_xcheck.sh
	signoff run signoff/txlc_eco.toml --only lock,design,bench,coverage --out build/ci/eco-function -j 6

# Review bench of the clock gating. It reads the gated clocks inside the
# design, so it runs on the RTL alone and not under signoff.
GATING_REVIEW := $(CURDIR)/build/ci/gating_review
gating-review:
	rm -rf $(GATING_REVIEW)
	mkdir -p $(GATING_REVIEW)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(THREADS) \
		--top-module txlc_gating_review_tb -Mdir $(GATING_REVIEW) \
		tb/models/*.sv tb/txlc_icg_model.sv $(RTL) tests/txlc_gating_review_tb.sv > $(GATING_REVIEW)/build.log 2>&1 || \
		{ tail -20 $(GATING_REVIEW)/build.log; exit 1; }
	$(GATING_REVIEW)/Vtxlc_gating_review_tb | tee $(GATING_REVIEW)/run.log
	grep -q '^REVIEW PASS' $(GATING_REVIEW)/run.log

ci-flow: $(WORK)/gp.stamp
	signoff run signoff/txlc.toml --early $(RESULTS)/3_3_place_gp.odb --out build/ci/early
	$(PYTHON) scripts/check_floorplan.py --global-placement $(RESULTS)/3_3_place_gp.odb
	$(PYTHON) scripts/check_vt_share.py $(RESULTS)/3_3_place_gp.odb
	CI_SPARES_IN=$(RESULTS)/3_3_place_gp.odb CI_SPARES_OUT=$(RESULTS)/3_3_place_gp_spares.odb \
		openroad -no_init -no_splash -exit scripts/ci_spares.tcl > $(LOGS)/3_3_ci_spares.log 2>&1 || \
		{ tail -5 $(LOGS)/3_3_ci_spares.log; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --global-placement $(RESULTS)/3_3_place_gp_spares.odb
	$(PYTHON) scripts/check_spares.py $(RESULTS)/3_3_place_gp_spares.odb

# Map a change's logic onto the spare kinds, as a metal-only ECO takes it.
# Release 1.2's clip flag logic is the default, because it sizes the plan.
SPARE_CHANGE ?= eco/clip_logic.sv
SPARE_TOP ?= txlc_clip_logic
SPARE_WITHOUT ?=
SPARES := $(CURDIR)/build/spares
spare-map:
	mkdir -p $(SPARES)
	$(PYTHON) scripts/spare_liberty.py --liberty-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $(SPARES)/spare_kinds.lib \
		$(foreach kind,$(SPARE_WITHOUT),--without $(kind))
	cd $(SPARES) && TMPDIR=/tmp yosys -q -l map.log -p "read_slang $(abspath $(SPARE_CHANGE)) --top $(SPARE_TOP); \
		synth -top $(SPARE_TOP) -flatten; abc -liberty spare_kinds.lib -D 941; opt_clean -purge; write_verilog -noattr mapped.v"
	$(PYTHON) scripts/spare_fit.py $(SPARES)/mapped.v

# Power of release 1.6's last sign-off run, split by group, unit and macro
power-report:
	$(PYTHON) scripts/power_breakdown.py build/signoff/txlc-eco $(ECO_RESULTS)/6_final.v \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Own power estimate per mode from a gate-level run of the final netlist:
# the workload and a running capture, at TT with the routed parasitics
mode-power: $(WORK)/final.stamp
	$(PYTHON) scripts/mode_power.py --results $(RESULTS) --out $(WORK)/power --threads $(THREADS)

# Hand-off views, each view and constraint file in a session with one corner
# loaded. Each timing model has an early twin for read_liberty -min, because
# write_timing_model builds clock-to-output from the late paths only.
# VIEW_RESULTS can name a copy of a final database, which is then used as it is
# and never rebuilt.
# The views are release 1.6's, the ECO's.
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEWS ?= $(CURDIR)/build/views

# The LEF and pin order must equal release 1.2's, whose hashes
# flow/frozen_views.sha256 holds (written by sha256sum in that release's view
# folder), so the top keeps its abstract and pin placement.
views: $(ECO_WORK)/final.stamp
	$(MAKE) --no-print-directory view-set
	cd $(VIEWS) && sha256sum --check --strict $(CURDIR)/flow/frozen_views.sha256
	@echo "views: LEF and pin order equal release 1.2's"

view-set:
	rm -rf $(VIEWS)/work $(VIEWS)/txlc*
	mkdir -p $(VIEWS)/work
	for corner in ss:WC ff:BC; do \
		libs=$$($(ORFS) CORNER=$${corner#*:} print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
		[ -n "$$libs" ] || { echo "views: no libraries for $${corner#*:}"; exit 1; }; \
		echo "$$libs" > $(VIEWS)/work/libraries_$${corner%:*}.txt; \
		for mode in func shift; do \
			HANDOFF_LIBS="$$libs" HANDOFF_ODB=$(VIEW_RESULTS)/6_final.odb HANDOFF_SPEF=$(VIEW_RESULTS)/6_final.spef \
			HANDOFF_OUT=$(VIEWS) HANDOFF_CORNER=$${corner%:*} HANDOFF_MODE=$$mode \
			openroad -exit -no_init -threads $(THREADS) flow/handoff_sdc.tcl || exit 1; \
		done; \
		for mode in func shift; do \
			view=$$([ $$mode = func ] || echo $${mode}_)$${corner%:*}; \
			VIEW_LIBS="$$libs" VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef \
			VIEW_OUT=$(VIEWS) VIEW_CORNER=$${corner%:*} VIEW_MODE=$$mode \
			openroad -exit -no_init -threads $(THREADS) flow/views.tcl || exit 1; \
			$(PYTHON) flow/early_model.py --late $(VIEWS)/txlc_$$view.lib \
				--arrivals $(VIEWS)/work/output_arrival_$$view.txt --early $(VIEWS)/txlc_$${view}_early.lib || exit 1; \
		done; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/txlc.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/txlc.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/txlc.spef
	$(PYTHON) scripts/check_views.py --results $(VIEW_RESULTS) --views $(VIEWS) --threads $(THREADS)
