# rng_channel back end: clock tree, routing, finishing and views. Each
# stage reads the database of the one before and reruns when the content of
# an input changes.

.PHONY: channel-cts channel-route channel-eco channel-final channel-views

channel_backend_tcl = $(common_tcl) flow/backend.tcl
sg13g2 = $(FLOW_HOME)/platforms/ihp-sg13g2
sram_2p = RM_IHPSG13_2P_256x32_c2_bm_bist
sram_views = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(channel)/cts.sum: $(channel)/4_place.odb $(channel_backend_tcl) flow/cts.tcl constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/5_cts.odb: $(channel)/cts.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/cts.tcl,cts)

$(channel)/grt.sum: $(channel)/5_cts.odb $(channel_backend_tcl) flow/route.tcl flow/diodes.tcl constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/5_grt.odb: $(channel)/grt.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/route.tcl,route_global,STEP=global)

$(channel)/route.sum: $(channel)/5_grt.odb $(channel_backend_tcl) flow/route.tcl flow/diodes.tcl constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/6_route.odb: $(channel)/route.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/route.tcl,route_detail,STEP=detail)

# ECO on the routed database: setup by sizing, hold by buffers, antennas,
# as an extraction session and a repair session (flow/rng_channel/eco.tcl)
$(channel)/eco.sum: $(channel)/6_route.odb $(channel_backend_tcl) flow/eco_routing.tcl flow/rng_channel/eco.tcl \
  constraints/rng_channel.func.sdc FORCE
	$(checksum)
$(channel)/6_eco.odb: $(channel)/eco.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/eco.tcl,eco_extract,STEP=extract)
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/rng_channel/eco.tcl,eco,STEP=repair)

# fill and checks in OpenROAD, then the GDS merged with the kit's cells and
# the SRAM in KLayout. The layer file's LEF paths count from the DEF's
# folder. The SRAM's LEF also defines its bit-cell kit, which has no GDS
# cell and is never placed.
$(channel)/final.sum: $(channel)/6_eco.odb $(channel_backend_tcl) flow/finish.tcl FORCE
	$(checksum)
$(channel)/final.odb $(channel)/final.def $(channel)/final.v $(channel)/final.spef &: $(channel)/final.sum
	$(call stage,rng_channel,$(channel),$(PROJECT)/flow/finish.tcl,finish)
$(channel)/final.gds: $(channel)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(sg13g2)/sg13g2.lyt \
	  --output $(channel)/klayout.lyt --reference-dir $(channel) \
	  --lef-files $(sg13g2)/lef/sg13g2_tech.lef $(sg13g2)/lef/sg13g2_stdcell.lef $(sram_views)/lef/$(sram_2p).lef \
	  --map-files $(sg13g2)/sg13g2.map > $(channel)/logs/gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_2P_BITKIT_.*' klayout -zz -rd design_name=rng_channel -rd in_def=$(channel)/final.def \
	  -rd in_files="$(sg13g2)/gds/sg13g2_stdcell.gds $(sram_views)/gds/$(sram_2p).gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(channel)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(channel)/logs/gds.log 2>&1 || { tail -25 $(channel)/logs/gds.log; exit 1; }

channel-cts: $(channel)/5_cts.odb
channel-route: $(channel)/6_route.odb
channel-eco: $(channel)/6_eco.odb
channel-final: $(channel)/final.odb $(channel)/final.gds
channel-views: $(channel_views)

# the README's picture of the routed channel
runs/rng_channel_layout.png: $(channel)/final.gds flow/layout_picture.py
	klayout -zz -rd gds=$(channel)/final.gds -rd lyp=$(sg13g2)/sg13g2.lyp -rd png=$@ \
	  -rd width=1800 -rd height=300 -r flow/layout_picture.py
