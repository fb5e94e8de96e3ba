AHB reset on the request edge
=============================

1. Case
-------

The held-payload assertion (``payload_rules`` in ``rscp_ahb_slave``) lets
the payload change only at the edge on which ``req`` rises. An AHB reset
that falls in the same time step as that ``clk_fabric`` edge loads the
payload and clears ``req`` in one instant, so the old assertion saw a
payload change with ``req`` low before and after. The RTL is right in that
case, and the assertion now also accepts a change while ``ahb_hresetn`` is
low at its sample point 1 ps after the edge.

The directed case ``bench/ahb_reset_edge_tb.sv`` instantiates ``rscp`` at
its default lane count, binds ``tb/rscp_probes.sv`` and drives the bus
through the testbench's AHB master. Its steps are listed in the following
table, with f0 the edge at which the slave takes the write.

====  ====================================================================
Step  Stimulus and check
====  ====================================================================
1     Power-up reset, ID polled until OKAY, ``TAP_THRESH`` written with
      0x00123456, ID read so that another payload is held, 8 idle cycles
2     Write of 0x00ABCDEF to ``TAP_THRESH`` (0x018), taken at f0. The
      bench checks that ``req`` is low and ``raise`` high after f0.
3     ``ahb_hresetn`` falls in the time step of edge f1. The bench checks
      that the payload changed at f1 and that ``req`` is low 1 ps later.
4     ``ahb_hresetn`` rises 0.5 ns after f3, two cycles later. A START
      with ``SET_ID`` 9 is on the bus in the first cycle after the reset,
      followed by reads of ``STATUS``, ``TAP_THRESH`` and ``CTRL``.
5     The caught write must end without a response and read back either
      0x00123456 (dropped) or 0x00ABCDEF (performed). The START must end
      OKAY after at least 16 wait states, ``CTRL`` must read 0x00000090,
      and ``STATUS`` must show ``RUNNING`` without ``ARM_REFUSED`` or
      ``START_REFUSED``.
6     A normal ``TAP_THRESH`` write and read, then 100 idle cycles. The
      accesses that the bridge performs (``bus_valid``) must hold the
      caught write at most once and the START exactly once.
====  ====================================================================

The set started in step 4 works on the window SRAMs as they came up,
which are unknown in simulation. From A1 on, ``CORR_SAT`` turns unknown
about 220 ns into the set, so ``STATUS`` is read only right after the
START.

2. Commands
-----------

``bench/ahb_reset.mk`` holds the targets. ``PROBES`` names the assertion
file (``tb/rscp_probes.sv`` by default), and the old one is written by
``git show 602befc:tb/rscp_probes.sv`` when it is named. The Makefile did
not include ``bench/ahb_reset.mk`` yet, so the runs were made with the
following commands. Once it is included, ``make`` alone takes the same
targets.

.. code-block:: sh

   make -f Makefile -f bench/ahb_reset.mk ahb-reset-edge
   make -f Makefile -f bench/ahb_reset.mk ahb-reset-edge PROBES=build/ahb_reset_edge/old_probes.sv
   make -f Makefile -f bench/ahb_reset.mk ahb-reset-edge-revisions
   make -f Makefile -f bench/ahb_reset.mk ahb-reset-edge-revisions PROBES=build/ahb_reset_edge/old_probes.sv
   make -f Makefile -f bench/ahb_reset.mk ahb-reset-edge RTL_DIR=build/ahb_reset_edge/sources/head/src/rtl
   make -f Makefile -f bench/ahb_reset.mk ahb-reset-edge RTL_DIR=build/ahb_reset_edge/sources/head/src/rtl \
       PROBES=build/ahb_reset_edge/old_probes.sv

``ahb-reset-edge-revisions`` runs the same file list on the patched copies
of A1, B0, L4 and F1 in ``build/<revision>/src/rtl``, as they stand. L4's
copy sets the default of ``LANES`` to 4, and its log shows
``rscp with LANES = 4``. A run passes only when the simulator exits 0
within 900 s, the log holds ``BENCH PASS`` and no error is reported.

3. Results
----------

The runs were made on the working tree at 7f29649 with the corrected
probes file (7f29649 changes only the interface document against 9004968,
where the runs began). The working tree also held uncommitted RTL changes
to the core reset synchronizer and its users, which the revision copies
contain too, so A0 was also run on the committed ``rtl/`` of 9004968
(taken with ``git archive`` into ``build/ahb_reset_edge/sources/head``).
The results are listed in the following table, with the exit status of
make.

=========================  =====================  ======  ========
RTL                        Probes file            Exit    Verdict
=========================  =====================  ======  ========
A0, working tree           corrected              0       pass
A0, working tree           old (602befc)          2       fail
A0, committed rtl/         corrected              0       pass
A0, committed rtl/         old (602befc)          2       fail
A1, B0, L4, F1 copies      corrected              0       pass
A1, B0, L4, F1 copies      old (602befc)          2       fail
=========================  =====================  ======  ========

Every failing run stopped on the simulator's exit status 1 from the old
assertion, reported at 638.101 ns in
``ahb_reset_edge_tb.dut.u_ahb.payload_rules``, line 85 of the old file::

   held payload changed with req 0 before and 0 after

Every run, failing or not, gave the same bench lines (times in ps)::

   638101 ahb_reset_edge: ahb_hresetn fell with the clk_fabric edge at 638100, payload 0018 00abcdef held, req 0
   1198100 ahb_reset_edge: caught write dropped, TAP_THRESH reads 00123456
   1198100 ahb_reset_edge: START held 21 cycles, CTRL 00000090, STATUS 00000008
   2389100 ahb_reset_edge: core performed the caught write 0 times and START 1 times

The caught write is therefore dropped in every revision, and the START in
the first cycle after the reset is performed once after 21 wait states.
One run takes about 0.2 s, compile included, and the four revisions take
0.75 s together.

4. Checks seen to fail
----------------------

Apart from the old probes file, the bench failed as it should on a copy of
A0's RTL whose reset sets ``guard_done`` instead of clearing it. The START
then ended ERROR after 2 wait states and ``CTRL`` read 0x00000000. A
missing simulator (``SIM=/nonexistent/sim``, exit 127) and a missing
probes file also failed the run. A reset 1 ps after the edge passed the old
assertion in a one-off run of an edited copy of the bench, and is not part
of the case.
