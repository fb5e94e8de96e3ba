# ------------------------------------------------------------------
# release.mk : checks against the release manifests
# ------------------------------------------------------------------

# The manifests that both checks compare with. A release's manifest joins
# this list in the commit that adds the file.
RELEASE_MANIFESTS ?= release/release_1.0.manifest release/release_1.2.manifest release/release_1.4.manifest release/release_1.5.manifest release/release_1.6.manifest release/release_1.7.manifest \
                     release/release_1.8.manifest
RELEASE_ROOT      ?= .

# Revisions that a later release replaces, as MANIFEST:REVISION:REPLACING.
# Both checks leave such a revision out of that manifest and say so, and
# release-history compares its files with the manifest's commit instead.
# L4 of release 1.4: a new layout changes L4's sources and GDS after 1.4.
# F1 of release 1.6: F1's second layout changes F1's sources and GDS after 1.6.
# Every revision of releases 1.0 to 1.7 that release 1.8 replaces: the core
# reset in step with clk_core changes the RTL and every layout after 1.7.
RELEASE_REPLACED ?= release/release_1.4.manifest:l4:release/release_1.5.manifest \
                    release/release_1.6.manifest:f1:release/release_1.7.manifest \
                    release/release_1.0.manifest:a0:release/release_1.8.manifest \
                    release/release_1.0.manifest:a1:release/release_1.8.manifest \
                    release/release_1.2.manifest:a0:release/release_1.8.manifest \
                    release/release_1.2.manifest:a1:release/release_1.8.manifest \
                    release/release_1.2.manifest:b0:release/release_1.8.manifest \
                    release/release_1.4.manifest:a0:release/release_1.8.manifest \
                    release/release_1.4.manifest:a1:release/release_1.8.manifest \
                    release/release_1.4.manifest:b0:release/release_1.8.manifest \
                    release/release_1.5.manifest:a0:release/release_1.8.manifest \
                    release/release_1.5.manifest:a1:release/release_1.8.manifest \
                    release/release_1.5.manifest:b0:release/release_1.8.manifest \
                    release/release_1.5.manifest:l4:release/release_1.8.manifest \
                    release/release_1.6.manifest:a0:release/release_1.8.manifest \
                    release/release_1.6.manifest:a1:release/release_1.8.manifest \
                    release/release_1.6.manifest:b0:release/release_1.8.manifest \
                    release/release_1.6.manifest:l4:release/release_1.8.manifest \
                    release/release_1.7.manifest:a0:release/release_1.8.manifest \
                    release/release_1.7.manifest:a1:release/release_1.8.manifest \
                    release/release_1.7.manifest:b0:release/release_1.8.manifest \
                    release/release_1.7.manifest:l4:release/release_1.8.manifest \
                    release/release_1.7.manifest:f1:release/release_1.8.manifest

# The released sources in the working tree, file by file, against each
# manifest. Every manifest is compared even when one fails.
release-sources:
	@test -n "$(strip $(RELEASE_MANIFESTS))" || { echo "release-sources: no manifest to compare with" >&2; exit 1; }
	@python3 release/manifest.py sources $(addprefix --manifest ,$(RELEASE_MANIFESTS)) \
	    $(addprefix --replaced ,$(RELEASE_REPLACED)) --root $(RELEASE_ROOT)

# The files that a manifest holds for a replaced revision, against the
# manifest's commit. This reads git history, which a shallow clone lacks,
# so it stays out of make test and runs with release-layouts in make signoff.
release-history:
	@test -n "$(strip $(RELEASE_MANIFESTS))" || { echo "release-history: no manifest to compare with" >&2; exit 1; }
	@python3 release/manifest.py history $(addprefix --manifest ,$(RELEASE_MANIFESTS)) \
	    $(addprefix --replaced ,$(RELEASE_REPLACED)) --root $(RELEASE_ROOT)

# The rebuilt layouts. The GDS is compared without its write dates, the
# DEF as it stands. Each manifest compares the revisions of its release
# (1.0: A0 and A1, 1.2: and B0, 1.4: and L4, 1.6: and F1, 1.7: F1 anew,
# 1.8: all five anew) that are not
# replaced, and fails when one is missing. A folder is read only for a
# manifest that holds its revision. The history check runs after it, even
# when it fails, because make signoff calls this target alone for the
# releases.
RELEASE_A0 ?= $(BUILD)/flow
RELEASE_A1 ?= $(BUILD)/a1/flow
RELEASE_B0 ?= $(BUILD)/b0/flow
RELEASE_L4 ?= $(BUILD)/l4/flow
RELEASE_F1 ?= $(BUILD)/f1/flow

release-layouts:
	@test -n "$(strip $(RELEASE_MANIFESTS))" || { echo "release-layouts: no manifest to compare with" >&2; exit 1; }
	@python3 release/manifest.py layouts $(addprefix --manifest ,$(RELEASE_MANIFESTS)) \
	    $(addprefix --replaced ,$(RELEASE_REPLACED)) --a0 $(RELEASE_A0) --a1 $(RELEASE_A1) \
	    --b0 $(RELEASE_B0) --l4 $(RELEASE_L4) --f1 $(RELEASE_F1); layouts=$$?; \
	    $(MAKE) --no-print-directory release-history; history=$$?; \
	    echo "release-layouts: layouts exit $$layouts, history exit $$history"; \
	    [ $$layouts -eq 0 ] && [ $$history -eq 0 ]

# Writes the manifest of a release from its commit and from clean builds
# of it, each given as LABEL=FOLDER (a whole build folder) or as
# REVISION=FOLDER (a0, a1, b0, l4 or f1 with its flow folder). Layouts
# read twice must agree.
RELEASE_NAME   ?= 1.2
RELEASE_COMMIT ?= 5d56193
RELEASE_OUT    ?= release/release_$(RELEASE_NAME).manifest
RELEASE_BUILDS ?=

release-manifest:
	@test -n "$(RELEASE_BUILDS)" || { echo "release-manifest: set RELEASE_BUILDS to LABEL=FOLDER ..." >&2; exit 1; }
	python3 release/manifest.py write --commit $(RELEASE_COMMIT) --release $(RELEASE_NAME) \
	    $(addprefix --build ,$(RELEASE_BUILDS)) --out $(RELEASE_OUT)

.PHONY: release-sources release-history release-layouts release-manifest
