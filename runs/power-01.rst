======================================================
power-01: where release 1.1's power goes
======================================================

Release 1.1 (run full-09, commit 9e33fcd) signs off at 136.41 mW on the base,
136.49 mW on revision 1 and 136.57 mW on revision 2, at the typical corner
with the activity of the bench's workload run. This record splits the base's
figure by unit and by cell class, so that the recovery work can aim at the
largest shares that a flow or RTL change can move. It uses the files of the
full-09 build as they were left by its sign-off run: the power check's
instances.tsv and report.json, and the stage databases. Nothing was rebuilt.

Sign-off's figures
==================

The three levels read, from each sign-off run's report.json:

=============================  ==========  ==========  ==========
Figure                         mcd         mcd-eco1    mcd-eco2
=============================  ==========  ==========  ==========
power_mw                       136.410     136.487     136.574
clock_power_mw                 49.817      49.839      49.887
sequential_power_mw            47.705      47.707      47.738
combinational_power_mw         21.020      21.072      21.080
macro_power_mw                 17.869      17.869      17.869
internal_power_mw              101.840     101.842     101.873
switching_power_mw             34.538      34.613      34.669
leakage_power_mw               0.032       0.032       0.032
workload_ns                    113563.734  113563.734  113563.734
workload_energy_nj             15491.219   15499.996   15509.909
=============================  ==========  ==========  ==========

Release 1.2 must show the same workload_ns on each level, since a shorter
window would lower power_mw with no change to the design.

By cell class
=============

``make power-breakdown`` (scripts/power_breakdown.py) joins the instances
of the power check with the classes of scripts/size_classes.py, whose clock
cells now come from scripts/clock_roles.tcl, the classification that
eco_compare.tcl uses as well. Its totals equal report.json's to 0.0000%,
and the clock tree with the clock gates equals clock_power_mw::

  Power by class (mW)                   cells   internal  switching    leakage      total   share
  flops                                16,915     45.507      2.186      0.012     47.705   35.0%
  logic                                52,337      2.020      3.975      0.006      6.001    4.4%
  clock gates                             314      0.727      0.052      0.000      0.779    0.6%
  buffers                              21,118      2.171     11.972      0.003     14.146   10.4%
    inverters, synthesis                5,342      0.072      0.442      0.000      0.514    0.4%
    port buffers                          825      0.254      0.601      0.000      0.855    0.6%
    global placement repair            11,219      1.664     10.418      0.002     12.084    8.9%
    design repair                       3,465      0.155      0.485      0.001      0.640    0.5%
    setup repair                          267      0.025      0.026      0.000      0.052    0.0%
  hold                                  2,523      0.701      0.170      0.001      0.872    0.6%
  clock tree                            5,895     32.862     16.168      0.008     49.038   35.9%
    root and trunk                          4      0.064      0.034      0.000      0.098    0.1%
    branch                              1,122      8.455      8.524      0.002     16.981   12.4%
    leaf, ungated                         951     18.521      5.557      0.001     24.080   17.7%
    leaf, gated                         2,792      2.752      0.856      0.004      3.612    2.6%
    gate delay                             28      0.074      0.031      0.000      0.105    0.1%
    split                                  10      0.001      0.000      0.000      0.001    0.0%
    SRAM advance                           10      0.102      0.111      0.000      0.213    0.2%
    channel root                           16      0.162      0.125      0.000      0.287    0.2%
    latency balance                        88      1.757      0.926      0.000      2.683    2.0%
    long wire                               1      0.020      0.003      0.000      0.023    0.0%
    dummy load                            873      0.956      0.000      0.000      0.956    0.7%
  macros                                   10     17.852      0.015      0.002     17.869   13.1%

By unit, the top level (which holds the clock tree) takes 51.0 mW, the
transmit buffers 20.0 mW, the SRAM wrappers 18.9 mW, the receive writers
15.0 mW and the buffer manager 8.2 mW.

The 5,895 tree cells are the 5,866 that size_classes.py counted before,
plus the 28 gate delay buffers that it filed under repair and one
long-wire buffer. eco_compare.tcl now counts 6,209 clock cells (tree,
gates and dummy loads), against 6,199 with its former trace, which missed
ten latency-balance buffers left without load.

Clock tree
==========

Every branch and leaf buffer of the tree is a sg13g2_buf_16: the tree
builder was given buf_2 to buf_16 and chose the largest for every level,
sinks included (its log: ``Sink buffer is sg13g2_buf_16``). The 951
ungated leaves, each driving six register clock pins or fewer within the
60 um cluster diameter, take 24.1 mW, of which 18.5 mW is the buffers' own
internal power. The branches take another 17.0 mW, half of it in
switching the large input pins of the leaves below them. Gated leaves
switch only when their gate opens and take 3.6 mW for 2,792 cells.

Leaves by sinks (ungated, gated): 1 (1, 0), 2 (30, 0), 3 (29, 10),
4 (193, 2,250), 5 (72, 248), 6 (610, 281), 7 (16, 3). The 19 leaves with
seven sinks have no free sink for an ECO flop. They come from the moves
after the tree builder (gate pins moved up, registers moved off branch
nets), which were allowed up to seven loads.

Flops
=====

The 16,915 flops take 47.7 mW, 45.5 mW of it internal power at their clock
pins. The gated ones (entries of the receive writers, transmit buffers and
descriptor queues) take little. The rest is the register file, buffer
manager, schedulers and bank selects, clocked every cycle. Only clock
gating in the RTL would move this share, and the power report gives no
register group whose enable would gate a large part of it without a
change to the units' structure.

Repair buffers
==============

``make buffer-origins`` (scripts/buffer_origins.py) gives each buffer the
first stage database that holds it::

  Cells by reason             2_4_pdn  3_1_global_place  3_2_scan  3_3_place  4_1_cts  4_2_repair  5_1_groute  5_3_repair
  synthesis                     5,342                 0         0          0        0           0           0           0
  port buffers                      0                 0         8        817        0           0           0           0
  global placement repair           0            11,219         0          0        0           0           0           0
  design repair                     0                 1         0      3,247        0          30         187           0
  clock tree                        0                 0         0          0    5,895           0           0           0
  setup repair                      0                 0         0         32        0          45         190           0
  hold repair                       0                 0         0          0        0       1,892         501         130

The 11,219 buffers of the timing-driven placer's design repair take
12.1 mW, 10.4 mW of it switching on the nets that they split. Its log
gives the reasons: 1,975 fanout, 721 slew, 444 capacitance violations and
503 long wires in its first round (10,330 buffers), 684 more in its second.

Where the work aims
===================

The clock tree's buffers are the largest share that the flow can move: the
ungated leaves and the branches above them take 41 mW between them, and a
smaller leaf buffer lowers both its own internal power and the load on its
branch. Before any run, the saving for leaves of sg13g2_buf_4 was put at
about 15 mW: some three quarters of the ungated leaves' 18.5 mW of internal
power, and part of the branches' 8.5 mW of switching. That would meet the
10% target alone. runs/cts-10.rst has the measured figures.
The placer's repair buffers are the next share (runs/place-04.rst), and
the hold cells are small (0.9 mW). The flops' share needs RTL clock gating
and is left as it is.
