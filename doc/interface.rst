======================
RSCP Engine Interface
======================

1. Ports
========

The block ``rscp`` has a sample input port, a result output port with an
interrupt, an AHB-Lite slave, two clocks with a core reset, and scan test
ports. The ports are listed in the following table. Budgets are the external
input or output delays, in ns, of the ``func`` mode.

==================  =====  ===  ==============  =====  ==============
Port                Width  Dir  Clock           Edge   Budget (ns)
==================  =====  ===  ==============  =====  ==============
``smp_valid``       1      in   ``clk_core``    west   input 2.9
``smp_sof``         1      in   ``clk_core``    west   input 2.9
``smp_data``        96     in   ``clk_core``    west   input 2.9
``res_valid``       1      out  ``clk_core``    east   output 4.0
``res_data``        32     out  ``clk_core``    east   output 4.0
``res_ready``       1      in   ``clk_core``    east   input 4.0
``irq``             1      out  ``clk_core``    east   output 4.0
``ahb_hresetn``     1      in   ``clk_fabric``  north  input 5.0
``ahb_hsel``        1      in   ``clk_fabric``  north  input 5.0
``ahb_haddr``       16     in   ``clk_fabric``  north  input 5.0
``ahb_htrans``      2      in   ``clk_fabric``  north  input 5.0
``ahb_hwrite``      1      in   ``clk_fabric``  north  input 5.0
``ahb_hsize``       3      in   ``clk_fabric``  north  input 5.0
``ahb_hwdata``      32     in   ``clk_fabric``  north  input 5.0
``ahb_hready``      1      in   ``clk_fabric``  north  input 5.0
``ahb_hrdata``      32     out  ``clk_fabric``  north  output 4.5
``ahb_hreadyout``   1      out  ``clk_fabric``  north  output 4.5
``ahb_hresp``       1      out  ``clk_fabric``  north  output 4.5
``clk_core``        1      in                   north
``clk_fabric``      1      in                   north
``rst_core_n``      1      in   async           north  max 3.0
``scan_en``         1      in   static          south
``test_mode``       1      in   static          south
``scan_in[7:0]``    8      in   ``clk_core``    south  input 1.81
``scan_in[8]``      1      in   ``clk_fabric``  south  input 2.5
``scan_out[7:0]``   8      out  ``clk_core``    south  output 1.81
``scan_out[8]``     1      out  ``clk_fabric``  south  output 2.5
==================  =====  ===  ==============  =====  ==============

Every input is driven by ``sg13g2_buf_4`` (the clocks by ``sg13g2_buf_8``),
and every output drives 20 fF. Every output comes straight from a flop, and
``res_ready`` and the AHB inputs feed only flops, so no path runs from an
input to an output. ``ahb_hresetn`` is timed as a ``clk_fabric`` input for
recovery and removal. ``rst_core_n`` is asynchronous, and its delay to the
reset synchronizer is bounded to 3.0 ns with no hold check. ``scan_en`` and
``test_mode`` are 0 in ``func`` and 1 in ``shift``. Bits 0 to 7 of
``scan_in`` and ``scan_out`` belong to ``clk_core`` chains and bit 8 to the
``clk_fabric`` chain, and in the RTL ``scan_out`` is driven low. The scan
ports take a quarter of their clock's period on each side, which the table
gives for the ``func`` mode. In ``shift`` both clocks run at 40 ns, and every
port takes a quarter of that period, 10.0 ns, on each side.

2. Sample port
==============

2.1 Chip format
---------------

A chip is transferred in every cycle with ``smp_valid`` high. The port has
no ready, and a chip may arrive in any cycle. The bits of ``smp_data`` are
listed in the following table, each field a 12-bit two's complement value.

===========  =========  =======  ====  ======
Bits         Antenna    Phase    Part  Stream
===========  =========  =======  ====  ======
[11:0]       0          0        I     0
[23:12]      0          0        Q     0
[35:24]      0          1        I     1
[47:36]      0          1        Q     1
[59:48]      1          0        I     2
[71:60]      1          0        Q     2
[83:72]      1          1        I     3
[95:84]      1          1        Q     3
===========  =========  =======  ====  ======

2.2 Chip counting and capture
-----------------------------

A valid chip with ``smp_sof`` high is chip 0 of a subframe, and every later
valid chip is numbered one higher, up to 8191, where the count stops. The
count runs whether or not the capture is armed. ``smp_sof`` without
``smp_valid`` has no effect. After a core reset the count is unknown until
the next ``smp_sof``, and no window is written before it.

The arm request (``CTRL.ARM``) sets the ``ARMED`` flag. The flag is examined
only when chip ``MID_OFFSET`` arrives. If it is set then, ``ARMED`` clears,
``CAPTURING`` sets, and the capture writes chips ``MID_OFFSET`` to
``MID_OFFSET`` + 255 into the midamble SRAMs and chips ``DW_OFFSET`` to
``DW_OFFSET`` + 255 of the same subframe into the DwPTS SRAMs. When the last
chip of the later window is written, ``CAPTURING`` clears and ``CAP_DONE``
sets. Software keeps ``MID_OFFSET`` <= ``DW_OFFSET`` and both offsets at or
below 6144, and the hardware does not check these rules. Samples are
ignored while the core is in reset, which begins at the second or third
``clk_core`` edge after ``rst_core_n`` falls (section 8.2).

3. Result port
==============

3.1 Handshake
-------------

A word is transferred in every cycle in which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it stays high and
``res_data`` stays unchanged until the word is transferred, except under a
core reset. ``res_ready`` may change in any cycle, and a two-entry skid
buffer holds the words while it is low.

3.2 Records
-----------

When the estimation of a set ends, the result unit sends eight records,
cells 0 to 7 in cell order, of four words each. The words are listed in the
following table.

====  =========  ==============================================
Word  Bits       Contents
====  =========  ==============================================
0     [31]       1, marks the first word of a record
0     [30:27]    ``SET_ID`` of the set
0     [26:24]    cell c
0     [23:16]    timing T_c (0 to 192)
0     [15:13]    rank of the cell (0 is the strongest)
0     [12:0]     0
1     [31:24]    0
1     [23:0]     peak energy P_c
2     [31:28]    0
2     [27:0]     RSCP of cell c on antenna 0, low 28 bits
3     [31:28]    0
3     [27:0]     RSCP of cell c on antenna 1, low 28 bits
====  =========  ==============================================

Bit 31 is set in word 0 only. A receiver that loses words, for example
through a core reset, drops the partial record and takes the next word with
bit 31 set as the start of a whole record. ``SET_DONE`` sets and ``RUNNING``
clears at the second ``clk_core`` edge after the cycle in which the last
word of the set is transferred.

4. AHB-Lite slave
=================

4.1 Transfers
-------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ, both handled alike). IDLE and
BUSY transfers complete with OKAY and no wait state. Only word accesses
(``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) are legal. The slave passes one
transfer at a time to the core and holds the next one with wait states.

Every data phase of a taken transfer has at least one wait state
(``ahb_hreadyout`` low, ``ahb_hresp`` low), because the core runs on its own
clock. The transfer then ends in one of two ways:

- OKAY: one cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` low. Read
  data is valid on ``ahb_hrdata`` in that cycle.
- ERROR: one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high, then
  one cycle with both high. ``ahb_hrdata`` carries no data.

The number of wait states is not fixed, since the two clocks are
asynchronous. Derived from the handshake, with ``clk_core`` at 7.2338 ns a
register access has 6 or 7 wait states and a spectra access 8 or 9, and
back to back each access takes 9 to 11 ``clk_fabric`` cycles, or 11 to 13
for spectra, because each request waits for the previous acknowledge to
fall. At F1's 6.1035 ns a register access also has 6 or 7 wait states and
a spectra access 7 or 8, and back to back an access takes 9 or 10 cycles,
or 10 or 11 for spectra.
``ahb_hreadyout`` is high while ``ahb_hresetn`` is low.

4.2 Responses
-------------

The response to each kind of access is listed in the following table.

+------------------------------------------+----------------------------------------------+
| Access                                   | Response                                     |
+==========================================+==============================================+
| Legal access to a register, or to a code | OKAY, performed                              |
| or spectra word while no set runs        |                                              |
+------------------------------------------+----------------------------------------------+
| Access to an unmapped address            | OKAY, a read returns 0, a write is ignored   |
+------------------------------------------+----------------------------------------------+
| Write to a read-only register or field   | OKAY, ignored                                |
+------------------------------------------+----------------------------------------------+
| Size other than a word, or an unaligned  | ERROR, no effect                             |
| address                                  |                                              |
+------------------------------------------+----------------------------------------------+
| Access to ``CODE_*``, ``INV`` or         | ERROR, no effect                             |
| ``SPEC`` while ``RUNNING``               |                                              |
+------------------------------------------+----------------------------------------------+
| Any access while the slave reads         | ERROR, no effect                             |
| core-ready low (section 8)               |                                              |
+------------------------------------------+----------------------------------------------+

5. Registers
============

5.1 Register map
----------------

The registers sit in the core domain behind the bridge. The byte address is
``ahb_haddr``. The map is listed in the following table, with the value that
each register reads after a core reset.

===========  ==================  =======  ==========  ======================
Address      Name                Access   Reset       Contents
===========  ==================  =======  ==========  ======================
0x000        ``CTRL``            RW       0x00000000  arm, start, set number
0x004        ``STATUS``          RO, W1C  0x00000000  flags
0x008        ``INT_MASK``        RW       0x00000000  interrupt enables
0x00C        ``MID_OFFSET``      RW       0x00000160  midamble window start
0x010        ``DW_OFFSET``       RW       0x00000360  DwPTS window start
0x014        ``ALIGN``           RW       0x000001F0  slice alignment
0x018        ``TAP_THRESH``      RW       0x00000040  tap power threshold
0x01C        ``ID``              RO       0x52534350  block identifier
0x020        ``SET_CYCLES``      RO       0x00000000  estimation cycles
0x024        ``TOTAL_CYCLES``    RO       0x00000000  set cycles
0x040 + 8c   ``CODE_LO[c]``      RW       0x00000000  code bits 31 to 0
0x044 + 8c   ``CODE_HI[c]``      RW       0x00000000  code bits 63 to 32
0x4000 + 8m  ``INV[c][k]``       RW       not reset   inverse spectrum bin
0x4004 + 8m  ``SPEC[c][k]``      RW       not reset   midamble spectrum bin
===========  ==================  =======  ==========  ======================

Here c is the cell (0 to 7), k the bin (0 to 127) and m = 128c + k. Every
other address is unmapped.

5.2 CTRL
--------

The fields of ``CTRL`` are listed in the following table. Every write to
``CTRL`` also writes ``SET_ID``.

======  ==========  ======  =========================================
Bits    Field       Access  Function
======  ==========  ======  =========================================
[0]     ARM         RW      write 1 requests arming, reads ``ARMED``,
                            write 0 has no effect
[1]     START       WO      write 1 requests a set start, reads 0
[3:2]   reserved    RO      reads 0
[7:4]   SET_ID      RW      set number carried by the records
[31:8]  reserved    RO      reads 0
======  ==========  ======  =========================================

A set carries the ``SET_ID`` written with its accepted ``START``, and a later
write to ``CTRL`` does not change the records of a running set.

5.3 STATUS
----------

The fields of ``STATUS`` are listed in the following table. Writing 1 to a
W1C bit clears it, and writing 0 has no effect.

======  ===============  ======  ============================================
Bits    Field            Access  Set by
======  ===============  ======  ============================================
[0]     ARMED            RO      accepted arm, until the capture starts
[1]     CAPTURING        RO      capture start, until done or aborted
[2]     CAP_DONE         W1C     both windows written
[3]     RUNNING          RO      accepted start, until the last record word
[4]     SET_DONE         W1C     last record word transferred
[5]     ARM_REFUSED      W1C     arm request refused
[6]     START_REFUSED    W1C     start request refused
[7]     CORR_SAT         W1C     correlation energy saturated, in revision
                                 A1 (reserved and read as 0 in A0)
[8]     CAP_ABORT        W1C     ``smp_sof`` during a capture
[31:9]  reserved         RO      reads 0
======  ===============  ======  ============================================

If an event sets a sticky bit in the same cycle as a write clears it, the
event wins and the bit reads 1.

``CORR_SAT`` is set in every ``clk_core`` cycle in which the energy of a
cell at an offset saturates (E_full >> 12 >= 2^24, section 6.2 of the
specification). That cell's peak then reads 2^24 - 1. In A0 the same
saturation goes unreported.

5.4 INT_MASK and the interrupt
------------------------------

``INT_MASK`` bits 2, 4, 5, 6 and 8 enable the sticky ``STATUS`` bits of the
same number (1 = enabled). Bit 7 enables ``CORR_SAT`` in revision A1, and in
A0 it reads 0 and ignores writes. All other bits read 0. ``irq`` is a flop
that is high while any enabled sticky bit is set. It follows the bits with
a delay of one cycle. The mask bits of each revision are listed in the
following table.

========  ===================  ======================
Revision  Mask bits            ``INT_MASK`` after
                               writing 0xFFFFFFFF
========  ===================  ======================
A0        2, 4, 5, 6, 8        0x00000174
A1        2, 4, 5, 6, 7, 8     0x000001F4
========  ===================  ======================

5.5 Parameter registers
-----------------------

The fields of the parameter and counter registers are listed in the
following table. Unlisted bits read 0 and ignore writes.

================  =======  ==================================================
Register          Bits     Function
================  =======  ==================================================
``MID_OFFSET``    [12:0]   first chip of the midamble window (default 352)
``DW_OFFSET``     [12:0]   first chip of the DwPTS window (default 864)
``ALIGN``         [8:0]    signed slice alignment in chips (default -16)
``TAP_THRESH``    [23:0]   tap power threshold (default 64)
``ID``            [31:0]   0x52534350
``SET_CYCLES``    [31:0]   ``clk_core`` cycles from the estimator's start to
                           the cycle in which the set's last record word is
                           transferred, for the last completed set
``TOTAL_CYCLES``  [31:0]   ``clk_core`` cycles from the accepted ``START``
                           to the same cycle
================  =======  ==================================================

Both counters saturate at 2^32 - 1 and are loaded at the end of each set.
Between sets they keep the figures of the last completed set, and after a
core reset they read 0 until a set completes.

5.6 Codes and spectra
---------------------

``CODE_LO[c]`` holds chips 0 to 31 of the SYNC-DL code of cell c and
``CODE_HI[c]`` chips 32 to 63. A code bit of 0 is a chip of +1 and a bit of 1
a chip of -1.

``INV[c][k]`` and ``SPEC[c][k]`` hold bin k of the inverse and the direct
midamble spectrum of cell c. Bits [11:0] are the real part and bits [23:12]
the imaginary part, in 12-bit two's complement with 1024 standing for 1.0.
Bits [31:24] read 0 and ignore writes. Both live in the spectra SRAMs, which
keep their contents through a core reset and hold no defined value after
power-up.

6. Arming and starting
======================

The control requests are checked against the flags as they read in the
cycle in which the core performs the write. The outcomes are listed in the
following table.

+------------------------------------------+----------------------------------------------+
| Request and condition                    | Outcome                                      |
+==========================================+==============================================+
| ARM while no set runs                    | Accepted, ``ARMED`` sets (it stays set if it |
|                                          | already was)                                 |
+------------------------------------------+----------------------------------------------+
| ARM while ``CAPTURING``                  | Accepted, arms the capture of the next       |
|                                          | subframe                                     |
+------------------------------------------+----------------------------------------------+
| ARM while ``RUNNING``                    | Refused, ``ARM_REFUSED`` sets, ``ARMED``     |
|                                          | unchanged                                    |
+------------------------------------------+----------------------------------------------+
| ARM accepted in or after the cycle in    | Waits for chip ``MID_OFFSET`` of the next    |
| which chip ``MID_OFFSET`` of the current | subframe, no flag                            |
| subframe is examined                     |                                              |
+------------------------------------------+----------------------------------------------+
| START while ``RUNNING``, ``ARMED`` and   | Accepted, ``RUNNING`` sets                   |
| ``CAPTURING`` are all clear              |                                              |
+------------------------------------------+----------------------------------------------+
| START while any of them is set           | Refused, ``START_REFUSED`` sets              |
+------------------------------------------+----------------------------------------------+
| ARM and START in one write               | ARM is judged first, so the START sees       |
|                                          | ``ARMED`` and is refused                     |
+------------------------------------------+----------------------------------------------+
| ARM and START in one write while         | Both refused, both flags set                 |
| ``RUNNING``                              |                                              |
+------------------------------------------+----------------------------------------------+
| ``SET_ID`` and START in one write        | The set carries the new ``SET_ID``           |
+------------------------------------------+----------------------------------------------+
| START with no capture since power-up     | Accepted, the set works on whatever the      |
|                                          | window SRAMs hold                            |
+------------------------------------------+----------------------------------------------+

A capture aborted by ``smp_sof`` leaves ``ARMED`` clear, so the next
capture needs a new ARM, unless an ARM was accepted during the capture.
That ARM stays set and arms the subframe that the ``smp_sof`` starts. The
windows then hold a mix of old and new chips.

7. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is
listed in the following table.

+------------------------------------------+----------------------------------------------+
| Case                                     | Outcome                                      |
+==========================================+==============================================+
| AHB access to ``CODE_*``, ``INV`` or     | ERROR and no effect, for reads and writes    |
| ``SPEC`` during a set                    | alike                                        |
+------------------------------------------+----------------------------------------------+
| ``smp_sof`` during a capture             | Capture aborted, ``CAPTURING`` clears,       |
|                                          | ``CAP_ABORT`` sets and ``CAP_DONE`` stays    |
|                                          | clear. The chip starts a new subframe.       |
+------------------------------------------+----------------------------------------------+
| Result back-pressure                     | The set stays ``RUNNING`` until its last     |
|                                          | word is transferred. Meanwhile START and ARM |
|                                          | are refused and code and spectra accesses    |
|                                          | get ERROR, so every record carries its own   |
|                                          | set's values.                                |
+------------------------------------------+----------------------------------------------+
| Sticky event and W1C in one cycle        | The event wins and the bit reads 1           |
+------------------------------------------+----------------------------------------------+
| Write to ``MID_OFFSET``, ``DW_OFFSET``,  | Accepted at once. The capture or set in      |
| ``ALIGN`` or ``TAP_THRESH`` during a     | progress may use the old or the new value,   |
| capture or a set                         | so software writes them only while no        |
|                                          | capture or set runs.                         |
+------------------------------------------+----------------------------------------------+
| Capture and a set on the window SRAMs    | Never meet, by the rules of section 6        |
+------------------------------------------+----------------------------------------------+
| AHB and estimator on the spectra SRAMs   | Never meet, by the ERROR rule above          |
+------------------------------------------+----------------------------------------------+
| Read and write of one bank address in    | Never happens. This is a design rule of the  |
| one cycle                                | estimator, and a concurrent assertion in the |
|                                          | bank wrapper checks it in simulation.        |
+------------------------------------------+----------------------------------------------+
| Two AHB transfers                        | Taken one at a time, in bus order            |
+------------------------------------------+----------------------------------------------+

8. Resets
=========

8.1 AHB reset alone
-------------------

``ahb_hresetn`` resets the slave at once and leaves the core running. A set,
a capture, the result port and ``irq`` carry on unchanged.

A transfer caught by the AHB reset gets no response, as for any bus reset.
If the core had already taken its request, the access completes in the core
with its own held address and data, because the held payload has no reset.
A write caught by the reset is therefore performed exactly once with its
own data or not at all, and never with other data.

After ``ahb_hresetn`` rises, the slave raises no request until 16
``clk_fabric`` cycles have passed and it reads the acknowledge low. Any
transfer in that time, including one in the first cycle after the reset,
is held with wait states and then performed normally. The 16 cycles cover
a request that the core took just before the reset, whose acknowledge
could otherwise still be low and later complete a new transfer.

8.2 Core reset alone
--------------------

``rst_core_n`` resets the core and leaves the slave running. Every register
returns to its default, a running set is aborted, the capture is disarmed
and stopped, and words not yet transferred are dropped. ``res_valid`` and
``irq`` go low as soon as ``rst_core_n`` falls and stay low during the
reset. The rest of the core is reset in step with ``clk_core``, at the
second or third edge after ``rst_core_n`` falls, and runs on until then.
The window and spectra SRAMs keep their contents. A write that reaches an
SRAM before that edge is completed with its own address and data, and no
other word changes.

The core-ready flag is low during the reset and until the core's bridge is
ready again. While the slave reads it low, it drops any pending request and
ends that transfer and every new one with ERROR. A transfer caught by the
core reset therefore ends with ERROR, unless its acknowledge reached the
slave first, in which case it ends with OKAY. In both cases a register write
that the core had performed is undone by the reset. A spectra write that the
core had performed stays in the SRAM even when the transfer ended with
ERROR, so software repeats every transfer that ended with ERROR.

After the reset the bridge waits 16 ``clk_core`` cycles and until it reads
the request low before it raises core-ready, so a request answered with
ERROR is never performed later. The 16 cycles cover a request that the
slave raised on a stale core-ready just after the reset and dropped again.
Core-ready reaches the slave about 20 ``clk_core`` and 2 to 3
``clk_fabric`` cycles after ``rst_core_n`` rises. A transfer in the first
cycle after the core reset ends gets ERROR, and transfers after core-ready
is seen are performed normally. In the SRAM reset testbench (``make
sram-edges`` at ``a56cf7f``), the first read to end with OKAY ended at most 278.2 ns
after ``rst_core_n`` rose, over the 21 releases after which it read at
once.

8.3 Records under reset
-----------------------

A core reset in the middle of a record drops the rest of it, and
``res_valid`` stays low until the records of a new set. The receiver drops
the partial record and realigns on the next word with bit 31 set. An AHB
reset has no effect on the result port.

8.4 Short resets
----------------

Both resets are asserted asynchronously, and a pulse of one cycle, or any
pulse that meets the cells' minimum reset width, has the full effect of a
long one. After a one-cycle AHB reset the 16-cycle guard runs from the rise
of ``ahb_hresetn``. After a one-cycle core reset the core-ready flag stays
low for at least 18 ``clk_core`` cycles, which the slave always sees, so the
outcomes of sections 8.1 and 8.2 hold unchanged. Both resets together act as
a power-up reset.
