Release checks
==============

1. Manifest
-----------

Release 1.0 is commit 3ca7d06. Its manifest, ``release/release_1.0.manifest``,
holds the SHA-256 of the 62 files that the release fixes: A0's RTL
(``rtl/``), A1's patches and new files (``eco/*.patch``, ``eco/new/``), the
testbench (``tb/``) and the test cases (``tests/cases/``), each taken from
the commit itself with ``git cat-file``. It also holds the hash of each
revision's final GDS and DEF. The manifest is written by
``release/manifest.py write`` (``make release-manifest``). The two checks
that compare against it are listed in the following table.

=====================  ==========================================================
Target                 Compares
=====================  ==========================================================
``release-sources``    every file under the released paths in the working tree,
                       and fails on a changed, missing or extra file
``release-layouts``    final GDS and DEF in ``build/flow`` and ``build/a1/flow``,
                       and fails on a difference or a missing file
=====================  ==========================================================

Compiled Python caches (``__pycache__``, ``*.pyc``) are not counted as extra
files, since git ignores them and any run of the scripts writes them.

2. GDS without dates
--------------------

The GDS writer stamps the library and every structure with the time of
writing, so two builds of one layout differ as files. The clean builds of
e720121 and 3ca7d06 have equal final DEFs, and their GDS files differ as
listed in the following table. Every differing byte lies in the date fields
of the 387 date records (one BGNLIB, 386 BGNSTR).

========  ==========  ===============  ===================================
Revision  GDS bytes   Bytes differing  Hash without dates (first 16)
========  ==========  ===============  ===================================
A0        82,062,512  2,322            ``6f43f1960fcc409e`` in both builds
A1        82,078,914  1,548            ``d015df6e2a1b6c8f`` in both builds
========  ==========  ===============  ===================================

The hash runs over every record up to ENDLIB with those date fields set to
zero. The parser fails on a record shorter than its header, an odd length,
a record past the end of the file, a missing HEADER or ENDLIB, and data
after ENDLIB. ``make release-manifest`` read both builds and fails when
their hashes differ. ``build/flow`` and ``build/a1/flow`` give the same
hashes and DEFs as well.

3. Checks seen to fail
----------------------

Each check was run on bad inputs in ``build/records/release_checks``. The
source check ran on a copy of the released paths there (``make
release-sources RELEASE_ROOT=build/records/release_checks/tree``), and the
layout check on edited copies of the A0 files (``make release-layouts
RELEASE_A0=...`` or ``RELEASE_A1=...``). The results are listed in the
following table. Every case failed with exit status 2 from make, except
the last, which passed as it should.

===========================================  ====================================================
Input                                        Result
===========================================  ====================================================
newline added to ``rtl/rscp_seq.v``          ``FAIL changed rtl/rscp_seq.v``
``tests/cases/sat/summary.txt`` removed      ``FAIL missing tests/cases/sat/summary.txt``
one file added below each kind of path       ``FAIL extra`` on ``eco/new/rtl/rscp_extra.v``,
                                             ``eco/rtl2.patch``, ``rtl/sub/x.v`` and
                                             ``tb/xcheck_copy.f``
manifest with a mangled line                 ``FAIL ...:12: unparsed line``
manifest missing                             ``FAIL ... is missing``
A0 GDS with one vertex moved by 5 nm         ``FAIL a0 ... gds e36c909a1187d52d release
                                             6f43f1960fcc409e``
A0 DEF with one comment line added           ``FAIL a0 ... def 9388831919a22068 release
                                             451e7d71f6eaf067``
A1 folder empty                              ``FAIL a1: .../final.gds is missing``
A0 GDS cut after 1,000,000 bytes             ``FAIL a0: ...: record at byte 999994 runs past
                                             the end``
A0 GDS and DEF of the e720121 build          ``PASS``, since the dates alone differ
===========================================  ====================================================

4. Release 1.2
--------------

Release 1.2 is commit 5d56193, with B0's layout of the clock tree of
9c39800. Its manifest, ``release/release_1.2.manifest``, was written by
``make release-manifest RELEASE_BUILDS=5d56193=...`` from that commit and
from the clean build of ``make signoff`` there (``runs/release.rst``,
section 7). Unlike release 1.0's, the manifest lists the path patterns it
holds, and the checks read them from it. The patterns are release 1.0's
and those listed in the following table, 89 files in all.

==================================  ===================================================
Pattern                             Contents
==================================  ===================================================
``b0/*.patch``                      B0's patches to A1's RTL (10 files)
``b0/*.sv``                         macro-pin probes bound into B0's four-state bench
``b0/design_b0.json``               bench runs and design description of B0's sign-off
``b0/b0.mk``                        B0's sources, synthesis and bench, which stamp
                                    B0's copy of the RTL
``flow/b0/**``                      B0's stage scripts, settings, pin table and checks
                                    (11 files)
``signoff/rscp_b0.toml``,           B0's sign-off configuration and the files it
``signoff/rscp_b0.limits.toml``,    includes
``signoff/rscp_common.toml``
==================================  ===================================================

``flow/b0.mk`` is left out, although it orders B0's stages, because it
changed after the release: ``make b0-signoff-command`` refuses a
``--record`` run on a work tree with local changes. Its stage rules reach
the layout, which ``release-layouts`` compares. The other scripts in
``b0/`` (bench comparison, gate checks, four-state run, synthesis
comparison, patch writer) are not held either.

The manifest's A0 and A1 hashes equal release 1.0's. B0's are
``4369d04ad2a84807...`` for the GDS without dates and ``398815ffcbd4b038...``
for the DEF, the same as those of B0's layout signed off at 9c39800 in the
work tree's build. The generator, run with ``RELEASE_NAME=1.0`` on a build
of release 1.0, writes release 1.0's manifest again byte for byte but for
its file name.

``make release-sources`` now compares the working tree with both
manifests, and ``make release-layouts`` compares A0 and A1 with release
1.0 and all three revisions with release 1.2. In ``make signoff`` the
layout check runs last, after B0 is built. On the clean build both
targets passed, and the source check passed in 0.2 s on a fresh clone
with nothing beside it::

    release sources: 62 files of release/release_1.0.manifest in ., all equal
    release sources: 89 files of release/release_1.2.manifest in ., all equal
    release layouts: a0, a1 of release/release_1.0.manifest, all equal
    release layouts: a0, a1, b0 of release/release_1.2.manifest, all equal

5. Checks of release 1.2 seen to fail
-------------------------------------

Each new check was run on bad inputs in
``build/records/release_1.2_checks``. The source check ran on a copy of
the released paths (``make release-sources RELEASE_ROOT=.../tree``), the
layout check on copies of B0's files of the clean build (``make
release-layouts RELEASE_A0=... RELEASE_A1=... RELEASE_B0=...``), and the
four cases on the manifests called ``release/manifest.py`` directly. The
results are listed in the following table. Every case failed (exit status
2 from make, 1 from the script), except the last two, which passed as they
should. In each case run through make, release 1.0's check passed beside
the failing one.

===========================================  ====================================================
Input                                        Result
===========================================  ====================================================
newline added to ``b0/rtl_rscp_lane.patch``  ``FAIL changed b0/rtl_rscp_lane.patch``
comment added to ``flow/b0/cts.tcl``         ``FAIL changed flow/b0/cts.tcl``
``patience`` 3 to 4 in                       ``FAIL changed signoff/rscp_b0.toml``
``signoff/rscp_b0.toml``
newline added to ``b0/b0.mk``                ``FAIL changed b0/b0.mk``
newline added to                             ``FAIL changed b0/rscp_macro_probes.sv``
``b0/rscp_macro_probes.sv``
``b0/design_b0.json`` removed                ``FAIL missing b0/design_b0.json``
files added as ``b0/probe2.sv``,             ``FAIL extra`` on each of the four
``b0/rtl_extra.patch``,
``flow/b0/extra.tcl``, ``flow/b0/sub/x.py``
B0 GDS with one vertex moved by 5 nm         ``FAIL b0 ... gds 76b270b995c0da10 release
                                             4369d04ad2a84807``
B0 DEF with one comment line added           ``FAIL b0 ... def 43158816d81cd93a release
                                             398815ffcbd4b038``
B0 folder empty                              ``FAIL b0: .../final.gds is missing``
release 1.2's manifest, no B0 folder given   ``FAIL b0: no folder given for the layout of
                                             release/release_1.2.manifest``
release 1.0's manifest with a B0 folder      ``FAIL b0: release/release_1.0.manifest holds no
                                             layout of b0``
manifest without B0's DEF line               ``FAIL ...: b0 lacks its gds or def entry``
manifest with a mangled ``paths`` line       ``FAIL ...:19: unparsed line: paths flow/b0 /**``
``flow/b0.mk`` and ``b0/compare_bench.py``   ``all equal``, since neither is held
changed
B0 GDS and DEF of the work tree's build      ``PASS``, since the write dates alone differ
at 9c39800
===========================================  ====================================================

6. Recorded sign-off and views manifest
---------------------------------------

A recorded run of B0's sign-off keeps its figures in ``runs/signoff.csv``
as those of its commit, so ``make b0-signoff-command
B0_SIGNOFF_OPTIONS=--record`` now stops before it builds anything when
``git diff --quiet HEAD`` fails. In a fresh clone of commit 362c0bb in
``build/records/release_1.2_checks/clone``, the guard passed on the clean
tree and, with a newline added to ``rtl/rscp.v``, both
``b0-signoff-command`` and ``b0-signoff-run`` failed with exit status 2
and left no build folder::

    b0-signoff: --record needs a clean work tree, and git diff HEAD shows local changes
    make: *** [flow/b0.mk:168: b0-record-clean] Error 1

Without ``--record`` the guard does nothing.

The first line of B0's views manifest names B0's sign-off only when
``build/b0/signoff/rscp_b0/report.json`` gives the verdict PASS and lists
among its inputs a GDS with the SHA-256 of the handed-over ``rscp.gds``,
and it then takes the commit from the run's excerpt. Otherwise it names no
sign-off. The rule was run on a copy of the views of the clean build of
5d56193 (``make views-b0 B0_VIEWS=... B0_VIEWS_SOURCE=... B0_SIGNOFF=...``,
which rewrote only ``MANIFEST.txt``) with four sign-off folders. The
results are listed in the following table.

=====================================  =================================================
Sign-off folder                        First line of ``MANIFEST.txt``
=====================================  =================================================
the clean build's (PASS on this GDS)   ``rscp hand-off views, revision b0, layout signed
                                       off (SIGNOFF PASS in .../b0/signoff/rscp_b0,
                                       commit 5d56193)``
the work tree's run at 9c39800 (PASS,  ``rscp hand-off views, revision b0``
same layout, GDS written at another
time)
the clean build's with the verdict     ``rscp hand-off views, revision b0``
set to FAIL
missing                                ``rscp hand-off views, revision b0``
=====================================  =================================================

The second case names nothing, although the layout is the same, because
the rule compares the GDS file as handed over, write dates included.

7. Release 1.4 with derivative L4
---------------------------------

Release 1.4 is to hold A0, A1 and B0 as release 1.2 does, and L4 beside
them. Its manifest is written at the release from the commit and the clean
build of ``make signoff`` there, and is not in the repository yet. The
writer knows release 1.4 by release 1.2's patterns and those listed in the
following table, and by L4's layout under the label ``l4``, read from
``l4/flow`` of the build.

=================================  ===================================================
Pattern                            Contents
=================================  ===================================================
``l4/*.patch``                     L4's patches to B0's copy of the RTL (6 files)
``l4/design_l4.json``              bench runs and design description of L4's sign-off
``l4/l4.mk``                       L4's sources, synthesis and bench, which stamp
                                   L4's copy of the RTL
``flow/l4/**``                     L4's stage scripts, settings, checks and view
                                   scripts (17 files at 885343e)
``flow/l4.mk``                     L4's stages, own checks and sign-off run
``flow/l4_views.mk``               L4's hand-off views in ``make signoff``
``signoff/rscp_l4.toml``,          L4's sign-off configuration and the files it
``signoff/rscp_l4.limits.toml``    includes (``rscp_common.toml`` is release 1.2's)
=================================  ===================================================

Unlike release 1.2, which left out ``flow/b0.mk``, release 1.4 holds
``flow/l4.mk`` and ``flow/l4_views.mk``, because they order L4's stages and
build its views. Note that any change to them after the release then fails
CI, as for every released file, so a later target of L4's records must go
into another file. The other files in ``l4/`` are not held:
the bench comparison, the four-state run, the gate checks and the stall
derivation, and ``l4/rscp_ready_probe.sv``, which only the stall derivation
reads. ``flow/l4_records.mk`` is not held either, since it builds nothing
and only reads sign-off folders for the record tables.

Three rules were added to the writer and the checks:

- A build is given either as ``LABEL=FOLDER``, a whole build folder from
  which every revision is read at its own place, or as ``REVISION=FOLDER``,
  one revision's flow folder. A layout read twice must be equal in both.
- The writer fails when a sign-off configuration that the release holds
  includes a file that the release does not hold.
- The first line of a manifest names its release, and the manifest must
  hold the layout of every revision of that release.

``make release-layouts`` now gives every manifest of ``RELEASE_MANIFESTS``
the folders of all four revisions, and each manifest compares the layouts
it holds. A folder of a revision that a manifest does not hold is not read,
so the case of section 5 with a B0 folder given to release 1.0's manifest
now passes. The third rule takes its place. An empty list of manifests
fails both targets.

At the release, the manifest is written from the release commit and its
clean build (``$B`` below) with::

    make release-manifest RELEASE_NAME=1.4 RELEASE_COMMIT=<commit> \
        RELEASE_BUILDS="a0=$B/flow a1=$B/a1/flow b0=$B/b0/flow l4=$B/l4/flow"

The commit that adds ``release/release_1.4.manifest`` appends it to
``RELEASE_MANIFESTS`` in ``release/release.mk``. Both checks then take it.

8. Trial manifest of release 1.4
--------------------------------

A trial manifest was written with ``RELEASE_OUT`` set to
``build/rel14_trial/trial.manifest``, from a scratch clone of commit
371a790, so that the work on L4's clock in the work tree played no part.
Its commit is 885343e, whose clean build of release 1.3 gave the layouts,
each revision from its flow folder. L4 was given twice, from that build and
from the copy of the layout signed off at ce8c37b, and the two agreed. The
manifest holds 118 files (release 1.2's 89 and 29 of L4), and its hashes
are listed in the following table.

========  =======================  =======================  =================
Revision  GDS without dates        DEF                      Same as
========  =======================  =======================  =================
A0        ``6f43f1960fcc409e...``  ``451e7d71f6eaf067...``  release 1.0
A1        ``d015df6e2a1b6c8f...``  ``c2924b70b004a73c...``  release 1.0
B0        ``4369d04ad2a84807...``  ``398815ffcbd4b038...``  release 1.2
L4        ``6b3ef6b8b6427d02...``  ``394ed9197b713af2...``  sign-off at
                                                            ce8c37b
========  =======================  =======================  =================

The two L4 GDS files (108,600,634 bytes) differ in 1,548 bytes, all in
their write dates. With the trial manifest beside those of releases 1.0 and
1.2, both checks passed::

    release sources: 118 files of .../trial.manifest in .../tree_885343e, all equal
    release layouts: a0, a1, b0, l4 of .../trial.manifest, all equal

The source check took 0.35 s for the three manifests, and the layout check
42 s against 16 s for releases 1.0 and 1.2 alone. A second trial manifest,
written from commit 371a790 itself, held 119 files and passed on the clone
in 0.35 s. The trial of 885343e compared with that clone failed on the
files that L4's clock work changed after release 1.3
(``flow/l4.mk``, ``flow/l4/check_floorplan.tcl``,
``flow/l4/floorplan.tcl``, ``flow/l4/settings.tcl``, extra
``flow/l4/gate_spans.tcl``), so the manifest of release 1.4 must be
written at its own commit.

9. Checks of release 1.4 seen to fail
-------------------------------------

Each check was run on bad inputs in ``build/rel14_trial``, through make in
the scratch clone. The source check ran on a copy of the tree of 885343e,
and the layout check on copies of L4's GDS and DEF beside the other files
of the clean build. The write with one more include read a commit made in
that copy. The results are listed in the following table. Every
case failed with exit status 2 from make (1 from the script), except the
last two, which passed as they should. In each run with releases 1.0 and
1.2 beside the trial, both passed beside the failing one, except the
change to ``rscp_common.toml``, which release 1.2 holds as well.

================================================  ====================================================
Input                                             Result
================================================  ====================================================
newline added to                                  ``FAIL changed l4/14_clock_lane_gates.patch``
``l4/14_clock_lane_gates.patch``
comment added to ``flow/l4/cts.tcl``              ``FAIL changed flow/l4/cts.tcl``
``die_area_um2`` 4250000 to 4250001 in            ``FAIL changed signoff/rscp_l4.limits.toml``
``signoff/rscp_l4.limits.toml``
comment added to ``signoff/rscp_common.toml``     ``FAIL changed signoff/rscp_common.toml`` for
                                                  releases 1.2 and 1.4
``rscp_common.toml`` dropped from the includes    ``FAIL changed signoff/rscp_l4.toml``
of ``signoff/rscp_l4.toml``
newline added to ``flow/l4.mk``,                  ``FAIL changed`` on each
``flow/l4_views.mk``
``l4/design_l4.json`` removed                     ``FAIL missing l4/design_l4.json``
files added as ``l4/15_extra.patch``,             ``FAIL extra`` on each of the three
``flow/l4/extra.tcl``, ``flow/l4/sub/x.py``
L4 GDS, first boundary's vertex moved by 5 nm     ``FAIL l4 .../final.gds gds a152fa771e0778c0
                                                  release 6b3ef6b8b6427d02``
L4 DEF line 855 (``ANTENNA_1``) moved by 10 nm    ``FAIL l4 .../final.def def 030f4ec6070c2b83
                                                  release 394ed9197b713af2``
L4 folder empty                                   ``FAIL l4: .../final.gds is missing``
trial manifest without L4's two lines             ``FAIL ...: no gds entry for l4, which release
                                                  1.4 holds``
trial manifest with its first line replaced       ``FAIL ...: the first line names no release``
trial manifest naming release 1.3                 ``FAIL ...: release 1.3 has no list of sources
                                                  and revisions``
empty ``RELEASE_MANIFESTS``                       ``release-layouts: no manifest to compare with``
no L4 folder given (script)                       ``FAIL l4: no folder given for the layout of
                                                  .../trial.manifest``
write, L4 twice, once with the moved vertex       ``FAIL l4: the layout in .../l4_gds_bad differs
                                                  from that in .../l4/flow``
write of release 1.4 without an L4 folder         ``FAIL l4: no build or flow folder given for
                                                  release 1.4``
write of release 1.2 with an L4 folder            ``FAIL release 1.2 holds no layout of l4``
write, ``rscp_l4.toml`` with one more include     ``FAIL signoff/rscp_l4.toml includes
                                                  signoff/rscp_l4.extra.toml, which release 1.4
                                                  does not hold``
``l4/rscp_ready_probe.sv``,                       ``all equal``, since none is held
``l4/compare_bench.py`` and
``flow/l4_records.mk`` changed, a file added as
``l4/notes.txt``
write from the whole build folder of 885343e      the trial manifest again, but for its first
                                                  and eighth lines
================================================  ====================================================

10. Release 1.5 replaces L4 of release 1.4
------------------------------------------

A new L4 layout changes L4's sources and its GDS and DEF after release 1.4,
so the working tree can no longer match release 1.4's manifest for L4.
Release 1.5 will hold L4 again, and its manifest is written by ``make
release-manifest RELEASE_NAME=1.5`` once that layout is released. Until
then A0, A1 and B0 are compared as before with every release that holds
them, and L4 is compared with no manifest.

Each held source is attributed to the revisions that read it, by the path
rules of ``SOURCE_REVISIONS`` in ``release/manifest.py``, which are listed
in the following table. A held file that no rule takes fails both the
writer and the source check.

=============================================  ======================
Path rule                                      Revisions
=============================================  ======================
``rtl/**``, ``tb/**``, ``tests/cases/**``      A0, A1, B0, L4
``eco/*.patch``, ``eco/new/**``                A1, B0, L4
``b0/*.patch``, ``b0/b0.mk``, ``flow/b0/**``   B0, L4
``b0/*.sv``, ``b0/design_b0.json``             B0
``signoff/rscp_b0*.toml``                      B0
``signoff/rscp_common.toml``                   B0, L4
``l4/**``, ``flow/l4/**``                      L4
``flow/l4*.mk``, ``signoff/rscp_l4*.toml``     L4
=============================================  ======================

L4 reads B0's patches, ``b0/b0.mk`` and ``flow/b0/`` because it patches
B0's copy of the RTL and runs B0's settings, spares and view window. Of
release 1.4's 121 files, 32 are read by L4 alone: ``flow/l4.mk``,
``flow/l4_views.mk``, the 19 files of ``flow/l4/``, the seven patches,
``l4/design_l4.json`` and ``l4/l4.mk`` in ``l4/``, and
``signoff/rscp_l4.toml`` with its limits. The ``Makefile`` and
``flow/flow.mk`` are held by no manifest.

The replacement is written once, in ``release/release.mk``::

    RELEASE_REPLACED ?= release/release_1.4.manifest:l4:release/release_1.5.manifest

Each entry names a manifest, a revision and the manifest that replaces it.
Both checks leave the revision out of that manifest and print so, and
compare every other revision with every manifest that holds it. A file is
left out only when every revision of the manifest that reads it is
replaced, so ``signoff/rscp_common.toml``, which B0 reads as well, is still
compared with release 1.4. Each check compares the manifests and revisions
listed in the following table while release 1.5's manifest is not written.

========  ====================  ====================  ======================
Revision  ``release-sources``   ``release-layouts``   Reason
========  ====================  ====================  ======================
A0        1.0, 1.2, 1.4         1.0, 1.2, 1.4         released, read-only
A1        1.0, 1.2, 1.4         1.0, 1.2, 1.4         released, read-only
B0        1.2, 1.4              1.2, 1.4              released, read-only
L4        none                  none                  replaced in 1.4 by
                                                      1.5, not written yet
========  ====================  ====================  ======================

Once ``release/release_1.5.manifest`` is written, the commit that adds it
appends it to ``RELEASE_MANIFESTS``, and L4 is then compared with release
1.5 alone. A written release 1.5 manifest that is not in the list fails
both checks, so that L4 cannot stay compared with nothing. The entry is
accepted only when its first manifest is among those compared and holds
the revision, and when the replacing manifest is that of a later release
known to the writer, in the same folder. This keeps a misspelt name from
passing as a manifest not yet written.

The 32 files that release 1.4 holds for L4 are compared with the
manifest's own commit (bbac2dc) instead of the working tree, so release
1.4's L4 stays buildable from that commit. A file that release 1.4 held
for L4 and that the working tree changes, removes or adds is listed by
``make release-sources`` as ``left out`` with its state and does not fail
it, since its released content is kept at bbac2dc. Whether it must exist
again is decided by release 1.5's manifest. L4 of release 1.4 is rebuilt
in a checkout of bb5d7a7, whose own ``release.mk`` still compares L4 with
release 1.4 in ``make signoff``.

The comparison with bbac2dc reads git history. A CI checkout can be
shallow and then lacks that commit, so since e7cd03c the comparison is a
target of its own, ``make release-history``, which is not part of ``make
test``. The three targets check what is listed in the following table.

=====================  ====================================  ======================================
Target                 Compares                              Runs in
=====================  ====================================  ======================================
``release-sources``    the working tree's files of A0, A1    ``make test`` (CI), first step
                       and B0 with every manifest that
                       holds them, and L4's with release
                       1.5 once written, and lists the L4
                       files of release 1.4 left out
``release-history``    the 32 files of L4 in release 1.4's   ``make signoff``, from the recipe of
                       manifest with commit bbac2dc of the   ``release-layouts``
                       clone's history
``release-layouts``    the rebuilt GDS and DEF of every      ``make signoff``, last step
                       revision not replaced with every
                       manifest that holds it
=====================  ====================================  ======================================

``release-history`` fails when the commit is not in the clone, and says
so when the clone is shallow. It also fails when a manifest with a
replaced revision has no commit line, when a held file differs at the
commit, and when ``RELEASE_REPLACED`` is empty, since it then compares
nothing. The missing commit line fails ``release-sources`` as well,
because the replaced revision would then be compared with nothing.

The ``signoff`` target of the ``Makefile`` is unchanged, because
``release-layouts`` in ``release/release.mk`` runs ``release-history``
after the layouts, even when they fail, and fails if either did. The exit status that ``make signoff`` prints as ``release
layouts exit`` therefore covers the history check too. The recipe prints
both statuses on a line of its own::

    release-layouts: layouts exit 1, history exit 0

That line is from the work tree at e7cd03c, where no layout is built, so
every layout was reported missing. ``make signoff`` itself has not run the
new recipe.

In the work tree at e7cd03c, with L4's clock files changed by work in
progress, ``make release-sources`` passed in 0.28 s and ``make
release-history`` in 0.35 s. Among their lines were the following::

    release sources: release/release_1.4.manifest compares a0, a1, b0, leaves out l4: replaced by a later release (release/release_1.5.manifest)
    release sources: 89 files of release/release_1.4.manifest in ., all equal
    left out changed flow/l4.mk
    left out changed flow/l4/check_floorplan.tcl
    left out extra flow/l4/clock_sinks.tcl
    left out changed flow/l4/cts.tcl
    left out changed flow/l4/settings.tcl
    release sources: l4 of release/release_1.4.manifest not compared in .: 4 changed, 0 missing, 1 extra
    release sources: 32 files of l4 of release/release_1.4.manifest are compared with its commit bbac2dc by make release-history
    release sources: a0: compared with release/release_1.0.manifest, release/release_1.2.manifest, release/release_1.4.manifest
    release sources: b0: compared with release/release_1.2.manifest, release/release_1.4.manifest
    release sources: l4: held by no current manifest (release/release_1.5.manifest not written yet)
    release history: 32 files of l4 of release/release_1.4.manifest at its commit bbac2dc, all equal

10.1 Shallow clone
^^^^^^^^^^^^^^^^^^

A shallow clone of e7cd03c was made as a CI checkout would be, with
nothing beside it::

    git clone --depth 1 file:///work/main /var/cache/rscp-shallow/src

There ``make release-sources`` passed in 0.20 s with the same comparisons
as in the work tree. Two L4 files were listed as ``left out changed``,
since the clone holds L4's committed changes since release 1.4 but not the
work in progress. ``make release-history`` failed with exit status 2::

    release sources: 89 files of release/release_1.4.manifest in ., all equal
    release sources: l4 of release/release_1.4.manifest not compared in .: 2 changed, 0 missing, 0 extra
    release sources: 32 files of l4 of release/release_1.4.manifest are compared with its commit bbac2dc by make release-history
    FAIL release/release_1.4.manifest: commit bbac2dc is not in the repository at . (a shallow clone, git fetch --unshallow fetches the history), so the files of l4 cannot be compared with it
    make: *** [release/release.mk:28: release-history] Error 1

The results in shallow and full clones are listed in the following table.
The clone of efa00a2 was fetched with ``git fetch --depth 1`` of that
commit alone.

=================================================  =====================  =====================
Clone                                              ``release-sources``    ``release-history``
=================================================  =====================  =====================
efa00a2, depth 1 (before the split)                fails, ``commit        no such target
                                                   bbac2dc is not in the
                                                   repository``
e7cd03c, depth 1                                   passes                 fails, shallow clone
e7cd03c, depth 1, then ``git fetch --unshallow``   passes                 passes, 32 files all
                                                                          equal
work tree at e7cd03c                               passes                 passes, 32 files all
                                                                          equal
=================================================  =====================  =====================

In the shallow clone of e7cd03c, a newline added to ``rtl/rscp_seq.v``
still failed ``make release-sources`` with ``FAIL changed
rtl/rscp_seq.v`` for releases 1.0, 1.2 and 1.4, so the check keeps its
failures of A0's sources without the history.

11. Checks of the replacement seen to fail
------------------------------------------

Each case was run through make in a worktree of commit 983c305 in
``/var/cache/rscp-reltest/wt``, with the sources of ``make test``
untouched in the work tree. A trial manifest of release 1.5 was written
there as ``release/release_1.5.manifest`` (``release/manifest.py write
--commit HEAD --release 1.5``, 121 sources). No layout of A0, A1, B0 or L4
was built, so the layouts of the trial manifests were taken from small
hand-made folders, each with a GDS of one boundary and a DEF of four
lines. The layout cases used trial manifests of releases 1.0, 1.2, 1.4 and
1.5 in ``/var/cache/rscp-reltest/trial``, written from their release
commits and those folders.

In the source cases, changes (a) are a comment added to
``flow/l4/cts.tcl``, a newline added to ``l4/00_lanes.patch`` and to
``signoff/rscp_l4.limits.toml``, ``l4/design_l4.json`` removed and
``flow/l4/extra.tcl`` added. The edited copies of manifests were kept in
``/var/cache/rscp-reltest/bad``. The cases are listed in the following
table. Every case failed with exit status 2 from make, except those marked
as passing.

================================================  ==========================================================
Input                                             Result
================================================  ==========================================================
changes (a)                                       passed, each file listed as ``left out changed``, ``left
                                                  out missing l4/design_l4.json``, ``left out extra
                                                  flow/l4/extra.tcl``, and ``l4: held by no current
                                                  manifest``
changes (a), ``RELEASE_REPLACED`` empty           ``FAIL changed``, ``missing`` and ``extra`` on the five
                                                  files, ``121 files of release/release_1.4.manifest in ., 5
                                                  failed``
changes (a), newline in ``rtl/rscp_seq.v``        ``FAIL changed rtl/rscp_seq.v`` for releases 1.0, 1.2 and
                                                  1.4
changes (a), comment in ``rscp_common.toml``      ``FAIL changed signoff/rscp_common.toml`` for releases 1.2
                                                  and 1.4
trial 1.5 listed, clean tree                      passed, ``l4: compared with release/release_1.5.manifest``
trial 1.5 listed, comment in ``flow/l4/cts.tcl``  ``FAIL changed flow/l4/cts.tcl`` and ``121 files of
                                                  release/release_1.5.manifest in ., 1 failed``, while
                                                  release 1.4 lists the file as ``left out changed``
trial 1.5 written, not listed                     ``FAIL replacement ...: release/release_1.5.manifest
                                                  exists but is not among the manifests compared, so l4
                                                  would be compared with no manifest``
trial 1.5 without L4's two layout lines           ``FAIL ...: no gds entry for l4, which release 1.5 holds``
                                                  and ``... cannot be read``
release 1.4's manifest naming commit 0000000      ``FAIL ...: commit 0000000 is not in the repository at .,
                                                  so the files of l4 cannot be compared with it``
release 1.4's manifest, one L4 hash altered       ``FAIL flow/l4/cts.tcl at bbac2dc differs from
                                                  .../release_1.4.manifest``
release 1.2's manifest holding ``flow/b0.mk``     ``FAIL flow/b0.mk: no revision rule takes it``
================================================  ==========================================================

At 983c305 the two cases on release 1.4's commit failed ``make
release-sources``. Since e7cd03c they fail ``make release-history``
instead, and ``release-sources`` passes them. The history cases were run
again at e7cd03c in the work tree, with edited copies of release 1.4's
manifest in ``/var/cache/rscp-history/bad`` given through
``RELEASE_MANIFESTS`` and ``RELEASE_REPLACED``. They are listed in the
following table. Every case failed ``release-history`` with exit status 2
from make.

======================================================  ======================================================  ===================
Input                                                   ``release-history``                                     ``release-sources``
======================================================  ======================================================  ===================
manifest naming commit 0000000                          ``FAIL ...: commit 0000000 is not in the repository at  passed
                                                        ., so the files of l4 cannot be compared with it``
manifest with the hash of ``flow/l4/cts.tcl`` altered   ``FAIL flow/l4/cts.tcl at bbac2dc differs from          passed
                                                        .../release_1.4.manifest`` and ``32 files ... 1
                                                        failed``
manifest without its commit line                        ``FAIL ...: no commit line, so the files of l4 cannot   failed, same line
                                                        be compared with it``
``RELEASE_REPLACED`` empty                              ``FAIL release history: no replaced revision given, so  not run
                                                        no file is compared with a commit``
``RELEASE_ROOT`` a folder outside git                   ``FAIL git -C ... rev-parse --is-shallow-repository:    not run
                                                        fatal: not a git repository ...``
``make release-layouts``, replacement by release 15     the replacement's ``FAIL`` line, and                    not run
                                                        ``release-layouts: layouts exit 1, history exit 2``
======================================================  ======================================================  ===================

The cases of the replacement itself, each given as ``RELEASE_REPLACED`` on
the clean worktree, are listed in the following table. Each failed with
exit status 2 and compared nothing.

==================================================================  ====================================================
Entry                                                               Result
==================================================================  ====================================================
``release/release_1.4.manifst:l4:release/release_1.5.manifest``     ``... is not among the manifests compared``
``release/release_1.4.manifest:l5:release/release_1.5.manifest``    ``unknown revision l5``
``release/release_1.4.manifest:l4``                                 ``expected MANIFEST:REVISION:REPLACING_MANIFEST``
``release/release_1.4.manifest:l4:release/release_15.manifest``     ``release/release_15.manifest is not the manifest
                                                                    of a known release``
``release/release_1.4.manifest:l4:relase/release_1.5.manifest``     ``relase/release_1.5.manifest is not in the folder
                                                                    of release/release_1.4.manifest``
``release/release_1.0.manifest:l4:release/release_1.5.manifest``    ``release/release_1.0.manifest holds no l4``
``release/release_1.4.manifest:l4:release/release_1.2.manifest``    ``release 1.2 is not later than release 1.4``
==================================================================  ====================================================

Adding ``release/release_1.5.manifest`` to ``RELEASE_MANIFESTS`` before
it is written failed both checks with ``FAIL release/release_1.5.manifest
is missing`` and ``... release/release_1.5.manifest cannot be read``.

The layout cases are listed in the following table. The folders were
given as ``RELEASE_A0`` to ``RELEASE_L4``, A0's from a second write with
other dates in BGNLIB and BGNSTR.

========================================  ============================================================
Manifests and input                       Result
========================================  ============================================================
trial 1.0, 1.2, 1.4, new L4 layout        passed, ``.../release_1.4.manifest compares a0, a1, b0,
                                          leaves out l4: replaced by a later release``, ``l4: held by
                                          no current manifest``, and the L4 folder is not read
the same, ``RELEASE_REPLACED`` empty      ``FAIL l4 .../l4_15/final.gds gds a76e066f147e3fc3 release
                                          84642e7cbfd5710c`` and the same for the DEF
trial 1.0 to 1.5, new L4 layout           passed, A0, A1 and B0 with every manifest, ``l4: compared
                                          with .../release_1.5.manifest``
the same, L4 layout of trial 1.4          ``FAIL l4`` on GDS and DEF for release 1.5 alone
the same, one L4 vertex moved by 5 units  ``FAIL l4 .../l4_15_edit/final.gds gds 346150be99a58ea9
                                          release a76e066f147e3fc3``
the same, A0 layout of another shape      ``FAIL a0`` on GDS and DEF for each of the four manifests
released 1.0, 1.2, 1.4, small folders     ``FAIL`` on A0, A1 and B0 for each manifest, since the
                                          folders are not the released layouts, while release 1.4
                                          ``compares a0, a1, b0, leaves out l4`` and the L4 folder is
                                          not read
========================================  ============================================================

12. Release 1.5
---------------

Release 1.5's manifest (``release/release_1.5.manifest``) was written by
``make release-manifest RELEASE_NAME=1.5`` at commit 99f17a2, with the
layouts of A0, A1 and B0 from a clean clone of 344b27e (``make gds a1-gds
b0-gds l4-gds``, 5.5 min) and L4's from the work build of 99f17a2's
scripts. It holds 123 sources, release 1.4's paths with L4's files of the
tree from the pin. L4's layout was read from both builds with the same
hashes (GDS 876c53ab..., DEF de1f32af..., the DEF signed off at afca03a).
The manifest joins ``RELEASE_MANIFESTS`` in commit 13d3710, and the
checks then print the following.

.. code-block:: text

   release sources: 123 files of release/release_1.5.manifest in ., all equal
   release sources: l4: compared with release/release_1.5.manifest
   release layouts: b0: compared with release/release_1.2.manifest, release/release_1.4.manifest, release/release_1.5.manifest
   release layouts: l4: compared with release/release_1.5.manifest
   release history: 32 files of l4 of release/release_1.4.manifest at its commit bbac2dc, all equal
   release-layouts: layouts exit 0, history exit 0

Each check was seen to fail once on a changed L4 file, with the first
manifest of release 1.5 (written at 6a9a619, before a dead call left the
clock script) in a throwaway work tree. The rules and the manifest format
are the same in the final one.

========================================  ============================================================
Input                                     Result
========================================  ============================================================
``flow/l4/cts.tcl`` with a line added     ``make release-sources``: ``FAIL changed flow/l4/cts.tcl``,
                                          ``123 files of release/release_1.5.manifest in ., 1
                                          failed``, exit 2
L4's DEF with one cell moved              ``make release-layouts``: ``FAIL l4 .../final.def def
                                          4af2ba41a27b4f5a release de1f32afe32f08d0``, exit 2
========================================  ============================================================

13. Not run
-----------

The manifests record the layouts of ``make signoff`` as of their release,
so a change of the kit, the platform files or the tools that moves a shape
will fail ``release-layouts`` even with unchanged sources. A0's and A1's
flow scripts, the constraints and the shared parts of the flow, which B0
and L4 run with their own settings, are held by no manifest, only through
the layouts they make. Release 1.4's and 1.5's checks ran in their clean
``make signoff`` runs (``runs/release.rst`` sections 11 and 13).

Release 1.4's L4 was rebuilt from bb5d7a7 with the DEF and GDS hashes of
its manifest, for the power table of the clock record
(``runs/power_l4_clock.rst``).
