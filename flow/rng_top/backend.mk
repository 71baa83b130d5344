# rng_top back end: the designed clock trunks and trees, routing, fill and
# the GDS with the channel's own GDS merged in. The channel's views feed
# every stage, so new views rerun the top from placement on.

.PHONY: top-cts top-route top-final handoff

top_backend_tcl = $(common_tcl) flow/rng_top/stages.tcl
top_srams = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
top_sram_views = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
top_platform = $(FLOW_HOME)/platforms/ihp-sg13g2

$(top)/cts.sum: $(top)/4_place.odb $(channel_views) $(top_backend_tcl) flow/rng_top/cts.tcl constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/5_cts.odb: $(top)/cts.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/cts.tcl,cts)

$(top)/route.sum: $(top)/5_cts.odb $(channel_views) $(top_backend_tcl) flow/rng_top/route.tcl constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top)/6_route.odb: $(top)/route.sum
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/route.tcl,route)

# The GDS waits for the channel's own: the top is never streamed with an
# empty channel. The SRAMs' LEFs also define their bit-cell kits, which have
# no GDS cell and are never placed.
$(top)/final.sum: $(top)/6_route.odb $(channel)/final.gds $(top_backend_tcl) flow/rng_top/finish.tcl FORCE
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
top-route: $(top)/6_route.odb
top-final: $(top)/final.odb $(top)/final.gds

# Hand-off views for chip integration: the merged GDS, the top's abstract and
# one timing view a corner, each corner in a session of its own, the
# netlists and extracted parasitics of both levels and the constraints of
# both modes.
top_views = $(top)/handoff/rng_top.lef $(top)/handoff/rng_top_slow.lib \
  $(top)/handoff/rng_top_fast.lib $(top)/handoff/rng_top_typ.lib
$(top)/views.sum: $(top)/final.odb $(top)/final.spef $(channel_views) $(common_tcl) flow/rng_top/views.tcl constraints/rng_top.func.sdc FORCE
	$(checksum)
$(top_views) &: $(top)/views.sum
	@mkdir -p $(top)/handoff
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_slow,CORNER=slow)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_fast,CORNER=fast)
	$(call stage,rng_top,$(top),$(PROJECT)/flow/rng_top/views.tcl,views_typ,CORNER=typ)

handoff: $(top_views) $(top)/final.gds $(channel)/final.v $(channel)/final.spef
	@mkdir -p build/handoff
	cp $(top_views) build/handoff/
	cp $(top)/final.gds build/handoff/rng_top.gds
	cp $(top)/final.v build/handoff/rng_top.v
	cp $(channel)/final.v build/handoff/rng_channel.v
	cp $(top)/final.spef build/handoff/rng_top.spef
	cp $(channel)/final.spef build/handoff/rng_channel.spef
	cp constraints/rng_top.func.sdc constraints/rng_top.shift.sdc build/handoff/
	cd build/handoff && sha256sum * > SHA256SUMS

# the README's picture of the routed top, channels included
runs/rng_top_layout.png: $(top)/final.gds flow/layout_picture.py
	klayout -zz -rd gds=$(top)/final.gds -rd lyp=$(top_platform)/sg13g2.lyp -rd png=$@ \
	  -rd width=1200 -rd height=600 -r flow/layout_picture.py
