# HAND-OFF
# Read after flow.mk, backend.mk and top.mk, whose variables it uses. Every
# view comes from a level's final layout, one corner or mode per session,
# or one of each for the top's Liberty.
# LEF, Liberty, SDC and the pin order are copied into handoff/ of the
# repository, with a manifest of every file. Netlists, GDS and SPEF stay
# in build/handoff.
HANDOFF := $(FLOW_ROOT)/build/handoff
HANDOFF_REPO := $(FLOW_ROOT)/handoff
HANDOFF_LEVELS := cx_pair ceroxylon
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -threads 4 -exit
HANDOFF_TCL := $(STAGE_TCL) $(FLOW_ROOT)/flow/parasitics.tcl $(FLOW_ROOT)/flow/partition_lef.tcl \
  $(FLOW_ROOT)/flow/handoff/header.tcl
HANDOFF_SOURCES := $(CX_PAIR)/final.odb $(CX_PAIR)/final.gds $(CEROXYLON)/final.odb $(CEROXYLON)/final.gds

.PHONY: handoff $(addprefix handoff_,$(HANDOFF_LEVELS)) handoff-read-back pin-order-check

handoff: cx_pair_gds cx_pair_views ceroxylon_gds $(addprefix handoff_,$(HANDOFF_LEVELS))
	@$(STAGE) pin_order $(HANDOFF)/ceroxylon/pin_order_north.csv $(CEROXYLON)/final.odb \
	  $(HANDOFF)/ceroxylon/ceroxylon_func.sdc $(FLOW_ROOT)/flow/handoff/header.tcl $(FLOW_ROOT)/scripts/pin_order/pin_order.tcl -- \
	  env HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) $(FLOW_ROOT)/scripts/pin_order/pin_order.tcl
	$(FLOW_ROOT)/scripts/handoff/manifest.py --build $(HANDOFF) --repo $(HANDOFF_REPO) \
	  $(addprefix --source ,$(HANDOFF_SOURCES))
	$(MAKE) handoff-read-back pin-order-check

# VIEWS OF ONE LEVEL
# The top's sessions read the partition's routed views, which the
# partition's sessions copy. Each corner's session writes the SPEF, and the
# partition's Liberty or the top's input slews. The top's Liberty is
# written for each mode and corner in a session of its own, after any of
# its files named without a mode are removed, so that no view of an
# earlier hand-off reaches the manifest.
$(addprefix handoff_,$(HANDOFF_LEVELS)): handoff_%: %_gds cx_pair_views
	@$(STAGE) handoff_layout $(HANDOFF)/$*/$*.lef $(FLOW_ROOT)/build/flow/$*/final.odb $(FLOW_ROOT)/build/flow/$*/final.gds \
	  $(CX_PAIR)/views/cx_pair.lef $(HANDOFF_TCL) $(FLOW_ROOT)/flow/$*/settings.tcl $(FLOW_ROOT)/flow/handoff/layout.tcl -- \
	  env FLOW_DESIGN=$* HANDOFF_DIR=$(HANDOFF) $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff/layout.tcl
	@for corner in $(CX_PAIR_CORNERS); do \
	  $(STAGE) handoff_$$corner $(HANDOFF)/$*/$*_$$corner.spef $(FLOW_ROOT)/build/flow/$*/final.odb \
	    $(CX_PAIR)/views/cx_pair_$$corner.lib $(FLOW_ROOT)/constraints/$*.sdc $(HANDOFF_TCL) \
	    $(FLOW_ROOT)/flow/$*/settings.tcl $(FLOW_ROOT)/flow/handoff/corner.tcl -- \
	    env FLOW_DESIGN=$* FLOW_CORNERS=$$corner FLOW_PARTITION_VIEWS=views HANDOFF_DIR=$(HANDOFF) \
	    $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff/corner.tcl || exit 1; \
	done
	@if [ $* = ceroxylon ]; then \
	  rm -f $(foreach corner,$(CX_PAIR_CORNERS),$(HANDOFF)/$*/$*_$(corner).lib $(HANDOFF)/$*/$*_$(corner).lib.sha256); \
	  for corner in $(CX_PAIR_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	      $(STAGE) handoff_$${mode}_$$corner $(HANDOFF)/$*/$*_$${mode}_$$corner.lib $(FLOW_ROOT)/build/flow/$*/final.odb \
	        $(HANDOFF)/$*/$*_$$corner.spef $(HANDOFF)/models/$*_$${corner}_slews.txt $(CX_PAIR)/views/cx_pair_$$corner.lib \
	        $(FLOW_ROOT)/constraints/$*.sdc $(HANDOFF_TCL) $(FLOW_ROOT)/flow/$*/settings.tcl $(FLOW_ROOT)/flow/handoff/model.tcl -- \
	        env FLOW_DESIGN=$* FLOW_CORNERS=$$corner FLOW_PARTITION_VIEWS=views SIGNOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) \
	        $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff/model.tcl || exit 1; \
	    done; \
	  done; \
	fi
	@for mode in $(HANDOFF_MODES); do \
	  $(STAGE) handoff_$$mode $(HANDOFF)/$*/$*_$$mode.sdc $(FLOW_ROOT)/build/flow/$*/final.odb \
	    $(CX_PAIR)/views/cx_pair_slow.lib $(CX_PAIR)/views/cx_pair_fast.lib $(FLOW_ROOT)/constraints/$*.sdc $(HANDOFF_TCL) \
	    $(FLOW_ROOT)/flow/$*/settings.tcl $(FLOW_ROOT)/flow/handoff/mode.tcl -- \
	    env FLOW_DESIGN=$* FLOW_PARTITION_VIEWS=views SIGNOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF) \
	    $(HANDOFF_OPENROAD) $(FLOW_ROOT)/flow/handoff/mode.tcl || exit 1; \
	done

# READ-BACK
# The committed LEF and Liberty of both levels in a fresh session, with the
# top's netlist linked against them, then the same with one pin taken out
# of the partition's LEF, which must fail on that pin.
HANDOFF_READ_BACK := $(HANDOFF_OPENROAD) $(FLOW_ROOT)/scripts/handoff/read_back.tcl
HANDOFF_DROPPED_PIN := sym_word[5]

handoff-read-back:
	env READ_BACK_VIEWS=$(HANDOFF_REPO) READ_BACK_NETLIST=$(HANDOFF)/ceroxylon/ceroxylon_sim.v \
	  READ_BACK_WORK=$(HANDOFF)/read_back $(HANDOFF_READ_BACK)
	rm -rf $(HANDOFF)/read_back_dropped_pin
	mkdir -p $(HANDOFF)/read_back_dropped_pin
	cp -r $(HANDOFF_REPO)/cx_pair $(HANDOFF_REPO)/ceroxylon $(HANDOFF)/read_back_dropped_pin
	$(FLOW_ROOT)/tests/cases/handoff_drop_pin.py $(wildcard $(HANDOFF_REPO)/cx_pair/cx_pair.lef*) \
	  $(HANDOFF)/read_back_dropped_pin/cx_pair/cx_pair.lef '$(HANDOFF_DROPPED_PIN)'
	! env READ_BACK_VIEWS=$(HANDOFF)/read_back_dropped_pin READ_BACK_NETLIST=$(HANDOFF)/ceroxylon/ceroxylon_sim.v \
	  READ_BACK_WORK=$(HANDOFF)/read_back_dropped_pin/work $(HANDOFF_READ_BACK) > $(HANDOFF)/read_back_dropped_pin.log 2>&1
	grep -F 'FAIL pins:cx_pair' $(HANDOFF)/read_back_dropped_pin.log | grep -F '$(HANDOFF_DROPPED_PIN)'

# PIN ORDER
# The committed pin order of both neighbours against the top's committed
# LEF, then a copy with two ports exchanged, which must fail.
HANDOFF_PIN_CHECK := $(FLOW_ROOT)/scripts/pin_order/check_pin_order.py --lef $(HANDOFF_REPO)/ceroxylon/ceroxylon.lef

pin-order-check:
	$(HANDOFF_PIN_CHECK) --north $(HANDOFF_REPO)/ceroxylon/pin_order_north.csv \
	  --south $(HANDOFF_REPO)/ceroxylon/pin_order_south.csv
	mkdir -p $(HANDOFF)/pin_order_swapped
	$(FLOW_ROOT)/tests/cases/pin_order_swap.py $(HANDOFF_REPO)/ceroxylon/pin_order_north.csv \
	  $(HANDOFF)/pin_order_swapped/pin_order_north.csv 'tx_sym_a[0]' 'tx_sym_a[1]'
	! $(HANDOFF_PIN_CHECK) --north $(HANDOFF)/pin_order_swapped/pin_order_north.csv > $(HANDOFF)/pin_order_swapped.log
	grep -F 'FAIL' $(HANDOFF)/pin_order_swapped.log | grep -F 'tx_sym_a[0] at'
