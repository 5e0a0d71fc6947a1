# Kirk-PDEC build

export FLOW_HOME ?= /opt/orfs/flow
export PROJECT_ROOT := $(CURDIR)
export LANES ?= 32

BUILD   := build/flow
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -exit -no_init -no_splash
SIGNOFF := signoff run signoff/pdec.toml

# Synthesis through OpenROAD-flow-scripts
# The platform sets DONT_USE_CELLS itself, so the full list is given on the command line.
ORFS_WORK := $(PROJECT_ROOT)/$(BUILD)/orfs
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/pdec/base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

RTL := $(wildcard rtl/*.sv)
SDC := $(wildcard constraints/*.sdc)
# The layout stages read the functional constraints only; the shift constraints serve sign-off and the views.
FLOW_SDC := constraints/pdec_func.sdc constraints/pdec_common.sdc
COMMON := flow/settings.tcl flow/checks.tcl flow/libraries.tcl
ROUTE_COMMON := flow/settings.tcl flow/closure_settings.tcl flow/checks.tcl flow/corners.tcl
export THREADS

.PHONY: all picture synth floorplan place cts groute route eco final gds views early lockdesign bench mutants coverage model-tests \
	check-reset-x prove-drain prove-drain-miter prove-clear prove-queue check-monitors check-floorplan check-scan-flush measure measure-clocks check-register-sites measure-cells constraints ci signoff \
	signoff-run signoff-views signoff-reset-x signoff-scan-flush clean FORCE

all: gds

# Stage input signatures
# A stage reruns when the content of its own inputs changes, or when the stage before it reran.
SIG := $(BUILD)/signatures
$(SIG)/%.sig: FORCE
	@scripts/signature.sh $@ $(INPUTS_$*)

INPUTS_synth := $(RTL) flow/synth.tcl flow/config.mk
synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(SIG)/synth.sig
	@mkdir -p $(BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v

# Own stages, each from the database of the one before
# run_stage NAME, SCRIPT: reads the first prerequisite and writes the target
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	IN_DB=$< OUT_DB=$@ REPORTS=$(BUILD)/reports /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(BUILD)/logs/times.txt \
		$(OPENROAD) $(2) -log $(BUILD)/logs/$(1).log
	@tail -1 $(BUILD)/logs/times.txt
endef

INPUTS_2_floorplan := flow/floorplan.tcl $(COMMON) $(FLOW_SDC)
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb $(SIG)/2_floorplan.sig
	$(call run_stage,2_floorplan,flow/floorplan.tcl)

INPUTS_3_macros := flow/macros.tcl $(COMMON)
$(BUILD)/3_macros.odb: $(BUILD)/2_floorplan.odb $(SIG)/3_macros.sig
	$(call run_stage,3_macros,flow/macros.tcl)

INPUTS_4_pins := flow/pins.tcl $(COMMON)
$(BUILD)/4_pins.odb: $(BUILD)/3_macros.odb $(SIG)/4_pins.sig
	$(call run_stage,4_pins,flow/pins.tcl)

INPUTS_5_pdn := flow/pdn.tcl $(COMMON)
$(BUILD)/5_pdn.odb: $(BUILD)/4_pins.odb $(SIG)/5_pdn.sig
	$(call run_stage,5_pdn,flow/pdn.tcl)

INPUTS_6_taps := flow/taps.tcl $(COMMON)
$(BUILD)/6_taps.odb: $(BUILD)/5_pdn.odb $(SIG)/6_taps.sig
	$(call run_stage,6_taps,flow/taps.tcl)

INPUTS_7_scan_swap := flow/scan_swap.tcl $(COMMON)
$(BUILD)/7_scan_swap.odb: $(BUILD)/6_taps.odb $(SIG)/7_scan_swap.sig
	$(call run_stage,7_scan_swap,flow/scan_swap.tcl)

INPUTS_8_sites := flow/sites.tcl $(COMMON)
$(BUILD)/8_sites.odb: $(BUILD)/7_scan_swap.odb $(SIG)/8_sites.sig
	$(call run_stage,8_sites,flow/sites.tcl)

INPUTS_9_global_place := flow/global_place.tcl $(COMMON) $(FLOW_SDC)
$(BUILD)/9_global_place.odb: $(BUILD)/8_sites.odb $(SIG)/9_global_place.sig
	$(call run_stage,9_global_place,flow/global_place.tcl)

INPUTS_10_scan_stitch := flow/scan_stitch.tcl $(COMMON) $(FLOW_SDC)
$(BUILD)/10_scan_stitch.odb: $(BUILD)/9_global_place.odb $(SIG)/10_scan_stitch.sig
	$(call run_stage,10_scan_stitch,flow/scan_stitch.tcl)

INPUTS_11_repair := flow/repair.tcl flow/ports.tcl flow/closure_settings.tcl $(COMMON) $(FLOW_SDC)
$(BUILD)/placed.odb: $(BUILD)/10_scan_stitch.odb $(SIG)/11_repair.sig
	$(call run_stage,11_repair,flow/repair.tcl)

INPUTS_12_cts := flow/cts.tcl flow/clock_balance.tcl $(ROUTE_COMMON) $(FLOW_SDC)
$(BUILD)/12_cts.odb: $(BUILD)/placed.odb $(SIG)/12_cts.sig
	$(call run_stage,12_cts,flow/cts.tcl)

INPUTS_13_groute := flow/groute.tcl flow/clock_balance.tcl $(ROUTE_COMMON) $(FLOW_SDC)
$(BUILD)/13_groute.odb: $(BUILD)/12_cts.odb $(SIG)/13_groute.sig
	$(call run_stage,13_groute,flow/groute.tcl)

INPUTS_14_droute := flow/droute.tcl $(ROUTE_COMMON)
$(BUILD)/14_droute.odb: $(BUILD)/13_groute.odb $(SIG)/14_droute.sig
	$(call run_stage,14_droute,flow/droute.tcl)

# Post-route ECO on extracted parasitics
# Each round: extraction in a session of its own, a threshold-voltage swap that keeps every wire, repair and
# global route of the changed nets, detailed route (skipped when no wire changed).
# The detailed router routes every net again from the guides (about 3.3 hours here), so the build finishes from
# the first round's threshold-voltage swap, which changes no wire, and leaves out its repair and routing.
# ECO_ROUNDS=1 runs the first round in full and ECO_ROUNDS=2 adds the second, which repairs and routes what the
# first left. ECO_ROUNDS=0 takes the detailed route as it stands, to judge what routing alone gives.
ECO_ROUNDS ?= swap
ECO_LAST := $(if $(filter 2,$(ECO_ROUNDS)),16_eco,$(if $(filter 0,$(ECO_ROUNDS)),14_droute,$(if $(filter swap,$(ECO_ROUNDS)),15_swap,15_eco)))
define run_extract
	@mkdir -p $(BUILD)/logs
	IN_DB=$< OUT_SPEF=$@ /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(BUILD)/logs/times.txt \
		$(OPENROAD) flow/extract.tcl -log $(BUILD)/logs/$(1).log
	@tail -1 $(BUILD)/logs/times.txt
endef

INPUTS_15_extract := flow/extract.tcl flow/settings.tcl flow/corners.tcl
$(BUILD)/15_eco.spef: $(BUILD)/14_droute.odb $(SIG)/15_extract.sig
	$(call run_extract,15_extract)

# The swap lists its changes in one session, applies them in a second, and mends hold against each corner's own
# port reference in a third (flow/eco_swap.tcl).
define run_swap
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	for phase in list apply hold; do \
		SWAP_PHASE=$$phase SWAPS=$(BUILD)/reports/$(1).txt IN_DB=$< OUT_DB=$@ REPORTS=$(BUILD)/reports \
			/usr/bin/time -f "$(1)_$$phase: %e s, %M kB" -a -o $(BUILD)/logs/times.txt \
			$(OPENROAD) flow/eco_swap.tcl -log $(BUILD)/logs/$(1)_$$phase.log || exit 1; \
	done
	@tail -3 $(BUILD)/logs/times.txt
endef

INPUTS_15_swap := flow/eco_swap.tcl $(ROUTE_COMMON) $(SDC)
$(BUILD)/15_swap.odb: export ECO_ROUND := 1
$(BUILD)/15_swap.odb: export IN_SPEF := $(BUILD)/15_eco.spef
$(BUILD)/15_swap.odb: $(BUILD)/14_droute.odb $(BUILD)/15_eco.spef $(SIG)/15_swap.sig
	$(call run_swap,15_swap)

INPUTS_15_eco := flow/eco.tcl flow/ports.tcl $(ROUTE_COMMON) $(SDC)
$(BUILD)/15_eco_groute.odb: export ECO_ROUND := 1
$(BUILD)/15_eco_groute.odb: export IN_SPEF := $(BUILD)/15_eco.spef
$(BUILD)/15_eco_groute.odb: $(BUILD)/15_swap.odb $(BUILD)/15_eco.spef $(SIG)/15_eco.sig
	$(call run_stage,15_eco,flow/eco.tcl)

INPUTS_15_eco_route := flow/eco_route.tcl $(ROUTE_COMMON)
$(BUILD)/15_eco.odb: export ECO_ROUND := 1
$(BUILD)/15_eco.odb: $(BUILD)/15_eco_groute.odb $(SIG)/15_eco_route.sig
	$(call run_stage,15_eco_route,flow/eco_route.tcl)

INPUTS_16_extract := $(INPUTS_15_extract)
$(BUILD)/16_eco.spef: $(BUILD)/15_eco.odb $(SIG)/16_extract.sig
	$(call run_extract,16_extract)

INPUTS_16_swap := $(INPUTS_15_swap)
$(BUILD)/16_swap.odb: export ECO_ROUND := 2
$(BUILD)/16_swap.odb: export IN_SPEF := $(BUILD)/16_eco.spef
$(BUILD)/16_swap.odb: $(BUILD)/15_eco.odb $(BUILD)/16_eco.spef $(SIG)/16_swap.sig
	$(call run_swap,16_swap)

INPUTS_16_eco := flow/eco.tcl flow/ports.tcl $(ROUTE_COMMON) $(SDC)
$(BUILD)/16_eco_groute.odb: export ECO_ROUND := 2
$(BUILD)/16_eco_groute.odb: export IN_SPEF := $(BUILD)/16_eco.spef
$(BUILD)/16_eco_groute.odb: $(BUILD)/16_swap.odb $(BUILD)/16_eco.spef $(SIG)/16_eco.sig
	$(call run_stage,16_eco,flow/eco.tcl)

INPUTS_16_eco_route := flow/eco_route.tcl $(ROUTE_COMMON)
$(BUILD)/16_eco.odb: export ECO_ROUND := 2
$(BUILD)/16_eco.odb: $(BUILD)/16_eco_groute.odb $(SIG)/16_eco_route.sig
	$(call run_stage,16_eco_route,flow/eco_route.tcl)

INPUTS_17_final := flow/final.tcl $(ROUTE_COMMON)
$(BUILD)/final.odb: $(BUILD)/$(ECO_LAST).odb $(SIG)/17_final.sig
	$(call run_stage,17_final,flow/final.tcl)

INPUTS_gds := scripts/stream_gds.sh
$(BUILD)/final.gds: $(BUILD)/final.odb $(SIG)/gds.sig
	/usr/bin/time -f "18_gds: %e s, %M kB" -a -o $(BUILD)/logs/times.txt \
		scripts/stream_gds.sh $(BUILD)/final.def $@ $(BUILD)/gds
	@tail -1 $(BUILD)/logs/times.txt

# Hand-off views, one corner and one mode a session
# A corner's shift session reads the extraction that its functional session wrote, so the modes of a corner
# run in turn and the three corners side by side; the target fails if any session failed.
INPUTS_views := flow/views.tcl flow/checks.tcl $(SDC)
VIEWS := $(BUILD)/views
$(VIEWS)/pdec.lef: $(BUILD)/final.odb $(SIG)/views.sig
	@mkdir -p $(VIEWS)
	pids=""; \
	for corner in SS FF TT; do \
		( for mode in func shift; do \
			IN_DB=$< VIEWS=$(VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
				$(OPENROAD) flow/views.tcl -log $(BUILD)/logs/views_$${corner}_$$mode.log > /dev/null || exit 1; \
		  done ) & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then echo "views: a session failed (build/logs/views_*.log)"; exit 1; fi

floorplan: $(BUILD)/6_taps.odb

place: $(BUILD)/placed.odb
cts: $(BUILD)/12_cts.odb
groute: $(BUILD)/13_groute.odb
route: $(BUILD)/14_droute.odb
eco: $(BUILD)/$(ECO_LAST).odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
views: $(VIEWS)/pdec.lef

# Both modes' constraints on the placed database
constraints: $(BUILD)/placed.odb
	IN_DB=$< SDC_MODE=func $(OPENROAD) flow/constraints.tcl -log $(BUILD)/logs/constraints_func.log
	IN_DB=$< SDC_MODE=shift $(OPENROAD) flow/constraints.tcl -log $(BUILD)/logs/constraints_shift.log

early: $(BUILD)/placed.odb
	$(SIGNOFF) --early $< --out $(BUILD)/early

lockdesign:
	$(SIGNOFF) --only lock,design --out $(BUILD)/lockdesign

check-floorplan: $(BUILD)/placed.odb
	PLACED_DB=$< SYNTH_DB=$(BUILD)/1_synth.odb openroad -exit -no_splash -python scripts/check_floorplan.py

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/bench

mutants:
	$(SIGNOFF) --only mutants -j 4 --out $(BUILD)/mutants

model-tests:
	python3 -m pytest -q tests/test_model.py

check-reset-x:
	scripts/check_reset_x.sh $(BUILD)/reset_x

# Proofs for mutant 104, outside CI
# The plain miter has not finished within 30 minutes, so prove-drain-miter fails on its time-out.
prove-drain:
	tests/formal/prove_drain.sh lemma $(BUILD)/formal/lemma
	tests/formal/prove_drain.sh relation $(BUILD)/formal/relation

prove-drain-miter:
	PROOF_SECONDS=1800 tests/formal/prove_drain.sh miter $(BUILD)/formal/miter

# Proofs for mutants 91 and 99, and the bench runs with monitors inside the design
# prove-queue takes under a minute and runs in CI. prove-clear takes about 15 minutes, nearly all of it in the four
# column proofs, and check-monitors about four, so both run outside CI.
prove-clear:
	PROOF_SECONDS=1800 tests/formal/prove_survivor.sh clear $(BUILD)/formal/clear

prove-queue:
	tests/formal/prove_survivor.sh queue $(BUILD)/formal/queue

check-monitors:
	tests/monitors/check_monitors.sh $(BUILD)/monitors

# Scan flush of the placed netlist
$(BUILD)/placed.v: $(BUILD)/placed.odb
	IN_DB=$< OUT_NETLIST=$@ $(OPENROAD) flow/write_netlist.tcl

check-scan-flush: $(BUILD)/placed.v
	scripts/check_scan_flush.sh $< $(BUILD)/scan_flush_placed

coverage:
	$(SIGNOFF) --only coverage --out $(BUILD)/coverage

# The flow's chain (synthesis, placement and the checks on the placed database) is the longest, so it is named
# first and make -j4 starts it at once; the other jobs fill the remaining slots.
ci: place check-sites-map constraints check-floorplan check-scan-flush early mutants bench coverage model-tests prove-queue check-reset-x

# Whole sign-off from a clean build
# Every check runs, each writing its exit status, and the target fails at the end if any of them failed. The
# checks and the hand-off views are independent of each other once the final database exists, so make -j
# runs them side by side.
STATUS := $(BUILD)/status
SIGNOFF_CHECKS := signoff-run signoff-views signoff-reset-x signoff-scan-flush measure-clocks check-register-sites measure-cells
signoff: gds
	@rm -rf $(STATUS)
	@mkdir -p $(STATUS)
	-$(MAKE) -k $(SIGNOFF_CHECKS)
	@for check in $(SIGNOFF_CHECKS); do echo "$$check $$(cat $(STATUS)/$$check 2>/dev/null || echo missing)"; done \
		| tee $(BUILD)/signoff_checks.txt
	@! grep -v ' 0$$' $(BUILD)/signoff_checks.txt >/dev/null

# The run compares the committed views with those just built, so it starts after make views.
signoff-run: gds signoff-views
	@mkdir -p $(STATUS)
	$(SIGNOFF) --record --out $(BUILD)/signoff; rc=$$?; echo $$rc > $(STATUS)/$@; exit $$rc

signoff-views: $(BUILD)/final.odb
	@mkdir -p $(STATUS)
	$(MAKE) views; rc=$$?; echo $$rc > $(STATUS)/$@; exit $$rc

signoff-reset-x:
	@mkdir -p $(STATUS)
	scripts/check_reset_x.sh $(BUILD)/reset_x; rc=$$?; echo $$rc > $(STATUS)/$@; exit $$rc

signoff-scan-flush: $(BUILD)/final.odb
	@mkdir -p $(STATUS)
	scripts/check_scan_flush.sh $(BUILD)/final.v $(BUILD)/scan_flush; rc=$$?; echo $$rc > $(STATUS)/$@; exit $$rc

# Own measurements on the final layout
MEASURE := $(BUILD)/measure
measure: measure-clocks check-register-sites measure-cells

measure-clocks: $(BUILD)/final.odb
	@mkdir -p $(STATUS)
	IN_DB=$< REPORTS=$(MEASURE) openroad -threads 4 -exit -no_init -no_splash scripts/measure_clocks.tcl; \
		rc=$$?; echo $$rc > $(STATUS)/$@; exit $$rc

check-register-sites: $(BUILD)/final.odb
	@mkdir -p $(STATUS)
	IN_DB=$< REPORTS=$(MEASURE) SITES=$(BUILD)/reports/register_sites.tsv \
		openroad -exit -no_splash -python scripts/check_register_sites.py; rc=$$?; echo $$rc > $(STATUS)/$@; exit $$rc

measure-cells: $(BUILD)/final.odb
	@mkdir -p $(STATUS)
	IN_DB=$< REPORTS=$(MEASURE) openroad -exit -no_splash -python scripts/measure_cells.py; rc=$$?; echo $$rc > $(STATUS)/$@; exit $$rc

# Picture of the final layout: units and register columns in colour over faint routing
picture: $(BUILD)/final.gds
	$${PYTHON_EXE:?PYTHON_EXE must name the Python that has the klayout module} scripts/layout_picture.py \
		$(BUILD)/final.def $(BUILD)/final_layout.png --gds $(BUILD)/final.gds --sites $(BUILD)/reports/register_sites.tsv

clean:
	rm -rf $(BUILD)

# Register-site mapping of a synthesized netlist
# The stages that decide what the site script sees (rows, macros, taps and scan flops) run again in a folder of
# their own, and the script maps and places the registers there without writing a database. SITES_NETLIST
# names another netlist's database.
SITES_NETLIST ?= $(BUILD)/1_synth.odb
SITES_MAP := $(BUILD)/sites_map
.PHONY: check-sites-map
check-sites-map: $(SITES_NETLIST)
	@rm -rf $(SITES_MAP)
	@mkdir -p $(SITES_MAP)
	input=$<; for stage in floorplan macros taps scan_swap; do \
		IN_DB=$$input OUT_DB=$(SITES_MAP)/$$stage.odb $(OPENROAD) flow/$$stage.tcl -log $(SITES_MAP)/$$stage.log || exit 1; \
		input=$(SITES_MAP)/$$stage.odb; \
	done
	IN_DB=$(SITES_MAP)/scan_swap.odb SITES_MAP_ONLY=1 $(OPENROAD) flow/sites.tcl -log $(SITES_MAP)/sites.log

# Hand-off view checks
# Both read the views that make views wrote from the final database, and rebuild nothing but those views.
.PHONY: check-lef check-liberty pin-table liberty-tables install-views
check-lef: $(VIEWS)/pdec.lef $(BUILD)/final.gds
	openroad -exit -no_splash -python scripts/check_lef.py --lef $(VIEWS)/pdec.lef --odb $(BUILD)/final.odb \
		--gds $(BUILD)/final.gds

check-liberty: $(VIEWS)/pdec.lef
	@mkdir -p $(BUILD)/reports
	status=0; for corner in SS TT FF; do \
		openroad -threads 4 -exit -no_init -no_splash -python scripts/check_liberty.py --odb $(BUILD)/final.odb \
			--views $(VIEWS) --corner $$corner --report $(BUILD)/reports/liberty_$$corner.tsv || status=1; \
	done; exit $$status

# Generated tables of the integration notes
# LAYOUT names the layout that the views come from, in the line above each table.
LAYOUT ?=
pin-table: $(VIEWS)/pdec.lef
	python3 scripts/lef_pins.py $(VIEWS)/pdec.lef --layout "$(LAYOUT)" --doc doc/integration.rst

liberty-tables: check-liberty
	python3 scripts/liberty_tables.py --reports $(BUILD)/reports --layout "$(LAYOUT)" --doc doc/integration.rst

# Copy the checked abstract and models into the repository
# signoff run compares the copies with the views of each new build ([[rebuilt]] in signoff/pdec.toml).
install-views: check-lef check-liberty
	scripts/install_views.sh $(VIEWS) views
