# ------------------------------------------------------------------
# release.mk : checks against the release manifests
# ------------------------------------------------------------------

RELEASE_MANIFESTS ?= release/release_1.0.manifest release/release_1.2.manifest
RELEASE_ROOT      ?= .

# The released sources in the working tree, file by file, against each
# manifest. Every manifest is compared even when one fails.
release-sources:
	@failed=0; for manifest in $(RELEASE_MANIFESTS); do \
	    python3 release/manifest.py sources --manifest $$manifest --root $(RELEASE_ROOT) || failed=1; \
	done; exit $$failed

# The rebuilt layouts. The GDS is compared without its write dates, the
# DEF as it stands. Release 1.0 holds A0 and A1, release 1.2 all three.
RELEASE_A0 ?= $(BUILD)/flow
RELEASE_A1 ?= $(BUILD)/a1/flow
RELEASE_B0 ?= $(BUILD)/b0/flow

release-layouts:
	@python3 release/manifest.py layouts --manifest release/release_1.0.manifest \
	    --a0 $(RELEASE_A0) --a1 $(RELEASE_A1); first=$$?; \
	python3 release/manifest.py layouts --manifest release/release_1.2.manifest \
	    --a0 $(RELEASE_A0) --a1 $(RELEASE_A1) --b0 $(RELEASE_B0); second=$$?; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ]

# Writes the manifest of a release from its commit and from clean builds
# of it, each given as LABEL=FOLDER. The layouts of every build must agree.
RELEASE_NAME   ?= 1.2
RELEASE_COMMIT ?= 5d56193
RELEASE_OUT    ?= release/release_$(RELEASE_NAME).manifest
RELEASE_BUILDS ?=

release-manifest:
	@test -n "$(RELEASE_BUILDS)" || { echo "release-manifest: set RELEASE_BUILDS to LABEL=FOLDER ..." >&2; exit 1; }
	python3 release/manifest.py write --commit $(RELEASE_COMMIT) --release $(RELEASE_NAME) \
	    $(addprefix --build ,$(RELEASE_BUILDS)) --out $(RELEASE_OUT)

.PHONY: release-sources release-layouts release-manifest
