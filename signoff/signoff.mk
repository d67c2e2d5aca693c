# Continuous integration and sign-off runs

SIGNOFF_EARLY_SLICE := build/flow/wcb_slice/placed.odb
SIGNOFF_EARLY_TOP := build/flow/wcb_top/synth.v

.PHONY: ci ci-bench ci-flow ci-early
# The bench and the flow run side by side, each with its own threads.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-bench test-codec ci-early

ci-bench:
	signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage

ci-flow: place-slice check-floorplan-slice synth-top

ci-early: ci-flow
	signoff run signoff/wcb_slice.toml --early $(SIGNOFF_EARLY_SLICE)
	signoff run signoff/wcb_top.toml --early $(SIGNOFF_EARLY_TOP)

# Every level from the checkout to GDS, both sign-off runs and the project's
# own checks. The builds run two at a time (-j2, each OpenROAD stage at
# FLOW_THREADS), so that the top is placed, given its tree and routed while the
# partition is routed and repaired; -k carries on past a failed build. Then
# each step runs even when an earlier one fails, and the status at the end says
# whether any failed. The partition's sign-off runs before the top's, whose
# levels check reads the partition's report.
SIGNOFF_BUILDS := final-slice views-slice final-top final-top-eco
SIGNOFF_STEPS := signoff-slice signoff-top signoff-top-eco test-scan flat-timing check-targets

.PHONY: signoff signoff-slice signoff-top signoff-top-eco
signoff:
	@failed=; \
	echo "== $(SIGNOFF_BUILDS)"; \
	$(MAKE) --no-print-directory -j2 -k --output-sync=target $(SIGNOFF_BUILDS) || failed=" builds"; \
	for step in $(SIGNOFF_BUILDS) $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-slice:
	signoff run signoff/wcb_slice.toml

signoff-top:
	signoff run signoff/wcb_top.toml

signoff-top-eco:
	signoff run signoff/wcb_top_eco.toml
