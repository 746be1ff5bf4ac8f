# CEROXYLON BACK END
# Read after flow.mk and backend.mk, whose variables it uses. The partition
# enters by its views and its final GDS.
CEROXYLON_BACKEND := $(CEROXYLON_FLOW)/settings.tcl $(CEROXYLON_FLOW)/backend.tcl $(FLOW_ROOT)/flow/pin_buffers.tcl $(FLOW_ROOT)/flow/figures.tcl
CEROXYLON_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(CX_PAIR_FLOW_VIEWS)/cx_pair.lef
CEROXYLON_GDS_CELLS := $(KIT)/gds/sg13g2_stdcell.gds $(CX_PAIR)/final.gds

# The tree clocks each partition earlier by the latency in its views. Views
# of a partition without a tree have none to give: set this to none then.
CEROXYLON_PARTITION_LATENCY ?= views

.PHONY: ceroxylon_scan ceroxylon_cts ceroxylon_global_route ceroxylon_route ceroxylon_eco ceroxylon_final ceroxylon_gds ceroxylon_backend

ceroxylon_scan: ceroxylon_place
	@$(STAGE) scan $(CEROXYLON)/scan.odb $(CEROXYLON)/place.odb $(CEROXYLON_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) \
	  $(CEROXYLON_BACKEND) $(CEROXYLON_FLOW)/scan.tcl $(FLOW_ROOT)/flow/spares.tcl -- \
	  $(CEROXYLON_OPENROAD) $(CEROXYLON_FLOW)/scan.tcl

ceroxylon_cts: ceroxylon_scan
	@$(STAGE) cts $(CEROXYLON)/cts.odb $(CEROXYLON)/scan.odb $(CEROXYLON_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) \
	  $(CEROXYLON_BACKEND) $(CEROXYLON_FLOW)/cts.tcl -- \
	  env FLOW_PARTITION_LATENCY=$(CEROXYLON_PARTITION_LATENCY) \
	  $(CEROXYLON_OPENROAD) $(CEROXYLON_FLOW)/cts.tcl

# The global route stops the flow on overflow or a setup miss past the limit
# in the settings, and leaves grt.odb behind either way.
ceroxylon_global_route: ceroxylon_cts
	@$(STAGE) global_route $(CEROXYLON)/grt.odb $(CEROXYLON)/cts.odb $(CEROXYLON_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) \
	  $(CEROXYLON_BACKEND) $(CEROXYLON_FLOW)/global_route.tcl -- \
	  env FLOW_PARTITION_LATENCY=$(CEROXYLON_PARTITION_LATENCY) \
	  $(CEROXYLON_OPENROAD) $(CEROXYLON_FLOW)/global_route.tcl

ceroxylon_route: ceroxylon_global_route
	@$(STAGE) route $(CEROXYLON)/route.odb $(CEROXYLON)/grt.odb $(CEROXYLON_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) \
	  $(CEROXYLON_BACKEND) $(FLOW_ROOT)/flow/detailed_route.tcl $(CEROXYLON_FLOW)/route.tcl -- \
	  $(CEROXYLON_OPENROAD) $(CEROXYLON_FLOW)/route.tcl

# ECO
# From here on the top is timed against the routed partition's views, as
# sign-off times it. The extraction runs in a session of its own, since it
# rewrites the wires that it reads.
CEROXYLON_ROUTED_VIEWS := $(foreach corner,$(CX_PAIR_CORNERS),$(CX_PAIR)/views/cx_pair_$(corner).lib)

ceroxylon_eco: ceroxylon_route cx_pair_views
	@$(STAGE) route_parasitics $(CEROXYLON)/route_slow.spef $(CEROXYLON)/route.odb $(CEROXYLON_VIEWS) $(STAGE_TCL) \
	  $(CEROXYLON_FLOW)/settings.tcl $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/extract.tcl -- \
	  env FLOW_EXTRACT_SOURCE=route $(CEROXYLON_OPENROAD) $(FLOW_ROOT)/flow/extract.tcl
	@$(STAGE) eco $(CEROXYLON)/eco.odb $(CEROXYLON)/route.odb $(CEROXYLON)/route_slow.spef $(CEROXYLON)/route_fast.spef \
	  $(CEROXYLON_ROUTED_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) $(CEROXYLON_BACKEND) $(FLOW_ROOT)/flow/detailed_route.tcl \
	  $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/upsize.tcl $(FLOW_ROOT)/flow/eco.tcl -- \
	  env FLOW_PARTITION_VIEWS=views FLOW_ECO_SETUP_MARGIN=0.3 $(CEROXYLON_OPENROAD) $(FLOW_ROOT)/flow/eco.tcl
	@$(STAGE) sizing $(CEROXYLON)/sized.odb $(CEROXYLON)/eco.odb $(CEROXYLON)/eco_slow.spef $(CEROXYLON)/eco_fast.spef \
	  $(CEROXYLON_ROUTED_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) $(CEROXYLON_BACKEND) $(FLOW_ROOT)/flow/detailed_route.tcl \
	  $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/upsize.tcl $(FLOW_ROOT)/flow/sizing.tcl -- \
	  env FLOW_PARTITION_VIEWS=views $(CEROXYLON_OPENROAD) $(FLOW_ROOT)/flow/sizing.tcl
	@$(STAGE) port_hold $(CEROXYLON)/port_hold.odb $(CEROXYLON)/sized.odb $(CEROXYLON)/sized_slow.spef $(CEROXYLON)/sized_fast.spef \
	  $(CEROXYLON_ROUTED_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) $(CEROXYLON_BACKEND) $(FLOW_ROOT)/flow/detailed_route.tcl \
	  $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/upsize.tcl $(FLOW_ROOT)/flow/references.tcl $(CEROXYLON_FLOW)/references.tcl $(CEROXYLON_FLOW)/port_hold.tcl -- \
	  env FLOW_PARTITION_VIEWS=views $(CEROXYLON_OPENROAD) $(CEROXYLON_FLOW)/port_hold.tcl

ceroxylon_final: ceroxylon_eco
	@$(STAGE) spare_ties $(CEROXYLON)/spare_ties.odb $(CEROXYLON)/port_hold.odb $(STAGE_TCL) $(CEROXYLON_BACKEND) \
	  $(FLOW_ROOT)/flow/spare_ties.tcl -- \
	  env FLOW_PARTITION_VIEWS=views $(CEROXYLON_OPENROAD) $(FLOW_ROOT)/flow/spare_ties.tcl
	@$(STAGE) final $(CEROXYLON)/final.odb $(CEROXYLON)/spare_ties.odb $(CEROXYLON_ROUTED_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) \
	  $(CEROXYLON_BACKEND) $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/finish.tcl -- \
	  env FLOW_PARTITION_VIEWS=views FLOW_FINAL_SOURCE=spare_ties $(CEROXYLON_OPENROAD) $(FLOW_ROOT)/flow/finish.tcl

# GDS AND PICTURE
# The partition's own GDS replaces its abstract in the stream.
ceroxylon_gds: ceroxylon_final cx_pair_gds
	@$(STAGE) gds $(CEROXYLON)/final.gds $(CEROXYLON)/final.odb $(CEROXYLON)/final.def $(CEROXYLON_LEFS) \
	  $(CEROXYLON_GDS_CELLS) $(KIT)/sg13g2.lyt $(KIT)/sg13g2.map $(FLOW_ROOT)/flow/stream.py -- \
	  $(KLAYOUT) -r $(FLOW_ROOT)/flow/stream.py -rd tech=$(KIT)/sg13g2.lyt -rd layer_map=$(KIT)/sg13g2.map \
	  -rd lefs="$(CEROXYLON_LEFS)" -rd def_file=$(CEROXYLON)/final.def -rd gds_files="$(CEROXYLON_GDS_CELLS)" \
	  -rd top=ceroxylon -rd out=$(CEROXYLON)/final.gds
	@$(STAGE) routed_picture $(CEROXYLON)/routed.png $(CEROXYLON)/final.gds $(KIT)/sg13g2.lyp \
	  $(FLOW_ROOT)/flow/layout_picture.py -- \
	  $(KLAYOUT) -r $(FLOW_ROOT)/flow/layout_picture.py -rd gds=$(CEROXYLON)/final.gds -rd layers=$(KIT)/sg13g2.lyp \
	  -rd width=1200 -rd out=$(CEROXYLON)/routed.png

ceroxylon_backend: ceroxylon_gds ceroxylon_picture

# SCAN FLUSH
# Every chain of the block from the top's scan ports, the partitions' chains
# through their instances, and the same run with one link cut, which must
# fail.
.PHONY: ceroxylon_scan_flush

ceroxylon_scan_flush: ceroxylon_final cx_pair_final
	@$(FLOW_ROOT)/scripts/scan_flush/scan_flush.py --netlist $(CEROXYLON)/final.v --chains $(CEROXYLON)/scan_chains.txt \
	  --partition $(CX_PAIR)/final.v $(CX_PAIR)/scan_chains.txt --work $(CEROXYLON)/scan_flush
	@$(FLOW_ROOT)/scripts/scan_flush/scan_flush.py --netlist $(CEROXYLON)/final.v --chains $(CEROXYLON)/scan_chains.txt \
	  --partition $(CX_PAIR)/final.v $(CX_PAIR)/scan_chains.txt --work $(CEROXYLON)/scan_flush_cut \
	  --cut $(FLOW_ROOT)/tests/cases/scan_flush_top_cut_link.txt --expect-fail
