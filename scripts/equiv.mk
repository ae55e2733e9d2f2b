# RELEASE EQUIVALENCE
# The RTL is compared with release 1.0's, register by register, with every
# functional clock gate read as a load enable on the ungated clock.
EQUIV         ?= build/equiv
EQUIV_RELEASE ?= c6584c4
EQUIV_RUN     := scripts/equiv_release.sh

# A frequency-word entry also loads a matching word that wins the port, and
# that entry is freed on the same edge, so its word is compared only while
# the entry is valid.
EQUIV_MASKED  := u_fw0.entry_word:u_fw0.entry_valid u_fw1.entry_word:u_fw1.entry_valid
export EQUIV_MASKED

.PHONY: equiv-release equiv-release-fails

$(EQUIV)/release/design.json:
	rm -rf $(EQUIV)/release
	mkdir -p $(EQUIV)/release
	git show $(EQUIV_RELEASE):design.json > $@.part
	for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $@.part); do \
	  mkdir -p $(EQUIV)/release/$$(dirname $$file); \
	  git show $(EQUIV_RELEASE):$$file > $(EQUIV)/release/$$file; \
	done
	mv $@.part $@

equiv-release: $(EQUIV)/release/design.json
	$(EQUIV_RUN) $(EQUIV)/release . $(EQUIV)/current

# The epoch word's gate loses its reset term, so a core reset keeps the old
# epoch, and the proof must leave that register unproven.
equiv-release-fails: $(EQUIV)/release/design.json
	rm -rf $(EQUIV)/dropped_reset
	mkdir -p $(EQUIV)/dropped_reset
	cp -r design.json rtl $(EQUIV)/dropped_reset/
	sed -i 's/(take | rst)/(take)/' $(EQUIV)/dropped_reset/rtl/dcr_time_core.sv
	! cmp -s rtl/dcr_time_core.sv $(EQUIV)/dropped_reset/rtl/dcr_time_core.sv
	if $(EQUIV_RUN) $(EQUIV)/release $(EQUIV)/dropped_reset $(EQUIV)/dropped_reset/check; then \
	  echo "equiv-release passed a dropped reset"; false; fi
	grep -q 'Unproven.*u_time_core\.epoch_gold ' $(EQUIV)/dropped_reset/check/equiv.log
	@echo "equiv-release fails on a dropped reset, as it must"
