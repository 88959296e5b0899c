# Release 1.0.1's layouts, rebuilt from that release's own commit, as the start of the slice's functional ECO

BASE_COMMIT := 7adf99e1d00550e7cbdb1d47a5c5a61a6d5d5704
BASE := $(BUILD)/base
BASE_SRC := $(BASE)/src
# The release's make files take a build folder inside their own checkout
BASE_BUILD = $(BASE_SRC)/build
BASE_SLICE = $(BASE_BUILD)/dpe_slice
BASE_TOP = $(BASE_BUILD)/dpe_top
# sha256 of each level's final DEF in run route_18, the release run of 1.0.1
BASE_HASHES := runs/base_1_0_1.sha256

.PHONY: base base-check

# The release's files, taken from its commit, which a clone holds
$(BASE_SRC)/Makefile:
	@git cat-file -e $(BASE_COMMIT)^{commit} || { echo "base: commit $(BASE_COMMIT) is not in this clone"; exit 1; }
	rm -rf $(BASE_SRC) && mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)

# Both levels to GDS, with the release's own make files, at the release's thread count
$(BASE_SLICE)/6_final.odb $(BASE_TOP)/6_final.def &: $(BASE_SRC)/Makefile
	$(MAKE) -C $(BASE_SRC) BUILD=build THREADS=8 gds

base: $(BASE_SLICE)/6_final.odb

# The rebuilt final DEFs have the content of route_18's
base-check: $(BASE_SLICE)/6_final.odb
	cd $(BASE_BUILD) && sha256sum --check $(abspath $(BASE_HASHES))
