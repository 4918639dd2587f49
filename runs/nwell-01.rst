=====================================================
nwell-01: NW.b1 markers at the SRAM pin edges (probe)
=====================================================

The wells tables of the kit's KLayout deck marked five places in run full-04
(commit 2e223c7). All of them lie at the bottom edges of SRAMs, which carry
the macros' pins. Sign-off reported::

  5 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
  at (1276.88, 1580.89) in mcd, (1669.64, 786.43) in mcd, (884.04, 786.43) in mcd and 2 more

  polygon: (883.096,1580.43;884.64,1581.355;1669.12,1581.355;1670.664,1580.43)
  polygon: (1670.16,784.766;1669.12,786.235;1669.12,788.099;1670.16,786.63)
  polygon: (883.44,784.893;883.44,786.63;884.64,787.972;884.64,786.235)
  polygon: (805.68,89.646;804.641,91.113; ... ;805.68,91.11)
  polygon: (566.64,89.773;566.64,91.11; ... ;567.836,91.11)

The probe read full-04's final GDS, DEF and database and the layout that
sign-off checked, with KLayout's Python module and OpenROAD on one thread.

Shapes
======

Each marker lies between the NWell of a row cell and the NWell band that
the SRAM draws along its bottom edge. The band runs across the macro's full
width, from 0.225 um below the outline to 43.05 um above it. A row cell's
NWell reaches 0.39 um above the row in orientation N and 0.24 um beyond each
side of the cell. The table lists the cells that form each marker and the
space between the two wells.

======  =====================  ========================================  ==========
Marker  SRAM edge              Row cells                                 Space (um)
======  =====================  ========================================  ==========
1       bank 6, whole edge     ROW_414 (N), 1.54 um below the bank,      0.925
                               170 cells: 32 capture registers, 82 tie
                               cells, 11 buffers, 1 antenna diode and
                               44 fill cells
2       bank 2, SE corner      ROW_204_2 (N), FILLER_204_3459 (fill_8)   1.04
                               from x = 1670.40
3       bank 2, SW corner      ROW_204_1 (N), FILLER_204_1818 (fill_1)   1.20
                               up to x = 883.20
4       link SRAM, SE corner   ROW_20_2 (N), FILLER_20_1658 (fill_8)     1.04
                               from x = 805.92
5       link SRAM, SW corner   ROW_20_1 (N), tie cell                    1.20
                               u_link/u_memory/u_macro_13722 up to
                               x = 566.40
======  =====================  ========================================  ==========

At markers 2 to 5 the row ends just below the SRAM's edge (ROW_204 0.22 um
below bank 2, ROW_20 0.62 um below the link SRAM). cut_rows removed
it under the macro and left its two ends, 1.28 um from the east side and
1.44 um from the west side after rounding to the site grid. The ends hold
fill and tie cells, because only the soft channel blockage covers them. A
row that the hard halo overlaps, such as ROW_205 beside bank 2, stays empty.
No tap cells are involved.

Nets
====

Every row cell, fill cells included, ties its NWell to VDD through an n-tap
under its VDD rail. The SRAM's band holds 132 n-taps on VDD! (36 in the link
SRAM), and the power grid connects VDD! and VDDARRAY! to VDD, so in the
finished layout both wells are on VDD. A net probe of full-04's own GDS,
which holds the kit's SRAM cells, puts the SRAM's NWell and the row cells'
NWell at banks 2 and 6 on one net, and NW.b1 marks nothing at the three
edges there.

Sign-off checks another layout, in which the kit's SRAMs are black boxes. It
keeps their metal and, for six of them, the NWell band, but no Activ, so the
band has no tap. The band is then a floating well and a different net from
every row well, and NW.b1 (1.8 um) applies in place of NW.b (0.62 um, same
net). Every space in the table above passes NW.b.

The checked layout holds the band for banks 0, 2, 3, 4 and 6 and the link
SRAM, where a row cell's NWell comes within 2.73 um, and not for banks 1, 5
and 7 and the route SRAM, where the nearest lies 3.15 um or more away. How
sign-off makes that choice was not read. The fix below is measured against
the kit's whole NWell, so it holds whatever the choice.

Cause
=====

ROW_CUT_X and ROW_CUT_Y were set from the Metal1 spacing alone. cut_rows
keeps a row whose top lies ROW_CUT_Y or more below a macro, and it trims a
nearer row only over the macro's width plus ROW_CUT_X on each side. A row in
orientation N (even index) has its NWell on top, so NW.b1 needs
1.8 + 0.39 + 0.225 = 2.415 um between the row's top and the SRAM's edge.
ROW_414 keeps 1.54 um below bank 6 and breaks the rule along the whole
edge. A row in orientation FS has its NWell in its lower half and needs
0.275 um. Beside a SRAM, the cells' NWell needs 1.8 + 0.24 = 2.04 um between
the row end and the outline, and ROW_CUT_X = 1.0 um gives 1.28 to 1.44 um.

Full-03, with ROW_CUT_Y = 0.5 um, had four markers. Three were those at
banks 2 and 6, and the fourth ran along the whole edge of the link SRAM,
where ROW_20 was then a full row 0.62 um below it. Commit 1211b2c raised
ROW_CUT_Y to 1.5 um, which cut that row under the SRAM and left its two ends
at the corners.

The other SRAMs escape by the phase of the row grid against their edges.
The table gives, for every SRAM, the row whose top lies nearest below its
bottom edge and the nearest row-cell NWell in full-04.

==========  =======  ===========  ==============  ==================
SRAM        Row      Orientation  Top below edge  Nearest NWell (um)
==========  =======  ===========  ==============  ==================
bank 0      ROW_98   N            3.34 um         2.73
bank 1      ROW_151  FS           1.78 um         3.30
bank 2      ROW_204  N            0.22 um, cut    1.04
bank 3      ROW_256  N            2.44 um         1.83
bank 4      ROW_309  FS           0.88 um, cut    2.62
bank 5      ROW_361  FS           3.10 um         4.62
bank 6      ROW_414  N            1.54 um         0.93
bank 7      ROW_466  N            3.76 um         3.15
link SRAM   ROW_20   N            0.62 um, cut    1.04
route SRAM  ROW_491  FS           3.68 um         5.20
==========  =======  ===========  ==============  ==================

Bank 3 passes by 25 nm. At bank 4 the trimmed row is FS, so its ends keep
their NWell 2.62 um from the corner. A row that crosses a bottom edge,
such as ROW_99 at bank 0, is empty beside the SRAM because the hard halo
overlaps it.

Fix
===

Two values in flow/config.mk are proposed. Neither has been applied.

=========  =======  ========  =====================================================
Setting    full-04  Proposed  Derivation
=========  =======  ========  =====================================================
ROW_CUT_Y  1.5 um   2.5 um    at least 1.8 + 0.39 + 0.225 = 2.415 um
ROW_CUT_X  1.0 um   2.4 um    at least 1.8 + 0.24 = 2.04 um, five sites of 0.48 um
=========  =======  ========  =====================================================

Both are needed. A model of cut_rows, run on the uncut rows with the kit's
whole SRAM NWell, gives the smallest space between a row cell's NWell and an
SRAM's for each pair of values. At 1.0 and 1.5 um it yields the same 808
row segments as full-04's DEF. The first column leaves every row that a
hard halo overlaps empty, as placement does, and the second assumes that
every row site holds a cell.

=========  =========  ==============================  ==============================
ROW_CUT_X  ROW_CUT_Y  Hard halos empty                Every site filled
=========  =========  ==============================  ==============================
1.0        1.5        0.925 um, banks 2 and 6, link   0.925 um, all ten SRAMs
1.0        2.5        1.04 um, banks 2 and 6, link    1.04 um, all ten SRAMs
2.4        1.5        0.925 um, bank 6                0.925 um, banks 2 and 6, link
2.4        2.5        2.16 um, none                   2.16 um, none
=========  =========  ==============================  ==============================

At 1.0 and 1.5 um with the hard halos empty, the model names the three
SRAMs that carry the markers. With the proposed values the smallest space
is 2.16 um at the west sides of the banks and the link SRAM (2.48 um at the
east sides), and 2.73 um under full-width rows.

NW.b1 was then taken out of the kit's deck, with its layers, derivations and
connections, into a small KLayout script and run on clips of the layout that
sign-off checked. On the clips as placed it marks the same polygons as
sign-off. The cut was imitated by deleting the row cells from the sites that
the new values take away, 170 cells under bank 6 and the two or three cells
at each pair of corners. The removed cells were not placed anywhere else.

=============================================  =========  ==============  ==============
Clip (x and y in um)                           As placed  ROW_CUT_Y only  Both values
=============================================  =========  ==============  ==============
bank 6 edge, 860 to 1695, 1565 to 1600         1          2 (corners)     0
bank 2 edge, 860 to 1695, 770 to 800           2          2               0
link SRAM edge, 545 to 830, 75 to 105          2          2               0
=============================================  =========  ==============  ==============

On clips of full-04's own GDS around the same three edges, with the kit's
SRAM cells and their taps, the script marks nothing.

The new values take 18,640 um2 (0.4%) off the row area. Most of it lies in
ROW_151, ROW_256 and ROW_414 under banks 1, 3 and 6, and in three rows above
SRAMs inside their hard halos. The capture rows of banks 1, 3 and 6 then
start one row (3.78 um) further from the pins. ROW_414 holds 32 of bank 6's
capture registers today.

Not checked
===========

No flow stage or sign-off run was made with the new values, so placement,
the capture rows, timing, routing and the rest of the wells tables remain
open. The clips show the rule alone on a layout edited by hand, not a
placed one. The comment above ROW_CUT_X and ROW_CUT_Y in flow/config.mk
gives only the Metal1 reason.
