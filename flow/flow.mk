FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# TOOLS
# Thread count is fixed so that placement repeats from run to run.
FLOW_THREADS := 8
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
STAGE := $(FLOW_ROOT)/flow/stage.sh
KIT_STAMP := $(FLOW_ROOT)/build/kit/ihp-sg13g2.sha256
STAGE_TCL := $(FLOW_ROOT)/flow/common.tcl $(FLOW_ROOT)/flow/rc.tcl

.PHONY: kit
kit:
	@$(FLOW_ROOT)/flow/setup_kit.sh

# CX_PAIR
# Synthesis depends on the sources that it read last time (synth.files).
CX_PAIR := $(FLOW_ROOT)/build/flow/cx_pair
CX_PAIR_FLOW := $(FLOW_ROOT)/flow/cx_pair
CX_PAIR_SDC := $(FLOW_ROOT)/constraints/cx_pair.sdc
CX_PAIR_OPENROAD := env FLOW_DESIGN=cx_pair FLOW_NETLIST=$(CX_PAIR)/synth.v $(OPENROAD)

.PHONY: cx_pair_synth cx_pair_floorplan cx_pair_pdn cx_pair_place cx_pair_picture cx_pair_check cx_pair_ci

cx_pair_synth: kit
	@$(STAGE) synth $(CX_PAIR)/synth.v $(KIT_STAMP) @$(CX_PAIR)/synth.files $(CX_PAIR_FLOW)/config.mk -- \
	  $(FLOW_ROOT)/flow/synth.sh cx_pair $(FLOW_THREADS)

cx_pair_floorplan: cx_pair_synth
	@$(STAGE) floorplan $(CX_PAIR)/floorplan.odb $(KIT_STAMP) $(CX_PAIR)/synth.v $(CX_PAIR_SDC) $(STAGE_TCL) \
	  $(CX_PAIR_FLOW)/settings.tcl $(FLOW_ROOT)/flow/frozen_pins.tcl $(CX_PAIR_FLOW)/pins_1.0.def \
	  $(CX_PAIR_FLOW)/floorplan.tcl -- \
	  $(CX_PAIR_OPENROAD) $(CX_PAIR_FLOW)/floorplan.tcl

cx_pair_pdn: cx_pair_floorplan
	@$(STAGE) pdn $(CX_PAIR)/pdn.odb $(CX_PAIR)/floorplan.odb $(STAGE_TCL) \
	  $(CX_PAIR_FLOW)/settings.tcl $(CX_PAIR_FLOW)/pdn.tcl -- \
	  $(CX_PAIR_OPENROAD) $(CX_PAIR_FLOW)/pdn.tcl

cx_pair_place: cx_pair_pdn
	@$(STAGE) place $(CX_PAIR)/place.odb $(CX_PAIR)/pdn.odb $(CX_PAIR_SDC) $(STAGE_TCL) \
	  $(CX_PAIR_FLOW)/settings.tcl $(FLOW_ROOT)/flow/place.tcl -- \
	  $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/place.tcl

cx_pair_picture: cx_pair_place
	@$(STAGE) picture $(CX_PAIR)/placed.png $(CX_PAIR)/place.odb $(STAGE_TCL) $(FLOW_ROOT)/flow/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(CX_PAIR_OPENROAD) $(FLOW_ROOT)/flow/picture.tcl

cx_pair_check: cx_pair_place
	@$(FLOW_ROOT)/scripts/check_withdrawn_macro.py $(CX_PAIR)/synth.v
	@env CHECK_DB=$(CX_PAIR)/place.odb CHECK_SETTINGS=$(CX_PAIR_FLOW)/settings.tcl \
	  $(OPENROAD) $(FLOW_ROOT)/scripts/check_floorplan.tcl

cx_pair_ci: cx_pair_check

# CX_PAIR VIEWS
# The top takes the partition as a hardened block. flow/backend.mk writes
# each corner's timing view from the routed partition, in a session of its
# own, and the typical session writes the abstract.
CX_PAIR_CORNERS := slow typ fast

.PHONY: cx_pair_views

cx_pair_views: $(addprefix cx_pair_view_,$(CX_PAIR_CORNERS))

# FLOW VIEWS
# The top is laid out against views of the partition's global-routed
# database, which has its clock tree, so that both levels route side by
# side. Sign-off times the top against the routed partition's views.
CX_PAIR_FLOW_VIEWS := $(CX_PAIR)/flow_views

.PHONY: cx_pair_flow_views $(addprefix cx_pair_flow_view_,$(CX_PAIR_CORNERS))

cx_pair_flow_views: $(addprefix cx_pair_flow_view_,$(CX_PAIR_CORNERS))

$(addprefix cx_pair_flow_view_,$(CX_PAIR_CORNERS)): cx_pair_flow_view_%: cx_pair_global_route
	@$(STAGE) flow_view_$* $(CX_PAIR_FLOW_VIEWS)/cx_pair_$*.lib $(CX_PAIR)/grt.odb $(CX_PAIR_SDC) \
	  $(STAGE_TCL) $(CX_PAIR_FLOW)/settings.tcl $(FLOW_ROOT)/flow/partition_lef.tcl $(FLOW_ROOT)/flow/view_derates.tcl $(FLOW_ROOT)/flow/abstract.tcl -- \
	  env FLOW_DESIGN=cx_pair FLOW_CORNERS=$* FLOW_VIEWS=1 FLOW_VIEW_SOURCE=grt FLOW_VIEW_DIR=flow_views \
	  $(OPENROAD) $(FLOW_ROOT)/flow/abstract.tcl

# CEROXYLON
CEROXYLON := $(FLOW_ROOT)/build/flow/ceroxylon
CEROXYLON_FLOW := $(FLOW_ROOT)/flow/ceroxylon
CEROXYLON_SDC := $(FLOW_ROOT)/constraints/ceroxylon.sdc
CEROXYLON_VIEWS := $(CX_PAIR_FLOW_VIEWS)/cx_pair.lef $(foreach corner,$(CX_PAIR_CORNERS),$(CX_PAIR_FLOW_VIEWS)/cx_pair_$(corner).lib)
CEROXYLON_OPENROAD := env FLOW_DESIGN=ceroxylon FLOW_NETLIST=$(CEROXYLON)/synth.v $(OPENROAD)

.PHONY: ceroxylon_synth ceroxylon_floorplan ceroxylon_pdn ceroxylon_place ceroxylon_picture

ceroxylon_synth: kit
	@$(STAGE) synth $(CEROXYLON)/synth.v $(KIT_STAMP) @$(CEROXYLON)/synth.files $(CEROXYLON_FLOW)/config.mk -- \
	  $(FLOW_ROOT)/flow/synth.sh ceroxylon $(FLOW_THREADS)

ceroxylon_floorplan: ceroxylon_synth cx_pair_flow_views
	@$(STAGE) floorplan $(CEROXYLON)/floorplan.odb $(KIT_STAMP) $(CEROXYLON)/synth.v $(CEROXYLON_VIEWS) $(CEROXYLON_SDC) \
	  $(STAGE_TCL) $(CEROXYLON_FLOW)/settings.tcl $(FLOW_ROOT)/flow/frozen_pins.tcl $(CEROXYLON_FLOW)/pins_1.0.def \
	  $(CEROXYLON_FLOW)/floorplan.tcl -- \
	  $(CEROXYLON_OPENROAD) $(CEROXYLON_FLOW)/floorplan.tcl

ceroxylon_pdn: ceroxylon_floorplan
	@$(STAGE) pdn $(CEROXYLON)/pdn.odb $(CEROXYLON)/floorplan.odb $(CEROXYLON_VIEWS) $(STAGE_TCL) \
	  $(CEROXYLON_FLOW)/settings.tcl $(CEROXYLON_FLOW)/pdn.tcl -- \
	  $(CEROXYLON_OPENROAD) $(CEROXYLON_FLOW)/pdn.tcl

ceroxylon_place: ceroxylon_pdn
	@$(STAGE) place $(CEROXYLON)/place.odb $(CEROXYLON)/pdn.odb $(CEROXYLON_VIEWS) $(CEROXYLON_SDC) $(STAGE_TCL) \
	  $(CEROXYLON_FLOW)/settings.tcl $(FLOW_ROOT)/flow/place.tcl -- \
	  $(CEROXYLON_OPENROAD) $(FLOW_ROOT)/flow/place.tcl

ceroxylon_picture: ceroxylon_place
	@$(STAGE) picture $(CEROXYLON)/placed.png $(CEROXYLON)/place.odb $(STAGE_TCL) $(FLOW_ROOT)/flow/picture.tcl -- \
	  env QT_QPA_PLATFORM=offscreen $(CEROXYLON_OPENROAD) $(FLOW_ROOT)/flow/picture.tcl

# EARLY VIEWS
# CI judges the top's constraints before the partition is routed, against
# views of the partition's scan database in a folder of their own, so that
# the routed views of the back end are never overwritten.
CX_PAIR_EARLY_VIEWS := $(CX_PAIR)/early_views

.PHONY: cx_pair_early_views $(addprefix cx_pair_early_view_,$(CX_PAIR_CORNERS))

cx_pair_early_views: $(addprefix cx_pair_early_view_,$(CX_PAIR_CORNERS))

$(addprefix cx_pair_early_view_,$(CX_PAIR_CORNERS)): cx_pair_early_view_%: cx_pair_scan
	@$(STAGE) early_view_$* $(CX_PAIR_EARLY_VIEWS)/cx_pair_$*.lib $(CX_PAIR)/scan.odb $(CX_PAIR_SDC) \
	  $(STAGE_TCL) $(CX_PAIR_FLOW)/settings.tcl $(FLOW_ROOT)/flow/partition_lef.tcl $(FLOW_ROOT)/flow/view_derates.tcl $(FLOW_ROOT)/flow/abstract.tcl -- \
	  env FLOW_DESIGN=cx_pair FLOW_CORNERS=$* FLOW_VIEWS=1 FLOW_VIEW_SOURCE=scan FLOW_VIEW_DIR=early_views \
	  $(OPENROAD) $(FLOW_ROOT)/flow/abstract.tcl
