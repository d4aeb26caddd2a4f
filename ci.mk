# checks that run on every landing
# The groups share nothing but the build folder, so they run side by side: the function checks, the slice
# through global placement with its early sign-off, the other levels' early sign-off, and the own checks
# that need no layout with each check's bad input.
SIGNOFF_JOBS ?= 5
CI_CORES ?= 6

.PHONY: ci ci-function ci-slice ci-levels ci-checks model

ci:
	$(MAKE) -j4 --output-sync=line ci-function ci-slice ci-levels ci-checks

ci-function:
	signoff run signoff/libby_hn.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/function
	signoff run signoff/hn_tag_slice.toml --only lock,design --out build/ci/design_hn_tag_slice
	signoff run signoff/hn_xfer.toml --only lock,design --out build/ci/design_hn_xfer

ci-slice:
	$(MAKE) -j1 ci-flow NUM_CORES=$(CI_CORES)
	signoff run signoff/hn_tag_slice.toml --early build/hn_tag_slice/gplace.odb --out build/ci/early_hn_tag_slice

ci-levels:
	$(MAKE) -j1 synth LEVEL=hn_xfer NUM_CORES=2
	$(MAKE) -j1 netlist LEVEL=libby_hn NUM_CORES=2
	signoff run signoff/hn_xfer.toml --early build/hn_xfer/synth.v --out build/ci/early_hn_xfer
	signoff run signoff/libby_hn.toml --early build/libby_hn/synth.v --out build/ci/early_libby_hn

ci-checks:
	$(MAKE) -j1 four-state checks-fails BUILD=build/ci/checks

include model/murphi/model.mk
