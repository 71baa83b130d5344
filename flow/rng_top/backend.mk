# rng_top back end: the designed clock trunks and trees, routing, fill and
# the GDS with the channel's own GDS merged in. The channel's views feed
# every stage, so new views rerun the top from placement on.

.PHONY: top-cts top-hold-shift top-route top-eco top-final handoff handoff-check

top_backend_tcl = $(common_tcl) flow/rng_top/stages.tcl
top_srams = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
top_sram_views = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
top_platform = $(FLOW_HOME)/platforms/ihp-sg13g2

$(top)/cts.sum: $(top)/4_place.odb $(channel_views) $(top_backend_tcl) flow/rng_top/cts.tcl constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/5_cts.odb: $(top)/cts.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/cts.tcl,cts)

# hold in scan shift, in a session of its own with the shift constraints
$(top)/hold_shift.sum: $(top)/5_cts.odb $(channel_views) $(top_backend_tcl) flow/rng_top/hold_shift.tcl \
  constraints/rng_top.shift.sdc FORCE
	$(checksum)
$(top)/5_cts_shift.odb: $(top)/hold_shift.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/hold_shift.tcl,hold_shift)

$(top)/route.sum: $(top)/5_cts_shift.odb $(channel_views) $(top_backend_tcl) flow/rng_top/route.tcl flow/diodes.tcl flow/eco_routing.tcl \
  constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/6_route.odb: $(top)/route.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/route.tcl,route)

# ECO on the routed database: a round in the functional mode (capacitance,
# slew, hold and antennas), then one in scan shift (hold), each as an
# extraction session and a repair session (flow/rng_top/eco.tcl)
$(top)/eco.sum: $(top)/6_route.odb $(channel_views) $(top_backend_tcl) flow/eco_routing.tcl flow/rng_top/eco.tcl flow/rng_top/balance.tcl \
  constraints/rng_top.func.sdc constraints/rng_top.shift.sdc FORCE
	$(checksum)
# Each round's database is a target of its own, so that a run stopped in
# the shift round starts again from the functional round's database.
$(top)/6_eco_func.odb: $(top)/eco.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/eco.tcl,eco_func_extract,ROUND=func STEP=extract)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/eco.tcl,eco_func,ROUND=func STEP=repair)
$(top)/6_eco.odb: $(top)/6_eco_func.odb
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/eco.tcl,eco_shift_extract,ROUND=shift STEP=extract)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/eco.tcl,eco_shift,ROUND=shift STEP=repair)

# The GDS waits for the channel's own: the top is never streamed with an
# empty channel. The SRAMs' LEFs also define their bit-cell kits, which have
# no GDS cell and are never placed.
$(top)/final.sum: $(top)/6_eco.odb $(channel)/final.gds $(top_backend_tcl) flow/rng_top/finish.tcl FORCE
	$(checksum)
$(top)/final.odb $(top)/final.def $(top)/final.v $(top)/final.spef &: $(top)/final.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/finish.tcl,finish)
$(top)/final.gds: $(top)/final.def $(channel)/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(top_platform)/sg13g2.lyt \
	  --output $(top)/klayout.lyt --reference-dir $(top) \
	  --lef-files $(top_platform)/lef/sg13g2_tech.lef $(top_platform)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(top_srams),$(top_sram_views)/lef/$(sram).lef) $(channel)/rng_channel.lef \
	  --map-files $(top_platform)/sg13g2.map > $(top)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_(1P|2P)_BITKIT_.*' klayout -zz -rd design_name=rng_top -rd in_def=$(top)/final.def \
	  -rd in_files="$(top_platform)/gds/sg13g2_stdcell.gds $(foreach sram,$(top_srams),$(top_sram_views)/gds/$(sram).gds) $(channel)/final.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(top)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(top)/logs/gds.log 2>&1 || { tail -25 $(top)/logs/gds.log; exit 1; }

top-cts: $(top)/5_cts.odb
top-hold-shift: $(top)/5_cts_shift.odb
top-route: $(top)/6_route.odb
top-eco: $(top)/6_eco.odb
top-final: $(top)/final.odb $(top)/final.gds

# Hand-off views for chip integration: the GDS of both levels, the top's
# with the channels and SRAMs merged, the abstracts, the netlists, the
# parasitics at each corner, and for each mode and corner a timing view and
# the constraints at the ports, each in a session of its own. Every timing
# view is written from its corner's parasitics, and the top's reads the
# channel's view of the same mode and corner.
handoff_corners = slow fast typ
channel_spef = $(foreach corner,$(handoff_corners),$(channel)/handoff/rng_channel_$(corner).spef)
top_spef = $(foreach corner,$(handoff_corners),$(top)/handoff/rng_top_$(corner).spef)
$(channel)/spef.sum: $(channel)/final.odb $(common_tcl) flow/handoff_parasitics.tcl FORCE
	$(checksum)
$(channel_spef) &: $(channel)/spef.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/handoff_parasitics.tcl,handoff_parasitics)
$(top)/spef.sum: $(top)/final.odb $(common_tcl) flow/handoff_parasitics.tcl FORCE
	$(checksum)
$(top_spef) &: $(top)/spef.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/handoff_parasitics.tcl,handoff_parasitics)

handoff_timing = $(foreach mode,func shift,$(foreach corner,$(handoff_corners),$(1)_$(mode)_$(corner).lib $(1)_$(mode)_$(corner).sdc))
channel_handoff = $(addprefix $(channel)/handoff/,$(call handoff_timing,rng_channel))
$(channel)/handoff_views.sum: $(channel)/final.odb $(channel_spef) $(common_tcl) flow/handoff_views.tcl \
  flow/rng_channel/views.tcl $(wildcard constraints/rng_channel.*.sdc) FORCE
	$(checksum)
$(channel_handoff) &: $(channel)/handoff_views.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/views.tcl,handoff_func_slow,CORNER=slow MODE=func)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/views.tcl,handoff_func_fast,CORNER=fast MODE=func)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/views.tcl,handoff_func_typ,CORNER=typ MODE=func)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/views.tcl,handoff_shift_slow,CORNER=slow MODE=shift)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/views.tcl,handoff_shift_fast,CORNER=fast MODE=shift)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/views.tcl,handoff_shift_typ,CORNER=typ MODE=shift)

top_views = $(top)/handoff/rng_top.lef $(addprefix $(top)/handoff/,$(call handoff_timing,rng_top))
$(top)/views.sum: $(top)/final.odb $(top_spef) $(channel_handoff) $(channel_spef) $(channel)/final.v \
  $(channel)/rng_channel.lef $(common_tcl) flow/handoff_views.tcl flow/rng_top/views.tcl flow/rng_top/flat_view.tcl \
  $(wildcard constraints/rng_top.*.sdc) FORCE
	$(checksum)
$(top_views) &: $(top)/views.sum
	@mkdir -p $(top)/handoff
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_func_slow,CORNER=slow MODE=func)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_func_fast,CORNER=fast MODE=func)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_func_typ,CORNER=typ MODE=func)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_shift_slow,CORNER=slow MODE=shift)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_shift_fast,CORNER=fast MODE=shift)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_shift_typ,CORNER=typ MODE=shift)

handoff_dir := $(BUILD)/handoff
handoff: $(top_views) $(channel_handoff) $(channel)/rng_channel.lef $(top_spef) $(channel_spef) \
  $(top)/final.gds $(channel)/final.gds $(top)/final.v $(channel)/final.v
	rm -rf $(handoff_dir)
	@mkdir -p $(handoff_dir)
	cp $(top_views) $(channel_handoff) $(channel)/rng_channel.lef $(top_spef) $(channel_spef) $(handoff_dir)/
	cp $(top)/final.gds $(handoff_dir)/rng_top.gds
	cp $(channel)/final.gds $(handoff_dir)/rng_channel.gds
	cp $(top)/final.v $(handoff_dir)/rng_top.v
	cp $(channel)/final.v $(handoff_dir)/rng_channel.v
	cd $(handoff_dir) && sha256sum * > SHA256SUMS

# every view read back, and rng_top's timing model against flat timing
handoff-check: handoff
	@mkdir -p $(top)/logs $(top)/reports/handoff
	HANDOFF=$(handoff_dir) REPORTS=$(top)/reports/handoff THREADS=$(THREADS) \
	  openroad -no_init -threads $(THREADS) -exit scripts/handoff_readback.tcl \
	  > $(top)/logs/handoff_readback.log 2>&1 || { grep -v '^ok' $(top)/logs/handoff_readback.log | tail -40; exit 1; }
	@tail -1 $(top)/logs/handoff_readback.log

# the README's picture of the routed top, channels included
runs/rng_top_layout.png: $(top)/final.gds flow/layout_picture.py
	klayout -zz -rd gds=$(top)/final.gds -rd lyp=$(top_platform)/sg13g2.lyp -rd png=$@ \
	  -rd width=1200 -rd height=600 -r flow/layout_picture.py
