# THREADS and ROUTE_THREADS are the thread counts that the release is built at, and each stage's
# stamp holds them. Global routing's repair gives other results at other counts.
DESIGN         ?= nannygai
LANES          ?= 2
THREADS        ?= 6
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
RTL_FILES      ?= $(sort $(wildcard rtl/*.v))
SDC            ?= constraints/$(DESIGN)_func.sdc
OUT_DIR        ?= build/$(DESIGN)
SYNTH_VT       ?= RVT LVT
PLACE_VT       ?= RVT LVT SLVT
PLACE_DENSITY  ?= 0.60
ROUTE_THREADS  ?= 8
SRAM_CLOCK_LEAD    ?= 50
CTS_SCRIPT     ?= flow/cts.tcl
CTS_SETTINGS   ?=
GRT_KEEP_BUFFERS   ?= 0
FINAL_DB       ?= $(OUT_DIR)/7_setup.odb
GATESIM        ?= scripts/gatesim.py
PYTHON_EXE     ?= python3

YOSYS    ?= yosys
OPENROAD ?= openroad
STAMPS   := $(OUT_DIR)/stamps
LOGS     := $(OUT_DIR)/logs
TIME     := /usr/bin/time -f '%e s elapsed, %M kB peak'

export DESIGN LANES THREADS PLATFORM_DIR SDC OUT_DIR SYNTH_VT PLACE_VT PLACE_DENSITY SRAM_CLOCK_LEAD FINAL_DB GRT_KEEP_BUFFERS
export RTL_FILES := $(RTL_FILES)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts grt route eco slew setup final gds views flow check-floorplan check-gating check-four-state check-final check-scan check-clock-tree check-power check-liberty power-breakdown ci signoff base-signoff pictures clean FORCE lp-src lp-signoff

synth: $(OUT_DIR)/1_synth.odb
floorplan: $(OUT_DIR)/2_floorplan.odb
place: $(OUT_DIR)/3_place.odb
cts: $(OUT_DIR)/4_cts.odb
grt: $(OUT_DIR)/5_grt.odb
route: $(OUT_DIR)/6_route.odb
eco: $(OUT_DIR)/7_eco.odb
slew: $(OUT_DIR)/7_slew.odb
setup: $(OUT_DIR)/7_setup.odb
final: $(OUT_DIR)/final.odb
gds: $(OUT_DIR)/final.gds
flow: gds

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and its settings. It is rewritten only when they
# change, so a stage reruns on a change of content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(2); echo '$(3)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) flow/synth.tcl flow/abc.script flow/icg_map.v flow/scan_map.v flow/synth_odb.tcl flow/platform.tcl
FLOORPLAN_INPUTS = $(OUT_DIR)/1_synth.odb flow/floorplan.tcl flow/pdn.tcl flow/platform.tcl
PLACE_INPUTS     = $(OUT_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/platform.tcl $(SDC)
CTS_INPUTS       = $(OUT_DIR)/3_place.odb $(OUT_DIR)/3_place_chains.txt $(CTS_SCRIPT) flow/scan_reorder.tcl flow/scenes.tcl flow/platform.tcl $(SDC)
GRT_INPUTS       = $(OUT_DIR)/4_cts.odb flow/grt.tcl flow/scenes.tcl flow/platform.tcl $(SDC)
ROUTE_INPUTS     = $(OUT_DIR)/5_grt.odb flow/route.tcl flow/platform.tcl
SLEW_INPUTS      = $(OUT_DIR)/7_eco.odb flow/eco_slew.tcl flow/net_split.tcl flow/extract.tcl flow/scenes.tcl flow/platform.tcl $(SDC)
SETUP_INPUTS     = $(OUT_DIR)/7_slew.odb flow/eco_setup.tcl flow/port_clocks.tcl flow/eco_swap.tcl flow/scenes.tcl flow/platform.tcl $(SDC)
RECOVER_INPUTS   = $(OUT_DIR)/7_setup.odb flow/vt_recovery.tcl flow/vt_check.tcl flow/eco_swap.tcl flow/scenes.tcl flow/platform.tcl $(SDC)
ECO_INPUTS       = $(OUT_DIR)/6_route.odb flow/eco.tcl flow/port_clocks.tcl flow/net_split.tcl flow/eco_swap.tcl flow/extract.tcl flow/scenes.tcl flow/platform.tcl $(SDC)
FINAL_INPUTS     = $(FINAL_DB) flow/final.tcl flow/platform.tcl
GDS_INPUTS       = $(OUT_DIR)/final.def $(OUT_DIR)/final.odb flow/gds.py flow/gds_wires.py

$(STAMPS)/synth.md5: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),LANES=$(LANES) VT=$(SYNTH_VT) LEF=$(PLACE_VT) PLATFORM=$(PLATFORM_DIR) THREADS=$(THREADS))

$(STAMPS)/floorplan.md5: $(OUT_DIR)/1_synth.odb FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),VT=$(PLACE_VT) THREADS=$(THREADS))

$(STAMPS)/place.md5: $(OUT_DIR)/2_floorplan.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS),VT=$(PLACE_VT) DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS))

$(STAMPS)/place_ci.md5: $(OUT_DIR)/2_floorplan.odb FORCE
	$(call stamp,place_ci,$(PLACE_INPUTS),VT=$(PLACE_VT) DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS))

$(STAMPS)/cts.md5: $(OUT_DIR)/3_place.odb FORCE
	$(call stamp,cts,$(CTS_INPUTS),VT=$(PLACE_VT) LEAD=$(SRAM_CLOCK_LEAD)$(if $(CTS_SETTINGS), $(CTS_SETTINGS)) THREADS=$(THREADS))

$(STAMPS)/grt.md5: $(OUT_DIR)/4_cts.odb FORCE
	$(call stamp,grt,$(GRT_INPUTS),VT=$(PLACE_VT) KEEP_BUFFERS=$(GRT_KEEP_BUFFERS) THREADS=$(THREADS))

$(STAMPS)/route.md5: $(OUT_DIR)/5_grt.odb FORCE
	$(call stamp,route,$(ROUTE_INPUTS),THREADS=$(ROUTE_THREADS))

$(STAMPS)/eco.md5: $(OUT_DIR)/6_route.odb FORCE
	$(call stamp,eco,$(ECO_INPUTS),VT=$(PLACE_VT) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS))

$(STAMPS)/slew.md5: $(OUT_DIR)/7_eco.odb FORCE
	$(call stamp,slew,$(SLEW_INPUTS),THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS))

$(STAMPS)/setup.md5: $(OUT_DIR)/7_slew.odb FORCE
	$(call stamp,setup,$(SETUP_INPUTS),VT=$(PLACE_VT) THREADS=$(THREADS))

$(STAMPS)/recover.md5: $(OUT_DIR)/7_setup.odb FORCE
	$(call stamp,recover,$(RECOVER_INPUTS),VT=$(PLACE_VT) MARGIN=$(RECOVER_MARGIN) THREADS=$(THREADS))

$(STAMPS)/final.md5: $(FINAL_DB) FORCE
	$(call stamp,final,$(FINAL_INPUTS),)

$(STAMPS)/gds.md5: $(OUT_DIR)/final.odb FORCE
	$(call stamp,gds,$(GDS_INPUTS),)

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
	@grep -A5 '^FLOORPLAN frozen outline' $(LOGS)/2_floorplan.log; grep '^FLOORPLAN util' $(LOGS)/2_floorplan.log; tail -1 $(LOGS)/2_floorplan.log

$(OUT_DIR)/3_place.odb: $(STAMPS)/place.md5
	@mkdir -p $(LOGS)
	@test -f $(SDC) || { echo "no SDC at $(SDC)"; exit 1; }
	PLACE_CI=0 $(TIME) $(OPENROAD) -exit -no_init flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -30 $(LOGS)/3_place.log; exit 1; }
	@grep '^SCAN chain' $(LOGS)/3_place.log; head -3 $(OUT_DIR)/3_place_report.txt; tail -1 $(LOGS)/3_place.log

$(OUT_DIR)/4_cts.odb: $(STAMPS)/cts.md5
	@mkdir -p $(LOGS)
	$(CTS_SETTINGS) $(TIME) $(OPENROAD) -exit -no_init $(CTS_SCRIPT) > $(LOGS)/4_cts.log 2>&1 || { tail -30 $(LOGS)/4_cts.log; exit 1; }
	@grep '^CTS' $(LOGS)/4_cts.log; tail -1 $(LOGS)/4_cts.log
	REPORT_STAGE=4_cts REPORT_PARASITICS=placement $(OPENROAD) -exit -no_init flow/report.tcl > $(LOGS)/4_cts_report.log 2>&1 || { tail -30 $(LOGS)/4_cts_report.log; exit 1; }

$(OUT_DIR)/5_grt.odb: $(STAMPS)/grt.md5
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) -exit -no_init flow/grt.tcl > $(LOGS)/5_grt.log 2>&1 || { tail -30 $(LOGS)/5_grt.log; exit 1; }
	@tail -1 $(LOGS)/5_grt.log
	REPORT_STAGE=5_grt REPORT_PARASITICS=global_routing $(OPENROAD) -exit -no_init flow/report.tcl > $(LOGS)/5_grt_report.log 2>&1 || { tail -30 $(LOGS)/5_grt_report.log; exit 1; }

$(OUT_DIR)/6_route.odb: $(STAMPS)/route.md5
	@mkdir -p $(LOGS)
	THREADS=$(ROUTE_THREADS) $(TIME) $(OPENROAD) -exit -no_init flow/route.tcl > $(LOGS)/6_route.log 2>&1 || { tail -30 $(LOGS)/6_route.log; exit 1; }
	@grep '^ROUTE' $(LOGS)/6_route.log; tail -1 $(LOGS)/6_route.log

$(OUT_DIR)/7_eco.odb: $(STAMPS)/eco.md5
	@mkdir -p $(LOGS)
	ROUTE_THREADS=$(ROUTE_THREADS) $(TIME) $(OPENROAD) -exit -no_init flow/eco.tcl > $(LOGS)/7_eco.log 2>&1 || { tail -30 $(LOGS)/7_eco.log; exit 1; }
	@grep '^ECO' $(LOGS)/7_eco.log; tail -1 $(LOGS)/7_eco.log

# Repair of what the ECO stage's route left, on its routed database: nets over 300 ps and hold misses
$(OUT_DIR)/7_slew.odb: $(STAMPS)/slew.md5
	ROUTE_THREADS=$(ROUTE_THREADS) $(TIME) $(OPENROAD) -exit -no_init flow/eco_slew.tcl > $(LOGS)/7_slew.log 2>&1 || { tail -30 $(LOGS)/7_slew.log; exit 1; }
	@grep '^SLEW' $(LOGS)/7_slew.log; tail -1 $(LOGS)/7_slew.log

# Setup and late port register clocks by threshold swaps alone on the slew stage's routed database
$(OUT_DIR)/7_setup.odb: $(STAMPS)/setup.md5
	$(TIME) $(OPENROAD) -exit -no_init flow/eco_setup.tcl > $(LOGS)/7_setup.log 2>&1 || { grep -v STA- $(LOGS)/7_setup.log | tail -30; exit 1; }
	@grep '^SETUP' $(LOGS)/7_setup.log; tail -1 $(LOGS)/7_setup.log

# Threshold recovery on the setup stage's database with the slew stage's extraction, for a build
# whose FINAL_DB names it
RECOVER_MARGIN ?= 15
$(OUT_DIR)/7_recovered.odb: $(STAMPS)/recover.md5
	RECOVER_DB=$(OUT_DIR)/7_setup.odb RECOVER_SPEF=$(OUT_DIR)/7_slew.spef RECOVER_MARGIN=$(RECOVER_MARGIN) RECOVER_LIST=$(OUT_DIR)/7_recovered_swaps.txt \
	  $(TIME) $(OPENROAD) -exit -no_init flow/vt_recovery.tcl > $(LOGS)/7_recover.log 2>&1 || { grep -v STA- $(LOGS)/7_recover.log | tail -30; exit 1; }
	SWAP_DB=$(OUT_DIR)/7_setup.odb SWAP_LIST=$(OUT_DIR)/7_recovered_swaps.txt SWAP_OUT=$(OUT_DIR)/7_recovered_unchecked.odb \
	  $(OPENROAD) -exit -no_init flow/eco_swap.tcl > $(LOGS)/7_recover_swap.log 2>&1 || { tail -20 $(LOGS)/7_recover_swap.log; exit 1; }
	RECOVER_OUT=$(OUT_DIR)/7_recovered_unchecked.odb RECOVER_SPEF=$(OUT_DIR)/7_slew.spef RECOVER_MARGIN=$(RECOVER_MARGIN) RECOVER_LIST=$(OUT_DIR)/7_recovered_swaps.txt \
	  $(OPENROAD) -exit -no_init flow/vt_check.tcl > $(LOGS)/7_recover_check.log 2>&1 || { grep -v STA- $(LOGS)/7_recover_check.log | tail -40; exit 1; }
	mv $(OUT_DIR)/7_recovered_unchecked.odb $@
	@grep -h '^RECOVER' $(LOGS)/7_recover.log $(LOGS)/7_recover_check.log; grep '^SWAP' $(LOGS)/7_recover_swap.log

$(OUT_DIR)/final.odb $(OUT_DIR)/final.def &: $(STAMPS)/final.md5
	@mkdir -p $(LOGS)
	$(TIME) $(OPENROAD) -exit -no_init flow/final.tcl > $(LOGS)/7_final.log 2>&1 || { tail -30 $(LOGS)/7_final.log; exit 1; }
	@tail -1 $(LOGS)/7_final.log

$(OUT_DIR)/final.gds: $(STAMPS)/gds.md5
	@mkdir -p $(LOGS)
	$(TIME) $(PYTHON_EXE) flow/gds.py $(OUT_DIR)/final.def $@ > $(LOGS)/7_gds.log 2>&1 || { tail -30 $(LOGS)/7_gds.log; exit 1; }
	@tail -2 $(LOGS)/7_gds.log

# HAND-OFF VIEWS
# SS extracts the SPEF and writes the netlist and abstract, so it runs ahead of the other corners.
# Each corner gives a late model and an early one (_early), which differ in clock-to-output only.
VIEWS := $(OUT_DIR)/views
VIEW_LIBS := $(foreach corner,SS TT FF,$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner)_early.lib)
views: $(VIEW_LIBS) $(OUT_DIR)/final.gds

$(VIEWS)/$(DESIGN)_SS.lib $(VIEWS)/$(DESIGN)_SS_early.lib &: $(OUT_DIR)/final.odb flow/views.tcl flow/input_drivers.tcl $(SDC)
	@mkdir -p $(LOGS)
	VIEW_CORNER=SS $(TIME) $(OPENROAD) -exit -no_init flow/views.tcl > $(LOGS)/8_views_SS.log 2>&1 || { tail -30 $(LOGS)/8_views_SS.log; exit 1; }
	@grep -E '^(ABSTRACT|MODEL)' $(LOGS)/8_views_SS.log

$(VIEWS)/$(DESIGN)_TT.lib $(VIEWS)/$(DESIGN)_TT_early.lib &: $(VIEWS)/$(DESIGN)_SS.lib flow/views.tcl $(SDC)
	VIEW_CORNER=TT $(TIME) $(OPENROAD) -exit -no_init flow/views.tcl > $(LOGS)/8_views_TT.log 2>&1 || { tail -30 $(LOGS)/8_views_TT.log; exit 1; }

$(VIEWS)/$(DESIGN)_FF.lib $(VIEWS)/$(DESIGN)_FF_early.lib &: $(VIEWS)/$(DESIGN)_SS.lib flow/views.tcl $(SDC)
	VIEW_CORNER=FF $(TIME) $(OPENROAD) -exit -no_init flow/views.tcl > $(LOGS)/8_views_FF.log 2>&1 || { tail -30 $(LOGS)/8_views_FF.log; exit 1; }

# LIBERTY CHECK
# Each model in a wrapper against the flat netlist and SPEF under the same SDC, at SS and FF.
# DAMAGE_PS=50 moves one setup arc in a copy, which must fail.
STA ?= sta
check-liberty: $(VIEW_LIBS)
	@status=0; for corner in SS FF; do \
	  CORNER=$$corner VIEWS=$(VIEWS) WORK=$(OUT_DIR)/liberty_check $(STA) -no_init -exit scripts/liberty_check.tcl \
	    > $(OUT_DIR)/liberty_check_$$corner.txt 2>&1 || status=1; \
	  grep -E '^(LIBERTY|  beyond|[a-z_]+ +([0-9]+ ports|flat mean))' $(OUT_DIR)/liberty_check_$$corner.txt; \
	done; exit $$status

# LAYOUT PICTURES
# A placement picture coloured by unit and the routed layout, both for the README, and the clk
# network with its trunk, gates and gated nets.
PICTURE_DIR ?= runs
pictures: $(PICTURE_DIR)/placement.png $(PICTURE_DIR)/clock_network.png

$(PICTURE_DIR)/placement.png $(PICTURE_DIR)/layout.png &: $(OUT_DIR)/final.odb $(OUT_DIR)/final.def scripts/layout_units.py scripts/layout_png.py
	@mkdir -p $(LOGS)
	$(OPENROAD) -python -exit -no_init scripts/layout_units.py $(OUT_DIR)/final.odb $(OUT_DIR)/layout_units.txt > $(LOGS)/9_pictures.log 2>&1 || { tail -20 $(LOGS)/9_pictures.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_png.py $(OUT_DIR)/final.def $(OUT_DIR)/layout_units.txt $(PICTURE_DIR)/placement.png $(PICTURE_DIR)/layout.png >> $(LOGS)/9_pictures.log 2>&1 || { tail -20 $(LOGS)/9_pictures.log; exit 1; }
	@grep -h '^UNITS [0-9]\|^PICTURE' $(LOGS)/9_pictures.log

CLOCK_PICTURE_TITLE ?= clk network of $(OUT_DIR)/final.odb
define clock_picture
	$(OPENROAD) -threads 1 -python -exit -no_init scripts/clock_units.py $(1) $(basename $(2)).txt > $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
	$(PYTHON_EXE) scripts/clock_png.py $(basename $(2)).txt $(3) "$(4)" >> $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
	@grep '^CLOCK UNITS' $(basename $(2)).log
endef

$(PICTURE_DIR)/clock_network.png: $(OUT_DIR)/final.odb scripts/clock_units.py scripts/clock_png.py
	@mkdir -p $(LOGS)
	$(call clock_picture,$(OUT_DIR)/final.odb,$(LOGS)/9_clock_units.txt,$@,$(CLOCK_PICTURE_TITLE))

# OWN CHECKS ON THE FINAL DATABASE
# Scan flush, clock tree figures, power ratios and the floorplan check, each failing on its own.
POWER_DIR  := $(OUT_DIR)/power
POWER_RUNS := workload quarter idle
FINAL_SPEF := $(VIEWS)/$(DESIGN).spef

check-final: $(OUT_DIR)/final.odb
	$(OPENROAD) -python -exit -no_init scripts/check_floorplan.py --floorplan $(OUT_DIR)/2_floorplan.odb --placed $(OUT_DIR)/final.odb

check-scan: $(OUT_DIR)/final.odb
	python3 scripts/scan_shift.py $(OUT_DIR)/final.odb --chains $(OUT_DIR)/4_cts_chains.txt --work $(OUT_DIR)/scan_shift --threads $(THREADS)

check-clock-tree: $(OUT_DIR)/final.odb $(VIEWS)/$(DESIGN)_SS.lib
	for corner in SS FF; do \
	  ODB=$(OUT_DIR)/final.odb CORNER=$$corner SPEF=$(FINAL_SPEF) $(OPENROAD) -exit -no_init scripts/clock_tree_report.tcl > $(OUT_DIR)/clock_tree_$$corner.txt 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(OUT_DIR)/clock_tree_$$corner.txt; exit 1; }; \
	done
	@grep -h '^CLOCK TREE' $(OUT_DIR)/clock_tree_SS.txt $(OUT_DIR)/clock_tree_FF.txt

$(POWER_RUNS:%=$(POWER_DIR)/%.vcd) &: $(OUT_DIR)/final.odb tb/nannygai_tb.sv $(GATESIM)
	@mkdir -p $(POWER_DIR)
	for run in $(POWER_RUNS); do \
	  python3 $(GATESIM) $(OUT_DIR)/final.odb +test=$$run --window $$run --work $(POWER_DIR)/gatesim --dump $(POWER_DIR)/$$run.vcd --threads $(THREADS) || exit 1; \
	done

check-power: $(OUT_DIR)/final.odb $(VIEWS)/$(DESIGN)_SS.lib $(POWER_RUNS:%=$(POWER_DIR)/%.vcd)
	python3 scripts/power_ratios.py $(OUT_DIR)/final.odb --spef $(FINAL_SPEF) --sdc $(SDC) --threads $(THREADS) --work $(POWER_DIR) \
	  --full $(POWER_DIR)/workload.vcd --quarter $(POWER_DIR)/quarter.vcd --idle $(POWER_DIR)/idle.vcd

# POWER BREAKDOWN
# check-power's three windows split by part: the clk network by where a cell sits against the gates,
# the registers' clock pins apart from their data, logic by unit and leakage by threshold. It reads
# the windowed dumps that check-power leaves in its work folder.
BREAKDOWN_RUNS = full quarter idle
define breakdown
	@for run in $(BREAKDOWN_RUNS); do test -f $(1)/$${run}_window.vcd || { echo "no $(1)/$${run}_window.vcd: run the power check first"; exit 1; }; done
	ODB=$(2) SPEF=$(3) SDC=$(SDC) SCOPE=nannygai_tb/dut RUNS="$(foreach run,$(BREAKDOWN_RUNS),$(run) $(1)/$(run)_window.vcd)" OUT=$(4) \
	  $(OPENROAD) -exit -no_init scripts/power_breakdown.tcl > $(basename $(4)).log 2>&1 || { grep -v STA-1212 $(basename $(4)).log | tail -20; exit 1; }
	@cat $(4)
endef

power-breakdown:
	$(call breakdown,$(POWER_DIR),$(OUT_DIR)/final.odb,$(FINAL_SPEF),$(OUT_DIR)/power_breakdown.txt)

# SIGN-OFF
# Both levels that signoff/ configures, nannygai and nannygai-lp, each with the whole flow, the
# hand-off views, the sign-off command and the own checks. Within a level every step runs even when
# an earlier one fails, and the target fails if any did. With -j2 the two levels build side by side,
# and a level whose flow stops leaves the other running. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: base-signoff lp-signoff

base-signoff: views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff.log 2>&1 || status=1; \
	tail -40 build/signoff.log; \
	for check in check-final check-gating check-four-state check-scan check-clock-tree check-power check-liberty; do \
	  $(MAKE) $$check || status=1; \
	done; \
	exit $$status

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
	$(MAKE) check-four-state

# Four-state run of the netlist after reset. The fault cases must fail.
check-four-state: $(OUT_DIR)/1_synth.odb
	python3 scripts/four_state.py --netlist $(OUT_DIR)/synth.v --out $(OUT_DIR)/four_state --platform $(PLATFORM_DIR) --negative

check-gating: $(OUT_DIR)/1_synth.odb
	python3 scripts/gating_share.py $(OUT_DIR)/synth.v

# POWER RECOVERY (RELEASE 1.5, NOT RELEASED)
# The sources built again in the same outline by the base flow's stage rules in a build folder of
# its own. It differs in the clock tree (flow/cts_lp.tcl and the settings below) and in threshold
# recovery after the setup stage. Any base target runs for this build as lp-TARGET (lp-gds,
# lp-views, lp-check-power and so on).
LP_DIR  ?= build/nannygai_lp
LP_SRC   = $(LP_DIR)/src
LP_RTL   = $(addprefix $(LP_SRC)/,$(RTL_FILES))

# The sources in a copy. The single gate level of trials cts-20 to cts-23 builds with
# LP_PATCHES=lp/one_level_gating.patch in a folder of its own.
LP_PATCHES ?=
$(LP_SRC)/applied: $(LP_PATCHES) $(RTL_FILES) $(wildcard model/*.py tests/cases/* tb/* scripts/*)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl model tests tb scripts $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

lp-src: $(LP_SRC)/applied
LP_CTS  := CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L" CTS_LEAF_BUFFER=BUFx6f_ASAP7_75t_L \
  CTS_CLUSTER_SIZE=20 CTS_CLUSTER_DIAMETER=20 CTS_MOVE_CHAINS=1
# Global routing's setup repair keeps every buffer in this build. In run lp-4 its buffer removal
# left one gcell edge at a usage of 65535 (GRT-0228) and stopped the stage.
LP_VARS  = OUT_DIR=$(LP_DIR) RTL_FILES="$(LP_RTL)" CTS_SCRIPT=flow/cts_lp.tcl CTS_SETTINGS='$(LP_CTS)' GRT_KEEP_BUFFERS=1 \
  FINAL_DB=$(LP_DIR)/7_recovered.odb GATESIM=$(LP_SRC)/scripts/gatesim.py MAX_DELAY_CHAIN=2 PICTURE_DIR=runs/lp
LP_CHECKS := check-final check-gating check-four-state check-scan check-clock-tree check-power power-breakdown check-liberty

lp-%: $(LP_SRC)/applied
	$(MAKE) $* $(LP_VARS)

# The release's sign-off and its own checks
lp-signoff: $(LP_SRC)/applied
	$(MAKE) views $(LP_VARS)
	@status=0; \
	signoff run signoff/$(DESIGN)_lp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > build/signoff-lp.log 2>&1 || status=1; \
	tail -40 build/signoff-lp.log; \
	for check in $(LP_CHECKS); do \
	  $(MAKE) $$check $(LP_VARS) || status=1; \
	done; \
	exit $$status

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
	$(MAKE) lp-src
	signoff run signoff/$(DESIGN)_lp.toml --only lock,design,bench --out build/signoff-ci-lp -j $(SIGNOFF_CORES)
