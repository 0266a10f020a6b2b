Timer correlation of the layout tool with the sign-off timer
============================================================

This record holds the correlation of the layout tool's timer with the sign-off timer on release 1.3's
``zbs`` (finding SG-2), for the timing set-up of the 150 MHz speed grade. Each figure below is the
layout tool's reading by ``tools/timer_correlation.tcl`` or the sign-off timer's ``sta.tsv`` of the
run named under "What was run".

Result
------

The flow's hook (``tools/timing_aim.tcl``, the aim with its defaults) reads up to
1.57 ns less setup slack than the sign-off timer at the slow corner. Almost all of it comes from the
aim's own terms, which the sign-off timer does not apply. With the aim's factors set to 1 and its
crosstalk terms off, the layout tool reads the sign-off timer's slack to 0.002 ns in every group but
the output ports, on the sign-off's own parasitics read in its order. On the layout tool's own
parasitics, as the flow uses them, the offsets below remain.
``tools/timing_matched.tcl`` holds that set-up. In one call it sets the aim's factors on late and
on early data to 1.0 and leaves out its crosstalk terms and its stacked inputs. Its options are listed
in ``tools/timing-settings.rst``.

The residual offset is the layout tool's worst slack less the sign-off's, per group, with this set-up
on the layout tool's extraction (set-up ``grade_150``). A positive offset means that the layout tool
reads more slack than
the sign-off timer, so the grade's flow must keep that much in hand. The column for both corners in
one session is that of the flow's stages (``flow/open_stage.tcl``, scan_en free). Where it is
empty, its figure equals the one-corner figure.

================  ==========  =====================  ==========  ==========
group             slow setup  slow setup, two        slow hold   fast hold
================  ==========  =====================  ==========  ==========
acc_loop          -0.070                             +0.005      +0.005
asynchronous      +0.074                             -0.018      -0.023
clk               +0.007      +0.034                 +0.003      +0.010
clk (outputs)     -0.001      -0.135                 -0.080      -0.048
hclk              +0.026                             -0.010      -0.010
hclk (outputs)    -0.123                             -0.094      -0.050
path delay        +0.061                             none        none
================  ==========  =====================  ==========  ==========

With two corners, hold on clk outputs reads -0.120 ns at the slow corner and -0.056 ns at the fast
corner. Setup at the fast corner reads -0.004 (acc_loop), +0.091 (asynchronous), +0.027 (clk, +0.019
with two corners), -0.067 (clk outputs, -0.060 with two corners), +0.015 (hclk), -0.039 (hclk outputs)
and +0.040 ns (path delay).
On the sign-off's 200 worst setup endpoints at the slow corner, the difference has a mean of
-0.039 ns, a spread of 0.034 ns and a largest value of -0.102 ns (-0.028, 0.043 and -0.102 ns with
two corners). On its 100 worst hold endpoints it is +0.011, 0.009 and +0.024 ns at the fast corner
and +0.008, 0.010 and +0.026 ns at the slow corner.

What was run
------------

The layout is release 1.3's ``zbs``: ``build/zbs/final.odb`` with the layout tool's extractions
``build/zbs/final_slow.spef`` and ``final_fast.spef``, whose ``build/zbs/final.gds`` has the SHA-256
digest c8f48905586d (first 12 digits). The checkout was at 81b0a33 with uncommitted files when the
runs began. The constraints are ``constraints/zbs_func.sdc`` and the libraries are the Makefile's
SLOW_LIBS and FAST_LIBS. The sign-off timer's readings are those of the sign-off run in
``/var/cache/zbs/so_frozen_slack_zbs`` on the same layout (``--only slack``): ``timing/func/<corner>/sta.tsv``
and its own parasitics in ``parasitics/<corner>.spef``. No new sign-off run was made.

Each run of the layout tool loads one set-up and is a session of its own. ``$PNR_SESSION`` below
stands for the layout-tool session of ``tools/back.mk`` with one thread (``$(call PNR_SESSION,1)``).
The sessions ran the script as ``scripts/timer_correlation.tcl``. It has since moved to
``tools/timer_correlation.tcl`` with no change but its comments.

.. code-block:: sh

   TC_CORNER=slow TC_SETUP=plain TC_SCAN=0 TC_ORDER=flow TC_SESSION=one \
   TC_DB=build/zbs/final.odb TC_SPEF=build/zbs/final_slow.spef TC_SPEF_OTHER=build/zbs/final_fast.spef \
   TC_OUT=OUT/plain_flow_scan0_flow_one_slow.tsv \
   SLOW_LIBS=... FAST_LIBS=... SDC_FUNC=constraints/zbs_func.sdc PNR_TIMING_HOOK=tools/timing_aim.tcl \
   $PNR_SESSION tools/timer_correlation.tcl

The set-ups are named in the script, and their options are explained in
``tools/timing-settings.rst``. They were run at both corners with these settings.

* parasitics ``flow``: the layout tool's extraction, or ``so``: the sign-off's.
* scan_en ``free``: as the flow's stages leave it, or ``0``: as the sign-off's functional mode holds it.
* order ``flow``: the constraints, then the parasitics, as the flow's stages read them, or
  ``signoff``: the parasitics before and after the constraints, as the sign-off's timing script reads them.
* session ``one``: the corner alone, or ``two``: both corners, as ``flow/open_stage.tcl`` loads them.

The tables come from
``scripts/timer_correlation.py /var/cache/zbs/so_frozen_slack_zbs/timing/func OUT --only STEM ...``
with the 16 stems of the rows below, and are pasted unchanged. Each cell is the layout tool's worst
slack, with the layout tool's slack less the sign-off's in brackets. The sign-off's report names no
group, so each of its endpoints takes the group that the layout tool gives it. Outputs are the output
setup and hold checks of each clock. The ``flow`` row with both corners is the flow's own reading. Its +0.030 ns on
``clk`` is the setup figure of ``build/zbs/reports/final_timing.txt``. No set-up here reads
+0.46 ns on acc_loop. The flow's loop report (``build/zbs/reports/acc_loop_slow.txt``, one corner,
scan_en at 0) reads +0.859 ns, which is the ``aim`` row.

Slack tables
------------

Worst setup slack, slow corner (ns)

==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
set-up          parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)  path delay
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                               1.648           2.306           1.377           2.369           4.015           4.634           0.457
flow            flow        free     flow     two      0.076 (-1.572)  0.995 (-1.311)  0.030 (-1.346)  1.268 (-1.101)  3.016 (-0.999)  3.400 (-1.234)  0.295 (-0.162)
flow            flow        free     flow     one      0.806 (-0.842)  1.636 (-0.670)  0.762 (-0.615)  1.636 (-0.732)  3.347 (-0.668)  3.656 (-0.978)  0.344 (-0.113)
aim             flow        0        flow     one      0.859 (-0.789)  1.694 (-0.612)  0.798 (-0.578)  1.670 (-0.698)  3.378 (-0.637)  3.674 (-0.960)  0.362 (-0.095)
aim_share_115   flow        0        flow     one      0.135 (-1.514)  1.059 (-1.247)  0.067 (-1.309)  1.438 (-0.930)  3.051 (-0.964)  3.420 (-1.214)  0.315 (-0.143)
aim_share_1     flow        0        flow     one      1.123 (-0.526)  1.925 (-0.381)  0.958 (-0.419)  1.754 (-0.614)  3.497 (-0.518)  3.767 (-0.867)  0.380 (-0.078)
aim_no_xtalk    flow        0        flow     one      1.319 (-0.329)  2.167 (-0.139)  1.266 (-0.111)  2.307 (-0.061)  3.938 (-0.077)  4.447 (-0.187)  0.506 (+0.049)
aim_no_fitted   flow        0        flow     one      1.155 (-0.493)  1.928 (-0.379)  1.070 (-0.306)  1.803 (-0.566)  3.607 (-0.408)  3.800 (-0.834)  0.393 (-0.064)
aim_stacks_0    flow        0        flow     one      0.885 (-0.763)  1.694 (-0.612)  0.861 (-0.515)  1.670 (-0.698)  3.389 (-0.626)  3.674 (-0.960)  0.362 (-0.095)
aim_coupling_1  flow        0        flow     one      1.934 (+0.286)  2.699 (+0.393)  1.487 (+0.111)  2.458 (+0.089)  4.181 (+0.166)  4.606 (-0.028)  0.536 (+0.078)
plain           flow        0        flow     one      1.578 (-0.070)  2.380 (+0.074)  1.384 (+0.007)  2.368 (-0.001)  4.041 (+0.026)  4.511 (-0.123)  0.518 (+0.061)
plain_noderate  flow        0        flow     one      1.903 (+0.255)  2.768 (+0.462)  1.715 (+0.338)  2.469 (+0.100)  4.271 (+0.256)  4.684 (+0.050)  0.589 (+0.132)
aim             so          0        flow     one      0.948 (-0.701)  1.623 (-0.684)  0.900 (-0.476)  1.610 (-0.758)  3.402 (-0.613)  3.658 (-0.976)  0.336 (-0.121)
plain           so          0        flow     one      1.648 (-0.001)  2.305 (-0.001)  1.376 (-0.000)  2.338 (-0.031)  4.050 (+0.035)  4.500 (-0.134)  0.493 (+0.035)
plain           so          0        signoff  one      1.648 (-0.001)  2.305 (-0.001)  1.378 (+0.002)  2.336 (-0.032)  4.015 (-0.000)  4.532 (-0.102)  0.457 (-0.000)
grade_150       flow        0        flow     one      1.578 (-0.070)  2.380 (+0.074)  1.384 (+0.007)  2.368 (-0.001)  4.041 (+0.026)  4.511 (-0.123)  0.518 (+0.061)
grade_150       flow        free     flow     two      1.578 (-0.070)  2.380 (+0.074)  1.411 (+0.034)  2.234 (-0.135)  4.041 (+0.026)  4.511 (-0.123)  0.518 (+0.061)
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Worst hold slack, slow corner (ns)

==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
set-up          parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                               0.385           1.000           0.311           0.626           0.448           0.730
flow            flow        free     flow     two      0.338 (-0.048)  0.682 (-0.318)  0.188 (-0.123)  0.369 (-0.257)  0.253 (-0.195)  0.494 (-0.236)
flow            flow        free     flow     one      0.338 (-0.048)  0.682 (-0.318)  0.212 (-0.099)  0.398 (-0.228)  0.253 (-0.195)  0.494 (-0.236)
aim             flow        0        flow     one      0.348 (-0.037)  0.696 (-0.304)  0.220 (-0.090)  0.398 (-0.228)  0.258 (-0.190)  0.494 (-0.236)
aim_share_115   flow        0        flow     one      0.348 (-0.037)  0.696 (-0.304)  0.220 (-0.090)  0.398 (-0.228)  0.258 (-0.190)  0.494 (-0.236)
aim_share_1     flow        0        flow     one      0.348 (-0.037)  0.696 (-0.304)  0.220 (-0.090)  0.398 (-0.228)  0.258 (-0.190)  0.494 (-0.236)
aim_no_xtalk    flow        0        flow     one      0.391 (+0.005)  0.982 (-0.018)  0.314 (+0.003)  0.546 (-0.080)  0.438 (-0.010)  0.636 (-0.094)
aim_no_fitted   flow        0        flow     one      0.350 (-0.036)  0.795 (-0.206)  0.239 (-0.071)  0.448 (-0.178)  0.273 (-0.175)  0.536 (-0.194)
aim_stacks_0    flow        0        flow     one      0.348 (-0.037)  0.696 (-0.304)  0.220 (-0.090)  0.398 (-0.228)  0.258 (-0.190)  0.494 (-0.236)
aim_coupling_1  flow        0        flow     one      0.391 (+0.005)  0.982 (-0.018)  0.314 (+0.003)  0.546 (-0.080)  0.438 (-0.010)  0.636 (-0.094)
plain           flow        0        flow     one      0.391 (+0.005)  0.982 (-0.018)  0.314 (+0.003)  0.546 (-0.080)  0.438 (-0.010)  0.636 (-0.094)
plain_noderate  flow        0        flow     one      0.492 (+0.107)  1.174 (+0.173)  0.455 (+0.145)  0.654 (+0.029)  0.506 (+0.057)  0.773 (+0.043)
aim             so          0        flow     one      0.344 (-0.041)  0.719 (-0.281)  0.233 (-0.078)  0.410 (-0.215)  0.254 (-0.194)  0.502 (-0.228)
plain           so          0        flow     one      0.385 (-0.000)  1.001 (+0.001)  0.310 (-0.000)  0.551 (-0.075)  0.448 (-0.000)  0.663 (-0.066)
plain           so          0        signoff  one      0.385 (-0.000)  1.001 (+0.001)  0.310 (-0.000)  0.553 (-0.073)  0.448 (-0.000)  0.628 (-0.102)
grade_150       flow        0        flow     one      0.391 (+0.005)  0.982 (-0.018)  0.314 (+0.003)  0.546 (-0.080)  0.438 (-0.010)  0.636 (-0.094)
grade_150       flow        free     flow     two      0.391 (+0.005)  0.982 (-0.018)  0.313 (+0.003)  0.506 (-0.120)  0.438 (-0.010)  0.636 (-0.094)
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============

Worst setup slack, fast corner (ns)

==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
set-up          parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)  path delay
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                               5.483           5.658           2.928           3.328           5.787           5.628           1.532
flow            flow        free     flow     two      4.905 (-0.578)  5.219 (-0.438)  2.666 (-0.262)  2.958 (-0.370)  5.441 (-0.346)  5.188 (-0.439)  1.495 (-0.037)
flow            flow        free     flow     one      4.889 (-0.594)  5.216 (-0.442)  2.672 (-0.256)  2.947 (-0.382)  5.449 (-0.339)  5.191 (-0.437)  1.270 (-0.261)
aim             flow        0        flow     one      4.922 (-0.561)  5.234 (-0.424)  2.679 (-0.249)  2.961 (-0.367)  5.453 (-0.334)  5.198 (-0.430)  1.275 (-0.257)
aim_share_115   flow        0        flow     one      4.922 (-0.561)  5.234 (-0.424)  2.679 (-0.249)  2.961 (-0.367)  5.453 (-0.334)  5.198 (-0.430)  1.275 (-0.257)
aim_share_1     flow        0        flow     one      5.315 (-0.168)  5.585 (-0.072)  2.806 (-0.122)  3.074 (-0.254)  5.622 (-0.165)  5.326 (-0.302)  1.301 (-0.231)
aim_no_xtalk    flow        0        flow     one      5.096 (-0.387)  5.422 (-0.236)  2.851 (-0.078)  3.176 (-0.153)  5.658 (-0.129)  5.499 (-0.129)  1.553 (+0.022)
aim_no_fitted   flow        0        flow     one      5.337 (-0.146)  5.585 (-0.072)  2.832 (-0.096)  3.082 (-0.246)  5.650 (-0.137)  5.328 (-0.300)  1.528 (-0.004)
aim_stacks_0    flow        0        flow     one      4.932 (-0.551)  5.234 (-0.424)  2.679 (-0.249)  2.961 (-0.367)  5.457 (-0.331)  5.198 (-0.430)  1.275 (-0.257)
aim_coupling_1  flow        0        flow     one      5.442 (-0.041)  5.727 (+0.069)  2.948 (+0.020)  3.255 (-0.073)  5.791 (+0.004)  5.582 (-0.045)  1.570 (+0.039)
plain           flow        0        flow     one      5.479 (-0.004)  5.748 (+0.091)  2.955 (+0.027)  3.261 (-0.067)  5.802 (+0.015)  5.588 (-0.039)  1.572 (+0.040)
plain_noderate  flow        0        flow     one      5.610 (+0.127)  5.908 (+0.251)  3.095 (+0.166)  3.344 (+0.016)  5.896 (+0.108)  5.658 (+0.031)  1.602 (+0.070)
aim             so          0        flow     one      4.926 (-0.557)  5.116 (-0.541)  2.659 (-0.269)  2.910 (-0.419)  5.439 (-0.348)  5.152 (-0.476)  1.219 (-0.312)
plain           so          0        flow     one      5.483 (-0.000)  5.658 (+0.000)  2.949 (+0.021)  3.249 (-0.079)  5.797 (+0.009)  5.574 (-0.053)  1.541 (+0.009)
plain           so          0        signoff  one      5.483 (-0.000)  5.658 (+0.000)  2.929 (+0.001)  3.267 (-0.061)  5.787 (-0.000)  5.622 (-0.006)  1.532 (-0.000)
grade_150       flow        0        flow     one      5.479 (-0.004)  5.748 (+0.091)  2.955 (+0.027)  3.261 (-0.067)  5.802 (+0.015)  5.588 (-0.039)  1.572 (+0.040)
grade_150       flow        free     flow     two      5.479 (-0.004)  5.748 (+0.091)  2.947 (+0.019)  3.268 (-0.060)  5.802 (+0.015)  5.588 (-0.039)  1.572 (+0.040)
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Worst hold slack, fast corner (ns)

==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
set-up          parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                               0.121           0.389           0.090           0.209           0.147           0.282
flow            flow        free     flow     two      0.109 (-0.012)  0.250 (-0.139)  0.049 (-0.041)  0.101 (-0.108)  0.071 (-0.077)  0.150 (-0.132)
flow            flow        free     flow     one      0.109 (-0.012)  0.247 (-0.142)  0.040 (-0.050)  0.109 (-0.100)  0.072 (-0.076)  0.150 (-0.132)
aim             flow        0        flow     one      0.113 (-0.008)  0.253 (-0.137)  0.043 (-0.047)  0.109 (-0.100)  0.072 (-0.076)  0.150 (-0.132)
aim_share_115   flow        0        flow     one      0.113 (-0.008)  0.253 (-0.137)  0.043 (-0.047)  0.109 (-0.100)  0.072 (-0.076)  0.150 (-0.132)
aim_share_1     flow        0        flow     one      0.113 (-0.008)  0.253 (-0.137)  0.043 (-0.047)  0.109 (-0.100)  0.074 (-0.073)  0.150 (-0.132)
aim_no_xtalk    flow        0        flow     one      0.126 (+0.005)  0.366 (-0.023)  0.100 (+0.010)  0.161 (-0.048)  0.137 (-0.010)  0.232 (-0.050)
aim_no_fitted   flow        0        flow     one      0.114 (-0.007)  0.311 (-0.079)  0.068 (-0.022)  0.138 (-0.072)  0.077 (-0.071)  0.183 (-0.099)
aim_stacks_0    flow        0        flow     one      0.113 (-0.008)  0.253 (-0.137)  0.043 (-0.047)  0.109 (-0.100)  0.072 (-0.076)  0.150 (-0.132)
aim_coupling_1  flow        0        flow     one      0.126 (+0.005)  0.366 (-0.023)  0.100 (+0.010)  0.161 (-0.048)  0.137 (-0.010)  0.232 (-0.050)
plain           flow        0        flow     one      0.126 (+0.005)  0.366 (-0.023)  0.100 (+0.010)  0.161 (-0.048)  0.137 (-0.010)  0.232 (-0.050)
plain_noderate  flow        0        flow     one      0.172 (+0.051)  0.445 (+0.056)  0.158 (+0.068)  0.231 (+0.022)  0.178 (+0.031)  0.290 (+0.008)
aim             so          0        flow     one      0.112 (-0.009)  0.273 (-0.116)  0.040 (-0.050)  0.117 (-0.092)  0.072 (-0.076)  0.158 (-0.124)
plain           so          0        flow     one      0.121 (+0.000)  0.390 (+0.001)  0.090 (-0.000)  0.170 (-0.039)  0.147 (-0.000)  0.246 (-0.036)
plain           so          0        signoff  one      0.121 (+0.000)  0.390 (+0.001)  0.090 (-0.000)  0.150 (-0.060)  0.147 (-0.000)  0.275 (-0.007)
grade_150       flow        0        flow     one      0.126 (+0.005)  0.366 (-0.023)  0.100 (+0.010)  0.161 (-0.048)  0.137 (-0.010)  0.232 (-0.050)
grade_150       flow        free     flow     two      0.126 (+0.005)  0.366 (-0.023)  0.100 (+0.010)  0.153 (-0.056)  0.137 (-0.010)  0.232 (-0.050)
==============  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============

Endpoints, slow corner, the sign-off's 200 worst setup ends: layout tool less sign-off (ns)

==============  ==========  =======  =======  =======  ====  ======  ======  =======
set-up          parasitics  scan_en  order    session  ends  mean    spread  largest
==============  ==========  =======  =======  =======  ====  ======  ======  =======
flow            flow        free     flow     two      200   -1.264  0.387   -1.816
flow            flow        free     flow     one      200   -0.723  0.209   -1.086
aim             flow        0        flow     one      200   -0.682  0.203   -1.017
aim_share_115   flow        0        flow     one      200   -1.229  0.374   -1.740
aim_share_1     flow        0        flow     one      200   -0.483  0.178   -0.755
aim_no_xtalk    flow        0        flow     one      200   -0.256  0.130   -0.484
aim_no_fitted   flow        0        flow     one      200   -0.409  0.154   -0.665
aim_stacks_0    flow        0        flow     one      200   -0.643  0.170   -0.931
aim_coupling_1  flow        0        flow     one      200   +0.200  0.112   +0.408
plain           flow        0        flow     one      200   -0.039  0.034   -0.102
plain_noderate  flow        0        flow     one      200   +0.301  0.056   +0.377
aim             so          0        flow     one      200   -0.620  0.155   -0.899
plain           so          0        flow     one      200   -0.000  0.003   +0.035
plain           so          0        signoff  one      200   +0.000  0.001   +0.002
grade_150       flow        0        flow     one      200   -0.039  0.034   -0.102
grade_150       flow        free     flow     two      200   -0.028  0.043   -0.102
==============  ==========  =======  =======  =======  ====  ======  ======  =======

Endpoints, fast corner, the sign-off's 100 worst hold ends: layout tool less sign-off (ns)

==============  ==========  =======  =======  =======  ====  ======  ======  =======
set-up          parasitics  scan_en  order    session  ends  mean    spread  largest
==============  ==========  =======  =======  =======  ====  ======  ======  =======
flow            flow        free     flow     two      100   -0.003  0.009   -0.023
flow            flow        free     flow     one      100   -0.005  0.009   -0.025
aim             flow        0        flow     one      100   +0.000  0.009   -0.019
aim_share_115   flow        0        flow     one      100   +0.000  0.009   -0.019
aim_share_1     flow        0        flow     one      100   +0.000  0.009   -0.019
aim_no_xtalk    flow        0        flow     one      100   +0.011  0.009   +0.024
aim_no_fitted   flow        0        flow     one      100   +0.000  0.009   -0.019
aim_stacks_0    flow        0        flow     one      100   +0.000  0.009   -0.019
aim_coupling_1  flow        0        flow     one      100   +0.011  0.009   +0.024
plain           flow        0        flow     one      100   +0.011  0.009   +0.024
plain_noderate  flow        0        flow     one      100   +0.076  0.011   +0.101
aim             so          0        flow     one      100   -0.011  0.005   -0.038
plain           so          0        flow     one      100   +0.000  0.000   +0.000
plain           so          0        signoff  one      100   +0.000  0.000   +0.000
grade_150       flow        0        flow     one      100   +0.011  0.009   +0.024
grade_150       flow        free     flow     two      100   +0.011  0.009   +0.024
==============  ==========  =======  =======  =======  ====  ======  ======  =======

Endpoints, slow corner, the sign-off's 100 worst hold ends: layout tool less sign-off (ns)

==============  ==========  =======  =======  =======  ====  ======  ======  =======
set-up          parasitics  scan_en  order    session  ends  mean    spread  largest
==============  ==========  =======  =======  =======  ====  ======  ======  =======
flow            flow        free     flow     two      100   -0.041  0.014   -0.078
flow            flow        free     flow     one      100   -0.041  0.014   -0.078
aim             flow        0        flow     one      100   -0.028  0.014   -0.064
aim_share_115   flow        0        flow     one      100   -0.028  0.014   -0.064
aim_share_1     flow        0        flow     one      100   -0.028  0.014   -0.064
aim_no_xtalk    flow        0        flow     one      100   +0.008  0.010   +0.026
aim_no_fitted   flow        0        flow     one      100   -0.028  0.014   -0.064
aim_stacks_0    flow        0        flow     one      100   -0.028  0.014   -0.064
aim_coupling_1  flow        0        flow     one      100   +0.008  0.010   +0.026
plain           flow        0        flow     one      100   +0.008  0.010   +0.026
plain_noderate  flow        0        flow     one      100   +0.164  0.020   +0.198
aim             so          0        flow     one      100   -0.035  0.012   -0.070
plain           so          0        flow     one      100   +0.000  0.000   +0.001
plain           so          0        signoff  one      100   +0.000  0.000   +0.001
grade_150       flow        0        flow     one      100   +0.008  0.010   +0.026
grade_150       flow        free     flow     two      100   +0.008  0.010   +0.026
==============  ==========  =======  =======  =======  ====  ======  ======  =======

The full tables of all 64 runs (32 set-ups and settings at two corners), with ``aim_early_1``,
``aim_pins_0``, ``aim_no_follow``, ``aim_placed``, ``aim_plain``, ``aim_tables`` and ``grade_150``
with scan_en at 0 and two corners, come from the same command without ``--only``. ``aim_early_1``,
``aim_pins_0`` and ``aim_no_follow`` read the same as ``aim`` in every group at both corners.
``aim_placed``, ``aim_tables`` and ``grade_150`` read the same as ``plain`` in every group at both
corners, with one corner and with two. ``aim_plain`` (the aim's plain mode, which also counts the
resistance within cell pins) differs from ``plain`` by up to 0.015 ns.

Causes
------

Sizes are the change in the mean over the sign-off's 200 worst setup endpoints at the slow corner, and
in the worst slack of clk and acc_loop there, between the two set-ups named. A positive size is slack
that the layout tool takes away and the sign-off timer does not.

================================================  ================================  ======  ======  ========
cause                                             set-ups                           mean    clk     acc_loop
================================================  ================================  ======  ======  ========
aim's share 1.15 with both corners loaded         flow two, flow one                +0.541  +0.732  +0.730
aim's share 1.15 over the derates                 aim_share_115, aim_share_1        +0.746  +0.891  +0.988
aim's share 1.04 over the derates                 aim, aim_share_1                  +0.199  +0.160  +0.264
aim's crosstalk terms                             aim, aim_no_xtalk                 +0.426  +0.468  +0.460
aim's fitted terms (share and stacks among them)  aim, aim_no_fitted                +0.273  +0.272  +0.296
aim's stacks                                      aim, aim_stacks_0                 +0.039  +0.063  +0.026
all of the aim at share 1.04                      aim, plain                        +0.643  +0.586  +0.719
scan_en free under the aim                        flow one, aim                     +0.041  +0.036  +0.053
scan_en free under grade_150 (two corners)        grade_150 free two, 0 two         +0.000  +0.000  +0.000
layout tool's parasitics, plain timing            plain flow, plain so              +0.039  -0.008  +0.070
================================================  ================================  ======  ======  ========

* The aim's share comes from the libraries of the session. With the slow corner alone
  (1.08 V) the layout tool takes 1.04. With both corners loaded, as in the flow's stages, or with the
  fast corner alone (1.32 V), it takes 1.15, as the layout tool's messages in the runs' logs state
  (``tools/timing-settings.rst``). The share is a factor on late data on top of the constraints'
  derates of 1.05 and 0.95, which both timers already apply, so the late derate counts twice.
  ``aim_share_115`` with one corner reads as ``aim`` with two to 0.001 ns in clk and acc_loop, so the
  session's effect is the share alone.
* The crosstalk terms also cost hold: at the fast corner the ``aim`` row reads 0.114 ns less on
  asynchronous and 0.057 ns less on clk than ``plain``, and ``aim_no_xtalk`` reads as ``plain``.
* The aim's factor on early data, its weight of the resistance within cell pins and its part that
  makes virtual clocks follow the clock tree change nothing here. The first two are already 1 and 0
  by default, and the design has no virtual clock, since its port delays refer to a register's
  clock pin (``at_mean_arrival`` in the constraints).
* Clock latency, clock propagation and reconvergence pessimism agree. Plain timing on the sign-off's
  parasitics, read in the sign-off's order, matches the sign-off timer on every register-to-register
  group to 0.002 ns, and on the 200 setup endpoints to a mean of +0.000 ns with a spread of 0.001 ns.
* The reading order moves the port groups alone. With the constraints read before the parasitics, as
  in the flow, hclk and path delay read 0.035 ns more setup slack on the sign-off's parasitics at the
  slow corner. The reference pin of the port delays is chosen from the clock arrivals that are known
  when the constraints are read. With both corners loaded it is chosen over both, which moves clk
  outputs by up to 0.134 ns.
* The output ports differ by another amount with all else equal. On the sign-off's parasitics in its
  order, the layout tool reads the 112 output checks at the slow corner 0.029 to 0.144 ns lower, on
  setup and on hold (means of -0.089 and -0.087 ns). Its cause was not traced.
* The layout tool's extraction against the sign-off's, both in plain timing, reads -0.070 ns on
  acc_loop, +0.075 ns on asynchronous, +0.025 ns on path delay and +0.008 ns on clk at the slow
  corner, and +0.011 ns on the mean of the 100 hold endpoints at the fast corner.

Checks seen to fail
-------------------

* Leaving out the aim's crosstalk terms alone lowers its default share to 0.94. The ``aim_coupling_1``
  set-up then reads 0.200 ns more slack than the sign-off timer on the mean of the 200 setup endpoints
  (up to 0.408 ns), so the share of 1.0 is given explicitly.
* Each call of the aim replaces the previous one as a whole. A first version of
  ``tools/timing_matched.tcl`` with one option per call ended with the share at 1.15, the
  crosstalk terms on and no stacked inputs, as the layout tool's settings message stated, and read
  +0.152 ns on clk at the slow corner with two corners, in a run whose output was not kept. The file
  now gives all options in one call, and the ``grade_150`` runs show the share and the early factor
  at 1, no crosstalk terms, no stacked inputs and full growth of port delays
  (``tools/timing-settings.rst``).
* ``tools/timer_correlation.tcl`` exits with 1 on an unknown set-up, on missing parasitics and on a
  failing command. ``scripts/timer_correlation.py`` exits with 1 on a line that it does not understand
  and on a stem that has no file.

Not run
-------

* No sign-off run was made. The readings are those of the sign-off run named above, and its typical
  corner, its shift mode and its pulse-width, slew, capacitance and fanout checks were not compared.
* The recommended set-up was only read on release 1.3's ``zbs`` at 120 MHz. It was not tried on a
  layout or on the constraints of the 150 MHz grade (``constraints/zbs_150_func.sdc``), and its effect
  on the repairs of the flow's steps was not measured. The aim's layout parts stay on with it.
* The aim's growth of port delays, its load on wires over blocks, its layout parts and the layout
  tool's joint inputs were not varied (``tools/timing-settings.rst``). They act on the layout steps or
  were left at the flow's values.
* The cause of the residual offset on the output ports was not traced, and the sign-off timer's own
  extraction was not run inside the flow. The offsets above are therefore kept as stated offsets.
* There is no endpoint set for setup at the fast corner. The group tables cover that check.
