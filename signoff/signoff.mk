# Continuous integration and sign-off runs

SIGNOFF_EARLY_SLICE := build/flow/wcb_slice/placed.odb
SIGNOFF_EARLY_TOP := build/flow/wcb_top/synth.v

.PHONY: ci ci-bench ci-flow ci-early
ci: ci-bench test-codec ci-flow ci-early

ci-bench:
	signoff run signoff/wcb_top.toml --only lock,design,bench,mutants,coverage

ci-flow: place-slice check-floorplan-slice synth-top

ci-early: ci-flow
	signoff run signoff/wcb_slice.toml --early $(SIGNOFF_EARLY_SLICE)
	signoff run signoff/wcb_top.toml --early $(SIGNOFF_EARLY_TOP)
