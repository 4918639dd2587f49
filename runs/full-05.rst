==================================================
full-05: the closure flow up to global route (failed)
==================================================

The run built the flow of commits dabef83 to 35db6b5 in the project's build
folder at 10 threads, with the synthesis of full-04 (the same content): the
die frozen by dimensions, three corners with sign-off's capacitance scale,
tie cells shared, rows cut 2.4 and 2.5 um from the SRAMs, the SRAM clock
advance of 0.45 ns and the delay buffers on early clock gates. It stopped in
global routing.

Figures
=======

The table gives the flow's own figures at each stage, slow corner, against
full-04, whose estimates ran at nominal capacitance.

==================================  ===========  ===========
Figure                              full-04      full-05
==================================  ===========  ===========
Starting utilization                44.9%        44.9%
Tie cells after placement           14,184       5,627
Standard cells after placement      103,842      95,897
WNS after placement (ns)            -0.257       -0.667
WNS / hold after the tree (ns)      -1.740 / -0.619   -2.171 / -0.212
WNS / hold after tree repair (ns)   -0.351 / +0.096   -1.058 / +0.095
Delay cells after tree repair       5,451        4,070
==================================  ===========  ===========

The first placement of the same flow with the old row cuts read -0.153 ns,
so the placement moves by half a nanosecond with the rows at the SRAM
edges. Both worst paths run in the buffer manager.

Stop
====

Setup repair at global route stopped the run::

  [INFO RSZ-0094] Found 734 endpoints with setup violations.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: route_global.tcl, 92 GRT-0232

The incremental route inside repair_timing found one congested cell
(vertical, capacity 11, usage 13) at (288, 1267) um. The incremental starts
now allow congestion, and the route's overflow is judged after each
increment as before (commit 4ca245a).

Worst path after the tree
=========================

The worst path runs from a reference count of the buffer manager to its free
count, -1.058 ns::

  u_buffer/_13156_/Y (sg13g2_nand3_1)     0.717   6.500   (2242, 325) um
  u_buffer/place39057/X (sg13g2_buf_16)   1.152   8.078   (466, 854) um
  u_buffer/rebuffer52597 ... 52584        1.884   10.119  15 x buf_1 within 20 um
  u_buffer/free_count[1]/D                        10.489
  skew, launch 2.888 against capture 2.612 ns

The buffer manager's reference counts were placed in the south-east corner
(x 1,500 to 2,900 um, as in full-04) and its free count beside the writers in
the west, so the path crosses 3 mm. On top of that, setup repair had strung
15 rebuffer cells in series in one spot. Removing every rebuffer cell that
shares a net with another made WNS -1.388 ns, since most of them split
loads; removing only those whose single load is another rebuffer cell
(48 cells) made it -0.802 ns. That step, with a sizing-only repair after it,
is now part of tree repair and global-route repair (commit 4ca245a).

A placement region for the buffer manager below the column was tried twice
and dropped: with 700 to 1,900 um by 10 to 280 um global placement diverged
(GPL-0307), and with 500 to 2,400 um by 10 to 370 um it stopped on
GPL-0301 (utilization 209.6% in the region). The long free-count path stays
for the repair stages to meet.
