# checks that run on every landing
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-early model

ci: ci-function ci-flow ci-early

ci-function:
	signoff run signoff/libby_hn.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/function
	signoff run signoff/hn_tag_slice.toml --only lock,design --out build/ci/design_hn_tag_slice
	signoff run signoff/hn_xfer.toml --only lock,design --out build/ci/design_hn_xfer

ci-early: ci-flow
	$(MAKE) synth LEVEL=hn_xfer
	$(MAKE) netlist LEVEL=libby_hn
	signoff run signoff/hn_tag_slice.toml --early build/hn_tag_slice/gplace.odb --out build/ci/early_hn_tag_slice
	signoff run signoff/hn_xfer.toml --early build/hn_xfer/synth.v --out build/ci/early_hn_xfer
	signoff run signoff/libby_hn.toml --early build/libby_hn/synth.v --out build/ci/early_libby_hn

include model/murphi/model.mk
