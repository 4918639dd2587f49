=============================================
sta-01: flow and sign-off timing of full-04
=============================================

The finish stage of run full-04 (commit 2e223c7) read a setup WNS of
-0.498 ns, and sign-off read -0.876 ns on the same database. The probe timed
6_final.odb in one OpenROAD session with the flow's libraries and
constraints, three times, changing one input at a time: the flow's SPEF, the
SPEF that sign-off extracted for the slow corner, and the flow's SPEF again
with sign-off's capacitance scale.

Cause
=====

Libraries, constraints and extraction agree. The SRAM views that sign-off
reads differ from the kit's only in how max_capacitance is written, the
extraction rules are the same file, and sign-off sets the via resistances
that the technology LEF already holds. The functional SDC and the flow's SDC
give the same 20 worst endpoints. The SPEF headers differ::

  flow/6_final.spef                      *C_UNIT 1 PF
  signoff parasitics/slow_1p08V_125C     *C_UNIT 1.12 PF
  signoff parasitics/typ_1p20V_25C       *C_UNIT 1 PF
  signoff parasitics/fast_1p32V_m40C     *C_UNIT 0.88 PF

Sign-off times the slow corner at max RC, with every capacitance 12% above
the extracted value, and the fast corner at min RC, 12% below. The flow read
one nominal SPEF into both corners, and its placement and global-route
estimates used the platform's nominal layer values, so every repair saw 12%
less load than sign-off at the slow corner. On the worst path the capacitance
of each net is 8 to 11% higher in sign-off's view (0.039 against 0.043 pF at
read_upper, 0.167 against 0.186 pF at the select net \_2067\_), and the path
is 0.378 ns longer.

The flow did not time the typical corner either, where sign-off checks hold
(-0.128 ns in full-04, the worst of the three corners).

Fix
===

The flow now defines the slow, typical and fast corners (CORNERS in
flow/config.mk). The procedure set_corner_rc in flow/scripts/open.tcl scales
the platform's layer and wire capacitance by RC_SCALE_SLOW = 1.12,
RC_SCALE_TYP = 1.00 and RC_SCALE_FAST = 0.88 for each corner, and every stage
that estimates parasitics uses it. After routing, flow/scripts/extract.tcl
and the finish stage write one SPEF per corner, with the capacitance unit of
the header scaled alike, and read each into its own corner.

Before and after
================

The 20 worst setup endpoints at the slow corner, full-04's database, in ns.

================================================  ==============  ==============  ==============
Endpoint                                          Flow SPEF       Sign-off SPEF   Flow SPEF x1.12
================================================  ==============  ==============  ==============
g_bank[6] A_DIN[46]                               -0.422          -0.876          -0.876
g_bank[2] A_DIN[60]                               -0.498          -0.864          -0.864
g_bank[6] A_DIN[39]                               -0.352          -0.787          -0.787
g_bank[1] A_DIN[20]                               -0.360          -0.749          -0.749
g_bank[1] A_DIN[16]                               -0.268          -0.682          -0.682
g_bank[6] A_DIN[51]                               -0.242          -0.664          -0.664
g_bank[2] A_DIN[54]                               -0.306          -0.637          -0.637
g_bank[6] A_DIN[44]                               -0.205          -0.620          -0.620
g_bank[6] A_DIN[56]                               -0.169          -0.585          -0.585
g_bank[6] A_DIN[42]                               -0.133          -0.564          -0.564
g_writer[3] g_entry[6].u_high_gate GATE           -0.097          -0.552          -0.552
g_bank[5] A_DIN[34]                               -0.148          -0.546          -0.546
g_bank[2] A_DIN[15]                               -0.152          -0.535          -0.535
g_bank[6] A_DIN[35]                               -0.118          -0.534          -0.534
g_bank[6] A_DIN[61]                               -0.103          -0.512          -0.512
g_bank[3] A_DIN[55]                               -0.084          -0.512          -0.512
g_bank[3] A_DIN[8]                                -0.121          -0.500          -0.500
g_bank[5] A_DIN[9]                                -0.074          -0.473          -0.473
g_bank[5] A_DIN[21]                               n/a             -0.440          -0.440
g_bank[1] A_DIN[42]                               -0.040          -0.418          -0.418
WNS / TNS                                         -0.498 / -4.02  -0.876 / -38.94 -0.876 / -38.94
================================================  ==============  ==============  ==============

With the scaled SPEF the flow's session gives sign-off's figures to the
last digit, so no margin is carried for the gap. (g_bank[5] A_DIN[21] was
not among the flow's 20 worst.) The typical corner was not probed here; the
next whole run times it in the flow and at sign-off.
