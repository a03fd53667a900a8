DESIGN         ?= nannygai
LANES          ?= 2
THREADS        ?= 4
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES      ?= $(sort $(wildcard rtl/*.v))
SDC            ?= constraints/$(DESIGN)_func.sdc
OUT_DIR        ?= build/$(DESIGN)
SYNTH_VT       ?= RVT LVT
PLACE_VT       ?= RVT LVT SLVT
PLACE_DENSITY  ?= 0.60

YOSYS    ?= yosys
OPENROAD ?= openroad
STAMPS   := $(OUT_DIR)/stamps
LOGS     := $(OUT_DIR)/logs
TIME     := /usr/bin/time -f '%e s elapsed, %M kB peak'

export DESIGN LANES THREADS PLATFORM_DIR SDC OUT_DIR SYNTH_VT PLACE_VT PLACE_DENSITY
export RTL_FILES := $(RTL_FILES)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place flow-ci check-floorplan check-gating ci clean FORCE

synth: $(OUT_DIR)/1_synth.odb
floorplan: $(OUT_DIR)/2_floorplan.odb
place: $(OUT_DIR)/3_place.odb

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and its settings. It is rewritten only when they
# change, so a stage reruns on a change of content and never on a new date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(2); echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) flow/synth.tcl flow/abc.script flow/icg_map.v flow/scan_map.v flow/synth_odb.tcl flow/platform.tcl
FLOORPLAN_INPUTS = $(OUT_DIR)/1_synth.odb flow/floorplan.tcl flow/pdn.tcl flow/platform.tcl
PLACE_INPUTS     = $(OUT_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/platform.tcl $(SDC)

$(STAMPS)/synth.md5: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),LANES=$(LANES) VT=$(SYNTH_VT) LEF=$(PLACE_VT) PLATFORM=$(PLATFORM_DIR))

$(STAMPS)/floorplan.md5: $(OUT_DIR)/1_synth.odb FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),VT=$(PLACE_VT))

$(STAMPS)/place.md5: $(OUT_DIR)/2_floorplan.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS),VT=$(PLACE_VT) DENSITY=$(PLACE_DENSITY))

$(STAMPS)/place_ci.md5: $(OUT_DIR)/2_floorplan.odb FORCE
	$(call stamp,place_ci,$(PLACE_INPUTS),VT=$(PLACE_VT) DENSITY=$(PLACE_DENSITY))

# STAGES
$(OUT_DIR)/1_synth.odb: $(STAMPS)/synth.md5
	@mkdir -p $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(TIME) $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@tail -1 $(LOGS)/1_synth.log
	$(TIME) $(OPENROAD) -exit -no_init flow/synth_odb.tcl > $(LOGS)/1_synth_odb.log 2>&1 || { tail -20 $(LOGS)/1_synth_odb.log; exit 1; }
	@tail -1 $(LOGS)/1_synth_odb.log

$(OUT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) -exit -no_init flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }
	@grep -A9 '^FLOORPLAN derivation' $(LOGS)/2_floorplan.log; grep '^FLOORPLAN util' $(LOGS)/2_floorplan.log; tail -1 $(LOGS)/2_floorplan.log

$(OUT_DIR)/3_place.odb: $(STAMPS)/place.md5
	@mkdir -p $(LOGS)
	@test -f $(SDC) || { echo "no SDC at $(SDC)"; exit 1; }
	PLACE_CI=0 $(TIME) $(OPENROAD) -exit -no_init flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -30 $(LOGS)/3_place.log; exit 1; }
	@grep '^SCAN chain' $(LOGS)/3_place.log; head -3 $(OUT_DIR)/3_place_report.txt; tail -1 $(LOGS)/3_place.log

# The CI database is placed without timing and without repair, and goes to a file of its own.
$(OUT_DIR)/3_place_ci.odb: $(STAMPS)/place_ci.md5
	@mkdir -p $(LOGS)
	@test -f $(SDC) || { echo "no SDC at $(SDC)"; exit 1; }
	PLACE_CI=1 $(TIME) $(OPENROAD) -exit -no_init flow/place.tcl > $(LOGS)/3_place_ci.log 2>&1 || { tail -30 $(LOGS)/3_place_ci.log; exit 1; }
	@grep '^SCAN chain' $(LOGS)/3_place_ci.log; tail -1 $(LOGS)/3_place_ci.log

# CHECKS
check-floorplan: $(OUT_DIR)/2_floorplan.odb $(OUT_DIR)/3_place.odb
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --floorplan $(OUT_DIR)/2_floorplan.odb --placed $(OUT_DIR)/3_place.odb

flow-ci: $(OUT_DIR)/2_floorplan.odb $(OUT_DIR)/3_place_ci.odb
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --floorplan $(OUT_DIR)/2_floorplan.odb --placed $(OUT_DIR)/3_place_ci.odb
	python3 scripts/gating_share.py $(OUT_DIR)/synth.v

check-gating: $(OUT_DIR)/1_synth.odb
	python3 scripts/gating_share.py $(OUT_DIR)/synth.v

clean:
	rm -rf $(OUT_DIR)

FORCE:

# CI
# Function checks and the placed flow are independent, so they run side by side.
SIGNOFF_CORES ?= 4
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

ci:
	@mkdir -p build
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_FUNCTION) --out build/signoff-ci -j $(SIGNOFF_CORES) > build/signoff-ci.log 2>&1 & checks_pid=$$!; \
	$(MAKE) flow-ci; flow=$$?; \
	wait $$checks_pid; checks=$$?; \
	tail -25 build/signoff-ci.log; \
	test $$flow -eq 0 -a $$checks -eq 0
	signoff run signoff/$(DESIGN).toml --early $(OUT_DIR)/3_place_ci.odb --out build/signoff-early -j $(SIGNOFF_CORES)
