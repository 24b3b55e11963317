# Chroma bypass layout
# A metal-only change on the release 1.1 final database: the edit with spare cells, the
# route of the changed nets among the kept wires and the final files, each stage saved in
# build/eco1/flow and rebuilt only when the content of its inputs changes, as in the 1.1
# flow. The 1.1 build in $(B) is the start and keeps the Liberty and LEF copies.

ECO1_FLOW := build/eco1/flow
ECO1_START_DIR := $(B)

.PHONY: eco1 eco1-edit eco1-route eco1-views

# Lead the change's lib and lef folders to the 1.1 build's, where the flow's scripts look
$(ECO1_FLOW)/.links: | $(B)/lib/.unpacked $(B)/lib/.unpacked-typical $(FLOW_LEFS)
	@mkdir -p $(@D)
	ln -sfn $(abspath $(B))/lib $(@D)/lib
	ln -sfn $(abspath $(B))/lef $(@D)/lef
	@touch $@

# Edit: spares become the bit-2 registers and the chroma select, chains take the new
# flip-flops, and the wires of every changed net are removed
$(ECO1_FLOW)/eco1.inputs: $(CONFIG) eco/chroma_bypass/edit.tcl $(SDC) $(ECO1_START_DIR)/final.odb \
  $(ECO1_START_DIR)/final.spef FORCE | $(ECO1_FLOW)/.links
	$(fingerprint)
$(ECO1_FLOW)/eco1.odb: $(ECO1_FLOW)/eco1.inputs
	BUILD_DIR=$(ECO1_FLOW) ECO1_START_DIR=$(ECO1_START_DIR) $(OPENROAD) eco/chroma_bypass/edit.tcl 2>&1 | \
	  tee $(ECO1_FLOW)/eco1.log

# Route of the changed nets among the kept wires, with the 1.1 ECO route and its reruns
# on pins without access point. The private setting keeps $(B) of the 1.1 stages.
$(ECO1_FLOW)/eco1_route.inputs: $(CONFIG) flow/eco_route.tcl $(ECO1_FLOW)/eco1.odb FORCE
	$(fingerprint)
$(ECO1_FLOW)/eco1_route.odb: private B := $(ECO1_FLOW)
$(ECO1_FLOW)/eco1_route.odb: $(ECO1_FLOW)/eco1_route.inputs
	export BUILD_DIR=$(ECO1_FLOW); $(call eco_route_run,eco1,eco1_route)
$(ECO1_FLOW)/eco1_route_drc.rpt: $(ECO1_FLOW)/eco1_route.odb ;

# Final database, DEF, netlist, parasitics and GDS, with the 1.1 scripts, only from a
# route that left no marker
$(ECO1_FLOW)/final.inputs: $(CONFIG) flow/final.tcl flow/gds.py $(SDC) $(ECO1_FLOW)/eco1_route.odb \
  $(ECO1_FLOW)/eco1_route_drc.rpt FORCE
	$(call fingerprint,ROUTED_STAGE=eco1_route)
$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/final.inputs
	@markers=$$(grep -c 'violation type' $(ECO1_FLOW)/eco1_route_drc.rpt || true); \
	echo "eco1 final: $$markers markers after the route"; \
	test "$$markers" -eq 0
	BUILD_DIR=$(ECO1_FLOW) ROUTED_STAGE=eco1_route $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO1_FLOW)/final.log
	$(KLAYOUT) -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS)" -rd design_def=$(ECO1_FLOW)/final.def -rd gds="$(KIT_GDS)" \
	  -rd top=mctf -rd out=$(ECO1_FLOW)/final.gds -r flow/gds.py 2>&1 | tee $(ECO1_FLOW)/gds.log
# The Makefile names the netlist and parasitics of FINAL_DIR already, so they are left out
# here when FINAL_DIR is this folder.
$(filter-out $(FINAL_DIR)/final.v $(FINAL_DIR)/final.spef,$(addprefix $(ECO1_FLOW)/final.,def v spef gds)): \
  $(ECO1_FLOW)/final.odb ;

# Hand-off views of the changed block, one session for each corner and mode as in 1.1
$(ECO1_FLOW)/views/.done: $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.spef $(ECO1_FLOW)/final.gds $(CONFIG) \
  flow/views.tcl $(SDC) | $(ECO1_FLOW)/.links
	@mkdir -p $(@D)
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(ECO1_FLOW) VIEW_CORNER=$$corner VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | \
	      tee $(ECO1_FLOW)/views_$${mode}_$$corner.log; \
	  done; \
	done
	cp $(ECO1_FLOW)/final.gds $(@D)/mctf.gds
	cp $(ECO1_FLOW)/final.spef $(@D)/mctf.spef
	@touch $@

eco1-edit: $(ECO1_FLOW)/eco1.odb
eco1-route: $(ECO1_FLOW)/eco1_route.odb
eco1: $(ECO1_FLOW)/final.odb
eco1-views: $(ECO1_FLOW)/views/.done
