======================================
Multicast Distributor Run Table
======================================

Every run that decided something is listed below, newest last. Timing is at
the slow corner (1.08 V, 125 C) with 0.22 ns setup uncertainty and 5% derate,
with ideal clocks before the clock tree. Hold is before the clock tree and is
not yet repaired. Area is the placed standard-cell area.

=============  =======  ===========  ========  ========  ========  ========  =====  ===========
Run            RTL      Stage        WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC    Area (mm2)
=============  =======  ===========  ========  ========  ========  ========  =====  ===========
size-01        a8a1f0e  synthesis    -0.95 *   -2121 *   n/a       n/a       n/a    1.34 **
place-02       dbf2a07  placement    -0.527    -7.914    n/a       n/a       n/a    n/a
groute-02      note 1   global route -0.239    -4.226    n/a       299       n/a    n/a
place-03       3cb77b6  placement    -0.059    -0.410    -0.394    n/a       n/a    2.65 ***
=============  =======  ===========  ========  ========  ========  ========  =====  ===========

\* Yosys with the slow Liberty and OpenROAD repair at zero wire load.
\*\* Cell area of the Yosys trial netlist at QUEUE_DEPTH 16, before scan.
\*\*\* Placed design area as the placement report gives it, at 47% utilisation.

Note 1: the global route ran on an intermediate RTL between dbf2a07 and
3cb77b6 (first attempt at the release loop), with the flow of commit 90c48a2.
No detailed routing has been run. DRC is not measured before routing.
