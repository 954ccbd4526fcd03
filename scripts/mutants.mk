# Mutant proofs

MUTANT_DIR := build/mutant-proofs
MUTANT_PATCHES := tests/mutants
MUTANT_SURVIVORS := row_builder_bit67 toggle_sync_inverted response_idle_without_half east_gate_a_without_reset
MUTANT_OBSERVABLE := toggle_seen_inverted

# The row builder mutant changes bit 67 of a written row, a spare bit. Both
# copies of its proof take that bit of every bank apart from the SRAM: its write
# data is dropped, and its read data comes from an input of its own in each
# copy. The proof then holds for every value that the spare bits could hold.
MUTANT_GOLDEN_SETUP_row_builder_bit67 := $(MUTANT_PATCHES)/spare_bit_golden.patch
MUTANT_SETUP_row_builder_bit67 := $(MUTANT_PATCHES)/spare_bit_mutant.patch

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	@failed=""; \
	for mutant in $(MUTANT_SURVIVORS); do \
		if $(MAKE) --no-print-directory mutant-proof-$$mutant; then \
			echo "mutant-proofs: $$mutant proved equal"; \
		else \
			echo "mutant-proofs: $$mutant NOT PROVED"; failed="$$failed $$mutant"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs: not proved:$$failed"; exit 1; fi; \
	echo "mutant-proofs: all $(words $(MUTANT_SURVIVORS)) proved equal"

# Copy the RTL and apply patches: $(call patched_copy,FOLDER,PATCHES)
define patched_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r rtl $(1)/
	@for file in $(2); do \
		patch -s -p1 -d $(1) --no-backup-if-mismatch -r - < $$file \
			|| { echo "mutant-proof: $$file does not apply"; exit 1; }; \
	done
endef

# build the golden and mutated copies, then prove them equal
mutant_golden = $(if $(MUTANT_GOLDEN_SETUP_$(1)),$(addprefix $(MUTANT_DIR)/$(1)/golden/,$(RTL_FILES)),$(RTL_FILES))
mutant-proof-%: $(MUTANT_PATCHES)/%.patch
	@echo "mutant-proof: $* from $<, log in $(MUTANT_DIR)/$*/run.log"
	@rm -rf $(MUTANT_DIR)/$*
	$(if $(MUTANT_GOLDEN_SETUP_$*),$(call patched_copy,$(MUTANT_DIR)/$*/golden,$(MUTANT_GOLDEN_SETUP_$*)))
	$(call patched_copy,$(MUTANT_DIR)/$*/mutant,$(MUTANT_SETUP_$*) $<)
	$(call run_mutant_proof,$(MUTANT_DIR)/$*,$(call mutant_golden,$*),$(addprefix $(MUTANT_DIR)/$*/mutant/,$(RTL_FILES)))

# An observable mutant must end in a found difference, not in a proof or no answer
mutant-proofs-bad:
	@if $(MAKE) --no-print-directory mutant-proof-$(MUTANT_OBSERVABLE); then \
		echo "mutant-proofs-bad: $(MUTANT_OBSERVABLE) was proved equal"; exit 1; \
	fi
	@grep -q '^mutant proof: differs' $(MUTANT_DIR)/$(MUTANT_OBSERVABLE)/result.txt || \
		{ echo "mutant-proofs-bad: the proof of $(MUTANT_OBSERVABLE) found no difference"; exit 1; }
	@echo "mutant-proofs-bad: the proof of $(MUTANT_OBSERVABLE) failed with a difference, as it must"
