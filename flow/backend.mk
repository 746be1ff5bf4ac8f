# CX_PAIR BACK END
# Read after flow.mk, whose variables it uses. Each stage starts from the
# database of the one before and reruns only when an input's content changes.
CX_PAIR_BACKEND := $(CX_PAIR_FLOW)/settings.tcl $(CX_PAIR_FLOW)/backend.tcl $(CX_PAIR_FLOW)/crossing.tcl \
  $(FLOW_ROOT)/flow/figures.tcl
KIT := $(FLOW_ROOT)/build/kit/ihp-sg13g2
KLAYOUT := klayout -zz
CX_PAIR_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/RM_IHPSG13_2P_64x32_c2.lef
CX_PAIR_GDS_CELLS := $(KIT)/gds/sg13g2_stdcell.gds $(KIT)/gds/RM_IHPSG13_2P_64x32_c2.gds

.PHONY: cx_pair_scan cx_pair_cts cx_pair_global_route cx_pair_route cx_pair_eco cx_pair_antenna_strict_repair cx_pair_final cx_pair_gds \
  cx_pair_scan_flush

cx_pair_scan: cx_pair_place
	@$(STAGE) scan $(CX_PAIR)/scan.odb $(CX_PAIR)/place.odb $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) \
	  $(FLOW_ROOT)/flow/scan.tcl $(FLOW_ROOT)/flow/spares.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/scan.tcl

cx_pair_cts: cx_pair_scan
	@$(STAGE) cts $(CX_PAIR)/cts.odb $(CX_PAIR)/scan.odb $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) \
	  $(FLOW_ROOT)/flow/cts.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/cts.tcl

# The global route stops the flow on overflow or a setup miss past the limit
# in the settings, and leaves grt.odb behind either way.
cx_pair_global_route: cx_pair_cts
	@$(STAGE) global_route $(CX_PAIR)/grt.odb $(CX_PAIR)/cts.odb $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) \
	  $(FLOW_ROOT)/flow/global_route.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/global_route.tcl

cx_pair_route: cx_pair_global_route
	@$(STAGE) route $(CX_PAIR)/route.odb $(CX_PAIR)/grt.odb $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) \
	  $(FLOW_ROOT)/flow/route.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/route.tcl

# ECO
# Repair on the extracted wires of the routed database. The extraction runs
# in a session of its own, since it rewrites the wires that it reads.
cx_pair_eco: cx_pair_route
	@$(STAGE) route_parasitics $(CX_PAIR)/route_slow.spef $(CX_PAIR)/route.odb $(STAGE_TCL) $(CX_PAIR_FLOW)/settings.tcl \
	  $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/extract.tcl -- \
	  env FLOW_EXTRACT_SOURCE=route $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/extract.tcl
	@$(STAGE) eco $(CX_PAIR)/eco.odb $(CX_PAIR)/route.odb $(CX_PAIR)/route_slow.spef $(CX_PAIR)/route_fast.spef \
	  $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) $(FLOW_ROOT)/flow/detailed_route.tcl $(FLOW_ROOT)/flow/parasitics.tcl \
	  $(FLOW_ROOT)/flow/upsize.tcl $(FLOW_ROOT)/flow/eco.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/eco.tcl
	@$(STAGE) sizing $(CX_PAIR)/sized.odb $(CX_PAIR)/eco.odb $(CX_PAIR)/eco_slow.spef $(CX_PAIR)/eco_fast.spef \
	  $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) $(FLOW_ROOT)/flow/detailed_route.tcl $(FLOW_ROOT)/flow/parasitics.tcl \
	  $(FLOW_ROOT)/flow/upsize.tcl $(FLOW_ROOT)/flow/references.tcl $(CX_PAIR_FLOW)/references.tcl $(FLOW_ROOT)/flow/sizing.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/sizing.tcl

# STRICTER ANTENNA DECK
# The kit's deck passes a gate whose driver only a higher metal joins, and
# so does the router's check. The sized partition is streamed and judged by
# the stricter deck, and every gate that it flags over a ratio of 200 gets
# a diode beside it, as the last ECO on the routed database, since the ECO
# and sizing stages reroute nets and can raise a ratio again. With no gate
# flagged, the database is only copied. Ahead of it, clock_reach gives far
# spare flops a clock buffer of their own.
ANTENNA_SCRIPTS := $(FLOW_ROOT)/scripts/antenna/strict.sh $(FLOW_ROOT)/scripts/antenna/strict_report.py
CX_PAIR_STRICT := $(CX_PAIR)/strict_sized

cx_pair_antenna_strict_repair: cx_pair_eco
	@$(STAGE) clock_reach $(CX_PAIR)/clock_reach.odb $(CX_PAIR)/sized.odb $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) \
	  $(FLOW_ROOT)/flow/detailed_route.tcl $(FLOW_ROOT)/flow/clock_reach.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/clock_reach.tcl
	@$(STAGE) sized_def $(CX_PAIR)/sized.def $(CX_PAIR)/clock_reach.odb $(FLOW_ROOT)/scripts/antenna/write_def.tcl -- \
	  env FLOW_DEF_SOURCE=$(CX_PAIR)/clock_reach.odb FLOW_DEF=$(CX_PAIR)/sized.def \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/antenna/write_def.tcl
	@$(STAGE) sized_gds $(CX_PAIR)/sized.gds $(CX_PAIR)/sized.def $(CX_PAIR_LEFS) $(CX_PAIR_GDS_CELLS) \
	  $(KIT)/sg13g2.lyt $(KIT)/sg13g2.map $(FLOW_ROOT)/flow/stream.py -- \
	  $(KLAYOUT) -r $(FLOW_ROOT)/flow/stream.py -rd tech=$(KIT)/sg13g2.lyt -rd layer_map=$(KIT)/sg13g2.map \
	  -rd lefs="$(CX_PAIR_LEFS)" -rd def_file=$(CX_PAIR)/sized.def -rd gds_files="$(CX_PAIR_GDS_CELLS)" \
	  -rd top=cx_pair -rd out=$(CX_PAIR)/sized.gds
	@$(STAGE) strict_gates $(CX_PAIR_STRICT)/gates.txt $(CX_PAIR)/sized.gds $(CX_PAIR)/clock_reach.odb $(ANTENNA_SCRIPTS) -- \
	  $(FLOW_ROOT)/scripts/antenna/strict.sh --gds $(CX_PAIR)/sized.gds --top cx_pair --odb $(CX_PAIR)/clock_reach.odb \
	  --threads $(FLOW_THREADS) --out $(CX_PAIR_STRICT) --list-only
	@$(STAGE) antenna_strict $(CX_PAIR)/antenna_strict.odb $(CX_PAIR)/clock_reach.odb $(CX_PAIR_STRICT)/gates.txt $(CX_PAIR_SDC) \
	  $(STAGE_TCL) $(CX_PAIR_BACKEND) $(FLOW_ROOT)/flow/detailed_route.tcl $(FLOW_ROOT)/flow/antenna_strict.tcl -- \
	  env FLOW_ANTENNA_GATES=$(CX_PAIR_STRICT)/gates.txt FLOW_ANTENNA_SOURCE=clock_reach \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/antenna_strict.tcl

cx_pair_final: cx_pair_antenna_strict_repair
	@$(STAGE) final $(CX_PAIR)/final.odb $(CX_PAIR)/antenna_strict.odb $(CX_PAIR_SDC) $(STAGE_TCL) $(CX_PAIR_BACKEND) \
	  $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/references.tcl $(CX_PAIR_FLOW)/references.tcl $(FLOW_ROOT)/flow/finish.tcl -- \
	  env FLOW_FINAL_SOURCE=antenna_strict $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/finish.tcl

# GDS AND PICTURE
# The DEF gives wires and cell places, the kit's GDS the cells and macros.
cx_pair_gds: cx_pair_final
	@$(STAGE) gds $(CX_PAIR)/final.gds $(CX_PAIR)/final.odb $(CX_PAIR)/final.def $(CX_PAIR_LEFS) $(CX_PAIR_GDS_CELLS) \
	  $(KIT)/sg13g2.lyt $(KIT)/sg13g2.map $(FLOW_ROOT)/flow/stream.py -- \
	  $(KLAYOUT) -r $(FLOW_ROOT)/flow/stream.py -rd tech=$(KIT)/sg13g2.lyt -rd layer_map=$(KIT)/sg13g2.map \
	  -rd lefs="$(CX_PAIR_LEFS)" -rd def_file=$(CX_PAIR)/final.def -rd gds_files="$(CX_PAIR_GDS_CELLS)" \
	  -rd top=cx_pair -rd out=$(CX_PAIR)/final.gds
	@$(STAGE) routed_picture $(CX_PAIR)/routed.png $(CX_PAIR)/final.gds $(KIT)/sg13g2.lyp $(FLOW_ROOT)/flow/layout_picture.py -- \
	  $(KLAYOUT) -r $(FLOW_ROOT)/flow/layout_picture.py -rd gds=$(CX_PAIR)/final.gds -rd layers=$(KIT)/sg13g2.lyp \
	  -rd width=800 -rd out=$(CX_PAIR)/routed.png

# VIEWS
# These replace the placement views of flow.mk with views of the routed
# partition, its clock tree and extracted wires included.
$(addprefix cx_pair_view_,$(CX_PAIR_CORNERS)): cx_pair_view_%: cx_pair_final
	@$(STAGE) view_$* $(CX_PAIR)/views/cx_pair_$*.lib $(CX_PAIR)/final.odb $(CX_PAIR_SDC) \
	  $(STAGE_TCL) $(CX_PAIR_FLOW)/settings.tcl $(FLOW_ROOT)/flow/partition_lef.tcl $(FLOW_ROOT)/flow/view_derates.tcl $(FLOW_ROOT)/flow/view_slews.tcl \
	  $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/pin_buffers.tcl $(FLOW_ROOT)/flow/views.tcl -- \
	  env FLOW_DESIGN=cx_pair FLOW_CORNERS=$* FLOW_VIEWS=1 \
	  $(OPENROAD) $(FLOW_ROOT)/flow/views.tcl

# SCAN FLUSH
# A pattern through every chain of the routed netlist, and the same run on a
# copy with one link cut, which must fail.
cx_pair_scan_flush: cx_pair_final
	@$(FLOW_ROOT)/scripts/scan_flush/scan_flush.py --netlist $(CX_PAIR)/final.v \
	  --chains $(CX_PAIR)/scan_chains.txt --work $(CX_PAIR)/scan_flush
	@$(FLOW_ROOT)/scripts/scan_flush/scan_flush.py --netlist $(CX_PAIR)/final.v \
	  --chains $(CX_PAIR)/scan_chains.txt --work $(CX_PAIR)/scan_flush_cut \
	  --cut $(FLOW_ROOT)/tests/cases/scan_flush_cut_link.txt --expect-fail
