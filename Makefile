# Kindia-RTX implementation flow

NUM_THREADS ?= 4
# Detailed routing gets more threads, at most eight on a shared machine
ROUTE_THREADS ?= 8
SDC_DIR ?= constraints
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
WINDOW ?=

export NUM_THREADS WINDOW
# ABC hangs in some sessions where TMPDIR is a long path
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

LEVELS := rtx_slice kindia_rtx
VIEWS := build/rtx_slice/views
SLICE_VIEWS := $(VIEWS)/rtx_slice.lef $(VIEWS)/rtx_slice_ss.lib $(VIEWS)/rtx_slice_tt.lib $(VIEWS)/rtx_slice_ff.lib
PLATFORM_FILES := flow/platform.tcl flow/load.tcl
# Repair stages fix hold at both corners
REPAIR_CORNERS := CORNERS="SS FF"

# The top times the slices by their views, and its GDS takes in the slice's
timing_views_kindia_rtx := $(SLICE_VIEWS)
block_gds_kindia_rtx := build/rtx_slice/final.gds

STAGES := synth floorplan gpl place scan cts route eco final gds
.PHONY: place route final gds clean $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))) \
	rtx_slice-views FORCE
.SECONDARY:
.DELETE_ON_ERROR:

place: rtx_slice-place kindia_rtx-place
route: rtx_slice-route kindia_rtx-route
final: rtx_slice-final kindia_rtx-final
gds: rtx_slice-gds kindia_rtx-gds

rtx_slice-synth kindia_rtx-synth: %-synth: build/%/synth.v
rtx_slice-floorplan kindia_rtx-floorplan: %-floorplan: build/%/pdn.odb
rtx_slice-gpl kindia_rtx-gpl: %-gpl: build/%/gpl.odb
rtx_slice-place kindia_rtx-place: %-place: build/%/reports/summary.txt
rtx_slice-scan kindia_rtx-scan: %-scan: build/%/scan.odb
rtx_slice-cts kindia_rtx-cts: %-cts: build/%/cts.odb
rtx_slice-route kindia_rtx-route: %-route: build/%/route.odb
rtx_slice-eco kindia_rtx-eco: %-eco: build/%/eco.odb
rtx_slice-final kindia_rtx-final: %-final: build/%/final.odb
rtx_slice-gds kindia_rtx-gds: %-gds: build/%/final.gds
rtx_slice-views: $(SLICE_VIEWS)

clean:
	rm -rf $(addprefix build/,$(LEVELS))

# A stage reruns when the content of its inputs changes: each stamp holds their
# hashes and the settings that reach the tools, and is rewritten only when that differs.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(1) level, $(2) stage, $(3) input database or 'netlist', $(4) command
define run
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if LEVEL=$(1) BUILD=build/$(1) STAGE_INPUT=$(3) SDC=$(SDC_DIR)/$(1).func.sdc VIEWS=$(VIEWS) \
	   RTL_FILES="$(RTL_FILES)" $(4) > build/$(1)/logs/$(2).log 2>&1; then \
	  echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 25 build/$(1)/logs/$(2).log; echo "$(1): $(2) failed, see build/$(1)/logs/$(2).log"; exit 1; \
	fi
endef

OPENROAD := openroad -no_init -exit

# Synthesis
build/%/synth.stamp: FORCE
	$(call stamp,$@,flow/synth.tcl flow/scan_flops.v flow/platform.tcl flow/$*/settings.tcl $(RTL_FILES),WINDOW=$(WINDOW))

build/%/synth.v: build/%/synth.stamp
	$(call run,$*,synth,netlist,yosys -c flow/synth.tcl)

# Floorplan, tap cells, power grid
build/rtx_slice/floorplan.stamp: build/rtx_slice/synth.v FORCE
	$(call stamp,$@,$< flow/rtx_slice/floorplan.tcl flow/check_macros.tcl flow/rtx_slice/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/rtx_slice.func.sdc)

build/kindia_rtx/floorplan.stamp: build/kindia_rtx/synth.v $(SLICE_VIEWS) FORCE
	$(call stamp,$@,$< $(SLICE_VIEWS) flow/kindia_rtx/floorplan.tcl flow/check_macros.tcl flow/kindia_rtx/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/kindia_rtx.func.sdc)

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call run,$*,floorplan,netlist,$(OPENROAD) flow/$*/floorplan.tcl)

build/%/tapcell.stamp: build/%/floorplan.odb FORCE
	$(call stamp,$@,$< flow/tapcell.tcl flow/$*/settings.tcl $(PLATFORM_FILES))

build/%/tapcell.odb: build/%/tapcell.stamp
	$(call run,$*,tapcell,build/$*/floorplan.odb,$(OPENROAD) flow/tapcell.tcl)

build/%/pdn.stamp: build/%/tapcell.odb FORCE
	$(call stamp,$@,$< flow/$*/pdn.tcl flow/check_grid.tcl flow/$*/settings.tcl $(PLATFORM_FILES))

build/%/pdn.odb: build/%/pdn.stamp
	$(call run,$*,pdn,build/$*/tapcell.odb,$(OPENROAD) flow/$*/pdn.tcl)

# Placement
build/%/gpl.stamp: build/%/pdn.odb FORCE
	$(call stamp,$@,$< flow/global_place.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*))

build/%/gpl.odb: build/%/gpl.stamp
	$(call run,$*,global_place,build/$*/pdn.odb,$(OPENROAD) flow/global_place.tcl)

build/%/resize.stamp: build/%/gpl.odb FORCE
	$(call stamp,$@,$< flow/resize.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*))

build/%/resize.odb: build/%/resize.stamp
	$(call run,$*,resize,build/$*/gpl.odb,$(OPENROAD) flow/resize.tcl)

build/%/place.stamp: build/%/resize.odb FORCE
	$(call stamp,$@,$< flow/detail_place.tcl $(PLATFORM_FILES))

build/%/place.odb: build/%/place.stamp
	$(call run,$*,detail_place,build/$*/resize.odb,$(OPENROAD) flow/detail_place.tcl)

# Reports and picture
build/%/report.stamp: build/%/place.odb FORCE
	$(call stamp,$@,$< flow/report.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*))

build/%/reports/summary.txt: build/%/report.stamp
	$(call run,$*,report,build/$*/place.odb,$(OPENROAD) flow/report.tcl)

# Scan chains by placement
build/%/scan.stamp: build/%/place.odb FORCE
	$(call stamp,$@,$< flow/scan.tcl flow/chains.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*))

build/%/scan.odb: build/%/scan.stamp
	$(call run,$*,scan,build/$*/place.odb,$(OPENROAD) flow/scan.tcl)

# Clock trees and repair with propagated clocks
build/%/cts.stamp: build/%/scan.odb FORCE
	$(call stamp,$@,$< flow/cts.tcl flow/clock_eco.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*))

build/%/cts.odb: build/%/cts.stamp
	$(call run,$*,cts,build/$*/scan.odb,$(REPAIR_CORNERS) $(OPENROAD) flow/cts.tcl)

# Routing
build/%/global_route.stamp: build/%/cts.odb FORCE
	$(call stamp,$@,$< flow/global_route.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*))

build/%/global_route.odb: build/%/global_route.stamp
	$(call run,$*,global_route,build/$*/cts.odb,$(REPAIR_CORNERS) $(OPENROAD) flow/global_route.tcl)

build/%/route.stamp: build/%/global_route.odb FORCE
	$(call stamp,$@,$< flow/detail_route.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*),ROUTE_THREADS=$(ROUTE_THREADS))

build/%/route.odb: build/%/route.stamp
	$(call run,$*,detail_route,build/$*/global_route.odb,NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/detail_route.tcl)

# Timing ECO on the routed database and its extracted parasitics, in two
# rounds: the first round's reroutes and clock edits move slack by more than
# its own estimates show (route 2), so a second round works on them extracted.
build/%/route.spef: build/%/route.odb flow/extract.tcl
	$(call run,$*,extract,build/$*/route.odb,SPEF_OUTPUT=$@ $(OPENROAD) flow/extract.tcl)

build/%/eco.stamp: build/%/route.odb build/%/route.spef FORCE
	$(call stamp,$@,$< build/$*/route.spef flow/eco.tcl flow/clock_eco.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*),ROUTE_THREADS=$(ROUTE_THREADS))

build/%/eco.odb: build/%/eco.stamp
	$(call run,$*,eco,build/$*/route.odb,$(REPAIR_CORNERS) NUM_THREADS=$(ROUTE_THREADS) SPEF_INPUT=build/$*/route.spef STAGE_OUTPUT=$@ $(OPENROAD) flow/eco.tcl)

build/%/eco.spef: build/%/eco.odb flow/extract.tcl
	$(call run,$*,extract_eco,build/$*/eco.odb,SPEF_OUTPUT=$@ $(OPENROAD) flow/extract.tcl)

build/%/eco2.stamp: build/%/eco.odb build/%/eco.spef FORCE
	$(call stamp,$@,$< build/$*/eco.spef flow/eco.tcl flow/clock_eco.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*),ROUTE_THREADS=$(ROUTE_THREADS))

build/%/eco2.odb: build/%/eco2.stamp
	$(call run,$*,eco2,build/$*/eco.odb,$(REPAIR_CORNERS) NUM_THREADS=$(ROUTE_THREADS) SPEF_INPUT=build/$*/eco.spef STAGE_OUTPUT=$@ $(OPENROAD) flow/eco.tcl)

# Fill, then the final database, netlist, parasitics and reports. The top
# takes two ECO rounds: the first one's delay buffers at early port registers
# have no extracted parasitics in its own analysis, and one scan path behind
# such a buffer read -4.6 ps of hold at sign-off (route 7); the second round,
# on the extracted first, added 4 hold buffers and read +5.3. (In top trial E
# a second round had left 306 ps of clock slew, from the clock-driver splits
# that the ECO no longer makes.) The slice takes two rounds as well: when the
# first ends by routing every net again, the new routes move its timing, and
# in release 1.2's trial 3 one broadcast net took a 107 ps detour there and
# left setup at -25.8 ps, which only a round on the extracted result sees.
fill_input_rtx_slice := build/rtx_slice/eco2.odb
fill_input_kindia_rtx := build/kindia_rtx/eco2.odb

.SECONDEXPANSION:
build/%/fill.stamp: $$(fill_input_$$*) FORCE
	$(call stamp,$@,$< flow/fill.tcl flow/$*/settings.tcl $(PLATFORM_FILES))

build/%/fill.odb: build/%/fill.stamp
	$(call run,$*,fill,$(fill_input_$*),$(OPENROAD) flow/fill.tcl)

build/%/final.stamp: build/%/fill.odb FORCE
	$(call stamp,$@,$< flow/final.tcl flow/chains.tcl flow/$*/settings.tcl $(PLATFORM_FILES) $(SDC_DIR)/$*.func.sdc $(timing_views_$*))

build/%/final.odb: build/%/final.stamp
	$(call run,$*,final,build/$*/fill.odb,$(REPAIR_CORNERS) $(OPENROAD) flow/final.tcl)

# GDS from the final DEF, with the platform's layer map and cell layouts
build/%/gds.stamp: build/%/final.odb FORCE
	$(call stamp,$@,build/$*/final.def flow/gds.tcl flow/stream.py flow/platform.tcl $(block_gds_$*))

build/kindia_rtx/gds.stamp: $(block_gds_kindia_rtx)

build/%/final.gds: build/%/gds.stamp
	$(call run,$*,gds,build/$*/final.def,tclsh flow/gds.tcl)

# Slice views for the top from the routed slice, one session each
build/rtx_slice/views.stamp: build/rtx_slice/final.odb FORCE
	$(call stamp,$@,$< build/rtx_slice/final.spef flow/views.tcl $(PLATFORM_FILES) $(SDC_DIR)/rtx_slice.func.sdc)

$(VIEWS)/rtx_slice.lef: build/rtx_slice/views.stamp
	$(call run,rtx_slice,views_lef,build/rtx_slice/final.odb,VIEW=lef $(OPENROAD) flow/views.tcl)

$(VIEWS)/rtx_slice_ss.lib: build/rtx_slice/views.stamp
	$(call run,rtx_slice,views_ss,build/rtx_slice/final.odb,VIEW=liberty CORNER=SS $(OPENROAD) flow/views.tcl)

$(VIEWS)/rtx_slice_tt.lib: build/rtx_slice/views.stamp
	$(call run,rtx_slice,views_tt,build/rtx_slice/final.odb,VIEW=liberty CORNER=TT $(OPENROAD) flow/views.tcl)

$(VIEWS)/rtx_slice_ff.lib: build/rtx_slice/views.stamp
	$(call run,rtx_slice,views_ff,build/rtx_slice/final.odb,VIEW=liberty CORNER=FF $(OPENROAD) flow/views.tcl)

# Models and testbench
include checks.mk

# Own checks beside signoff
include signoff.mk

# Checks run on every landing
-include ci.mk

# Whole sign-off: both levels to GDS, the hand-off views, the signoff command
# on each level, then the own checks. The views come before the signoff
# command, which compares the committed ones with them. Every part runs even
# when an earlier one fails, but the views, which would only build a failed
# stage again, and the target fails if any did. SIGNOFF OPEN (every miss on
# the pending list) exits 0.
SIGNOFF_LOGS := build/signoff/logs

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	$(MAKE) --no-print-directory gds rtx_slice-views || failed=1; \
	if [ $$failed = 0 ]; then \
		$(MAKE) --no-print-directory handoff > $(SIGNOFF_LOGS)/handoff.log 2>&1 || failed=1; \
		tail -n 1 $(SIGNOFF_LOGS)/handoff.log; \
	else \
		echo "handoff: not run, since the layouts did not build (the views would build the failed stage again)"; \
	fi; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml > $(SIGNOFF_LOGS)/$$level.log 2>&1 || failed=1; \
		tail -n 1 $(SIGNOFF_LOGS)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

include handoff.mk

# Wire RC and hold correlation of global route against the extracted routes
.PHONY: rc-correlation
rc-correlation:
	@for level in $(LEVELS); do \
		scripts/rc_correlation.sh $$level build/$$level build/rc_correlation/$$level $(VIEWS) || exit 1; \
	done
