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

4. Not run
----------

Neither target is part of ``make test`` or ``make signoff`` yet. The
manifest records the layouts of ``make signoff`` as of release 1.0, so a
change of the kit, the platform files or the tools that moves a shape will
fail ``release-layouts`` even with unchanged sources.
