Release bars
============

1. Runs
-------

The release bars (``signoff run CONFIG --release``) were run on both
revisions of release 1.0 in a clean clone whose build folder holds the
layouts that ``make signoff`` built from commit 3ca7d06. The clone was
moved to commit c506f4a, which adds only the locked limits file of
revision B0, so that the lock check sees the lock as it stands. Every
build stamp matched, so nothing was rebuilt. Each run had a folder of its
own (``build/signoff/release_a0`` and ``build/signoff/release_a1``).

The following table gives the results.

========  ===============================================  =======  ======  =======
Revision  Command                                          Verdict  Passed  Time
========  ===============================================  =======  ======  =======
A0        ``signoff run signoff/rscp.toml --release``      PASS     30      978 s
A1        ``signoff run signoff/rscp_a1.toml --release``   PASS     31      1,016 s
========  ===============================================  =======  ======  =======

Both runs reproduced release 1.0's figures: setup +0.66161 ns (A0) and
+0.34637 ns (A1) at the slow corner, hold +0.10235 and +0.10247 ns at the
fast corner, 44.33 mW, and the record check passed on both. The excerpts
are ``runs/release_bars_a0.txt`` and ``runs/release_bars_a1.txt``.

2. Notes of the runs
--------------------

The bars ran the same checks as the sign-off runs, with these notes:

* The kit's extra DRC rules and the density check were not run, because
  the release holds over 10,000 cells.
* The rtl check proves 28,054 (A0) and 28,061 (A1) compare points; 373
  and 372 rest on 20,000 random cycles.
* The mutants check drew three survivors over all modules and one in
  control logic (27 of 30 and 19 of 20), the rows of ``signoff/pending``.
* The project's own rows of ``signoff/pending`` carry no check name in
  their keys, so they are not sign-off items, and the bars passed with
  them listed.
