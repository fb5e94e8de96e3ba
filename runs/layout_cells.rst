Layout cell classes
===================

1. Classes of the routed layout
-------------------------------

The routed layout of commit 94381b3 (``build/flow/final.def``) holds 70,121
standard cells without fill, against 55,886 in the synthesized netlist of
the frozen RTL. ``make cell-classes`` on commit cc854ae sorts every cell by
its name against that netlist, with the result listed in the following
table. Synthesized cells keep their names through the layout, and every
cell that the flow adds is named by the script or repair command that made
it. No cell was left unclassified.

============================  ======  ==========
Class                         Cells   Area (um2)
============================  ======  ==========
Synthesized logic, placed     52,610     969,234
of which scan swaps            8,461     123,051
of which resized               1,094         394
Synthesized cells removed     -3,276     -26,822
Ties                           3,085      22,390
Spare cells                    1,859      35,569
Spare ties                       169       1,227
Clock tree                     1,705      39,986
Reset tree                       323       8,533
Hold buffers                   1,745      17,075
Port buffers                     239       1,735
Setup repair                   7,244      51,108
Slew and load repair           1,140       9,106
Antenna diodes                     2          11
Standard cells                70,121   1,155,974
Fill, not counted             94,967     884,308
============================  ======  ==========

The area of the placed logic includes the scan swaps and resizes. The
standard-cell total was the figure of the routed check for this layout.
The synthesized logic by unit is listed in section 8.6 of the
specification. The closed layout that replaced it is given in section 5.

2. Growth by stage
------------------

The same script on the DEF of each stage (``make cell-classes
CLASSES_DEF=build/flow/STAGE.def``) shows where each class appears, as
listed in the following table.

===========  =======  =====  ======  =====  =====  =====  =====  ======
Stage        Logic    Ties   Spares  Trees  Hold   Ports  Setup  Slew
===========  =======  =====  ======  =====  =====  =====  =====  ======
3_1_global   52,902   8,622  0       0      0      0      7,376  0
3_2_spares   52,902   8,622  2,028   0      0      0      7,376  0
3_place      52,610   3,085  2,028   0      8      0      7,578  479
5_1_cts      52,610   3,085  2,028   2,028  8      239    7,244  332
5_cts        52,610   3,085  2,028   2,028  964    239    7,244  418
6_1_groute   52,610   3,085  2,028   2,028  1,537  239    7,244  1,140
6_route      52,610   3,085  2,028   2,028  1,745  239    7,244  1,140
===========  =======  =====  ======  =====  =====  =====  =====  ======

Trees are the clock and reset trees together. The clock tree stage removes
481 repair buffers from the synchronized reset before it builds the reset
tree, which is why setup and slew repair fall at ``5_1_cts``.

3. Causes
---------

Setup repair is the largest class, and nearly all of it comes from global
placement. Timing-driven placement runs its repair on the real netlist in
this flow rather than on a virtual copy, and keeps the buffers it inserts.
``place.log`` reports a first repair of 47,080 um2, 4.5% of the placed
area, and every later timing iteration as not virtual.

Of the 7,244 cells, 1,712 form the buffer tree of ``scan_en``, which
reaches the SCE pin of all 8,461 flops. Another 1,906 sit in trees of 8 or
more on other nets of high fan-out, mostly the correlator's ``code_line``,
``first_line`` and ``read_pick`` bits. A ``code_line`` or ``first_line``
bit reaches about 150 accumulator bits of its offset, and synthesis leaves
the buffering of such nets to the layout. The remaining 3,626 are trees of 2 to 7 cells and
single buffers on timing paths. These repair cells replace 1,869
synthesized buffers and 1,405 inverters, which placement removed.

The ties follow from the mapping of flops without reset onto the reset
flop, whose reset pin is tied high at 6,500 flops, and from 2,088 tied SRAM
pins (BIST inputs, masks and the delay setting). Tie repair first gives
every load a tie (8,622), and legalization then removes the 5,528 whose
loads a neighbour serves.

Hold repair adds 964 cells at flop inputs, 857 of them on scan data inputs,
where a chain's short path from one flop to the next needs delay, 355 at
SRAM data and address inputs, and 406 in series behind other hold cells.
A third of the hold cells (573) come at the global route, where hold is
repaired again on the routed wires. The clock tree follows from the leaf
fan-out of 8 (1,257 leaf buffers, 436 above them and 12 SRAM clock
buffers), and the reset tree from 2,247 loads at 8 a buffer.

4. Against the refined floorplan
--------------------------------

Run F13 of the floorplan refinement (commit 34eaab5, ``build/fp/flow``)
was routed from the same netlist before placement repair was added. The
classes of both layouts are listed in the following table.

=====================  ======  =======
Class                  F13     94381b3
=====================  ======  =======
Synthesized, placed    52,656  52,610
Ties                   3,085   3,085
Spares with ties       2,028   2,028
Clock tree             1,849   1,705
Reset tree             323     323
Hold buffers           2,254   1,745
Port buffers           241     239
Setup repair           7,393   7,244
Slew and load repair   680     1,140
Antenna diodes         2       2
Standard cells         70,511  70,121
=====================  ======  =======

The two differ by 390 cells. Hold and slew repair move by about 500 cells
each in opposite directions, so the total varies less than its parts.

5. Closed layout
----------------

The closed layout of revision A0 (flow of commit d7cdbe5,
``build/flow/final.def``, SHA-256 ``451e7d71...``) is the one signed off at
commit b30e252. It holds 69,634 standard cells without fill.
``make cell-classes`` with the script of commit b30e252, which counts the
``scan_tree_*`` cells as the scan-enable tree, gives the classes listed in
the following table beside those of commit 94381b3. The same script on the
layout of commit 94381b3 (``build/flow_x``, byte-identical to it) repeats
the table of section 1 with an empty scan-enable tree.

============================  =======  ==========  =======  ==========
\                             94381b3              Closed
----------------------------  -------------------  -------------------
Class                         Cells    Area (um2)  Cells    Area (um2)
============================  =======  ==========  =======  ==========
Synthesized logic, placed      52,610     969,234   52,497     972,270
of which scan swaps             8,461     123,051    8,461     123,207
of which resized                1,094         394    1,627       4,010
Synthesized cells removed      -3,276     -26,822   -3,389     -27,559
Ties                            3,085      22,390    3,085      22,390
Spare cells                     1,859      35,569    1,859      35,569
Spare ties                        169       1,227      169       1,227
Clock tree                      1,705      39,986    1,705      39,962
Reset tree                        323       8,533      323       8,533
Scan-enable tree                    0           0    1,268      13,840
Hold buffers                    1,745      17,075    1,333      12,519
Port buffers                      239       1,735      239       1,735
Setup repair                    7,244      51,108    6,667      50,500
Slew and load repair            1,140       9,106      485       4,282
Antenna diodes                      2          11        4          22
Standard cells                 70,121   1,155,974   69,634   1,162,849
Fill, not counted              94,967     884,308   94,160     877,433
============================  =======  ==========  =======  ==========

The closed layout has 487 cells fewer and 6,875 um2 more cell area. The
scan-enable chain of repair buffers gave way to a tree of 1,268 cells, and
the earlier SRAM clocks need 412 fewer hold buffers. The setup margin of
0.5 ns keeps larger cells, so 1,627 synthesized cells are resized instead
of 1,094. The total stays within the 67,296 to 72,904 cells of the plan
(``make check-routed`` in ``make signoff-own`` at commit c62a75c).

The stages of the closed layout (``make cell-classes
CLASSES_DEF=build/flow/STAGE.def``) are listed in the following table. The
stages up to ``3_place`` are those of section 2.

===========  =======  =====  ======  =====  =======  =====  =====  =====  =====
Stage        Logic    Ties   Spares  Trees  Scan en  Hold   Ports  Setup  Slew
===========  =======  =====  ======  =====  =======  =====  =====  =====  =====
3_place      52,610   3,085  2,028   0      0        8      0      7,578  479
5_1_cts      52,610   3,085  2,028   2,028  1,268    8      239    5,532  265
5_cts        52,573   3,085  2,028   2,028  1,268    653    239    6,807  302
6_1_groute   52,497   3,085  2,028   2,028  1,268    1,086  239    6,667  485
6_route      52,497   3,085  2,028   2,028  1,268    1,333  239    6,667  485
===========  =======  =====  ======  =====  =======  =====  =====  =====  =====

The clock-tree stage ends with 2,046 setup and 214 slew cells fewer, as it
takes out the scan-enable chain and the repair buffers of the synchronized
reset, and builds the tree of 1,268. The repair after the tree then adds
1,275 setup cells to reach its margin. The repairs after the tree and on global routes
remove 37 and 76 synthesized inverters, which is why the placed logic
falls to 52,497.

6. Not checked
--------------

A gate that synthesis left without a name is given the unit of most of its
readers. This places read multiplexers and decoded outputs in the unit that
registers them, so the counts by unit differ from the grouped synthesis by
up to 440 cells (sequencer, spectra). The class of an added cell rests on
its name alone. A script or command that names its cells otherwise lands
them in a class ``other``, which the table then lists with an example. The
figure of run B8 (69,341) is taken from its record, because its DEF is no
longer kept. That the 113 synthesized cells removed after placement in the
closed layout are all inverters was counted by a scratch script with the
readers of ``flow/cell_classes.py``, which is not part of the repository.
``build/size/build_flow/cell_classes.txt`` still holds the table of
commit 94381b3's layout, and the closed layout's tables were written
elsewhere (``CLASSES_OUT``).
