===========================================================
place-04: design repair after legal placement only
===========================================================

runs/power-01.rst found 11,219 buffers left by the design repair that the
timing-driven global placer runs inside its iterations (12.1 mW at the
workload). Its first round runs at an overflow of 0.63, long before the
cells settle. The trial undid those changes (global_placement
-keep_resize_below_overflow 0), so that only the design repair of
place.tcl, on the legal placement, would buffer the design. It ran
global_place, scan_stitch and place on full-09's floorplan, with the
rest of the flow unchanged.

==============================  ============  ============
After placement                 full-09       trial
==============================  ============  ============
buffers kept from the placer    11,219        0
design repair in place.tcl      3,247         13,848
worst slack, slow (ns)          -0.667        -2.598
total negative slack (ns)       -26.5         -2,763
==============================  ============  ============

The design repair on the legal placement needed almost as many buffers
(13,848 against 14,466 from both repairs together), since most of them
serve the fanout limit of eight on wide enables and selects, and the
placement came out far slower, because the placer's timing-driven rounds
no longer saw the buffered nets. The placer's repair stays as it was. The
buffers of this class are needed, and their power is the switching of the
nets that they split, which no flow setting removes.
