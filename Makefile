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
COMMON := flow/settings.tcl flow/checks.tcl flow/libraries.tcl

.PHONY: all synth floorplan place early lockdesign bench mutants model-tests check-reset-x check-floorplan constraints ci clean

all: place

synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(RTL) flow/synth.tcl flow/config.mk
	@mkdir -p $(BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v

# Own stages, each from the database of the one before
# run_stage NAME, SCRIPT: reads the first prerequisite and writes the target
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	IN_DB=$< OUT_DB=$@ REPORTS=$(BUILD)/reports /usr/bin/time -f "$(1): %e s, %M kB" \
		$(OPENROAD) $(2) -log $(BUILD)/logs/$(1).log
endef

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb flow/floorplan.tcl $(COMMON) $(SDC)
	$(call run_stage,2_floorplan,flow/floorplan.tcl)

$(BUILD)/3_macros.odb: $(BUILD)/2_floorplan.odb flow/macros.tcl $(COMMON)
	$(call run_stage,3_macros,flow/macros.tcl)

$(BUILD)/4_pins.odb: $(BUILD)/3_macros.odb flow/pins.tcl $(COMMON)
	$(call run_stage,4_pins,flow/pins.tcl)

$(BUILD)/5_pdn.odb: $(BUILD)/4_pins.odb flow/pdn.tcl $(COMMON)
	$(call run_stage,5_pdn,flow/pdn.tcl)

$(BUILD)/6_taps.odb: $(BUILD)/5_pdn.odb flow/taps.tcl $(COMMON)
	$(call run_stage,6_taps,flow/taps.tcl)

$(BUILD)/7_scan_swap.odb: $(BUILD)/6_taps.odb flow/scan_swap.tcl $(COMMON)
	$(call run_stage,7_scan_swap,flow/scan_swap.tcl)

$(BUILD)/8_sites.odb: $(BUILD)/7_scan_swap.odb flow/sites.tcl $(COMMON)
	$(call run_stage,8_sites,flow/sites.tcl)

$(BUILD)/9_global_place.odb: $(BUILD)/8_sites.odb flow/global_place.tcl $(COMMON) $(SDC)
	$(call run_stage,9_global_place,flow/global_place.tcl)

$(BUILD)/10_scan_stitch.odb: $(BUILD)/9_global_place.odb flow/scan_stitch.tcl $(COMMON) $(SDC)
	$(call run_stage,10_scan_stitch,flow/scan_stitch.tcl)

$(BUILD)/placed.odb: $(BUILD)/10_scan_stitch.odb flow/repair.tcl $(COMMON) $(SDC)
	$(call run_stage,11_repair,flow/repair.tcl)

floorplan: $(BUILD)/6_taps.odb

place: $(BUILD)/placed.odb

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

ci: model-tests bench mutants check-reset-x place constraints check-floorplan early

clean:
	rm -rf $(BUILD)
