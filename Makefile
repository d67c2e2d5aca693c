# Bagworm-WCB build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci test
all: ci

-include flow/flow.mk
-include eco/eco.mk
-include flow/handoff.mk
-include tests/codec/codec.mk
-include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
-include model/model.mk
-include signoff/signoff.mk
-include scripts/flat.mk
-include scripts/targets.mk
