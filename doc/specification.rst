=========================
RSCP Engine Specification
=========================

1. Design
=========

The RSCP engine measures the received signal code power of TD-SCDMA
neighbour cells for the handset modem. In every 5 ms subframe it measures up
to 32 cells in sets of eight. It is one hard block, ``rscp``, built in IHP
SG13G2 and clocked at 138.24 MHz, which is 108 cycles per chip and 691,200
cycles per subframe. As synthesized it holds 55,898 cells, the 12 SRAM
macros included (section 3). It is implemented flat as a single level,
because a second level would add views and a split IR budget without easing
any path. The top module and the sign-off level are both named ``rscp``.

The engine captures two windows of every antenna from the sample stream,
times each cell of a set by correlating its SYNC-DL code over the DwPTS
window, and then estimates each cell's power from the midamble window,
strongest cell first, removing each estimated cell from the residual before
the next one is measured. The results leave as self-framing records on a
valid/ready port. Software controls the engine through an AHB-Lite slave and
loads the codes and midamble spectra of each set.

The datapath width is set by the top parameter ``LANES`` (default 2, legal
1 to 4). It sets both size and rate, and every figure in this document is
given at ``LANES`` = 2 unless stated otherwise. Ports, registers and the
outcome of every conflict seen at them are specified in the RSCP Engine
Interface document.

2. Operation
============

2.1 Subframe and capture windows
--------------------------------

The sample port delivers one chip per valid cycle, carrying 12-bit I and Q
for two antennas and two sample phases (96 bits). The chip that arrives with
``smp_sof`` is chip 0 of a subframe, and a chip counter numbers the valid
chips from it. The counter runs whether or not capture is armed.

Software arms the capture once per subframe. The arm is sampled when chip
``MID_OFFSET`` (default 352) arrives. If it is set then, the capture unit
writes the 256 chips from ``MID_OFFSET`` into the midamble SRAMs and the 256
chips from ``DW_OFFSET`` (default 864) into the DwPTS SRAMs, one SRAM per
antenna and window. With the default offsets the capture ends with chip
1,119, 120,960 cycles into the subframe. A new ``smp_sof`` before both
windows are complete aborts the capture.

2.2 Set sequence
----------------

A set is eight cells. Before a set starts, software writes the eight 64-chip
SYNC-DL codes into the code registers and the inverse and direct midamble
spectra of the eight cells into the spectra SRAMs. Writing ``START`` then
runs the set through the following steps:

1. The sequencer clears the RSCP sums and both rank tables of the order
   unit to zero.
2. The correlator array times cells 0 to 7 in turn on the DwPTS window.
3. The order unit ranks the eight cells by peak energy.
4. The estimator processes the four streams (antenna by phase), each cell in
   rank order.
5. The result unit sends eight records, and the set ends when the last word
   is accepted.

The set counts as running from the accepted start until its last record word
is accepted. The cycle timers behind ``SET_CYCLES`` and ``TOTAL_CYCLES``
count only while it runs. While it runs, no other set starts and the capture
cannot be armed, so the windows, codes and spectra that a set reads never
change under it, and every record carries the values of its own set.

2.3 Correlation and order
-------------------------

For each cell the correlator array slides the cell's code over the DwPTS
window at offsets 0 to 192. At each offset it forms the I and Q correlation
of every stream and sums their squared magnitudes into an energy value. The
largest energy is the cell's peak, and the first offset that reaches it is
the cell's timing. The order unit then ranks the cells by peak, highest
first, and breaks ties in favour of the lower cell number.

2.4 Estimation
--------------

Each lane owns a share of the four streams and processes them one after the
other. At ``LANES`` = 2, lane 0 takes streams 0 and 2 (phase 0 of both
antennas) and lane 1 takes streams 1 and 3 (phase 1). Both lanes work on the
same cell and the same antenna at the same time, so they share one spectra
read per cycle and never exchange data.

For a stream, the lane copies the 256-chip midamble window into its banks
and then takes the cells in rank order. The cell's 128-chip slice is
transformed, multiplied by the cell's inverse midamble spectrum and
transformed back to a channel estimate. Taps at or above the threshold in a
16-tap window are kept and their power is added to the cell's RSCP. The
kept taps are then regenerated with the cell's midamble spectrum and
subtracted from the residual, so each weaker cell is measured without the
stronger ones. Section 4.3 gives the rule that places each cell's slice.

2.5 Result records
------------------

When the last stream is done, the result unit sends one record of four
32-bit words for each cell, in cell order 0 to 7. Bit 31 is set in the
first word of a record only, so a receiver finds the next record after
losing words. The interface document defines the record words.

3. Units
========

The RTL has one module per file, and SRAMs, clock gates and synchronizers sit
behind wrappers. The units at ``LANES`` = 2 are listed in the following
table with the cell counts planned before the first synthesis. In the RTL
the midamble copy and the spectra broadcast belong to the estimator's pass
control (``rscp_est_ctrl``, ``rscp_spectra``) rather than to the sequencer.

====================  ===============================================  =========
Unit                  Contents                                         Planned
                                                                       cells
====================  ===============================================  =========
Capture               input register, chip counter, window writes            800
Correlator array      16 offsets on 4 streams, code shift register        12,000
Energy and order      energy with saturation, peak, timing, ranking        1,500
Lane (x2)             butterfly, multiplier, passes, tap selection     2 x 6,000
Sequencer             set schedule, midamble copy, spectra broadcast       1,200
Result                RSCP sums, records, skid buffer, interrupt             900
Registers             control, status, codes, interrupt, counters          2,500
AHB slave and bridge  AHB-Lite slave, four-phase crossing                    600
Total                                                                     31,500
====================  ===============================================  =========

Synthesis at commit b815799 (``make synth``, ``LANES`` = 2, slow corner)
gives the measured sizes in the following table. The correlator array is
about twice its plan and the estimator 1.7 times, and the block exceeds the
customer's estimate of 31,000 placed cells by 80%.

======================================  =============  ================
Quantity                                Planned        Synthesized
======================================  =============  ================
Cells, the 12 macros included           31,500         55,898
Correlator array                        12,000         about 25,600
Estimator (lanes, pass control,         12,000         about 20,000
spectra)
Standard-cell area before scan          0.66 mm2       0.872 mm2
Macro area                              0.952 mm2      0.952 mm2
======================================  =============  ================

``LANES`` = 2 is kept. It is the only value that gives the 12 macros of the
specification, and ``LANES`` = 1 misses the 26,000-cycle goal (section 4.4).
The cell counts at ``LANES`` 1 to 4 are recorded in the run record
*Synthesis cell counts*, section 1, at the earlier commit e04dbc3, where
each lane adds about 9,600 cells and two banks. The clock tree, hold cells
and spare cells come on top of the synthesized area and are counted in
section 8.1.

4. Pipeline and cycle budget
============================

The cycle counts in this section are derived from the pass sequence of the
RTL. The measured figures come from the testbench runs of
``signoff run signoff/rscp.toml --only bench`` at commit 3daa14b, whose
workload figures are the same at every commit from 4d988f3 on, and from a
unit simulation of the estimator.

4.1 Correlation
---------------

The correlator array evaluates 16 offsets per pass, so a cell takes 13
passes (offsets 16p to 16p + 15). Each pass reads DwPTS chips 16p to
16p + 78, one address of both antenna SRAMs per cycle (96 bits), and
discards offsets above 192. The read register feeds one broadcast register
per group of four offsets, because one register cannot drive 96 bits into
16 offsets within the period.

A pass takes 80 slots. The idle 80th slot lets the readout of a pass, two
cycles per offset, finish before the next pass reaches offset 15. The last
pass stops after 64 slots, because chips above 255 are not read. The
12 x 80 + 64 = 1,024 slots and the read, broadcast, readout and energy
latency bring a cell to 1,038 cycles (measured), or 8,306 cycles for a set.
The order unit then compares the 28 pairs of cells one per cycle and takes
30 cycles (measured).

4.2 Estimation passes
---------------------

Each lane reads two points and writes two points per cycle, one in each of
its two banks. The pipeline is drained between passes and between transform
stages, so no read meets a write still pending to its word. Each drain is
one cycle shorter than the pass's span from bank read to write, both cycles
counted. A butterfly spans 7 cycles, so a transform stage is 64
butterfly cycles and 6 drain cycles, and a 128-point transform takes 490
cycles. The multiply and update passes handle one bin per cycle, because the
spectra SRAM delivers one bin per cycle. Tap selection reads only the
16-tap window, two taps per cycle. The lane's passes are listed in the
following table.

======================  ======================================  ==========
Pass                    Work                                    Cycles
                                                                (derived)
======================  ======================================  ==========
Window copy             256 chips, one per cycle, drain 2              258
Slice load              64 point pairs, drain 3                         67
Forward transform       7 stages of 64, drain 6 each                   490
Multiply                128 bins, one per cycle, drain 5               133
Inverse transform       7 stages of 64, drain 6 each                   490
Tap selection           9 tap pairs, drain 7                            16
Forward transform       kept taps                                      490
Residual update         128 bins, one per cycle, drain 5               133
Write-back              inverse transform, 64 point pairs        490 + 67
Cell control            cell select, slice plan, report                  3
======================  ======================================  ==========

The forward transform of the kept taps runs on the channel estimate in
place. Its first stage zeroes every tap that was not kept by masking the
bank words as they are read, so no pass rewrites them. One cell on one
stream takes 3 + 133 + 490 + 16 + 490 + 133 = 1,265 cycles. The last cell
of a stream skips the kept-taps transform and the residual update, because
nothing reads their results, and takes 3 + 133 + 490 + 16 = 642 cycles.
With the two lanes in parallel the engine completes a cell on a stream
about every 633 cycles.

The residual update writes each bin back 6 cycles after its bank read, both
cycles counted, which is the most that the next cell's transform allows.
The spectra word is fetched ahead and is not part of the six. Section 5.3
lists the assertions that check this bound and the pending-write rule.

4.3 Per-cell slice rule
-----------------------

Every cell is measured over its own midamble. The slice start of cell c
is::

    B_c = clamp(T_c + ALIGN, 0, 128)

where T_c is the cell's timing and ``ALIGN`` a signed register (default -16).
The lane keeps the current slice start Bs and, for each cell in rank order,
computes D = B_c - Bs. When 0 <= D <= 8, the cell reuses the current
residual and its 16-tap window starts at tap D. Otherwise the lane writes
the residual back into the time window (inverse transform and write-back)
and loads a new slice at B_c (slice load and forward transform), and D
becomes 0. The first cell of a stream always loads its slice.

A reload costs 490 + 67 + 67 + 490 = 1,114 cycles on each stream, so it
adds 2,228 cycles to a set at ``LANES`` = 2. The number of reloads r per
stream is between 0 and 7 and depends only on the timings of the set.

4.4 Set and subframe budget
---------------------------

At ``LANES`` = 2 each lane processes two streams in turn, so the estimator
takes the following number of cycles from ``est_start`` to ``est_done``::

    2 x (258 + 67 + 490 + 7 x 1,265 + 642 + r x 1,114) + 1
        = 20,625 + 2,228 r

``set_cycles`` adds the 32 record words and three cycles of hand-off, 35
cycles with ``res_ready`` held high, which gives 20,660 + 2,228 r.
``set_total_cycles`` adds the correlation, the ordering and the sequencer's
hand-offs before ``est_start``, which take 8,353 cycles in the workload run.
The derived figures and those measured by the runs that report their
cycle counts are compared with the specification's goals in the following
table.

============  =======  ==============  ==============  ====================
Run           Reloads  ``set_cycles``  ``set_cycles``  ``set_total_cycles``
              r        derived         measured        measured
============  =======  ==============  ==============  ====================
workload      0        20,660          20,660          29,013
thresh        0        20,660          20,715          29,068
edge          3        27,344          27,344          35,697
sat           4        29,572          29,572          37,926
spread        7        36,256          36,274          44,627
Goal                                   26,000          120,000
============  =======  ==============  ==============  ====================

The thresh and spread runs hold ``res_ready`` low at random, which adds a
few cycles to their measured figures. The workload run reports the block's
figures, ``set_cycles`` 20,660 and ``set_total_cycles`` 29,013, and its
``TOTAL_CYCLES`` register reads 29,020, because the register counts from
the core's acceptance of START rather than from the end of the bus write.

The 26,000-cycle goal holds for sets that need at most two reloads per
stream (25,116 cycles). The edge, sat and spread cases need three, four and
seven and miss it, as derived, while staying far inside the 120,000-cycle
goal.

At other lane counts the estimator runs 4 / ``LANES`` rounds, rounded up,
of 10,312 + 1,114 r cycles each. The unit simulation of the estimator
measured the cycles from ``est_start`` to ``est_done`` in the following
table, which agree with that rule exactly.

=========  ======  ==================  ================
``LANES``  Rounds  workload (r = 0)    spread (r = 7)
=========  ======  ==================  ================
1          4       41,249              72,441
2          2       20,625              36,221
4          1       10,313              18,111
=========  ======  ==================  ================

``LANES`` = 1 misses the 26,000-cycle goal even when no cell reloads.

A subframe leaves 691,200 - 120,960 + 38,016 = 608,256 cycles between the
end of one capture and the start of the next at the default offsets. The
spectra and codes of a set take 2,064 register writes. Derived from the
handshake of the AHB bridge, a write takes about 12 ``clk_fabric`` cycles
back to back, so a load takes about 34,000 core cycles. Loads may run while
the capture is armed or writing, so only three of them fall between sets.
Four sets at the 120,000-cycle goal and three loads need about 582,000
cycles and fit. At the measured 29,013 cycles a set they need about
218,000.

5. Memories
===========

5.1 Macros
----------

The block holds the twelve macros listed in the following table. Each read
data output is captured by a flop inside the wrapper, placed within about
50 um of the macro pins with no logic in between, which gives a read latency
of two cycles from the request flop.

==========================  ================================  ======================
Instances                   Macro                             Contents
==========================  ================================  ======================
``cap_mid0``, ``cap_mid1``  RM_IHPSG13_1P_256x48_c2_bm_bist   midamble window
``cap_dw0``, ``cap_dw1``    RM_IHPSG13_1P_256x48_c2_bm_bist   DwPTS window
``spec0`` to ``spec3``      RM_IHPSG13_1P_256x48_c2_bm_bist   spectra of two cells
``bank0`` to ``bank3``      RM_IHPSG13_2P_256x32_c2_bm_bist   half of a lane's data
==========================  ================================  ======================

Every macro has ``A_DLY`` and ``B_DLY`` tied to 1 and every BIST input tied
inactive. Inside each wrapper the macro instance is named ``u_macro``. The
read enable of a single-port macro is low in every write cycle, so the macro
never writes through to ``A_DOUT`` and its read register keeps the last word
read.

5.2 Window and spectra SRAMs
----------------------------

The capture unit writes the window SRAMs, and only while capturing. The
correlator array reads both DwPTS SRAMs together and the estimator reads both
midamble SRAMs together, and only while no capture runs. The word at address
a holds chip a of the window for one antenna. Antenna 0 is held in
``cap_mid0`` and ``cap_dw0``, antenna 1 in ``cap_mid1`` and ``cap_dw1``.

Cell c is held in ``spec[c >> 1]`` at address {c[0], k[6:0]}, where k is the
bin in natural order, so cell 2s takes addresses 0 to 127 of ``spec[s]`` and
cell 2s + 1 addresses 128 to 255. The word holds both spectra of one bin.
Software writes the two halves separately through the bit mask. During a set
the estimator reads one word per cycle and broadcasts it to all lanes.

The words of both kinds of SRAM are laid out as shown in the following
table.

===========  =====================  ============================
Word bits    Window SRAM            Spectra SRAM
===========  =====================  ============================
[11:0]       phase 0, I             inverse spectrum IV, real
[23:12]      phase 0, Q             inverse spectrum IV, imag
[35:24]      phase 1, I             midamble spectrum MV, real
[47:36]      phase 1, Q             midamble spectrum MV, imag
===========  =====================  ============================

5.3 Lane banks
--------------

Lane l owns bank A (``bank[2l]``) and bank B (``bank[2l+1]``). Port A of
each macro writes and port B reads. A bank word holds one complex point,
with the real part in bits [15:0] and the imaginary part in bits [31:16],
both two's complement. With p(i) the parity (XOR of all bits) of i, the
three areas are mapped as shown in the following table.

=============  ============  ==================  ==================
Area           Index         Bank                Address
=============  ============  ==================  ==================
Time window    chip c        A if c[0] = 0,      0 + c[7:1]
               (0 to 255)    else B              (0 to 127)
Residual       storage i     A if p(i) = 0,      128 + i[6:1]
               (0 to 127)    else B              (128 to 191)
Work           storage i     B if p(i) = 0,      192 + i[6:1]
               (0 to 127)    else A              (192 to 255)
=============  ============  ==================  ==================

The two points of every butterfly differ in exactly one index bit, so they
always lie in different banks and can be read in one cycle. Consecutive
chips of the time window also alternate between the banks, which lets the
slice load and write-back move two points per cycle. The work area uses the
complementary map, because the update pass must read the same storage index
from the residual and the work area in one cycle.

A bank never writes the address that its read port reads in the same cycle,
because the macro has no handling for that conflict. This and the two
timing rules of section 4.2 are checked by the concurrent assertions in the
RTL that are listed in the following table. The testbench runs evaluate
them, and each was seen to fire on a copy of the RTL broken on purpose.

=========================  =========================  ========================================
Module                     Assertions                 Fails when
=========================  =========================  ========================================
``rscp_sram_2p_256x32``    ``read_write_conflict``    a bank writes and reads one word in one
                                                      cycle
``rscp_est_ctrl``          ``pending_write_a``,       a bank read finds a write to its word
                           ``pending_write_b``        still pending
``rscp_lane``              ``update_latency_a``,      the update writes a residual word back
                           ``update_latency_b``       more than 6 cycles after its read
=========================  =========================  ========================================

6. Arithmetic
=============

Every step below is exact. The reference model implements these loops as
written, and the RTL matches it bit for bit.

6.1 Formats
-----------

All values are two's complement integers. The formats at each step are
listed in the following table.

=====================  ===========  ========================================
Quantity               Bits         Scale
=====================  ===========  ========================================
Sample I, Q            12           as received
Window point           16           sample x 8
Code chip              1            bit 0 gives +1, bit 1 gives -1
Correlation CI, CQ     19           exact sum
Energy E_full          38           exact, unsigned
Energy E               24           E_full >> 12, saturated, unsigned
Twiddle WR, WI         12           1024 = 1.0
Spectrum IV, MV        12           1024 = 1.0
Residual, estimate     16           saturated
Tap power p            24           (re^2 + im^2) >> 8, unsigned
RSCP per stream        28           sum of kept tap powers, unsigned
RSCP per antenna       28           sum of two streams, unsigned
=====================  ===========  ========================================

In the loops below, floor() is an arithmetic shift right, which rounds toward
minus infinity, and sat16() clamps to -32768 to 32767. Complex values are
(re, im) = (I, Q).

6.2 Correlation and energy
--------------------------

The code chip n of cell c is +1 where bit n of the cell's 64-bit code is 0
and -1 where it is 1. For stream s with DwPTS window samples I_s and Q_s,
and offsets k = 0 to 192::

    CI_s(k)   = sum over n = 0..63 of code_n * I_s[k + n]
    CQ_s(k)   = sum over n = 0..63 of code_n * Q_s[k + n]
    E_full(k) = sum over s = 0..3 of CI_s(k)^2 + CQ_s(k)^2
    E(k)      = min(E_full(k) >> 12, 2^24 - 1)

The saturation net ``corr_sat`` of the energy unit is 1 whenever
E_full(k) >> 12 >= 2^24. The peak P_c is the largest E(k) of cell c, and
the timing T_c is the smallest k with E(k) = P_c.

6.3 Transforms
--------------

The twiddles are, for e = 0 to 63, with rounding half away from zero::

    WR[e] = round( cos(2 pi e / 128) * 1024)
    WI[e] = round(-sin(2 pi e / 128) * 1024)

The forward transform is radix 2, decimation in frequency, with natural
order in, bit-reversed order out and a scale of 1/2 per stage::

    for s = 0 to 6
        L = 64 >> s
        for every i in 0..127 with (i & L) = 0
            e = (i & (L - 1)) << s
            a = x[i]
            b = x[i + L]
            x[i].re = floor((a.re + b.re) / 2)
            x[i].im = floor((a.im + b.im) / 2)
            d = a - b                               (17 bits, exact)
            t.re = d.re * WR[e] - d.im * WI[e]
            t.im = d.re * WI[e] + d.im * WR[e]
            x[i + L].re = sat16(floor(t.re / 2^11))
            x[i + L].im = sat16(floor(t.im / 2^11))

After the seventh stage, storage index i holds bin bitrev7(i).

The inverse transform is radix 2, decimation in time, with bit-reversed
storage order in, natural order out, conjugate twiddles and no scaling::

    for s = 0 to 6
        L = 1 << s
        for every i in 0..127 with (i & L) = 0
            e = (i & (L - 1)) << (6 - s)
            a = x[i]
            b = x[i + L]
            t.re = floor((b.re * WR[e] + b.im * WI[e]) / 2^10)
            t.im = floor((b.im * WR[e] - b.re * WI[e]) / 2^10)
            x[i].re     = sat16(a.re + t.re)
            x[i].im     = sat16(a.im + t.im)
            x[i + L].re = sat16(a.re - t.re)
            x[i + L].im = sat16(a.im - t.im)

Storage index i then holds time sample i. The butterflies of one stage are
independent, so the RTL may take them in any order within the stage.

6.4 Steps of a stream
---------------------

The steps of one stream are given below as pseudo-code. R, H, h, hk and Hk
hold 128 complex points, R, H and Hk in bit-reversed storage order, so
storage index i meets the spectra IV[k] and MV[k] of bin k = bitrev7(i)::

    w[c] = 8 * midamble chip c of the stream      (c = 0..255)
    Bs   = none

    for each cell c in rank order
        B_c = clamp(T_c + ALIGN, 0, 128)
        D   = B_c - Bs
        if Bs is none or D < 0 or D > 8
            if Bs is not none
                y = IFFT(R)
                w[Bs + n] = y[n]                     (n = 0..127)
            R  = FFT(w[B_c .. B_c + 127])
            Bs = B_c
            D  = 0

        for i = 0 to 127, with k = bitrev7(i)
            H[i].re = sat16(floor((R[i].re * IV[k].re - R[i].im * IV[k].im) / 2^10))
            H[i].im = sat16(floor((R[i].re * IV[k].im + R[i].im * IV[k].re) / 2^10))
        h = IFFT(H)

        for n = D to D + 15
            p[n]    = (h[n].re^2 + h[n].im^2) >> 8
            kept[n] = p[n] >= TAP_THRESH
        hk[n] = h[n] where kept[n], otherwise 0     (0 outside D..D+15)
        RSCP(c, stream) = sum of p[n] over kept n

        Hk = FFT(hk)
        R  = update(R, Hk, MV)                       (section 6.5)

The RSCP of cell c on antenna a is the sum of its two streams,
RSCP(c, 2a) + RSCP(c, 2a + 1). Note that p[n] reaches 2^23 only when both
parts of h[n] are -32768, which is why it is carried in 24 bits. For the
same reason the sum over an antenna fills its 28 bits in every case but one,
in which all 32 kept taps have both parts at -32768, and the record then
carries the low 28 bits.

6.5 Residual update and rounding carry
--------------------------------------

For each bin, each part of the residual is updated separately. With the
product q = Hk x MV (q.re = Hk.re * MV.re - Hk.im * MV.im and
q.im = Hk.re * MV.im + Hk.im * MV.re, 29 bits exact), revision A0 truncates
the difference and revision A1 rounds it to the nearest integer, with
halves rounded up::

    A0:  R'.re = sat16(floor((R.re * 2^10 - q.re) / 2^10))
    A1:  R'.re = sat16(floor((R.re * 2^10 - q.re + 2^9) / 2^10))

The imaginary part is updated in the same way. The RTL forms each part from
the integer and fraction bits of the product::

    Q_int = q >> 10
    b     = q[9]                                  (first fraction bit)
    L     = OR of q[8:0]                          (lower fraction bits)
    diff  = R + ~Q_int + cin
    R'    = sat16(diff)

The two revisions differ only in the carry-in, as listed in the following
table.

========  ============  =====  ======================================
Revision  cin           Cell   Rounding of the difference
========  ============  =====  ======================================
A0        NOR(b, L)     NOR2   toward minus infinity
A1        NAND(b, L)    NAND2  to the nearest integer, halves up
========  ============  =====  ======================================

The carry is computed in the module ``rscp_round_carry``, which holds
exactly one gate of the table with inputs b and L and output cin. There is
one instance for each lane and part (I and Q), four at ``LANES`` = 2, and
synthesis keeps each one whole. The synthesis script stops if an instance
holds any other cell than the revision's one gate.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The block has two clocks, listed in the following table. They are
asynchronous to each other.

==============  ==============  =====================  ====================
Clock           Period          Setup / hold           Drives
                                uncertainty
==============  ==============  =====================  ====================
``clk_core``    7.2338 ns       0.22 ns / 0.05 ns      capture, correlators,
                                                       estimator, registers,
                                                       result port
``clk_fabric``  10.0 ns         0.30 ns / 0.05 ns      AHB-Lite slave
==============  ==============  =====================  ====================

Timing holds at the slow corner (1.08 V, 125 C) with 5% on-chip variation,
and hold also holds at the fast corner.

Clock gates use the wrapper ``rscp_clock_gate`` around ``sg13g2_slgcp_1``.
Its test enable is driven by ``scan_en``, so every gated register shifts in
scan mode. The tree delivers the clock of each SRAM macro about 0.8 ns
ahead of the registers beside it at the slow corner. The flow's clock report
of the closed layout (``build/flow/clock_report.txt``, ``make final`` with
the flow of commit d7cdbe5) gives leads of 0.60 to 0.95 ns at the slow
corner and 0.25 to 0.40 ns at the fast corner. This clock lead adds to the
read path and to the hold margin at the macro inputs, and it costs the same amount on the setup of the
macro inputs, whose paths are one flop deep.

7.2 Resets
----------

``rst_core_n`` is asserted asynchronously and taken by ``rscp_reset_sync``
on ``clk_core``. Its first two flops are cleared by the pin at once and
released on a clock edge, so they catch a pulse of any width. Their output
``rst_port_n`` resets the result port's output registers and ``irq``, which
therefore leave the ports at once. Two flops without reset follow, and
their output ``rst_n`` resets the rest of the core in step with the clock,
at the second or third ``clk_core`` edge after ``rst_core_n`` falls and
the fourth or fifth after it rises. No input of an SRAM macro therefore
moves between clock edges when the reset arrives, and a write that a macro
takes at an edge is completed with its own address and data. In
``test_mode`` the synchronizer is bypassed, so the pin drives both reset
nets directly and the tester holds it inactive during shift.

``ahb_hresetn`` is the AHB HRESETn. The bus already releases it in step with
``clk_fabric``, so it drives the slave's flops directly and is timed as a
``clk_fabric`` input for recovery and removal within the AHB input budget.
A synchronizer here would hold the slave in reset for two cycles after the
master may start its first transfer, and that transfer would be lost.

Each reset acts on its own domain and leaves the other running. The
outcomes are summarised below and specified at the ports in the interface
document.

- A core reset returns every register to its default, aborts a running set
  and a capture, disarms the capture and drops any result words. The SRAM
  contents are kept. The AHB slave answers every transfer with ERROR until
  the core's bridge is ready again.
- An AHB reset clears the slave. A request that the core had already taken
  completes in the core with its own held data. The slave raises no new
  request for 16 ``clk_fabric`` cycles and until it reads the acknowledge
  low, and meanwhile holds new transfers with wait states.

7.3 Clock-domain crossings
--------------------------

The AHB slave passes each transfer to the core through a four-phase
handshake. The request and the acknowledge each cross through a two-flop
synchronizer (``rscp_sync``), and so does the core-ready flag. The request
payload (write, address, data) and the answer (read data, error) cross
without synchronizers. They are loaded before the level that announces them
and held until it is withdrawn, so they are stable for at least two cycles
of the receiving clock before they are sampled. The slave loads the payload
only in the cycle in which it raises the request and holds it at every other
time, across an AHB reset as well. Every path between the
clocks is bounded by a written timing exception to one period of the
receiving clock less its setup uncertainty (section 9), and hold is not
timed between them, since any edge of one clock may meet any edge of the
other. No other signal crosses between the domains.

7.4 Modes
---------

The block has two modes, listed in the following table.

=========  ===========  =============  ===================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ===================================
``func``   0            0              both at full rate
``shift``  1            1              both at 25 MHz (40 ns) on the same
                                       ports
=========  ===========  =============  ===================================

8. Floorplan
============

8.1 Outline and utilization
---------------------------

Utilization is defined as the standard-cell area (logic, buffers, clock
tree, hold cells, ties and spare cells, without fill or decap) over the core
area less the macros and the keep-out. It must be 53%, within one point.

The die is derived from the routed cell area. On a first die of
2,080 x 1,560 um the synthesized netlist with its scan flops, spare cells
and placement repair placed 1,086,357 um2 of standard cells, and its routed
layout held 1,158,277 um2, so the clock tree, hold cells, port buffers, repair and
antenna diodes add 6.6% after placement. At 53% the routed cells need
2.185 mm2 of free area. The macros take 8 x 596.48 x 118.78 um plus
4 x 702.83 x 136.97 um, that is 0.952 mm2, and the keep-out 0.0225 mm2, so
the core needs 3.160 mm2, a 4:3 rectangle of about 2,052.6 x 1,539.4 um. A
4:3 outline falls on whole sites and rows only in steps of 10.08 x 7.56 um
(21 sites, 2 rows), and 204 steps give 2,056.32 x 1,542.24 um, that is
4,284 sites by 408 rows. The macro rows of section 8.2 reach the die edges,
so the core equals the die and the block has no supply ring.

The plan's die of 1,806 x 1,355 um rested on 0.66 mm2 of synthesized logic,
and the measured netlist placed on it at 73.7%, as recorded in the run
record *Floorplan runs at global placement*. The first die assumed 11% of
growth after placement and routed at 51.1%, as recorded in the run record
*Floorplan refinement for utilization and global-route overflow*. The
closed layout, built by the flow of commit d7cdbe5, measures the figures
listed in the following table, from the floorplan, final and routed checks
of ``make signoff-own`` at commit c62a75c.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Utilization at placement                49.5%
Projected with 6.6% growth              52.8%
Utilization routed                      52.9% (1,162,849 of 2,196,973 um2)
Standard cells routed, without fill     69,634 and 12 macros
Spare groups                            169, 36,796 um2, 3.16% of the routed
                                        cell area
Farthest logic cell from a group        94.5 um
======================================  ==========================================

The cell count is more than twice the estimate of about 31,000, because
the plan counted about 0.66 mm2 of logic. Section 8.6 derives the planned
count of 70,100 by unit and by layout class, and the routed check (``make
check-routed``) holds the layout to it within 4%.

8.2 Macro rows
--------------

Every macro has its pins on one long edge (Metal2, the bottom edge in
orientation N), and it faces them toward the logic that uses them. Macros
stand in rows with orientation N or FS. The rows and streets as built are
listed in the following table, with x and y measured from the south-west
corner of the die.

===========  ===================  ====================================  ======  =====
Row          y (um)               Macros, west to east (x in um)        Orient  Pins
                                                                                face
===========  ===================  ====================================  ======  =====
S1           0 to 137.0           ``spec0`` at 716.2, ``bank0`` at      FS      north
                                  1,353.1, flush east
Street S     137.0 to 277.0       lane 0
S2           277.0 to 413.9       ``spec1`` at 101.9, ``bank1`` at      N       south
                                  1,152.0
Slot         413.9 to 423.9       blocked, no rows
A            423.9 to 542.7       ``cap_dw0`` at 101.9, ``cap_mid0``    FS      north
                                  at 1,252.8
Centre band  542.7 to 999.5       correlators, capture, energy,
                                  result, keep-out
B            999.5 to 1,118.3     ``cap_dw1`` at 101.9, ``cap_mid1``    N       south
                                  at 1,252.8
Slot         1,118.3 to 1,128.3   blocked, no rows
N2           1,128.3 to 1,265.3   ``spec2`` at 101.9, ``bank2`` at      FS      north
                                  1,152.0
Street N     1,265.3 to 1,405.3   lane 1
N1           1,405.3 to 1,542.2   ``spec3`` at 716.2, ``bank3`` at      N       south
                                  1,353.1, flush east
===========  ===================  ====================================  ======  =====

The outer rows S1 and N1 stand flush with the east edge, and their two
macros stand 40 um apart with rows of cells in the channel between them.
The inner rows S2, A, B and N2 keep a gap of about 100 um at the west edge
and about 200 um at the east edge (201.5 um in S2 and N2, 207.0 um in A and
B). The space between their two macros is an open corridor, 453.6 um wide
in S2 and N2 and 554.4 um in A and B, which carries the traffic between the
centre band and the streets. The gaps let the corner regions and the lanes
east of their banks reach the band without turning round a corridor wall.

The corridor walls stand on the global router's 7.2 um gcell edges (x 698.4,
1,152.0 and 1,252.8 um), because a macro edge inside a gcell leaves that
gcell a few tracks and made it overflow. The macro corners on the open side
of an inner row hold no cells for 30 um each way, to leave their tracks to
the wires that turn there. The 10 um slots between back-to-back rows are
blocked over their whole length, since a cell there could reach its street
only around a macro. The streets are 140 um tall.

The macros block Metal1 to Metal4, and Metal5 is a horizontal layer, so the
gaps, the corridors and the channels of the outer rows are the only paths
for vertical traffic below Metal5. The west gap carries the AHB and register
traffic and the sequencer's control. The east gap carries the midamble copy,
the spectra broadcast between the streets and the result traffic.

8.3 Regions
-----------

The cell rows are divided into regions. A street holds the rows between its
two macro rows, and the band those between rows A and B, each with the
corridors and channels of its rows. The west and east gaps hold the rows
beyond the ends of the macro rows. The floorplan check reports the
utilization of each region, which must stay within 60%, with 2 points of
tolerance. The figures of the closed layout at placement (``make check``)
and routed (``make check-final``), both from ``make signoff-own`` at commit
c62a75c, are listed in the following table.

=================  ===========  ===============================  ======  ======
Region             Row area     Planned units                    Placed  Routed
                   (um2)
=================  ===========  ===============================  ======  ======
Street S               343,941  lane 0                           55.6%   58.7%
Street N               343,941  lane 1                           52.0%   55.5%
Centre band          1,007,239  correlators, capture, energy,    54.3%   58.4%
                                result
West gap               241,983  registers, AHB slave, bridge,    49.5%   52.7%
                                sequencer
East gap               103,178  repeaters and spare groups       49.3%   52.6%
=================  ===========  ===============================  ======  ======

The row area leaves out the macro halos, the blocked slots and corners and
the keep-out, so the regions exceed the utilization of section 8.1. Street
S is the fullest region, and the band is the one to watch, because the
correlator array is the largest unit and its cells are mostly adders and
flops.

The global route of commit c5ce33f left 3 tracks over the adjusted
capacity, one gcell each in street S, the band and street N, and that of
commit 94381b3 left 2. The global route of the closed layout (``make
final`` with the flow of commit d7cdbe5) leaves 3, two in street N and one
in the east gap. Those of c5ce33f lay at macro corners, two of
them at the west walls of the corridors of S2 and A, inside the keep-out's
columns. The router stops once every gcell edge has free tracks, which
leaves 2 to 6 such tracks depending on the placement, and the detailed route closes them with 0 markers. The flow
stops before the detailed route at more than 10.

8.4 Keep-out and pins
---------------------

The process monitor of the top level needs a 150 x 150 um keep-out, centred
0.35 W = 719.7 um from the west edge at half the height, 771.1 um. It spans
x 644.7 to 794.7 um and y 696.1 to 846.1 um, inside the centre band, and
holds no cell, no row and no Metal1 to Metal3 shape. The band keeps
153.4 um clear below and above it, and signals may cross the keep-out on
Metal4 and Metal5.

The pins are placed on the stretches listed in the following table. The
west and east stretches lie beside the band, 10 um inside its edges, and
the north and south stretches run from 10 um off the west corners to 10 um
short of ``spec3`` and ``spec0``. The pitch is the stretch over the pin
count.

============  =====================  =====================  =====  ===========
Edge          Span (um)              Ports                  Pins   Pitch (um)
============  =====================  =====================  =====  ===========
West          y 552.7 to 989.5       samples                98     4.5
East          y 552.7 to 989.5       results, ``irq``       35     12.5
North         x 10.0 to 706.2        AHB-Lite, clocks,      94     7.4
                                     ``rst_core_n``
South         x 10.0 to 706.2        test                   20     34.8
============  =====================  =====================  =====  ===========

8.5 Power grid and IR drop
--------------------------

The grid uses Metal1 followpins, horizontal Metal5 straps that also connect
the macros' Metal4 supply pins, and vertical TopMetal1 straps. The block's
supply pins are on TopMetal1, and TopMetal2 is left to the chip. Signals
route on Metal1 to Metal5.

Each rail meets a TopMetal1 strap through a via stack two cuts wide. Stacks
as wide as the 4 um strap left 7 of the 17 vertical tracks in one gcell
column of every 45 um, and the wires crossing a macro row overflowed such a
column where it fell beside a macro wall.

Static IR drop must stay within 2% of 1.2 V, that is 24 mV, on each rail.
The block is a single level, so the whole budget belongs to this level.

8.6 Cell count
--------------

The planned cell count rests on the synthesis of the RTL frozen at commit
b815799 (``LANES`` = 2) and on the routed layout of commit 94381b3. The
locked limit of 62,000 cells is a ceiling at twice the first estimate, not
the planned size.

The flat netlist of ``make synth`` holds 55,886 standard cells and the 12
macros. Only its registers, macros and kept modules carry their instance
path, so the counts by unit come from a second synthesis with the same
libraries, cells and register policy that keeps every module, optimizes
across the module borders and then groups the cells back into the modules
(``make synth-units``), which on commit ebcfa5c gives 56,030 standard
cells, 0.3% more than the flat run. The counts by unit are listed in the
following table against the plan of section 3, as written by ``make
cell-units`` into ``runs/cell_units.txt``. The last two columns count the
synthesized cells placed in the routed layout of commit 94381b3 and in the
closed layout (``make cell-classes``, with the script of commit b30e252 for
the closed layout), where a gate without a name takes the unit of most of
the cells that read it.

====================  ==========  ===========  ======  =======  ======
Unit                  First plan  Synthesized  Flops   94381b3  Closed
====================  ==========  ===========  ======  =======  ======
Correlator array          12,000       25,388   3,614   24,395  24,370
Order                      1,500        1,608     313    1,505   1,504
Lane 0                     6,000       10,274     904    9,563   9,530
Lane 1                     6,000       10,240     904    9,699   9,650
Estimator control          1,200        1,371     393    1,335   1,334
Spectra                                   676     250      431     431
Sequencer                                 488      14       48      48
Capture                      800          853     556      844     844
Result                       900        2,320     583    2,210   2,207
Registers, bridge          2,500        2,384     822    2,246   2,245
AHB slave                    600          374     112      332     332
Reset and top level                        54       2        2       2
Total                     31,500       56,030   8,467   52,610  52,497
====================  ==========  ===========  ======  =======  ======

The energy unit lies inside the correlator array (``u_corr.u_energy``, 4,556
cells), so the plan's 1,500 cells for energy and order stand against the
order unit. The plan's sequencer held the midamble copy and the spectra
broadcast, which the RTL places in the estimator's pass control and the
spectra unit, so its 1,200 cells stand against the estimator control. The
plan's registers stand against the registers and the bridge, and its AHB
slave and bridge against the AHB slave. Read multiplexers and decoded outputs count with the unit that reads
them in the placed columns, which moves most of the sequencer's gates to
their readers. The layout of commit 94381b3 holds 3,276 synthesized cells
fewer than the netlist, because repair during placement replaced 1,869
synthesized buffers and 1,405 inverters by its own, and tie repair
replaced the two synthesized ties. The closed layout holds 3,389 fewer,
because the repairs after the clock tree and on global routes remove
another 113 synthesized inverters (run record *Layout cell classes*).

The first estimate was low mainly in the correlator array and the lanes.
The array holds 128 accumulators of 19 bits (16 offsets, I and Q of four
streams), each adding a conditionally inverted 12-bit chip with a load
multiplexer, which is 2,432 flops and most of the 20,800 cells of the
array's own logic. The energy unit adds twelve 9 x 9 multipliers and 446
flops. Each lane holds a complex multiplier of eight 17 x 6 partial
products (4,177 cells), two tap-power units of six squares and cross
products each (1,344 cells each), the twiddle table (231 cells) and the
butterfly, pass control and tap selection (about 3,100 cells). Flops take
0.415 of the 0.872 mm2 of synthesized cells, and 6,500 of them have no
reset but are built from the reset flop with its reset pin tied high.

The layout adds the cells of the following table, as measured on the
routed layout of commit 94381b3 (``make cell-classes``, recorded in
*Layout cell classes*). These figures are the planned additions. The
closed column gives the closed layout (``make cell-classes`` with the
script of commit b30e252), in which the ``scan_en`` tree is a class of its
own. Areas are those of commit 94381b3.

=========================  ======  ======  ==========  ==========================================
Class                      Cells   Closed  Area (um2)  Basis
=========================  ======  ======  ==========  ==========================================
Scan swaps                 0       0          123,051  8,461 flops, 14.5 um2 more each
Ties                       3,085   3,085       22,390  6,500 flop resets and 2,088 SRAM pins,
                                                       shared by neighbouring loads
Spare cells and ties       2,028   2,028       36,796  169 groups of 12 cells (section 10.3)
Clock tree                 1,705   1,705       39,986  1,257 leaf buffers of at most 8 sinks,
                                                       436 above them, 12 SRAM clock buffers
Reset tree                 323     323          8,533  2,247 loads, 8 to a buffer, four levels
``scan_en`` tree                   1,268               5 levels built with the clock tree,
                                                       in setup repair at commit 94381b3
Hold buffers               1,745   1,333       17,075  355 at SRAM inputs, 964 at flop inputs
                                                       (857 scan data inputs), 406 in series
Port buffers               239     239          1,735  162 inputs and 77 outputs
Setup repair               7,244   6,667       51,108  timing-driven global placement, of which
                                                       1,712 in the ``scan_en`` tree
Slew and load repair       1,140   485          9,106  repair at placement, clock tree and
                                                       global route
Antenna diodes             2       4               11  detailed route
Synthesized cells removed  -3,276  -3,389     -26,822  buffers and inverters replaced by repair
Total                      14,235  13,748
=========================  ======  ======  ==========  ==========================================

The planned placed count is therefore 55,886 + 14,235 = 70,121 standard
cells without fill, rounded to 70,100. Two spreads set its tolerance.
Synthesis settings move the netlist by up to 1,626 cells, from 54,260
standard cells at high effort to 56,030 at the default effort in the
grouped runs (``make synth-units SIZE_OPTIONS=...`` with ``-effort low``,
``-effort high``, ``-goal area`` and ``-goal speed``). Repair moves the
routed count by up to 780 cells across three routed layouts of the frozen
RTL, 69,341 in run B8 (commit 0bd65e9, first die), 70,511 in run F13 (commit
34eaab5) and 70,121 at commit 94381b3. Both together give 2,406 cells,
3.4% of the plan, so the routed count must stay within 4% of 70,100, that
is 67,296 to 72,904 cells. ``make check-routed`` holds the routed layout to
this band. A deliberate change of a class, such as removing repair cells
that serve no function, changes the plan, and the class table of the new
layout gives its figures. The closed layout replaces the ``scan_en`` chain
of repair buffers by a tree and needs 412 fewer hold buffers behind the
earlier SRAM clocks. It holds 55,886 + 13,748 = 69,634 standard cells,
0.7% below 70,100, so the plan and its band stand (``make check-routed``
in ``make signoff-own`` at commit c62a75c).

9. Timing budgets
=================

The budgets in the following table are derived at the slow corner with 5%
on-chip variation.

=======================  ==========================  =========================================
Path                     Available                   Plan
=======================  ==========================  =========================================
SRAM read to flop        7.234 - 0.22 = 7.01 ns      clock to output 5.26 to 5.43 ns, x 1.05,
                                                     plus setup and wire, about 6.1 ns
SRAM input hold          launch flop delay + lead    hold up to 1.08 ns (data, mask) and
                                                     0.85 ns (address), met by the lead, then
                                                     by delay cells
Sample input             7.234 - 2.9 - 0.22 = 4.11   one register stage at the west pins
Result input, output     7.234 - 4.0 - 0.22 = 3.01   flops at the east pins
AHB input                10.0 - 5.0 - 0.30 = 4.70    flops at the north pins
AHB output               10.0 - 4.5 - 0.30 = 5.20    flops at the north pins
Correlator broadcast     7.01 ns                     read register, then one broadcast
                                                     register per four offsets
Complex multiply         7.01 ns per stage           17 x 12-bit products, the coefficient
                                                     split into halves of 6 bits, then the sum
Scan ports (``func``)    a quarter of the period     1.81 ns (``clk_core``) and 2.50 ns
                         on each side                (``clk_fabric``) of port delay
All ports (``shift``)    a quarter of the period     10.0 ns of port delay
                         on each side
Core reset               3.0 ns, hold not timed      ``rst_core_n`` to the synchronizer flops
Crossing into            7.234 - 0.22 = 7.01 ns      held payload, synchronizer first stage
``clk_core``
Crossing into            10.0 - 0.30 = 9.70 ns       held answer, synchronizer first stages
``clk_fabric``
=======================  ==========================  =========================================

The port budgets are in ns. The read flop stands beside the macro pins, and
the macro clock runs about 0.8 ns ahead of it at the slow corner
(section 7.1). The complex
multiply takes two pipeline stages.

The locked limits leave the budgets of the scan ports and of the shift mode
to this specification. The scan ports take a quarter of their clock's
period on each side in both modes, and in the shift mode every other port
does the same. ``rst_core_n`` has no timing relation to ``clk_core`` and in
the ``func`` mode reaches only the two flops of the reset synchronizer, so
its delay is bounded to 3.0 ns and its hold is not timed, since the
synchronizer releases the reset on a clock edge. The crossing bounds of
section 7.3 are given for the ``func`` mode.

Every output is driven straight from a flop, and ``res_ready`` and the AHB
inputs feed only flops. A path from input to output would need 8.0 ns of
port delay on the result port and 9.5 ns on the AHB port, which the periods
cannot give. The result port therefore has a two-entry skid buffer.

At the end of the trial-netlist stage, placed timing at the slow corner with
scan flops, clock gates, variation and uncertainty must be within 5% of the
period, a WNS no worse than -0.36 ns. The placement of ``make test`` at
commit 9514050, on the first die, measured a WNS of -0.16 ns with ideal
clocks, in the complex multiplier of lane 0. On the refined floorplan the
weak flops that drive a lane's multiplier inputs across the corridor
missed by 0.76 ns (TNS -24.8 ns), so the placement stage now repairs setup
timing before the clock tree, and the placement of commit 94381b3 measures
a WNS of 0.00 ns and a TNS of 0. The closed layout keeps this placement,
because its flow (commit d7cdbe5) changes only the stages after it (run
record *Closure of the routed layout of revision A0*).

10. Revision A1 hooks
=====================

Revision A1 makes two changes of at most 30 spare gates each, in metal only,
while A0 ships unchanged. A0 carries the following hooks, so both changes
stay small. The RTL in ``rtl/`` remains A0, and A1's RTL, model and
testbench are patches in ``eco/`` that the build applies to a copy
(section 10.4).

10.1 Rounding
-------------

The four ``rscp_round_carry`` instances of section 6.5 each hold one NOR2,
and the nets b and L exist at their inputs. A1 disconnects each NOR2 and
wires a spare NAND2 in its place, which is one gate per datapath.

Rounding changes only the RSCP words of the records, and only those of
cells after the first in rank order, because the first cell of each stream
is estimated before any residual update. The A1 test cases, written by the
patched case generator (``make a1-cases``, commit 1e47fec), differ from the
records of the truncating carry as listed in the following table.

==========  =============  ==========================
Case        Words changed  Largest change of a word
==========  =============  ==========================
workload    14 of 32       0.150 dB
spread      14 of 32       0.026 dB
worst       14 of 32       0.028 dB
sat         14 of 32       0.008 dB
thresh      8 of 32        0.021 dB
edge        14 of 32       0.067 dB
==========  =============  ==========================

10.2 Saturation flag
--------------------

The energy unit has one saturation net, ``u_corr.u_energy.corr_sat``,
which has no reader in A0 and which synthesis keeps by name, so that A1 can
connect to it. Bit 7 of ``STATUS`` and bit 7 of ``INT_MASK`` are reserved
and read 0 in A0. Both registers have live bits around them, so their
address decode, write strobe and read multiplexer exist in A0.

A1 adds the sticky flag ``CORR_SAT`` and its mask bit on two spare flops of
the ``clk_core`` domain, reset by ``rst_n`` like the other sticky bits. The
set, clear, read and interrupt terms take about 15 spare gates. The A1
logic of ``rscp_regs`` is listed in the following table, where
``write_status`` and ``write_int_mask`` are the existing write strobes.

=================  ==========================================================
Term               A1 logic
=================  ==========================================================
Flag               ``status_corr_sat <= corr_sat | (status_corr_sat &
                   ~(write_status & bus_wdata[7]))``
Mask               ``mask_corr_sat <= bus_wdata[7]`` on ``write_int_mask``
Read               ``STATUS`` bit 7 is ``status_corr_sat``, ``INT_MASK``
                   bit 7 is ``mask_corr_sat``
Interrupt          ``irq`` adds the term ``status_corr_sat & mask_corr_sat``
=================  ==========================================================

A saturation in the cycle of a clear sets the flag, as for the other sticky
bits. Of the test cases only ``sat`` saturates, so the flag reads 1 after
its set and 0 after every other case.

10.3 Spare cells
----------------

Spare cells take 3% of the standard-cell area, 0.03 x 1.159 mm2 =
34,770 um2. A group is two NAND2, two NOR2, two inverters, a MUX2, an XOR2,
an AOI22 and two scan flops, 217.7 um2, so the share needs at least 160
groups.

Every logic cell must lie within 100 um of a group. The groups are placed
after global placement, region by region (streets, centre band, row ends),
each region getting the larger of its share of the area and the number
that reaches every cell in it. On the closed layout this gives 169 groups
of 36,796 um2, 3.16% of the routed cell area (``make check-final``), with
the farthest logic cell 94.5 um from its nearest group (``make check``),
both from ``make signoff-own`` at commit c62a75c.

The spare flops sit on existing ungated clock leaves of the local domain
(``clk_fabric`` near the AHB slave, ``clk_core`` elsewhere) and on the scan
chains. Their D inputs are tied, and their resets are on the domain's
reset net, never on the raw ``rst_core_n``, which reaches only the reset
synchronizer. The spare script
stops if a spare flop sits behind a clock gate. A1 adds, removes and moves
no cell, keeps the clock tree as built, and changes only Metal1 and above
with their vias.

10.4 Build and verification
---------------------------

A1 is built from the frozen sources and the patches in ``eco/`` by the make
targets listed in the following table. Every target writes into
``build/a1``.

===================  ========================================================
Target               Result
===================  ========================================================
``make a1-src``      ``build/a1/src``, a copy of ``rtl/``, ``model/``,
                     ``tb/`` and ``tests/`` with ``eco/*.patch`` applied
                     without fuzz and the A1-only files of ``eco/new``
                     added, redone only when the content of an input changes
``make a1-synth``    ``build/a1/synth/rscp.v``, the synthesized patched RTL,
                     with one NAND2 in each rounding carry
``make a1-bench``    the A1 model tests, the A1 testbench runs and the
                     register unit bench on the copy, and the A0 sign-off
                     bench on ``rtl/``
``make a1-cases``    the A1 test cases, written into the copy by the patched
                     case generator
``make a1-patches``  ``eco/*.patch`` rewritten from an edited copy
===================  ========================================================

A patch that no longer applies exactly stops ``make a1-src`` and leaves no
copy behind. The A1 design description for the sign-off command is
``eco/design_a1.json``, whose paths point into ``build/a1/src``. The A1
testbench reads its cases from ``build/a1/src/tests/cases``, so its runs
keep the names of A0's. The A1 cases carry the A1 records in
``expected.hex``, the truncating carry's records in ``truncated.hex`` and
the ``STATUS`` word after the set in ``status.hex``.

The A1 testbench checks every record bit-exact against the A1 model and
fails a set in which no word differs from the truncating carry's records.
It expects ``CORR_SAT`` after the ``sat`` set, with ``irq`` following the
flag when only its mask bit is set, and reads ``INT_MASK`` bit 7 back. The
unit bench ``rscp_regs_tb`` drives ``corr_sat`` directly for the set, read,
mask, interrupt and W1C clear of the flag, for a saturation in the cycle of
a clear, and for a saturation in the first cycle after a core reset. The
A1 testbench runs also carry the RTL assertions that the four-state check
binds in. The results on the sources of commit e720121 are listed in the
following table. The A1 rows come from a clean export of that commit.

=====================================  =====================================
Check                                  Result
=====================================  =====================================
A1 model tests (``make a1-bench``)     35 passed
A1 testbench runs (``make a1-bench``)  12 top-level runs and the unit bench
                                       pass
A0 sign-off bench (``make a1-bench``)  lock, design, bench, coverage and
                                       mutants pass
Sign-off ``--only design,bench`` on    design 14 of 14 and bench 16 of 16
``signoff/rscp_a1.toml``               items pass, 12 runs
A1 synthesis (``make a1-synth``)       55,885 cells, four instances of one
                                       NAND2 each, worst slack estimate
                                       -1.091 ns (A0 -0.930 ns)
=====================================  =====================================

The A1 bench was seen to fail on the A0 RTL (records of ``workload`` and
``sat``, ``INT_MASK`` bit 7 in ``errors``), and the unit bench fails four
checks when the clear wins over the event. Coverage, mutants and the
four-state check are not run on A1.

11. Scan
========

Full scan replaces every flop by a scan flop. The block has nine chains, so
no chain crosses a clock domain:

- chains 0 to 7, from ``scan_in[7:0]`` to ``scan_out[7:0]``, on
  ``clk_core``, balanced within 5%
- chain 8, from ``scan_in[8]`` to ``scan_out[8]``, on ``clk_fabric``

The chains are stitched in placement order after global placement, and no
chain ends on the first stage of a synchronizer. In the RTL ``scan_out`` is
driven low, because the flow inserts the scan flops and the stitching.

Two checks of the project's own cover the test logic. The scan flush
(``make scan-flush``) shifts a pattern through every chain of the placed
netlist in simulation, and the four-state check (``make xcheck``) shows that
no control output is unknown after either reset. Both run in ``make test``,
and ``make signoff`` runs the scan flush on the final netlist too. The
results on the closed layout, from ``make signoff-own`` at commit c62a75c,
are listed in the following table.

====================  ======================================================
Check                 Result
====================  ======================================================
Chains                chains 0 to 7 of 1,085 and 1,086 flops (spread
                      0.09%), chain 8 of 114 flops
Scan flush            9 chains of the final netlist traced and flushed,
                      0 mismatches
Four-state check      0 cycles with an unknown control output after reset,
                      in the workload and core_reset runs
====================  ======================================================

12. Sign-off targets
====================

The block's sign-off limits are locked in ``signoff/rscp.limits.toml``.
Revision A0 is configured in ``signoff/rscp.toml`` and A1 in
``signoff/rscp_a1.toml``. Both include the locked limits and the shared
part in ``signoff/rscp_common.toml``. The mode names
``func`` and ``shift`` and the clock names ``clk_core`` and ``clk_fabric``
are used in the constraints exactly as in the limits. The targets are listed
in the following table.

==================================  ========================================
Target                              Value
==================================  ========================================
Clocks, uncertainty, corners        section 7.1, no negative slack
Port delays                         section 9
Port drivers and loads              ``sg13g2_buf_4`` (clocks
                                    ``sg13g2_buf_8``) into 20 fF
Die outline                         2,056.32 x 1,542.24 um (section 13)
Cells                               70,100 routed within 4% (section 8.6),
                                    62,000 synthesized at most
Utilization                         53% within one point, spare cells
                                    included
Region utilization                  within 60%
Spare cells                         3% of cell area, every logic cell within
                                    100 um of a group
Static IR drop                      2% on each rail
Layers                              signals Metal2 to Metal5, grid Metal5
                                    and TopMetal1, TopMetal2 unused
DRC and LVS                         clean, with no waiver
``set_cycles``                      26,000 at most
``set_total_cycles``                120,000 at most
A1                                  equivalent to the changed RTL, same
                                    targets, no change below Metal1
==================================  ========================================

The project's own scripts measure what the sign-off command does not:
utilization as defined in section 8.1, region utilization, the spare share
and spare-group distance, clock skew and insertion delay, the keep-out, pin
sides, macro orientation, scan chains and routing layers, together with the
scan flush and the four-state check of section 11. Flat timing across a
hierarchy does not apply, because the block is a single level. The routed
check (``make check-routed``) holds the placed cell count to the planned
70,100 of section 8.6 within 4%, and the closed layout passes with 69,634
(``make signoff-own`` at commit c62a75c). The locked cell limit of 62,000 is a ceiling at twice
the first estimate of 31,000 placed cells, and the synthesized netlist of
55,886 standard cells and 12 macros stays below it.

The sign-off run on the closed layout at commit b30e252 (``signoff run
signoff/rscp.toml --record``, excerpt in ``runs/signoff_a0.txt``) gave
SIGNOFF PASS with the results listed in the following table. Slack is given
at the slow, typical and fast corners in that order.

==================================  ========================================
Figure                              Value
==================================  ========================================
Checks                              29 pass, 0 fail, 5 not applicable
Setup slack, ``func`` (ns)          +0.662, +1.732, +2.193
Hold slack, ``func`` (ns)           +0.246, +0.175, +0.102
Setup slack, ``shift`` (ns)         +27.669, +28.498, +28.959
Hold slack, ``shift`` (ns)          +0.246, +0.175, +0.102
Clock insertion delay, slow (ns)    1.788 ``clk_core``, 0.400 ``clk_fabric``
Clock skew (ns)                     0.183 over all registers, 0.045 at
                                    the ports
Power, workload, typical (mW)       44.3, of which clock 13.2
Static IR drop                      0.20% on VDD, 0.21% on VSS
DRC                                 0 violations
LVS                                 clean
Wire length (m)                     3.997
==================================  ========================================

13. RTL freeze
==============

The RTL is frozen at commit b815799, the last change to the RTL, which
follows the hazard assertions of the lane banks. A later change to the RTL
needs a reason from a report, a review or a failing test, and the reason is
recorded in a run record.

The outline of 2,056.32 x 1,542.24 um was derived for 53% (section 8.1).
The closed layout holds 1.163 mm2 of standard cells after the clock tree,
hold cells and repair (sign-off run at commit b30e252) and fills the
outline to 52.9% (``make check-final`` at commit c62a75c). The outline is
now fixed and can join the sign-off limits. RTL coverage and mutants run on every change, in
``make test``.

14. Revision B0
===============

Revision B0 is the next full-layer revision of the block and replaces A0
and A1 in the same place on the chip. Its function is A1's, with the
rounding residual subtractor and the sticky ``CORR_SAT`` flag of sections
10.1 and 10.2 written into its RTL, and it adds clock gating to lower the
power. The workload run must draw at most 36.0 mW at the typical corner,
against A0's 44.3 mW (section 12). Every other target of section 12 holds
for B0 unchanged. A0 and A1 stay buildable, and none of their files or
build folders is changed by B0.

14.1 Sources and build
----------------------

B0's RTL is A0's, with A1's patches of ``eco/`` and then B0's own patches
of ``b0/``, one patch for each changed file. The build applies them to a
copy of its own by the make targets listed in the following table. Every
target writes into ``build/b0``.

=====================  ======================================================
Target                 Result
=====================  ======================================================
``make b0-src``        ``build/b0/src``, A0's ``rtl/``, ``model/``, ``tb/``
                       and ``tests/`` with ``eco/*.patch`` and ``eco/new``,
                       then ``b0/*.patch``, each applied without fuzz and
                       redone only when the content of an input changes. The
                       A1 stage is kept in ``build/b0/src/.base``
``make b0-patches``    ``b0/*.patch`` rewritten from an edited copy
                       (``B0_EDIT``, made by ``make b0-edit``)
``make b0-synth``      ``build/b0/synth/rscp.v``, with one NAND2 in each
                       rounding carry, and its figures beside A0's and A1's
``make b0-bench``      A1's model tests on the copy, ``make b0-compare``, and
                       sign-off's lock, design, bench, coverage and mutants
                       on ``signoff/rscp_b0.toml``
``make b0-compare``    A1's 12 testbench runs and the register unit bench on
                       B0's RTL, each held line by line to the same run on
                       A1's RTL
``make b0-xcheck``     the four-state check of section 11 on B0's RTL,
                       with every SRAM macro pin from the fifth clock edge
                       after each core reset
``make b0-gate-open``  each clock gate of section 14.3 held open in a copy
``make b0-gate-duty``  clocked core flops per cycle of the workload run, A1
                       against B0
=====================  ======================================================

The testbench is A1's and is not changed, and B0's design description is
``b0/design_b0.json``. The testbench reads its cases from A1's copy
``build/a1/src``, so the bench targets stop unless that copy is current
and its cases equal B0's.

14.2 Function and units
-----------------------

The ports and registers of B0 behave as A1's in every cycle, so the
interface document holds for B0 as it does for A1. The units are those of
section 3, and B0 changes their clocking only. It adds the registers listed
in the following table, which serve the gate enables.

=====================================  =====  ===============================
Register                               Flops  Content
=====================================  =====  ===============================
``read_done`` in each SRAM wrapper     12     a read in the previous cycle
``est_read1``, ``est_read2``           2      the estimator's spectra read,
(``rscp_spectra``)                            one and two cycles back
``idle_count`` (``rscp_est_ctrl``)     4      cycles in ``PHASE_IDLE``, up to
                                              15
``tap_line`` in each lane              8      ``tap_early`` one to four cycles
                                              back
=====================================  =====  ===============================

``tap_early`` is a new output of the estimator control. It is
``tap_valid`` two cycles earlier, taken from the same delay line.

14.3 Clock-gate groups
----------------------

Every B0 gate is an instance of ``rscp_clock_gate`` with its test enable on
``scan_en``, as in A0, so shift clocks every flop. The groups are listed in
the following table, with their flops in the netlist of ``make b0-synth``
at commit afbc859. The lanes' tap gates take the lane's gated clock, and
every other gate takes ``clk_core``.

==================  ==================  ===============================  =====  =============================  =======================
Unit                Gate                Registers                        Flops  Opens when                     Assertion
==================  ==================  ===============================  =====  =============================  =======================
Capture             ``u_input_gate``    ``in_data``                      96     ``smp_valid``                  ``input_gate_closed``
Capture             ``u_count_gate``    ``count_known``, ``next_index``  14     a chip with a known index      ``count_gate_closed``
Capture             ``u_window_gate``   arm, capture and window state    24     a chip, ``arm_set``,           ``window_gate_closed``
                                                                                ``cap_done`` or ``cap_abort``
Capture             ``u_write_gate``    write addresses and data of      224    a chip (``in_valid``)          ``write_gate_closed``
                                        the four window SRAMs
SRAM wrapper (x12)  ``u_read_gate``     read data register of the 8      512    ``read_done``                  ``read_gate_closed``
                                        single-port and 4 two-port
                                        macros
Order (x8)          ``u_store_gate``    ``cell_peak``,                   256    ``peak_we`` for cell c         ``store_gate_closed``
                                        ``cell_timing`` of cell c
Order               ``u_sort_gate``     sort state and ``cell_rank``     33     ``clear``, ``sort_start``,     ``sort_gate_closed``
                                                                                ``sorting``, ``ranking`` or
                                                                                ``sort_done``
Order               ``u_rank_gate``     ``rank_cell``                    24     ``clear`` or ``ranking``       ``rank_gate_closed``
Spectra             ``u_est_gate``      ``est_data``                     48     ``est_read2``                  ``est_gate_closed``
Estimator control   ``u_ctrl_gate``     every register of                397    ``est_start``, a phase other   ``ctrl_gate_closed``
                                        ``rscp_est_ctrl``                       than ``PHASE_IDLE``, or
                                                                                ``idle_count`` below 15
Lane (x2)           ``u_square_gate``   both tap power units,            238    ``tap_line[0]`` or             ``square_gate_closed``
                                        ``power_swap_d1``, ``_d2``              ``tap_line[1]``
Lane (x2)           ``u_sum_gate``      ``value_pair``, ``sum_clear``,   78     ``tap_line[2]`` or             ``sum_gate_closed``
                                        ``kept``, ``sum``                       ``tap_line[3]``
Bridge              ``u_payload_gate``  ``bus_write``, ``bus_addr``,     48     the start of an access         ``payload_gate_closed``
                                        ``bus_wdata``, ``bus_size_ok``
Bridge              ``u_answer_gate``   ``ack_rdata``, ``ack_err``       33     ``STATE_BUSY`` with            ``answer_gate_closed``
                                                                                ``bus_done``
==================  ==================  ===============================  =====  =============================  =======================

The lane rows count one lane and the other rows all instances, and the
order's store gates are ``g_store[c].u_store_gate`` for cells 0 to 7. A
register that has a load condition in A1 loads unconditionally behind a
gate that opens on that condition, so its enable multiplexer is gone. A register
that loaded in every cycle in A1 loads only in the cycles whose value is
used: a chip, a read, a tap or an access. Its content can then differ from
A1's in the other cycles, where nothing reads it, and never at a port. The
estimator control's pipelines settle within nine cycles of
``PHASE_IDLE``, so its gate closes only once they hold their final values.
A macro's ``DOUT`` changes only on a read, so its read register loads in
the cycle after one.

Each enable is a register or a short function of registers, except
``smp_valid``, which reaches ``u_input_gate`` from its port because the
chip must be caught in the cycle in which it arrives. Its 2.9 ns input
delay leaves about 4.1 ns of the period, less the gate's setup and the
early arrival of its clock.

The 543 core flops that stay on the ungated clock in the netlist of ``make
b0-synth`` on the RTL of commit 48ec020 are the synchronizers, the reset
synchronizer's four flops (two with an asynchronous reset and two
without), the handshake and bridge state, the sticky status bits with
``CORR_SAT``, the register file's control, the sequencer, the correlator
array's pass control, the result port, the SRAM enables and the
``read_done`` flops. The 340 spare flops of B0's layout (its spare table
from ``make views-b0`` at commit 44745ce) stay ungated as well (section
10.3), and their power counts in the 36.0 mW.

14.4 Assertions
---------------

Each gated module carries one assertion for each of its gates, listed in
section 14.3. It is written from the state in which the gate's registers
must hold (no sample, no chip, no read, the phase of the pass, or the tap
line) and requires the gate's enable to be low there. The assertions run
in the simulator and in the sign-off bench, where a failed one fails the
run. Synthesis, equivalence and the mutants of the sign-off command read
the RTL without them. Most gates held open change no value at a port, so
only these assertions catch them.

``make b0-gate-open`` shows that each assertion catches its gate held
open. For each gate it sets the one assign of the enable to 1 in a copy of
``build/b0/src``, runs ``test=errors``, and passes only if that run fails
and reports the gate's assertion. The unchanged copy must pass the same
run first.

14.5 Verification figures
-------------------------

B0 is judged by A1's testbench and cycle counts. Every run must keep A1's
set cycles and records, and ``make b0-compare`` requires every line of
every run's log, the simulated times included, to equal the line of A1's
run. The figures that B0's runs must repeat are listed in the following
table.

================  ===========  =================  =================================
Run               SET_CYCLES   TOTAL_CYCLES       Last word after START (cycles)
================  ===========  =================  =================================
``workload``      20,660       29,020             29,013
``worst``         36,256       44,616             44,609
``spread``        36,266       44,626             44,619
``sat``           29,572       37,932             37,925
``thresh``        20,715       29,075             29,068
``edge``          27,344       35,704             35,697
``backpressure``  (none)       72,180             72,173
================  ===========  =================  =================================

The results at commit afbc859 are listed in the following table.

========================================  ====================================
Check                                     Result
========================================  ====================================
``make b0-compare``                       13 of 13 runs pass, every line equal
                                          to A1's run
``make b0-gate-open``                     each of the 15 enable nets, which
                                          drive the 34 gates, held at 1
                                          fails ``test=errors`` on its own
                                          assertion
``make b0-xcheck``                        0 cycles with an unknown control
                                          output in ``workload`` (64,708 core
                                          cycles) and ``core_reset``
                                          (101,493), and 0 unknown pins on
                                          the 16 macro ports (commit f77a1b4)
``make b0-gate-duty``                     1,398.4 clocked core flops per
                                          workload cycle, of 8,381 (A1:
                                          3,098.1 of 8,355)
Sign-off ``--only lock,design,bench,``    every check passes, bench 16 of 16
``coverage,mutants`` (``make b0-bench``)  items, lines 99.84% and branches
                                          99.21% covered, mutants 28 of 30
                                          and 18 of 20 in control caught
``make b0-synth``                         54,991 cells, 8,489 flops, 88 clock
                                          gates and 864,411 um2 of cells,
                                          against A1's 55,885, 8,463, 54 and
                                          869,899 um2 (A0 55,898, 8,461, 54
                                          and 872,305 um2)
========================================  ====================================

14.6 Floorplan and process-monitor window
-----------------------------------------

B0 keeps A0's outline, pins, straps and keep-out, and opens a window of at
least 20 x 20 um in the keep-out that is free of Metal4, Metal5 and
TopMetal1. The window spans x 705.6 to 734.4 um and y 756.0 to 784.8 um
(28.8 x 28.8 um, four global-route cells each way). It lies between the
VDD strap that ends at x 697 um and the VSS strap that starts at x 738 um,
and routing obstructions on Metal4, Metal5 and TopMetal1 cover it from the
floorplan on. The abstract leaves it open on those layers and their vias.

14.7 Clock tree and layout figures
----------------------------------

The tree is built of buffers only, with a skew limit of 0.25 ns, and every
gate drives a subtree of its own. A clock net that ends above the fanout
limit of 8 after the SRAM taps is split by place into groups of 8. The
figures of B0's signed-off layout (commit 9c39800) are listed in the
following table.

==================================  ==========================  ==========================
Figure                              A0                          B0
==================================  ==========================  ==========================
Power on the workload, typical      44.33 mW                    28.79 mW
Clock-tree buffers                  12.80 mW                    6.93 mW
Always-clocked flops                2,676                       989
``clk_core`` insertion, slow        1.788 ns                    1.856 ns
``clk_core`` skew, slow             0.183 ns                    0.177 ns
Setup, func, slow corner            +0.662 ns                   +0.854 ns
Hold, fast corner                   +0.102 ns                   +0.095 ns
Routed utilization                  52.9%                       52.0%
Placed cells                        69,634                      68,398
==================================  ==========================  ==========================

The insertion delay is 0.068 ns over A0's, where the plan keeps it within
A0's, because each gated register waits for its gate and the lanes'
nested gates are the deepest branch. The timing models of B0 carry it.

15. Derivative L4
=================

Derivative L4 is revision B0 at ``LANES`` = 4, for another chip. It has
B0's function, ports, registers, clocks, modes, constraints, port budgets
and clock gating. Four lanes take one stream each, so the estimator needs
one round instead of two, and a set in which every cell reloads its slice
is estimated in 18,146 cycles instead of 36,256, within the goal of 26,000
cycles (section 4.4). L4 does not replace A0, A1 or B0 on their chip,
because its outline and pin positions are its own. The sign-off level is
``rscp_l4``, configured in ``signoff/rscp_l4.toml``, which includes the
locked limits ``signoff/rscp_l4.limits.toml`` and the shared settings of
``signoff/rscp_common.toml``. The design description is
``l4/design_l4.json``. A0, A1 and B0 are released, and L4 changes none of
their files or build folders.

15.1 Sources and build
----------------------

L4's sources are B0's copy (section 14.1) with the patches of ``l4/``,
applied in the order of their names without fuzz. The first,
``00_lanes.patch``, sets the default of ``LANES`` to 4 in ``rscp``,
because the testbench overrides no parameter. A later patch is added only
when a run record of L4 calls for it. The make targets are listed in the
following table, and each writes into ``build/l4``.

============================  ================================================
Target                        Result
============================  ================================================
``make l4-src``               ``build/l4/src``, B0's copy with ``l4/*.patch``,
                              redone only when the content of an input changes.
                              B0's copy is kept in ``build/l4/src/.base``
``make l4-synth``             ``build/l4/synth/rscp.v`` at four lanes, with one
                              NAND2 in each rounding carry
``make l4-stalls``            the receiver stalls and bus cycles of section
                              15.4, from A1's runs with the receiver's ready
                              recorded in every cycle
``make l4-model-test``        A1's model tests on the copy
``make l4-sim``               A1's 12 testbench runs and the register unit
                              bench on L4's RTL
``make l4-compare``           each of the 13 runs held line by line to A1's run,
                              and its cycle counts to the table of section 15.4
``make l4-signoff-function``  sign-off's lock, design, bench, coverage and
                              mutants on ``signoff/rscp_l4.toml``
``make l4-bench``             ``l4-model-test``, ``l4-compare`` and
                              ``l4-signoff-function``
``make l4-xcheck``            the four-state check of section 11 on L4's RTL,
                              with every pin of the 16 macros
``make l4-gate-open``         each clock gate of sections 14.3 and 15.5 held
                              open in a copy of L4's RTL
``make l4-gate-duty``         clocked core flops per cycle of the workload run,
                              B0 against L4
============================  ================================================

The testbench, its cases and A1's bench parts are locked, and L4 is judged
by them unchanged. The testbench reads its cases from A1's copy
``build/a1/src``, so the bench targets stop unless that copy is current and
its cases equal L4's.

15.2 Function and streams
-------------------------

Every record and status bit that L4 gives, and every register but
``SET_CYCLES`` and ``TOTAL_CYCLES``, equals A1's and B0's. The estimation
is shorter, so those two registers count fewer cycles and the records leave
earlier. Lane k takes stream k, which is antenna k / 2 and sample phase
k mod 2, as listed in the following table.

====  ======  =======  =====  ================  ==================
Lane  Stream  Antenna  Phase  Window copied     Banks
                              from
====  ======  =======  =====  ================  ==================
0     0       0        0      ``cap_mid0``      ``bank0``, ``bank1``
1     1       0        1      ``cap_mid0``      ``bank2``, ``bank3``
2     2       1        0      ``cap_mid1``      ``bank4``, ``bank5``
3     3       1        1      ``cap_mid1``      ``bank6``, ``bank7``
====  ======  =======  =====  ================  ==================

All four lanes work on the same cell at the same time and take their
spectra words from one read per cycle. One read of both midamble SRAMs
holds the chip of every stream, and lane k takes bits 24k up of the 96-bit
word, so the four windows are copied together in one pass of 258 cycles.
Each lane processes its one stream, cell by cell in rank order, with the
slice rule of section 4.3.

15.3 Memories
-------------

L4 holds 16 macros, the eight single-port macros of section 5.1 and eight
banks, two for each lane. Lane k owns ``bank[2k]`` as its bank A and
``bank[2k+1]`` as its bank B, with the maps of section 5.3. The
instances and their paths in the netlist of ``make l4-synth`` are listed in
the following table.

============  ================================  ================================================
Instance      Macro                             Path in the netlist
============  ================================  ================================================
``cap_mid0``  RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_capture.cap_mid0.u_macro``
``cap_mid1``  RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_capture.cap_mid1.u_macro``
``cap_dw0``   RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_capture.cap_dw0.u_macro``
``cap_dw1``   RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_capture.cap_dw1.u_macro``
``spec0``     RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_estimator.u_spectra.spec0.u_macro``
``spec1``     RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_estimator.u_spectra.spec1.u_macro``
``spec2``     RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_estimator.u_spectra.spec2.u_macro``
``spec3``     RM_IHPSG13_1P_256x48_c2_bm_bist   ``u_estimator.u_spectra.spec3.u_macro``
``bank0``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[0].u_lane.bank_a.u_macro``
``bank1``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[0].u_lane.bank_b.u_macro``
``bank2``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[1].u_lane.bank_a.u_macro``
``bank3``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[1].u_lane.bank_b.u_macro``
``bank4``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[2].u_lane.bank_a.u_macro``
``bank5``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[2].u_lane.bank_b.u_macro``
``bank6``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[3].u_lane.bank_a.u_macro``
``bank7``     RM_IHPSG13_2P_256x32_c2_bm_bist   ``u_estimator.g_lane[3].u_lane.bank_b.u_macro``
============  ================================  ================================================

The four-state check of L4 covers 24 macro ports: port A of each
single-port macro and both ports of each bank.

15.4 Cycle counts
-----------------

At four lanes the estimator runs one round of the 10,312 + 1,114 r cycles
of section 4.4, where r is the number of slice reloads on each stream, and
its one cycle of hand-off, so it takes the following number of cycles from
``est_start`` to ``est_done``::

    10,312 + 1,114 r + 1 = 10,313 + 1,114 r

``SET_CYCLES`` adds the 32 record words and three cycles of hand-off, 35
cycles with ``res_ready`` held high, and every cycle s in which the
receiver stalls a word::

    SET_CYCLES   = 10,348 + 1,114 r + s
    TOTAL_CYCLES = SET_CYCLES + 8,360

The 8,360 cycles of correlation, ordering and hand-offs before
``est_start`` do not depend on the lanes. The testbench counts 7 cycles
fewer than ``TOTAL_CYCLES`` from the end of the START write to the last
accepted word, and prints that count as ``FIGURE set_total_cycles`` in the
runs that print figures. The reloads r depend only on the timings of the
set, so every case keeps the r of section 4.4.

The thresh and spread runs hold ``res_ready`` low at random. The receiver
draws its ready once in every core cycle from its own random sequence, so
its ready in cycle n of a run depends on n alone and is the same in A1's
run and in L4's. From the first offered word to the last, the result port
offers a word in every cycle, so the 32 words go in the first 32 cycles
with ``res_ready`` high from the first offer, and s is the number of low
cycles among them. L4 offers its first word 10,312 + 1,114 r cycles before
A1 does. ``make l4-stalls`` counts s on A1's runs with the receiver's ready
recorded in every cycle, and checks that the same rule gives A1's own
stalls first. The counts are listed in the following table.

==========  =======  ===================  ===================  ========  ========
Run         Reloads  First word, A1       First word, L4       s, A1     s, L4
            r        (receiver cycle)     (receiver cycle)
==========  =======  ===================  ===================  ========  ========
spread      7        77,099               58,989               10        19
thresh      0        61,511               51,199               55        50
==========  =======  ===================  ===================  ========  ========

The backpressure run holds ``res_ready`` low until 70,000 cycles have
passed since START, counted in steps of 1,000 cycles from the first offered
word. It then makes twelve bus transfers, four of them refused with ERROR,
and takes the words in random spans. Its first word comes 10,312 cycles
earlier than in A1's run (receiver cycle 52,306 instead of 62,618), so the
low period ends 312 cycles earlier, at cycle 104,307 instead of 104,619,
which is 70,671 cycles after START.

The twelve transfers cross to the core and back, so the core cycles that
they take depend on where the low period ends in the period of
``clk_fabric``. Each transfer raises ``req`` two fabric edges after the
master takes it, the bridge acknowledges on the fifth core edge after
``req`` rises, the slave answers on the third fabric edge after the
acknowledge, and the next ``req`` waits until ``ack_sync`` has fallen. The
testbench's time step is 1 ps, so ``clk_core`` toggles every 3.617 ns and
the low period of L4 ends 312 x 7.234 = 2,257.008 ns earlier than A1's.
By this rule the transfers take 170 core cycles in L4's run against 169 in
A1's. ``make l4-stalls`` checks the rule on 97 runs of A1's backpressure
test with ``+seed`` 0 to 96, which move ``clk_fabric`` in steps of 0.1 ns
and take 168 to 172 cycles, each as the rule gives. The spans are the
receiver's own and take 1,021 cycles from their start to the last word in
every one of these runs. The last word therefore comes 70,671 + 170 +
1,021 = 71,862 cycles after START, and ``TOTAL_CYCLES`` reads 71,869. The
first derivation took A1's 169 cycles for the transfers and gave one cycle
fewer, which L4's first run showed (run record *L4 testbench*).

The figures that L4's runs must print are listed in the following table.
The runs that the table gives no figure print no cycle count.

================  =======  ====  ==============  ================  ==================
Run               Reloads  s     ``SET_CYCLES``  ``TOTAL_CYCLES``  Last word after
                  r                                                START (cycles)
================  =======  ====  ==============  ================  ==================
``workload``      0        0     10,348          18,708            18,701
``worst``         7        0     18,146          26,506            26,499
``spread``        7        19    18,165          26,525            26,518
``sat``           4        0     14,804          23,164            23,157
``thresh``        0        50    10,398          18,758            18,751
``edge``          3        0     13,690          22,050            22,043
``backpressure``  0              (none)          71,869            71,862
``core_reset``                   (none)          (none)            (none)
``ahb_reset``                    (none)          (none)            (none)
``short_resets``                 (none)          (none)            (none)
``arm_rules``                    (none)          (none)            (none)
``errors``                       (none)          (none)            (none)
``unit=regs``                    (none)          (none)            (none)
================  =======  ====  ==============  ================  ==================

The workload and worst runs print ``FIGURE set_cycles`` and ``FIGURE
set_total_cycles``, so the bench figures of L4's sign-off are
``bench_set_cycles`` 10,348 and ``bench_max_set_cycles`` 18,146, against
the goal of 26,000, and ``bench_max_set_total_cycles`` 26,499, against
120,000.

15.5 Clock gating
-----------------

L4 keeps B0's clock gates (section 14.3), which at four lanes are 42 gates
on 15 enable nets. Its first sign-off (``signoff run
signoff/rscp_l4.toml`` on the layout of commit 0e56777) read 34.70 mW on
the workload run, over the estimate of about 34 mW, so the savings that B0
leaves were taken:
the patches ``10`` to ``13`` of ``l4/`` put 537 of the 661 flops that B0
leaves on the free clocks behind 11 more gates. Each is an
``rscp_clock_gate`` with its test enable on ``scan_en``, so shift still
clocks every flop. The four gates of the AHB slave take ``clk_fabric``, and
the slave takes ``scan_en`` as a new input for them. The gates are listed
in the following table, with their flops in the netlist of ``make
l4-synth`` at commit 307104c.

==========================  ==================  ===============================  =====  =============================  =======================
Patch                       Gate                Registers                        Flops  Opens when                     Assertion
==========================  ==================  ===============================  =====  =============================  =======================
``10_power_corr_gate``      ``u_pass_gate``     pass and slot counters, slot     180    ``corr_start``, ``corr_busy``  ``pass_gate_closed``
                                                delay, code and active lines,           or ``corr_done``, or an
                                                readout, peak, busy and done            offset active
``10_power_corr_gate``      ``u_valid_gate``    valid pipeline of                7      a valid flag in the pipeline   ``valid_gate_closed``
                                                ``rscp_energy``                         or ``in_valid``
``11_power_regs_gate``      ``u_access_gate``   arm, start, set numbers, status  85     reset, ``bus_valid``,          ``access_gate_closed``
                                                bits, masks, set parameters,            ``cap_done``, ``cap_abort``,
                                                spectra host and reply flags            ``set_done`` or a pulse of
                                                                                        its own
``11_power_regs_gate``      ``u_timer_gate``    low halves of both cycle         34     ``est_start``, ``start`` or    ``timer_gate_closed``
                                                timers                                  ``running``
``11_power_regs_gate``      ``u_wrap_gate``     high halves of both cycle        32     a restart, or a low half       ``wrap_gate_closed``
                                                timers                                  wrapping
``12_power_result_gate``    ``u_add_gate``      ``add_cell``, ``add_value0``,    59     ``rscp_valid``                 ``add_gate_closed``
                                                ``add_value1``
``12_power_result_gate``    ``u_record_gate``   word counter and skid entry      39     ``rec_start`` or               ``record_gate_closed``
                                                                                        ``word_active``
``13_power_ahb_gate``       ``u_guard_gate``    reset guard                      5      ``guard_done`` low             ``guard_gate_closed``
``13_power_ahb_gate``       ``u_address_gate``  address phase                    16     ``take``                       ``address_gate_closed``
``13_power_ahb_gate``       ``u_request_gate``  held request                     48     ``raise``                      ``request_gate_closed``
``13_power_ahb_gate``       ``u_rdata_gate``    ``ahb_hrdata``                   32     an acknowledged read           ``rdata_gate_closed``
==========================  ==================  ===============================  =====  =============================  =======================

Each enable is the union of the load conditions of the registers behind
the gate, and outside it every one of them holds. A register that keeps a
load condition of its own keeps it behind the gate. Each assertion is
written, as in B0, from the state in which the registers must hold, and no
name repeats one of B0's.

The pass gate stays open after ``corr_busy`` falls until ``corr_done`` has
fallen and ``active_line`` is empty. The last pass reads offset 0 alone,
so offsets 1 to 15 are still marked for a few cycles, and an active flag
frozen by the gate would hold its offset's gate open between cells.
``slot_code``, ``code_line`` and ``dw_rd_addr`` then keep stale bits where
B0 shifts on. Nothing reads them before the active flags of the next cell
reach them, and the SRAM takes ``dw_rd_addr`` only with ``dw_rd_en``.

The access gate also opens under reset, because the set parameters reset
to values other than zero, and a two-state simulation that starts with the
reset low applies them only on a clock edge. Its assertion therefore
requires the reset released. The timers' low halves count only in a set,
and a high half steps only when its low half wraps, so the high halves are
almost never clocked.

The slave's enables use fabric signals alone. The core's ``ack_err`` still
selects the read data behind ``u_rdata_gate``, so the crossing from
``u_bridge.ack_err`` still ends at ``u_ahb.ahb_hrdata``. ``take`` comes
from the bus inputs in the cycle of the address phase, and their 5.0 ns
input delay leaves about half of the fabric period for the gate. Before
the first bus reset the enables are unknown, so the address and request
registers keep their load conditions and the held payload keeps its
unknown value there. The reset guard has a reset and loads whenever its
gate is open.

The 124 flops that stay on the free clocks are listed in the following
table. 117 of them take ``clk_core`` and 7 ``clk_fabric``.

==================  =====  ==================================================  ==================================================
Unit                Flops  Registers                                           Reason
==================  =====  ==================================================  ==================================================
Result              37     ``res_valid``, ``res_data``, ``res_last``,          The port registers are clocked at about the
                           ``skid_valid``, ``rec_done``, ``add_valid``         register mean, within A0's 1.788 ns, and
                                                                               ``res_data`` takes ``word_data`` in every idle
                                                                               cycle, so a gate would change the port.
                                                                               ``add_valid`` is one pulse flop
Register file       3      ``irq``, ``status_corr_sat``, ``mask_corr_sat``     ``irq`` is a port register, clocked as the others.
                                                                               The sticky flag takes ``corr_sat`` in every
                                                                               cycle, and it and its mask stay with it as in B0
AHB slave           7      ``req``, ``ahb_hreadyout``, ``ahb_hresp``,          The synchronizers sample the core's signals in
                           ``u_ack_sync``, ``u_ready_sync`` (two each)         every cycle, and the handshake flags follow them
Sequencer, bridge,  77     as in B0 (section 14.3), at four lanes              as in B0
capture, spectra,
lanes, reset
==================  =====  ==================================================  ==================================================

``make l4-gate-duty`` counts the edges of every gate in the workload run
of L4's RTL and multiplies them by the gate's flops in the netlist. The
new gates' figures are listed in the following table, from the run at
commit 99cf719 (54,408 core cycles). The AHB slave's gates count edges of
``clk_fabric``, which the core figures leave out.

==================  =====  ==============  ===============================
Gate                Flops  Edges in the    Clocked flops per core cycle
                           run
==================  =====  ==============  ===============================
``u_pass_gate``     180    8,333           27.6
``u_valid_gate``    7      3,609           0.5
``u_access_gate``   85     8,284           12.9
``u_timer_gate``    34     18,711          11.7
``u_wrap_gate``     32     3               0.0
``u_add_gate``      59     9               0.0
``u_record_gate``   39     34              0.0
``u_guard_gate``    5      23              (``clk_fabric``)
``u_address_gate``  16     2,087           (``clk_fabric``)
``u_request_gate``  48     2,088           (``clk_fabric``)
``u_rdata_gate``    32     13              (``clk_fabric``)
==================  =====  ==============  ===============================

With the new gates 1,110.6 of L4's 10,201 core flops are clocked in a
workload cycle, against 1,493.8 without them (commit 61eb7a9) and B0's
1,398.4 of 8,381.

A gate drives registers of one region only. ``15_clock_gate_split.patch``
writes every gate whose registers spread over more than about 600 um
(width plus height of their box on the placed layout, run record *Clock
gates of L4 and the span of their registers*) as several
``rscp_clock_gate`` instances. Each copy has the enable and the test
enable of the gate it replaces and its own group of registers, so the
enable nets, their assertions and every register's load condition stay
as above. A register split between two groups is held as two registers
of the same bits. The copies are listed in the following table. With them
the netlist of ``make l4-synth`` at commit f1df901 holds 287 gates
instead of 109.

======================================  ======  ===============================================
Gate                                    Copies  Groups
======================================  ======  ===============================================
lane gate (each lane)                   12      each bank's address with the real half of its
                                                write word, each bank's imaginary half,
                                                butterfly stage, twiddle index, coefficient,
                                                lower and upper slices (cut at product weight
                                                14) of the multiplier's real and imaginary
                                                parts, taps
lane squares (each lane)                4       squares of each bank, power of each bank
lane sums (each lane)                   2       pair sum with the accumulator, kept flags
SRAM read registers (all 16 macros)     2       halves of the word
capture input                           4       one per stream
capture write                           9       the write addresses, each macro's two stream
                                                halves
correlator pass                         8       counters and slot flags, read requests, lines
                                                and pick of each group of four offsets,
                                                readout, peak
correlator read                         8       one per component
correlator broadcast (each group)       4       component pairs c and c + 4
correlator offset (each offset)         4       accumulators of component pairs c and c + 4
correlator energy input                 4       one per 19-bit sum
energy magnitudes                       4       one per component
energy squares and sums                 3, 3    high, cross and low
estimator control                       5       sequencer, issue stage, bank commands with the
                                                control pipelines, write pipeline, rank and
                                                report
register file access                    3       registers and status, set number, spectra host
                                                and reply flags
bridge payload                          2       address, write data
======================================  ======  ===============================================

15.6 Verification
-----------------

L4 is judged by A1's testbench. Every run must pass, and ``make
l4-compare`` requires every line of every run's log, without its simulated
time, to equal the line of A1's run, and the lines that carry cycle counts
to give the figures of section 15.4 instead of A1's. Records are compared
word for word by the testbench against the model's, and their lines must
equal A1's. The simulated times differ, because every event after the
estimation comes earlier.

The four-state check runs the workload and core_reset runs with the probes
of section 14.1 on all 24 macro ports, and needs every one of the 16
macros to report checked cycles and no unknown pin. The held-open check
sets each of the 26 enable nets of sections 14.3 and 15.5 to 1 in a copy
of L4's RTL, and each copy must fail ``test=errors`` on the gate's own
assertion.

The results with the power patches, at commit 99cf719, are listed in the
following table.

=====================================  =======================================
Check                                  Result
=====================================  =======================================
``make l4-compare``                    13 of 13 runs pass, every line equal
                                       to A1's run but for its time, every
                                       cycle count as in section 15.4
``make l4-xcheck``                     0 cycles with an unknown control
                                       output in workload (54,397 core
                                       cycles) and core_reset (80,856), and
                                       0 unknown pins on the 24 macro ports
``make l4-gate-open``                  each of the 26 enable nets, B0's 15,
                                       which drive 42 gates, and the 11 of
                                       section 15.5, held at 1 fails
                                       ``test=errors`` on its own assertion
``make l4-gate-duty``                  1,110.6 clocked core flops per
                                       workload cycle, of 10,201 (B0:
                                       1,398.4 of 8,381)
Sign-off ``--only lock,design,``       every check passes, bench 16 of 16
``bench,coverage,mutants``             items, ``bench_max_set_cycles``
(``make l4-bench``)                    18,146, ``bench_max_set_total_cycles``
                                       26,499, lines 99.60% and branches
                                       98.43% covered, mutants 28 of 30 and
                                       18 of 20 in control caught
``make l4-synth``                      76,112 cells, 10,309 flops, 109 clock
                                       gates and 1,139,557 um2 of cells
                                       (76,538, 98 and 1,143,565 um2 without
                                       the power patches)
=====================================  =======================================

Beyond B0's uncovered code, L4 leaves the round step of ``rscp_est_ctrl``
uncovered, because four lanes finish every stream in one round. The power
patches add three branches that no run takes: the ``else`` of ``if
(take)`` and ``if (raise)`` in the slave, which only an unknown enable
before the first bus reset reaches, and the ``else`` of ``if
(total_count)``, which only a saturated timer reaches now that the timers
are clocked only in a set. The run records *L4 testbench* and *Power of
derivative L4* give the runs, the survivors and the bad inputs on which
each check was seen to fail.

15.7 Floorplan
--------------

L4 has its own outline, rows and pins, derived in the run record
*Floorplan of derivative L4*. The outline is a 4:3 rectangle of 236 steps
of 10.08 x 7.56 um, 2,378.88 x 1,784.16 um (4,244,303 um2), the last
such outline under the locked die area of 4,250,000 um2. It follows from
the routed cell area: the layout of commit 0e56777 held 1,526,640 um2 of
counted cells, which at 53% needs a die of 4,239,900 um2. The core equals
the die.

The 16 macros stand in six rows, listed in the following table with x
and y measured from the south-west corner.

=====  ====================  ==============================  ============================  ======  =====
Row    y (um)                Macros, west to east            x of west edges (um)          Orient  Pins
                                                                                                   face
=====  ====================  ==============================  ============================  ======  =====
S1     0 to 137.0            ``bank0``, ``spec0``,           103.57, 942.98, 1,676.05      FS      north
                             ``bank2``
S      137.0 to 367.0        lanes 0 and 1
S2     367.0 to 503.9        ``bank1``, ``bank3``            103.57, 1,676.05              N       south
A      513.9 to 632.7        ``cap_dw0``, ``cap_mid0``,      107.44, 713.92, 1,778.40      FS      north
                             ``spec1``
Band   632.7 to 1,151.4      capture, correlators, energy,
                             order, result, estimator
                             control, spectra select,
                             keep-out
B      1,151.4 to 1,270.2    ``cap_dw1``, ``cap_mid1``,      107.44, 713.92, 1,778.40      N       south
                             ``spec2``
N2     1,280.2 to 1,417.2    ``bank5``, ``bank7``            211.57, 1,676.05              FS      north
N      1,417.2 to 1,647.2    lanes 2 and 3
N1     1,647.2 to 1,784.2    ``bank4``, ``spec3``,           211.57, 996.98, 1,676.05      N       south
                             ``bank6``
=====  ====================  ==============================  ============================  ======  =====

Each lane lies between its own two banks, bank 2l in the outer row and
bank 2l + 1 in the inner row, with both pin edges facing it. The inner rows
leave a corridor of 869.7 um between their banks and the capture rows one
of 468.0 um between ``cap_mid`` and the spectra macro, over 365.7 um of
which both are open, and that carries the estimator control, the
spectra word, the midamble copy and the RSCP values between the streets
and the band. The west gaps of the capture rows (107.4 um) carry the
register and capture traffic to the corner regions and hold no rows, and
the 10 um slits between ``cap_dw`` and ``cap_mid`` are closed to Metal2
and Metal4. The 10 um slots between back-to-back rows are blocked, and
the macro corners on the open side of the inner and capture rows hold no
cells for 30 um.

The keep-out spans x 757.61 to 907.61 um and y 817.08 to 967.08 um
(centred 0.35 W = 832.61 um from the west edge at half the height,
892.08 um). The monitor window spans x 792.0 to 820.8 um and y 878.4 to
907.2 um, between the VDD strap that ends at x 787 um and the VSS strap
that starts at x 828 um, and is obstructed on Metal4, Metal5 and
TopMetal1 from the floorplan on.

Every pin keeps its name, side and layer of A0. The result, sample, test
and host groups keep A0's rule on the stretches listed in the following
table, and ``clk_core`` has a stretch of its own. The pin placer sets the
order of the pins along each edge, and each pin then takes its layer in
A0's abstract, with the pins of an edge spread evenly over the free
tracks of their stretch, at least two tracks apart. On the north and
south edges no pin lies within 1 um of a TopMetal1 strap, whose via
stacks shorted two pins of the first routed layout.

============  =======================  =====================  =====
Edge          Span (um)                Ports                  Pins
============  =======================  =====================  =====
West          y 642.72 to 1,141.44     samples                98
East          y 642.72 to 1,141.44     results, ``irq``       35
North         x 10.00 to 201.57        AHB-Lite,              93
                                       ``clk_fabric``,
                                       ``rst_core_n``
North         x 1,603.46 to 1,666.05   ``clk_core``           1
South         x 10.00 to 93.57         test                   20
============  =======================  =====================  =====

``clk_core`` is placed where its path to the registers is shortest. Row
N1 is flush with the north edge, its macros block Metal1 to Metal4 over
``bank4`` (x 211.57 to 914.40 um), ``spec3`` (996.98 to 1,593.46 um) and
``bank6`` (1,676.05 to 2,378.88 um), and Metal5 runs east-west, so a pin
on that edge can only be reached in one of N1's two gaps of about 83 um.
The east gap lines up with the corridor of row N2 and with the gap of the
capture rows between ``cap_mid1`` and ``spec2`` (x 1,310 to 1,778 um), so
the tree's first nets run straight south into the band. The pin stands on Metal2,
its layer in A0's abstract, centred at x 1,632.0 um. The floorplan script
finds the gap by query between ``spec3`` and ``bank6`` and keeps the pin
10 um clear of both. ``make l4-check`` holds the pin to that gap, and it
failed with ``astray: clk_core`` on the placement of commit ce8c37b,
whose ``clk_core`` stood at x 59.5 um among the host pins. Since
commits 7d88c24 and a779c22 ``make l4-check`` runs L4's own floorplan
check alone, which holds every pin side by L4's rule (each pin on its
edge within its group's span, ``clk_core`` within the gap between
``spec3`` and ``bank6``), and a passing log holds no FAIL line (run
record *Pin check of derivative L4*). On the layout of 4d500f0 it passes
all 15 verdicts, pin sides with ``247 pins ... misplaced: none``.
``clk_fabric`` stays with the AHB pins, whose slave it clocks.

The regions of section 8.3 are measured on L4's rows. The routed shares
of the layout of section 15.8 (``make l4-check-final`` on the layout of
4d500f0, with the sources of 344b27e) are listed in the following table,
against the limit of 60% with 2 points of tolerance.

==========  ===========  ==========
Region      Row area     Routed
            (um2)
==========  ===========  ==========
Street S      672,315    56.9%
Street N      643,678    58.2%
Band        1,272,355    58.6%
West gap       81,227    35.2%
==========  ===========  ==========

The spectra word reaches the four lanes from one broadcast register,
with at least 3.99 ns of setup slack at the first placement, so no
register stage was added and the cycle counts of section 15.4 stand.

15.8 Clock tree and layout figures
----------------------------------

The tree of ``clk_core`` is built by the tree builder over the whole die
from the pin, and L4's clock script adds only the SRAM branches, the
port registers' check and, after routing, a step on early leaves. The
steps are the following:

1. Gates. Every clock gate of section 15.5 is moved to the centre of its
   registers, and the reset and scan-enable trees are built after the
   move, so that each test-enable pin is reached where its gate stands.
2. Tree. With the SRAM clock pins taken off ``clk_core``, the tree
   builder builds the tree from the pin in row N1's east gap with buf_8
   and buf_16 (``clock_tree_cells``), a buf_16 root
   (``clock_root_cell``), clusters of 8 (``clock_leaf_fanout``), a skew
   limit of 0.25 ns and the default rule on every level
   (``-apply_ndr none``).
3. SRAM branches. Each macro's branch is a buf_4 (``sram_tap_cell``) on
   the tree net whose arrival comes nearest the register mean less
   0.80 ns, at the net's pin nearest the macro within 1,000 um
   (``sram_tap_reach``), driving a sized buffer a fifth of the way to
   the macro (``clock_hang_share``). A branch still early after four
   rounds and sizing takes up to four buf_2 delay buffers
   (``sram_delay_cell``, ``sram_delay_limit``).
4. Port registers. The 34 registers that launch ``res_*`` and ``irq``
   stay where the tree builder puts them when their earliest and latest
   lie within 0.05 ns of the register mean (``port_flop_tolerance``).
   Otherwise a branch of 8 groups is hung on the net nearest the mean,
   and it can move them later as well as earlier. The nets from each of
   these registers through its port buffer to the pin are kept from hold
   repair, because the outputs' minimum delay of 0.0 ns is counted from
   the register mean, which registers at the mean meet with their own
   cells.
5. Early leaves. On the routed layout, each leaf buffer whose registers
   lead the latest by more than 0.16 ns (``clock_leaf_window``) takes
   the smaller cell of ``clock_leaf_cells`` that brings its earliest
   register nearest that window without passing the latest, and its
   nets are routed again.

The tree is read by three targets at the slow corner on the routed
layout. ``make l4-clock`` gives the mean, latest, skew, port registers
and SRAM leads against their targets. ``make l4-clock-sinks`` lists the
earliest and latest registers with their gate, leaf buffer and level,
and figures by gate, leaf cell and level, each routed beside the tree
stage's estimate. ``make l4-port-paths`` lists the cells and hold cells
on each result and interrupt path and its clock-to-output into 20 fF.
Their figures on the layout of 4d500f0 are listed in the following
table.

=====================================  ==================================
Figure                                 4d500f0
=====================================  ==================================
Registers, slow                        1.656 to 1.847 ns, mean 1.755 ns
Registers, fast                        0.733 to 0.817 ns, mean 0.767 ns
Skew, slow / fast                      0.192 / 0.083 ns
Tree stage estimate, slow              mean 1.878 ns, skew 0.117 ns
Routed less estimate                   -0.217 to -0.069 ns, mean -0.122
Port registers, slow / fast            1.717 to 1.767 / 0.737 to 0.760 ns
SRAM leads, slow                       0.741 to 0.920 ns
Leaves resized after routing           6 of 1,642
Hold cells on the 34 output paths      0
Clock-to-output, slow                  2.421 to 3.001 ns
Test-enable nets after the tree        slew 0.129 ns, 0.0362 pF at most
=====================================  ==================================

The earliest registers are ungated spare flops in the south-west
corner, whose leaves routed about 0.2 ns earlier than estimated, and the
latest are the 24 registers behind ``u_capture.u_write_gate_mid0_low``
(1.839 to 1.847 ns). The port registers need no branch of their own,
since the tree stage puts them at 1.86 to 1.89 ns against a mean of
1.878 ns. The 24 SRAM clock pins lead the register mean by 0.741 ns
(lane 3's ``bank_b``) to 0.920 ns (lane 1's ``bank_b``), within their
band of 0.80 +- 0.25 ns, and two delay buffers stand on lane 3's
``bank_a``.

The figures of the layout against their targets are listed in the
following table. They come from the recorded sign-off at commit afca03a
(``make l4-signoff-command L4_SIGNOFF_OPTIONS=--record``, ``SIGNOFF
PASS``, 29 checks) and from ``make l4-clock``, ``make l4-port-paths``,
``make l4-check-final`` and ``make l4-check-routed`` on the layout of
4d500f0.

==================================  ==============  =================  ======
Figure                              Target          L4                 Met
==================================  ==============  =================  ======
Die area                            at most         4,244,303 um2      yes
                                    4,250,000 um2
Utilization, routed                 52 to 54%       53.1%              yes
Placed cells, without fill          95,200 +- 4%    95,312             yes
Power on the workload, typical      at most 36.0    32.67 mW           yes
                                    mW
Setup, func, slow corner            at least +0.5   +0.677 ns          yes
                                    ns
Hold, fast corner                   at least 0      +0.107 ns          yes
Static IR drop, VDD / VSS           at most 2%      0.15% / 0.18%      yes
``clk_core`` mean insertion, slow   at most 2.0 ns  1.755 ns           yes
``clk_core`` skew, slow             at most 0.20    0.192 ns           yes
                                    ns
Result and interrupt flops, slow    at most 1.788   1.767 ns           yes
                                    ns
SRAM clock leads, slow              0.80 +- 0.25    0.74 to 0.92 ns    yes
                                    ns
Port register skew, sign-off        at most 0.5 ns  0.066 ns           yes
Hold cells on the 34 output paths   none beyond 2   0                  yes
Clock-to-output, slow               at most         3.001 ns           yes
                                    3.152 ns
==================================  ==============  =================  ======

The netlist holds 77,138 synthesized cells and 287 clock gates. Sign-off
reads the mean arrival of ``clk_core`` at 1.867, 1.193 and 0.806 ns at
the slow, typical and fast corners. Its port register skew is taken
over the 182 ``clk_core`` registers reached from ports, input side
included. Every clock target is met, and ``signoff/pending`` no longer
lists ``l4_clock_skew`` or ``l4_port_flop_insertion``.

The gate split of section 15.5 is kept with this tree. Laid out from its
own placement with the same script, the netlist without it reads
0.250 ns of skew, a mean of 1.824 ns and 1.794 ns at the latest port
register, over 1.788 ns, against 0.192, 1.755 and 1.767 ns with it.
35 of the 287 gates still drive registers spread over more than 600 um
on the new placement (``make l4-gate-spans``).

The layouts of release 1.3 (commit ce8c37b), release 1.4 (e9e4663) and
the tree from the pin (4d500f0) compare as listed in the following
table. The clock figures come from ``make l4-clock``, the slack from
each recorded sign-off, power and tree area from ``make l4-power-clock``
at 344b27e, and cells and utilization from ``make l4-check-routed`` and
``make l4-check-final``.

=====================================  ===================  ===================  ===================
Figure                                 ce8c37b              e9e4663              4d500f0
=====================================  ===================  ===================  ===================
Mean insertion, slow                   2.338 ns             1.941 ns             1.755 ns
Latest register, slow                  2.561 ns             2.088 ns             1.847 ns
Skew, slow                             0.412 ns             0.277 ns             0.192 ns
Result and interrupt flops, slow       2.019 to 2.377 ns    1.801 to 1.823 ns    1.717 to 1.767 ns
SRAM leads, slow                       0.782 to 0.937 ns    0.623 to 0.942 ns    0.741 to 0.920 ns
Hold buffers on SRAM inputs            570                  678                  757
Hold cells on the 34 output paths      2                    1 or 2 on each       0
Clock-to-output, latest, slow          3.152 ns             3.525 ns             3.001 ns
Sign-off mean arrival, slow            2.513 ns             2.079 ns             1.867 ns
Port register skew, sign-off           0.301 ns             0.158 ns             0.066 ns
Clock gates                            109                  287                  287
Setup, func, slow corner               +0.565 ns            +0.892 ns            +0.677 ns
Hold, fast corner                      +0.106 ns            +0.093 ns            +0.107 ns
Power on the workload                  31.27 mW             33.46 mW             32.67 mW
Clock-tree buffers                     9.81 mW              11.35 mW             10.38 mW
Clock-tree buffer area                 54,278 um2           71,756 um2           60,398 um2
Clock gates, power                     0.27 mW              0.76 mW              0.77 mW
SRAM clock lead buffers                0.36 mW              0.46 mW              0.67 mW
Placed cells                           95,065               95,596               95,312
Utilization, routed                    52.9%                53.6%                53.1%
=====================================  ===================  ===================  ===================

The clock-to-output of 4d500f0 is the flow's own, those of the releases
come from their views' timing models. The SRAM clock lead of 4d500f0
counts 34 buffers, the tap and delay buffers among them. The worst setup
path at the slow corner runs from ``u_corr.g_pick[3].pick[3]`` to
``u_corr.g_energy_in[0].value[16]`` at +0.677 ns, and the worst hold
path at the fast corner is a scan path from ``spare_223_sdfrbpq1`` into
``u_ahb.req_wdata[8]`` at +0.107 ns. The run records *Clock tree depth
of derivative L4* and *Clock gates of L4 and the span of their
registers* give the attempts and the runs behind these figures, and
the first describes release 1.4's tree in levels.

16. Speed grade F1
==================

Speed grade F1 is B0 closed with ``clk_core`` at 163.84 MHz, 128 times the
chip rate, in B0's place on the chip: outline, pins, supply straps,
keep-out and monitor window are B0's. Its function and records are B0's,
and every target of sections 12 and 14 holds, with the period, a design
slew limit of 1.0 ns, a ceiling of 143,000 cells and the engine's 36.0 mW
budget at the new rate. A0, A1, B0 and L4 stay as released.

16.1 Sources and build
----------------------

F1's RTL is B0's copy with ``f1/01_result_ready_path.patch``, which
changes ``rscp_result.v`` alone. Synthesis times it against
``constraints/f1/rscp_f1_synth.sdc``, layout and sign-off against
``rscp_f1_func.sdc`` and ``rscp_f1_shift.sdc``. The make targets are
listed in the following table; each writes into ``build/f1``.

=========================  ==================================================
Target                     Product
=========================  ==================================================
``f1-src``, ``f1-synth``   patched copy of B0's sources, netlist
``f1-classes``             placement without setup repair, lead bands and
                           path classes (``flow/f1/classes.tcl``)
``f1-place`` to            layout stages to the GDS (``flow/f1.mk``)
``f1-final``, ``f1-gds``
``f1-check``,              floorplan and pins against B0's, routed
``f1-check-final``,        utilization and regions, keep-out, window and
``f1-check-routed``        cell count
``f1-clock``,              clock targets, output paths from register to pin
``f1-port-paths``
``f1-compare``,            bench runs against A1's and section 16.3, four-state
``f1-xcheck``,             check, held-open gates
``f1-gate-open``
``f1-eq-place``,           equivalence with F1's RTL, scan flush
``f1-eq``,
``f1-scan-flush``
``f1-signoff-command``     sign-off with ``signoff/rscp_f1.toml``
``views-f1``               hand-off views (integration notes, section 12)
=========================  ==================================================

16.2 Clocks and budgets
-----------------------

The clocks and port budgets of F1 are listed in the following table. The
port budgets keep B0's nanoseconds, since the neighbours' delays are wire
and logic, so the share left inside the block shrinks with the period.

==============================  ===============  ==============================
Item                            Value            Inside share or bound
==============================  ===============  ==============================
``clk_core``, ``func``          6.1035 ns        setup uncertainty 0.22 ns
``clk_fabric``, ``func``        10.0 ns          setup uncertainty 0.30 ns
Both clocks, ``shift``          40 ns            as B0
``smp_*`` input                 2.9 ns           2.98 ns
``res_ready`` input             4.0 ns           1.88 ns
``res_*``, ``irq`` outputs      4.0 ns           1.88 ns
AHB input, output               5.0, 4.5 ns      on ``clk_fabric``
Crossing ``clk_fabric`` to      set_max_delay    6.1035 - 0.22 = 5.8835 ns
``clk_core``
Crossing ``clk_core`` to        set_max_delay    10.0 - 0.30 = 9.70 ns
``clk_fabric``
Design slew limit               1.0 ns           every mode and corner
==============================  ===============  ==============================

No multicycle path is set. The crossings follow the four-phase handshake
of section 7.3, whose held payload is taken two core cycles after the
synchronized request (12.2 ns), far inside the 160 ns guard. Synthesis
adds 0.5 ns to the core's port budgets, the margin that sign-off must
keep, so that it shapes the port paths as closely as the layout must.

16.3 Cycle counts
-----------------

No patch of F1 adds a register stage, so the pipeline counts of sections
4.2 to 4.4 are B0's. The testbench runs F1 at 6.1035 ns, as sign-off
does, while the fabric clock and the samples keep their own timing, so the
host's writes and the set start fall on other core cycles than in A1's
runs. The runs whose receiver is always ready (``workload``, ``worst``,
``sat``, ``edge``) keep A1's ``SET_CYCLES`` and ``TOTAL_CYCLES``, and the
testbench's count from START to the last word is one cycle shorter, the
START write's crossing. The ``thresh`` and ``spread`` runs hold
``res_ready`` low at random in each core cycle of the run, so their stalls
fall on other words, and ``backpressure`` holds the port for its own
times. These counts were read from F1's runs (``make f1-sim`` at
``e52ba06``) and not derived beforehand. The counts are listed in the
following table, which ``make f1-compare`` holds every run to, with every
other line equal to A1's.

================  ==============  ================  ==================
Run               ``SET_CYCLES``  ``TOTAL_CYCLES``  Last word after
                                                    START (cycles)
================  ==============  ================  ==================
``workload``      20,660          29,020            29,012
``spread``        36,269          44,629            44,621
``worst``         36,256          44,616            44,608
``backpressure``  (none)          72,197            72,188
``core_reset``    (none)          (none)            (none)
``ahb_reset``     (none)          (none)            (none)
``short_resets``  (none)          (none)            (none)
``arm_rules``     (none)          (none)            (none)
``errors``        (none)          (none)            (none)
``sat``           29,572          37,932            37,924
``thresh``        20,706          29,066            29,058
``edge``          27,344          35,704            35,696
``unit=regs``     (none)          (none)            (none)
================  ==============  ================  ==================

The longest set of the bench takes 36,269 cycles of estimation, within the
26,000-cycle goal for one eight-cell set of the workload (20,660), and
44,629 cycles in all, within 120,000. At 6.1035 ns the workload's set
takes 126.1 us against B0's 149.4 us, 84% of B0's time.

16.4 SRAM clock leads
---------------------

Each macro's lead band is derived from its read and write paths on F1's
placement without setup repair, as the timing record *Timing of speed
grade F1* gives them in its section 3: a lead adds to the read slack and
takes from the write side, and the tree offers at most 1.29 ns. With
0.5 ns in hand the reads ask for 0.49 to 0.76 ns (bank2 the most), and
the write side allows up to 1.11 ns (spec1), except spec0's host write,
which is buffered by repair. F1 aims its SRAM clocks 0.80 ns ahead of the
register mean, with taps within 1,200 um, and its clock report holds the
routed leads to 0.50 to 1.10 ns. The routed leads of each macro lie within
its own band (0.852 to 1.079 ns at the slow corner).

16.5 Planned cells
------------------

The first placement of F1's netlist with setup repair held 66,914
standard cells, and B0's flow adds 3,658 after placement (tree, hold and
route repair). F1 therefore plans 70,600 placed cells without fill, within
4%. The first layout holds 72,739 routed, the second 71,887. The ceiling
of the limits is 143,000.

16.6 Layout figures
-------------------

F1 has two layouts of the same RTL. The first (release 1.6) was signed
off on the layout of ``a7b23b1``. The second supersedes it. Its flow
stands at ``9dfb5b7`` and its recorded sign-off ran at ``3abd743``. The
second layout keeps the first's sign-off targets and works on its clock,
size and power. The figures of both recorded sign-offs and their own
checks are listed beside B0's in the following table. Clock-to-output and
the input pins' setup from the timing models are given in the integration
notes, section 12.

=====================================  ===================  ===================  ===================
Figure                                 B0                   F1, first layout     F1, second layout
=====================================  ===================  ===================  ===================
Setup, func, slow corner               +0.854 ns            +0.550 ns            +0.544 ns
Setup, shift, slow corner              +27.374 ns           +27.118 ns           +27.143 ns
Hold, fast corner                      +0.095 ns            +0.053 ns            +0.115 ns
Insertion delay, sign-off, slow        1.856 ns             1.833 ns             1.913 ns
Mean register latency, own report      not read             1.704 ns             1.775 ns
Skew, sign-off, slow                   0.177 ns             0.219 ns             0.190 ns
Skew, own report, slow                 not read             0.198 ns             0.229 ns
SRAM leads, slow                       0.633 to 0.885 ns    0.852 to 1.079 ns    0.820 to 1.038 ns
Hold buffers on SRAM inputs, by pin    367                  202                  233
Hold buffers in all                    1,571                1,827                789
Cells on the 34 output paths           not read             35 buffers and 1     34 port buffers
                                                            delay cell
Power on the workload                  28.79 mW             34.67 mW             33.65 mW
Energy per core cycle                  208.2 pJ             211.6 pJ             205.4 pJ
IR drop, VDD and VSS                   0.168%, 0.150%       0.210%, 0.191%       0.152%, 0.154%
Placed cells                           68,398               72,739               71,887
Utilization, routed                    52.0%                54.6%                54.04%
Spare groups, radius                   170                  189, 91 um           168, 95 um
=====================================  ===================  ===================  ===================

The plan's targets that the second layout misses stand as open items
with their figures, causes and attempts: the skew, sign-off's insertion
delay, the result and interrupt registers' insertion, the utilization
and the east row-end gap. Its worst setup path at the slow corner runs
from ``res_ready`` to ``u_result.res_data[25]`` at +0.544 ns, and its
worst hold path at the fast corner in the flow's own timing from
``u_result.res_data[24]`` to its pin at +0.073 ns (the first layout's
from ``u_regs.irq`` into lane 1's multiplier at +0.053 ns, a scan
connection). B0's SRAM leads are those of its layout rebuilt by ``make
b0-final``. The timing record *Timing of speed grade F1*, the layout
record *Layout of speed grade F1* and the power record give the runs
behind these figures.
