==========================================================
hold-02: which endpoints full-09's hold cells serve
==========================================================

Revision 2 of release 1.1 kept +0.006 ns of setup slack, on a path from
g_output[7].u_scheduler/read_cell[6] through two hold delay cells of the
base, g_bank[6].u_bank/u_select/hold55608 and hold55609, to bank 6's
A_DIN[35]. ``make hold-endpoints`` (scripts/hold_endpoints.tcl) follows
every hold cell of a database through combinational cells to the timing
endpoints that it feeds, and with the three corners' SPEF it reads the
hold and setup slack through each cell. It ran on full-09's final
database (20 minutes, 2.8 GB):

::

  class                           cells endpoints  hold fast   hold, worst    setup slow setup<0.2
  SRAM data-in, banks              1563       373     +0.183     +0.183 fast      +0.090        16
  register D                        368       284     +0.158     +0.158 fast      +1.350         0
  register SCD                      530       527     +0.196     +0.196 fast      +3.599         0
  several classes                    62       234     +0.220     +0.220 fast      +0.585         0
  total                            2523

Of the "several classes" cells, 54 feed both a scan input and a bank's
data-in. 748 chains of two to four cells lie in series on one path, and
no class other than those above has a hold cell.

The two cells on revision 2's path serve A_DIN[35] alone, through a nor2
and a nand2 of the bank select. Their slack, in ns, and their own delay:

==========  =========  =========  =========  ==========  ===========  ===========
Cell        Hold slow  Hold typ   Hold fast  Setup slow  Delay fast   Delay slow
==========  =========  =========  =========  ==========  ===========  ===========
hold55608   +1.626     +0.992     +0.635     +0.090      0.233        0.602
hold55609   +1.046     +0.624     +0.378     +0.090      0.245        0.660
==========  =========  =========  =========  ==========  ===========  ===========

The data-in pin needs its hold cells: the bank is clocked 0.45 ns ahead of
the registers that launch its data (specification, section 9.3), and its
hold time is long. But these two are more than the routed design needs.
Without either one's fast-corner delay, the path keeps about 0.13 to
0.16 ns of hold slack at the fast corner (arithmetic on the reports, not
timed). No hold cell of full-09 sits on a path with less than 0.158 ns of
hold slack at any corner, against the 0.03 ns margin of the repair after
detailed routing. The cells were placed by the hold repair after the tree
(1,892 of the 2,523), on the placement's estimate with a 0.05 ns margin,
and the routed and extracted design gives those paths more delay than the
estimate did.

The fix lies in the repair after detailed routing, which has the extracted
parasitics: hold cells whose path keeps the margin without them are taken
out there, before that stage's setup and hold repair (proc
trim_hold_cells in route_repair.tcl, measured in the run that adds it).
