SRAM inputs under a core reset between clock edges
==================================================

1. Cause and change
-------------------

``rst_core_n`` is asserted asynchronously. Up to commit 9004968 the core
reset synchronizer cleared both of its flops at once, so the core reset net
fell at any moment of the ``clk_core`` period. The flops that it clears
drive the inputs of the single-port SRAM macros (``host_en`` and
``host_we`` of the register block, the estimator's spectra address, the
window write registers ``mid0_we`` and the others of the capture) and of
the lane banks. Their inputs therefore moved between clock edges, and
because the window and spectra SRAMs keep their contents through a core
reset, such a move near an edge can write a stray word.

The change in the working tree makes the core reset assert in step with
``clk_core`` as well, through two more flops (``stage3``, ``stage4``)
behind the synchronizer. Only the port registers (``irq``, ``res_valid``
and ``res_data``) keep a reset that asserts at once (``rst_port_n``). The
runs below were made on the working tree at 7f29649 with the reset change
to ``rtl/rscp.v``, ``rtl/rscp_regs.v``, ``rtl/rscp_reset_sync.v`` and
``rtl/rscp_result.v`` not yet committed (``git diff HEAD -- rtl``
SHA-256 beginning ``71812c3545ea52c3``), and repeated with the same
figures at 393feee with the same change. The RTL of both commits equals
that of 9004968.

2. Test
-------

``bench/sram_edges.sv`` is bound by module name into every
``rscp_sram_1p_256x48`` and ``rscp_sram_2p_256x32`` wrapper. It records
the time of the last rising edge of the wrapper's ``clk`` and fails with
``$error`` on any change of ``en``, ``we``, ``addr``, ``wdata`` or
``wmask`` (``wr_en``, ``wr_addr``, ``wr_data``, ``rd_en`` and ``rd_addr``
of a bank) at another time. Bits that were unknown before the change, and
changes before the first edge, are not checked.

``bench/sram_edges_tb.sv`` instantiates ``rscp`` with the locked AHB
master model, drives the sample port itself and ties ``res_ready`` high.
After power-up it loads all 2,048 spectra words and captures one subframe.
It then asserts ``rst_core_n`` 0.6, 2.4, 3.7, 5.0 and 6.4 ns after a
``clk_core`` rising edge (the clock is high for the first 3.617 ns) in each
of the following cases, 25 resets in all.

=====  ====================================================  ==========================================
Case   Reset placed in the cycle after                       Checked after core-ready
=====  ====================================================  ==========================================
\(a)   a spectra write edge (INV[0][6] at 0x4030, then        written half holds the old or new value
       SPEC[2][6], INV[4][6], SPEC[6][6], INV[1][6]),         (new if OKAY), neighbours by AHB read,
       ``host_en`` and ``host_we`` high                       every other word of the 8 macros unchanged
\(b)   window write 17, 70, 123, 176 or 229 of a capture     every window word old or equal to a clean
       (midamble and DwPTS windows in turn)                   capture of the same subframe, spectra
                                                              unchanged
\(c)   a DwPTS window read, a midamble window read or a       STATUS 0, spectra words by AHB read, all
       spectra read of a running set                          8 macros unchanged
=====  ====================================================  ==========================================

The reset is held for five edges and released 3.1 ns after an edge, and
the bench then polls ID until the bridge answers OKAY. The contents of the
eight single-port macros are read from the kit model. The run passes only
if the simulator exits with 0, the log holds ``SRAM EDGES PASS``, all
``8 + 2 * LANES`` wrappers report edges and input changes, and no input
changed between edges.

The targets are listed in the following table.

========================  =====================================================================
Target                    Runs
========================  =====================================================================
``sram-edges``            the test on ``RTL_DIR`` with ``LANES`` (output in
                          ``build/sram_edges/<RTL_DIR with / as _>``)
``sram-edges-revisions``  A0 (``rtl``) and the copies of A1, B0, L4 (``LANES=4``) and F1
``sram-edges-before``     the test on the RTL of ``SRAM_EDGES_BEFORE`` (9004968), which must fail
                          on inputs that changed between edges and on nothing else
========================  =====================================================================

3. Before the change
--------------------

``make sram-edges RTL_DIR=build/sram_edges/old_rtl`` (the RTL of 9004968)
exits with 2 after 3 s, and ``make sram-edges-before`` passes on that
failure. Every one of the 25 resets moves SRAM inputs between edges, 192
changes in all::

    sram_edges_tb.dut.u_estimator.u_spectra.spec0 we changed between clock edges at 241041.097 ns, last edge 241040.497 ns, 0.600 ns after it (1 to 0)
    sram_edges_tb.dut.u_estimator.u_spectra.spec0 en changed between clock edges at 241041.097 ns, last edge 241040.497 ns, 0.600 ns after it (1 to 0)
    sram_edges_tb.dut.u_estimator.u_spectra.spec0 addr changed between clock edges at 241041.097 ns, last edge 241040.497 ns, 0.600 ns after it (06 to 00)
    sram_edges_tb.dut.u_capture.cap_mid0 we changed between clock edges at 251371.249 ns, last edge 251370.649 ns, 0.600 ns after it (1 to 0)
    sram_edges_tb.dut.u_capture.cap_mid0 addr changed between clock edges at 251371.249 ns, last edge 251370.649 ns, 0.600 ns after it (10 to 00)
    sram_edges_tb.dut.u_capture.cap_dw0 we changed between clock edges at 274398.871 ns, last edge 274396.471 ns, 2.400 ns after it (1 to 0)
    sram_edges_tb.dut.u_capture.cap_dw0 en changed between clock edges at 343467.303 ns, last edge 343466.703 ns, 0.600 ns after it (1 to 0)
    sram_edges_tb.dut.u_estimator.g_lane[0].u_lane.bank_a wr_en changed between clock edges at 414939.223 ns, last edge 414938.623 ns, 0.600 ns after it (1 to 0)
    sram_edges_tb.dut.u_estimator.u_spectra.spec0 addr changed between clock edges at 414939.223 ns, last edge 414938.623 ns, 0.600 ns after it (28 to 00)
    sram_edges_tb.dut.u_estimator.g_lane[0].u_lane.bank_b rd_en changed between clock edges at 733719.901 ns, last edge 733719.301 ns, 0.600 ns after it (1 to 0)
    sram edges: 25 core resets, 12 wrappers, 387564 input changes, 192 between clock edges
    SRAM EDGES FAIL: 0 bench errors, 0 bus errors, 192 changes between edges

In case (a) the shared ``we`` of all four spectra macros, the ``en`` of the
written macro and the shared address (6 to 0) fall. In case (b) ``en``,
``we`` and ``addr`` of both macros of the window fall. In case (c) the
DwPTS ``en``, the midamble ``en`` and address, the spectra ``en`` and
address, and the banks' ``wr_en`` and ``rd_en`` fall. The content checks
pass, because the kit's RTL model writes only at a clock edge. Every
spectra write of case (a) ends with ERROR and leaves the old value.

4. After the change
-------------------

``make sram-edges-revisions`` passes on every revision in 15 s. The
results are listed in the following table, with the simulator's wall time
of each run.

========  =====================  =====  ========  =============  =============  =======  =======
Revision  ``RTL_DIR``            LANES  Wrappers  Input changes  Between edges  Time     Verdict
========  =====================  =====  ========  =============  =============  =======  =======
9004968   build/sram_edges/      2      12        387,564        192            3 s      FAIL
          old_rtl
A0        rtl                    2      12        387,962        0              2 s      pass
A1        build/a1/src/rtl       2      12        387,962        0              3 s      pass
B0        build/b0/src/rtl       2      12        387,754        0              2 s      pass
L4        build/l4/src/rtl       4      16        456,420        0              5 s      pass
F1        build/f1/src/rtl       2      12        387,754        0              3 s      pass
========  =====================  =====  ========  =============  =============  =======  =======

With the change the core goes on for two more edges after ``rst_core_n``
falls. Every spectra write of case (a) then ends with ERROR and holds the
new value, as the interface document allows for a write that the core
performed. In case (b) two more chips are written into each macro of the
window (4 words in all per reset), and each holds the chip of the clean
capture.

5. Not checked
--------------

The test runs the RTL in zero delay with the kit's behavioral SRAM model,
so it shows where an input moves, not whether a macro would write a stray
word. In ``test_mode`` the pin still drives the core reset directly, and no
reset in that mode, nor a pulse shorter than one ``clk_core`` period, was
driven. The content checks were seen to fail once, on a copy of the RTL
whose spectra write mask was all ones, where the neighbour reads and the
macro comparison of case (a) failed.
