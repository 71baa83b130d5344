PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
RTL_DIR ?= $(PROJECT)/rtl
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/rng_*.sv))

THREADS := 4
export NUM_CORES := $(THREADS)
export TMPDIR ?= /tmp
OPENROAD = openroad -no_init -threads $(THREADS) -exit

channel := $(BUILD)/channel
top := $(BUILD)/top
channel_views := $(channel)/rng_channel.lef $(channel)/rng_channel_slow.lib \
  $(channel)/rng_channel_fast.lib $(channel)/rng_channel_typ.lib

.PHONY: all ci signoff signoff-channel signoff-top channel-synth channel-scan channel-floorplan channel-pdn channel-place \
  channel-timing channel-check channel-abstract top-synth top-scan top-floorplan top-pdn \
  top-place top-timing top-check outline ci-flow antenna-test antenna-channel antenna-top clean FORCE

all: channel-timing channel-check top-timing top-check

# a recipe that fails leaves no target behind
.DELETE_ON_ERROR:

# A stage's .sum holds the checksums of its inputs and changes only when one
# of them does, so a stage reruns on content and never on a file date.
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(RTL_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one OpenROAD stage of a level: $(call stage,LEVEL,BUILD,SCRIPT,LOG,EXTRA)
define stage
	@mkdir -p $(2)/logs
	@echo "$(1): $(notdir $(4))"
	@cd $(2) && LEVEL=$(1) BUILD=$(2) PROJECT=$(PROJECT) CHANNEL_BUILD=$(channel) $(5) \
	  $(OPENROAD) $(3) > $(2)/logs/$(4).log 2>&1 || { tail -25 $(2)/logs/$(4).log; exit 1; }
endef

# Synthesis in ORFS, up to its netlist: the project's stages read the
# netlist themselves. The empty rng_channel keeps its parameter list, which
# the netlist reader refuses, so it is stripped; the channel is built with
# its defaults.
define synthesis
	rm -rf $(2)/orfs
	@mkdir -p $(2)/logs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk \
	  WORK_HOME=$(2)/orfs RTL_DIR=$(RTL_DIR) NUM_CORES=$(THREADS) \
	  $(2)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v > $(2)/logs/synth.log 2>&1 \
	  || { tail -25 $(2)/logs/synth.log; exit 1; }
	perl -0pe 's/\brng_channel\s+#\((?:[^()]|\([^()]*\))*\)\s*/rng_channel /g' \
	  $(2)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v > $(2)/1_synth.v
	cp $(2)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(2)/synth_stat.txt
endef

common_tcl = flow/setup.tcl flow/reports.tcl
outline_tcl = flow/outline.tcl flow/outline_rules.tcl flow/tracks.tcl

# rng_channel
$(channel)/synth.sum: $(RTL_FILES) flow/rng_channel/config.mk constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/1_synth.v: $(channel)/synth.sum
	$(call synthesis,rng_channel,$(channel))

$(channel)/scan.sum: $(channel)/1_synth.v $(common_tcl) flow/scan.tcl constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/1_scan.odb: $(channel)/scan.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/scan.tcl,scan)

$(channel)/floorplan.sum: $(channel)/1_scan.odb $(common_tcl) $(outline_tcl) flow/rng_channel/floorplan.tcl FORCE
	$(checksum)
$(channel)/2_floorplan.odb: $(channel)/floorplan.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/floorplan.tcl,floorplan)

$(channel)/pdn.sum: $(channel)/2_floorplan.odb $(common_tcl) flow/rng_channel/pdn.tcl FORCE
	$(checksum)
$(channel)/3_pdn.odb: $(channel)/pdn.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/pdn.tcl,pdn)

$(channel)/place.sum: $(channel)/3_pdn.odb $(common_tcl) flow/place.tcl flow/stitch.tcl constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/4_place.odb: $(channel)/place.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/place.tcl,place)

$(channel)/timing.sum: $(channel)/4_place.odb $(common_tcl) flow/report_timing.tcl constraints/rng_channel.func.sdc constraints/rng_channel.shift.sdc FORCE
	$(checksum)
$(channel)/reports/timing_func.txt: $(channel)/timing.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/report_timing.tcl,timing_func,MODE=func)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/report_timing.tcl,timing_shift,MODE=shift)

$(channel)/check.sum: $(channel)/4_place.odb $(common_tcl) $(outline_tcl) scripts/check_floorplan.tcl constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/reports/check_floorplan.txt: $(channel)/check.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/scripts/check_floorplan.tcl,check_floorplan)

# timing views of the routed channel, one corner a session: with several
# corners loaded, the fast view would get the slow corner's clock-to-output
$(channel)/abstract.sum: $(channel)/final.odb $(channel)/final.spef $(common_tcl) flow/abstract.tcl constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel_views) &: $(channel)/abstract.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/abstract.tcl,abstract_slow,CORNER=slow)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/abstract.tcl,abstract_fast,CORNER=fast)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/abstract.tcl,abstract_typ,CORNER=typ)

channel-synth: $(channel)/1_synth.v
channel-scan: $(channel)/1_scan.odb
channel-floorplan: $(channel)/2_floorplan.odb
channel-pdn: $(channel)/3_pdn.odb
channel-place: $(channel)/4_place.odb
channel-timing: $(channel)/reports/timing_func.txt
channel-check: $(channel)/reports/check_floorplan.txt
channel-abstract: $(channel_views)

# rng_top, with the four channels as placed blocks
$(top)/synth.sum: $(RTL_FILES) flow/rng_top/config.mk constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/1_synth.v: $(top)/synth.sum
	$(call synthesis,rng_top,$(top))

$(top)/scan.sum: $(top)/1_synth.v $(channel_views) $(common_tcl) flow/scan.tcl constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/1_scan.odb: $(top)/scan.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/scan.tcl,scan)

$(top)/floorplan.sum: $(top)/1_scan.odb $(common_tcl) $(outline_tcl) flow/rng_top/floorplan.tcl FORCE
	$(checksum)
$(top)/2_floorplan.odb: $(top)/floorplan.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/floorplan.tcl,floorplan)

$(top)/pdn.sum: $(top)/2_floorplan.odb $(common_tcl) flow/rng_top/pdn.tcl FORCE
	$(checksum)
$(top)/3_pdn.odb: $(top)/pdn.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/pdn.tcl,pdn)

$(top)/place.sum: $(top)/3_pdn.odb $(channel_views) $(common_tcl) flow/place.tcl flow/stitch.tcl constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/4_place.odb: $(top)/place.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/place.tcl,place)

$(top)/timing.sum: $(top)/4_place.odb $(channel_views) $(common_tcl) flow/report_timing.tcl constraints/rng_top.func.sdc constraints/rng_top.shift.sdc FORCE
	$(checksum)
$(top)/reports/timing_func.txt: $(top)/timing.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/report_timing.tcl,timing_func,MODE=func)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/report_timing.tcl,timing_shift,MODE=shift)

$(top)/check.sum: $(top)/4_place.odb $(common_tcl) $(outline_tcl) scripts/check_floorplan.tcl constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/reports/check_floorplan.txt: $(top)/check.sum
	$(call stage,rng_top,$(top),$(PROJECT)/scripts/check_floorplan.tcl,check_floorplan)

top-synth: $(top)/1_synth.v
top-scan: $(top)/1_scan.odb
top-floorplan: $(top)/2_floorplan.odb
top-pdn: $(top)/3_pdn.odb
top-place: $(top)/4_place.odb
top-timing: $(top)/reports/timing_func.txt
top-check: $(top)/reports/check_floorplan.txt

# the outline that the present netlists give at the starting utilization,
# to compare with flow/outline.tcl
outline: $(channel)/1_scan.odb $(top)/1_scan.odb
	tclsh flow/derive_outline.tcl $(channel)/reports/scan.txt $(top)/reports/scan.txt

# CI: rng_channel placed, with its constraints, macros, grid and floorplan held
ci-flow: channel-place channel-check

# the strict antenna check's own test: a gate under a Metal4 plate with no
# diffusion, with a diffusion joined on Metal1 and with one joined only
# through Metal5 (tests/antenna/make_cases.py); the first and last must be
# flagged and the second must pass
antenna-test:
	@mkdir -p build/ci/antenna
	klayout -b -r tests/antenna/make_cases.py -rd out=build/ci/antenna/cases.gds
	python3 scripts/antenna_strict.py build/ci/antenna/cases.gds cases build/ci/antenna \
	  --expect bare=flag diode_m1=pass diode_m5=flag

# the README's test command: sign-off's quick groups at both levels, the
# model's self-test, the four-state check, the multicycle proof, the record
# monitor's self-test, the channel through placement
# with its floorplan check, and the early constraint checks of both levels
# CI builds no channel netlist: its top-level runs give the channel's RTL as
# its simulation model, which only the gate-level runs would read.
ci_channel_model = -D channel_model=rtl/rng_channel.sv
ci:
	python3 designs/make_designs.py --check
	python3 model/test_model.py
	signoff run signoff/rng_channel.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/channel_function
	signoff run signoff/rng_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/top_function $(ci_channel_model)
	scripts/xprop_check.sh
	scripts/prove_epoch_multicycle.sh
	scripts/monitor_check.sh
	$(MAKE) --no-print-directory antenna-test
	$(MAKE) --no-print-directory ci-flow top-synth
	signoff run signoff/rng_channel.toml --early $(channel)/4_place.odb -j 8 --out build/ci/channel_early
	signoff run signoff/rng_top.toml --early $(top)/1_synth.v -j 8 --out build/ci/top_early $(ci_channel_model)

# Sign-off of every level from a clean checkout: both levels to GDS, the
# sign-off command at each level, then the project's own scripts on the
# netlists and parasitics that the command wrote. It takes hours.
so_channel := build/signoff/rng_channel
so_top := build/signoff/rng_top
so_reports := build/signoff/scripts
signoff_env = TOP_OUT=$(so_top) CHANNEL_OUT=$(so_channel) REPORTS=$(so_reports)

# Each level's sign-off run starts as soon as its own files exist, so the
# channel's run and the top's synthesis overlap the top's back end. A failed
# check does not stop the target: every report is written, and the last step
# prints one line for each verdict and fails unless all of them pass. Every
# file that a verdict is read from is removed first, and a file older than
# the start stamp counts as a failure, so that no verdict comes from an
# earlier run when a build or a run of this one fails.
so_stamp := build/signoff/started
signoff:
	@mkdir -p build/signoff
	rm -rf $(so_reports) $(so_channel) $(so_top) build/signoff/rng_channel.log build/signoff/rng_top.log \
	  $(channel)/reports/check_floorplan.txt $(top)/reports/check_floorplan.txt
	touch $(so_stamp)
	-$(MAKE) --no-print-directory -j3 signoff-channel signoff-top antenna-channel antenna-top
	@mkdir -p $(so_reports)
	-for mode in func shift; do for corner in slow fast; do \
	  $(signoff_env) MODE=$$mode CORNER=$$corner sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl \
	    > $(so_reports)/flat_$${mode}_$${corner}.log 2>&1; tail -1 $(so_reports)/flat_$${mode}_$${corner}.log; done; done
	-for corner in slow fast; do \
	  $(signoff_env) CORNER=$$corner sta -no_init -no_splash -threads 4 -exit scripts/clock_report.tcl \
	    > $(so_reports)/clocks_$$corner.log 2>&1; tail -1 $(so_reports)/clocks_$$corner.log; done
	-for corner in slow fast; do \
	  $(signoff_env) CORNER=$$corner sta -no_init -no_splash -threads 4 -exit scripts/spread_report.tcl \
	    > $(so_reports)/spread_report_$$corner.log 2>&1; tail -1 $(so_reports)/spread_report_$$corner.log; done
	-for level in rng_channel rng_top; do \
	  scripts/scan_shift.sh $$level > $(so_reports)/scan_$$level.log 2>&1; tail -1 $(so_reports)/scan_$$level.log; done
	-scripts/xprop_check.sh > $(so_reports)/xprop.log 2>&1; tail -1 $(so_reports)/xprop.log
	-python3 scripts/ir_split.py --channel $(so_channel)/report.json --top $(so_top)/report.json \
	  > $(so_reports)/ir_split.log 2>&1; cat $(so_reports)/ir_split.log
	-$(MAKE) --no-print-directory channel-check top-check
	STAMP=$(so_stamp) scripts/signoff_verdicts.sh

# each run's output goes to a log beside its report folder, which the run empties
signoff-channel: channel-final channel-views
	@mkdir -p build/signoff
	signoff run signoff/rng_channel.toml -j 8 --record 2>&1 | tee build/signoff/rng_channel.log

# the IR run's feed points follow the top's grid
signoff-top: top-final signoff-channel
	ODB=$(top)/3_pdn.odb openroad -no_init -exit scripts/power_sources.tcl > $(top)/logs/power_sources.log 2>&1
	signoff run signoff/rng_top.toml -j 8 --record 2>&1 | tee build/signoff/rng_top.log

# The strict antenna check of each level's GDS (scripts/antenna_strict.py):
# signoff judges antennas by check_antennas on the routed database, which
# does not see the metal and gates inside the channels and SRAMs, and the
# kit's deck counts diffusion that only a higher metal joins. The top's GDS
# holds the channels and SRAMs. The channel's check waits for its sign-off
# run and the top's starts beside the top's, at four threads each. A recipe
# never fails, so that make signoff runs on; the verdict is read from the log.
antenna-channel: channel-final signoff-channel
	@mkdir -p $(so_reports)
	-python3 scripts/antenna_strict.py $(channel)/final.gds rng_channel $(channel)/antenna \
	  > $(so_reports)/antenna_rng_channel.log 2>&1; tail -1 $(so_reports)/antenna_rng_channel.log
antenna-top: top-final
	@mkdir -p $(so_reports)
	-python3 scripts/antenna_strict.py $(top)/final.gds rng_top $(top)/antenna \
	  > $(so_reports)/antenna_rng_top.log 2>&1; tail -1 $(so_reports)/antenna_rng_top.log

clean:
	rm -rf $(channel) $(top)

# back end: clock tree, routing, finishing and views, one file per level
-include flow/rng_channel/backend.mk
-include flow/rng_top/backend.mk
