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

7. Not run
----------

The manifests record the layouts of ``make signoff`` as of their release,
so a change of the kit, the platform files or the tools that moves a shape
will fail ``release-layouts`` even with unchanged sources. A0's and A1's
flow scripts, the constraints and the shared parts of the flow are held by
no manifest, only through the layouts they make.
