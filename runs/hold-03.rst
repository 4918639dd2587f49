==========================================================
hold-03: taking out hold cells that the routed timing spares
==========================================================

runs/hold-02.rst found that no hold cell of full-09 sat on a path with less
than 0.158 ns of hold slack, because the hold repair after the tree works on
the placement's estimate. A step at the start of the repair after detailed
routing (route_repair.tcl, on the detailed route's extracted parasitics)
was prototyped (flow/scripts/hold_trim.tcl, run by route_repair.tcl with
HOLD_TRIM=1, off by default): every hold cell whose output keeps
ROUTE_REPAIR_HOLD_MARGIN (0.03 ns) plus a guard of 0.05 ns of hold slack
without its own fast-corner delay is removed, and its loads go back onto
its input net, which loses its wire and is routed again with the repair's
other changes. Cells that reach a common endpoint are taken one per run,
since their delays add on that endpoint's paths. The cells are unhooked in
the database between the global router's incremental start and end; the
resizer's remove_buffers stopped the incremental router there with
GRT-0703 and was not used.

On full-09's route
==================

The step ran on full-09's 5_2_route database with the rest of the stage
unchanged, and the finish stage extracted the result:

==============================  ============  ============
Figure                          full-09       with the step
==============================  ============  ============
hold cells with slack to spare  n/a           1,230
hold cells removed              0             552
hold cells in the end           2,523         1,971
setup at finish, slow (ns)      +0.090        +0.088
hold at finish (ns)             +0.009        +0.009
repair's hold cells added       130           130
power, screened (mW)            136.37        136.17
==============================  ============  ============

The repair that follows found the same 58 hold misses and added the same
130 cells, and the final slack moved by 2 ps, so the 552 cells were not
needed. The power figures are the project's screen (``make power-screen``)
on each final database with the flow's own SPEF, an estimate.

The step did not reach its first aim. It took the cells in order of spare
hold slack, and another cell of bank 6's select that feeds A_DIN[35] was
taken first, so hold55608 and hold55609 stayed and the pin's setup slack
stayed at +0.088 ns. Taking the cells in order of setup slack, least
first, puts the cells on revision 2's path ahead; that order was written
but has not run.

On the candidate's route
========================

The same step, in the same order, ran on full-10's 5_2_route database
(the first candidate base, runs/full-10.rst):

==============================  ============  ============
Figure                          full-10       with the step
==============================  ============  ============
hold cells removed              0             677
hold cells in the end           3,095         2,418
standard cells                  105,879       105,215
setup at finish, slow (ns)      -0.130        -0.117
total negative slack (ns)       -0.271        -0.220
hold at finish (ns)             +0.027        +0.030
power, screened (mW)            121.61        121.54
==============================  ============  ============

It brings the cell count under full-09's 105,241 and changes the slack by
a few picoseconds, since the worst path (the buffer manager's free count)
has no hold cell. No sign-off ran on this database.

Both runs were made with HOLD_TRIM=1 and HOLD_TRIM_GUARD=0.05 on copies
of the 5_2_route database and its SPEF, then the finish stage. The step
stays off in the flow: it is to run with the setup-first order on the next
candidate base, whose revisions are built on it.
