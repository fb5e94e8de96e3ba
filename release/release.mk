# ------------------------------------------------------------------
# release.mk : checks against the release 1.0 manifest
# ------------------------------------------------------------------

RELEASE_MANIFEST ?= release/release_1.0.manifest
RELEASE_ROOT     ?= .

# The released sources in the working tree, file by file.
release-sources:
	python3 release/manifest.py sources --manifest $(RELEASE_MANIFEST) --root $(RELEASE_ROOT)

# The rebuilt layouts of both revisions. The GDS is compared without its
# write dates, the DEF as it stands.
RELEASE_A0 ?= $(BUILD)/flow
RELEASE_A1 ?= $(BUILD)/a1/flow

release-layouts:
	python3 release/manifest.py layouts --manifest $(RELEASE_MANIFEST) --a0 $(RELEASE_A0) --a1 $(RELEASE_A1)

# Rewrites the manifest from the release commit and from clean builds of
# it, each given as LABEL=FOLDER. The layouts of every build must agree.
RELEASE_NAME   ?= 1.0
RELEASE_COMMIT ?= 3ca7d06
RELEASE_BUILDS ?=

release-manifest:
	@test -n "$(RELEASE_BUILDS)" || { echo "release-manifest: set RELEASE_BUILDS to LABEL=FOLDER ..." >&2; exit 1; }
	python3 release/manifest.py write --commit $(RELEASE_COMMIT) --release $(RELEASE_NAME) \
	    $(addprefix --build ,$(RELEASE_BUILDS)) --out $(RELEASE_MANIFEST)

.PHONY: release-sources release-layouts release-manifest
