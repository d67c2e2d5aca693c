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

# Every level from the checkout to GDS, all three sign-off runs and the
# project's own checks, in three phases so that the whole run fits a working
# day. Each phase is one make with -k, so that stages shared by several goals
# are built once, and a failed goal does not stop the others.
# 1. The builds, two at a time (-j2, each OpenROAD stage at its level's
#    threads): the top is placed, given its tree and routed while the partition
#    is routed, repaired and finished; the partition's sign-off run follows its
#    build and runs beside the top's route.
# 2. The sign-off runs of the base and the ECO revision of the top side by side
#    (each writes build/signoff/NAME/), then scan shift, flat timing and the
#    four-state simulation of the top's RTL (test-xcheck).
# 3. The target checks, which read both levels' sign-off reports, the clock
#    owner's insertion figures of both revisions and the hand-off views.
# The failed goals are read from make's own error lines in each phase's log.
SIGNOFF_BUILDS := final-slice views-slice final-top final-top-eco
SIGNOFF_PHASES := $(SIGNOFF_BUILDS) signoff-slice-built|signoff-top signoff-top-eco test-scan flat-timing test-xcheck|check-targets \
  insertion-figures insertion-figures-eco handoff

.PHONY: signoff signoff-slice signoff-slice-built signoff-top signoff-top-eco
signoff:
	@mkdir -p build; failed=; phase=0; \
	phases='$(SIGNOFF_PHASES)'; IFS='|'; set -- $$phases; unset IFS; \
	for goals in "$$@"; do \
	  phase=$$((phase + 1)); \
	  echo "== phase $$phase: $$goals"; \
	  $(MAKE) --no-print-directory -j2 -k --output-sync=target $$goals 2>&1 | tee build/signoff.phase$$phase.log; \
	  if [ $${PIPESTATUS[0]} -ne 0 ]; then \
	    errors=$$(grep -oE '\*\*\* \[[^]]*\] Error' build/signoff.phase$$phase.log | sed -E 's/^[*]+ \[(.*:[0-9]+: )?//; s/\] Error$$//' | sort -u | tr '\n' ' ')$$(sed -nE "s/.*Target '([^']*)' not remade because of errors.*/\1 (not remade)/p" build/signoff.phase$$phase.log | sort -u | tr '\n' ' '); \
	    failed="$$failed $${errors:-phase $$phase}"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# The partition's sign-off run once it is built, inside the builds' phase
signoff-slice-built: final-slice views-slice
	signoff run signoff/wcb_slice.toml

signoff-slice:
	signoff run signoff/wcb_slice.toml

signoff-top:
	signoff run signoff/wcb_top.toml

signoff-top-eco:
	signoff run signoff/wcb_top_eco.toml
