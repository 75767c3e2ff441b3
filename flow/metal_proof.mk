# CLIP COUNT PROOF
# Release 1.4's gated count and STATUS.7, proved on its patched top_ring with both clocks free.
# Release 1.2's proof stays with release 1.2's RTL.
# The work folder is cleared by rm -rf, so an empty METAL must stop make here.
$(if $(METAL),,$(error flow/metal.mk must be included before flow/metal_proof.mk))
METAL_PROOF := $(METAL)/proof
METAL_PROOF_FILES := $(addprefix $(METAL_SRC)/rtl/,tir_pkg.sv tir_sync.sv tir_ring_node.sv top_ring.sv) \
	eco/metal/proof/clip_run_props.sv eco/metal/proof/clip_run.sby

.PHONY: metal-proof metal-proof-cases

metal-proof: $(METAL_SRC)/patched
	rm -rf $(METAL_PROOF)/pass && mkdir -p $(METAL_PROOF)/pass
	cp $(METAL_PROOF_FILES) $(METAL_PROOF)/pass/
	$(call prove,$(METAL_PROOF)/pass,clip_run.sby,clip_run.log) || { tail -20 $(METAL_PROOF)/pass/clip_run.log; exit 1; }
	$(call proof_passed,$(METAL_PROOF)/pass/clip_run.log)

# Each case plants one fault in a copy of top_ring, and the proof must fail on the assertion named.
# $(1) case, $(2) sed expressions, $(3) assertion
define metal_proof_case
	rm -rf $(METAL_PROOF)/$(1) && mkdir -p $(METAL_PROOF)/$(1)
	cp $(METAL_PROOF_FILES) $(METAL_PROOF)/$(1)/
	sed -i $(2) $(METAL_PROOF)/$(1)/top_ring.sv
	! cmp -s $(METAL_SRC)/rtl/top_ring.sv $(METAL_PROOF)/$(1)/top_ring.sv
	! $(call prove,$(METAL_PROOF)/$(1),clip_run.sby,clip_run.log)
	$(call proof_failed_on,$(METAL_PROOF)/$(1)/clip_run.log,u_clip_run_props\.$(3))
endef

# ungated: release 1.2's rule, every flagged word counts
# run_late: the gate reads run in the cycle after the word left the final add
# sticky_only: only STATUS.7 is gated, and the count takes every flagged word
# count_only: only the count is gated, and STATUS.7 takes every flagged word
# saturation, priority: release 1.2's cases against the gated rules
METAL_UNGATED := -e "s/clip_seen <= y_clip & cfg_run;/clip_seen <= y_clip;/"
METAL_RUN_LATE := $(METAL_UNGATED) -e "s/if (clip_seen && (clip_count/if (clip_seen \&\& cfg_run \&\& (clip_count/" \
	-e "s/end else if (clip_seen) begin/end else if (clip_seen \&\& cfg_run) begin/"
METAL_RAW_FLAG := -e "s/^  logic        clip_seen;/&\n  logic        clip_raw;/" \
	-e "s/clip_seen <= 1'b0;/&\n      clip_raw <= 1'b0;/" -e "s/clip_seen <= y_clip & cfg_run;/&\n      clip_raw <= y_clip;/"
METAL_STICKY_ONLY := $(METAL_RAW_FLAG) -e "s/if (clip_seen && (clip_count/if (clip_raw \&\& (clip_count/"
METAL_COUNT_ONLY := $(METAL_RAW_FLAG) -e "s/end else if (clip_seen) begin/end else if (clip_raw) begin/"
METAL_SATURATION := -e "s/clip_seen && (clip_count != '1)/clip_seen/"
METAL_PRIORITY := -e "s/end else if (clip_seen) begin/end else if (clip_seen \&\& !clip_clear) begin/"

metal-proof-cases: $(METAL_SRC)/patched
	$(call metal_proof_case,ungated,$(METAL_UNGATED),count_gated)
	$(call metal_proof_case,run_late,$(METAL_RUN_LATE),count_gated)
	$(call metal_proof_case,sticky_only,$(METAL_STICKY_ONLY),count_gated)
	$(call metal_proof_case,count_only,$(METAL_COUNT_ONLY),sticky_gated)
	$(call metal_proof_case,saturation,$(METAL_SATURATION),count_saturated)
	$(call metal_proof_case,priority,$(METAL_PRIORITY),sticky_set)
