LANE_SPARES := build/tir_lane_spares
TOP_SPARES := build/tir_top_spares

# CONTROL CELLS
# The cell kinds in the cones of each level's control registers, from which the spare group is
# chosen: release 1.0's routed lane and release 1.2's routed top.
LANE_CONTROL := u_ring.* u_ebuf.* u_deskew.* u_rx.* *_pin* lane_ready*
TOP_CONTROL := u_ring* u_ofifo* u_packer* u_align* u_coef_update*

.PHONY: spare-usage
spare-usage: $(LANE_SPARES)/usage.tsv $(TOP_SPARES)/usage.tsv

$(LANE_SPARES)/usage.tsv: $(LANE)/final/tir_lane.v scripts/control_cells.py
	mkdir -p $(@D)
	python3 scripts/control_cells.py $< --registers $(foreach pattern,$(LANE_CONTROL),'$(pattern)') --out $@

$(TOP_SPARES)/usage.tsv: $(ECO)/final/tir_top.v scripts/control_cells.py
	mkdir -p $(@D)
	python3 scripts/control_cells.py $< --registers $(foreach pattern,$(TOP_CONTROL),'$(pattern)') --out $@
