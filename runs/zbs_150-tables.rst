Timing tables of the speed grade zbs_150
========================================

This record holds the sign-off timer's worst slack per path group of the speed grade ``zbs_150`` (clk at
6.667 ns) beside that of ``zbs`` (clk at 8.333 ns), the correlation of the grade's timing set-up in the
layout tool with the sign-off timer on the grade's own layout, the memories' read and input paths, and
the paths that fail first at placement when a part of the grade's set-up is taken away. Each figure
names the run that made it under "What was run".

Result
------

* The grade's routed layout meets setup and hold at all three corners by the sign-off timer. Its worst
  setup slack at the slow corner is 0.235 ns (clk), against 1.377 ns on ``zbs``. The sign-off run's
  verdict is FAIL on its ``record`` check alone, since ``runs/signoff.csv`` has no row for ``zbs_150``.
* The memory read paths pass only with the memory lead. With the lead of 1.10 ns taken away at placement,
  the 192 capture registers of the three Z memories fail by up to 0.683 ns. On the routed layout the
  clock tree builds a lead of 1.109 to 1.143 ns on the Z memories' registers, and their read paths keep 0.371
  to 0.382 ns by the sign-off timer.
* hresetn into its clk synchroniser fails against a bound of one clk period: -0.403 ns at placement and
  -1.772 ns on the routed layout by the layout tool. Its input delay of 6.0 ns counts from hclk's
  arrival at the fabric registers, so the port's change arrives at 7.39 ns by the sign-off timer at the slow corner,
  beyond 6.667 ns before the path's own 0.58 ns. The grade's constraints bound it at two clk periods
  (13.334 ns), where the sign-off timer reads 4.940 ns of slack. On ``zbs`` the same path is the worst of its group at 0.457 ns
  against one period of 8.333 ns.
* The frozen levels' timing hook (``tools/timing_aim.tcl``) reads -2.587 ns on clk at placement where
  the grade's set-up reads +0.417 ns, with 773 failing endpoints.
* On the grade's own layout the layout tool's reading with the grade's set-up is within -0.074 to
  +0.070 ns of the sign-off's worst setup slack per group at the slow corner, and within -0.169 to
  +0.060 ns on hold. The offsets by which the layout tool reads more slack than the sign-off timer are
  listed under "Weaknesses".

Tables
------

In the first table the columns name the corner, the check and the level. Each sign-off endpoint takes
the group that the layout tool gives it with the grade's set-up, scan_en at 0 and one corner (set-up
``grade_150``, stem ``grade_150_flow_scan0_flow_one``).

Worst slack by the sign-off timer per group (ns)

==============  ==============  ==================  =============  =================  ==============  ==================  =============  =================
group           slow setup zbs  slow setup zbs_150  slow hold zbs  slow hold zbs_150  fast setup zbs  fast setup zbs_150  fast hold zbs  fast hold zbs_150
==============  ==============  ==================  =============  =================  ==============  ==================  =============  =================
acc_loop        1.648           0.293               0.385          0.394              5.483           3.939               0.121          0.117
asynchronous    2.306           0.884               1.000          1.035              5.658           4.194               0.389          0.382
clk             1.377           0.235               0.311          0.242              2.928           1.526               0.090          0.048
clk (outputs)   2.369           0.934               0.626          0.547              3.328           1.727               0.209          0.197
hclk            4.015           4.476               0.448          0.397              5.787           5.972               0.147          0.117
hclk (outputs)  4.634           4.497               0.730          0.753              5.628           5.595               0.282          0.265
path delay      0.457           4.940               none           none               1.532           6.207               none           none
==============  ==============  ==================  =============  =================  ==============  ==================  =============  =================

Residual offset on the grade's layout. Each cell is the layout tool's worst slack, with the layout
tool's slack less the sign-off's in brackets. ``grade_150`` with one corner and scan_en at 0 is the
grade's set-up on the layout tool's extraction. ``grade_150`` with two corners and scan_en free is the flow's own reading, as
``flow/open_stage.tcl`` loads the stages. Its figures equal ``build/zbs_150/reports/final_timing.txt``
(setup 0.162 and 1.544 ns, hold 0.254 and 0.069 ns). ``plain`` on the sign-off's parasitics in the
sign-off's reading order shows the timers' agreement apart from extraction.

Worst setup slack, slow corner (ns)

=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
set-up     parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)  path delay
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                          0.293           0.884           0.235           0.934           4.476           4.497           4.940
grade_150  flow        0        flow     one      0.234 (-0.059)  0.898 (+0.014)  0.162 (-0.073)  0.923 (-0.011)  4.402 (-0.074)  4.566 (+0.070)  4.895 (-0.045)
grade_150  flow        free     flow     two      0.234 (-0.059)  0.898 (+0.014)  0.162 (-0.073)  0.923 (-0.011)  4.402 (-0.074)  4.566 (+0.069)  4.895 (-0.045)
plain      so          0        signoff  one      0.293 (-0.000)  0.882 (-0.001)  0.234 (-0.001)  0.788 (-0.146)  4.476 (-0.000)  4.381 (-0.116)  4.939 (-0.001)
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Worst hold slack, slow corner (ns)

=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
set-up     parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                          0.394           1.035           0.242           0.547           0.397           0.753
grade_150  flow        0        flow     one      0.415 (+0.021)  1.095 (+0.060)  0.254 (+0.013)  0.495 (-0.052)  0.395 (-0.002)  0.584 (-0.169)
grade_150  flow        free     flow     two      0.415 (+0.021)  1.095 (+0.060)  0.254 (+0.013)  0.495 (-0.052)  0.395 (-0.002)  0.584 (-0.169)
plain      so          0        signoff  one      0.394 (+0.000)  1.036 (+0.000)  0.239 (-0.002)  0.406 (-0.141)  0.397 (-0.000)  0.716 (-0.036)
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============

Worst setup slack, fast corner (ns)

=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
set-up     parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)  path delay
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                          3.939           4.194           1.526           1.727           5.972           5.595           6.207
grade_150  flow        0        flow     one      3.944 (+0.005)  4.238 (+0.044)  1.559 (+0.032)  1.689 (-0.038)  5.966 (-0.006)  5.627 (+0.032)  6.210 (+0.003)
grade_150  flow        free     flow     two      3.944 (+0.005)  4.238 (+0.044)  1.544 (+0.018)  1.741 (+0.014)  5.966 (-0.006)  5.627 (+0.032)  6.210 (+0.003)
plain      so          0        signoff  one      3.938 (-0.000)  4.194 (-0.000)  1.527 (+0.001)  1.644 (-0.083)  5.972 (-0.000)  5.544 (-0.051)  6.207 (+0.000)
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============  ==============

Worst hold slack, fast corner (ns)

=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
set-up     parasitics  scan_en  order    session  acc_loop        asynchronous    clk             clk (outputs)   hclk            hclk (outputs)
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============
sign-off                                          0.117           0.382           0.048           0.197           0.117           0.265
grade_150  flow        0        flow     one      0.135 (+0.018)  0.403 (+0.021)  0.056 (+0.007)  0.139 (-0.059)  0.118 (+0.001)  0.197 (-0.068)
grade_150  flow        free     flow     two      0.135 (+0.018)  0.403 (+0.021)  0.069 (+0.020)  0.163 (-0.034)  0.118 (+0.001)  0.197 (-0.068)
plain      so          0        signoff  one      0.117 (-0.000)  0.382 (+0.000)  0.048 (-0.001)  0.117 (-0.081)  0.117 (+0.000)  0.233 (-0.033)
=========  ==========  =======  =======  =======  ==============  ==============  ==============  ==============  ==============  ==============

Endpoints, slow corner, the sign-off's 200 worst setup ends: layout tool less sign-off (ns)

=========  ==========  =======  =======  =======  ====  ======  ======  =======
set-up     parasitics  scan_en  order    session  ends  mean    spread  largest
=========  ==========  =======  =======  =======  ====  ======  ======  =======
grade_150  flow        0        flow     one      200   -0.018  0.029   -0.097
grade_150  flow        free     flow     two      200   -0.018  0.029   -0.097
plain      so          0        signoff  one      200   -0.000  0.000   +0.002
=========  ==========  =======  =======  =======  ====  ======  ======  =======

Endpoints, fast corner, the sign-off's 100 worst hold ends: layout tool less sign-off (ns)

=========  ==========  =======  =======  =======  ====  ======  ======  =======
set-up     parasitics  scan_en  order    session  ends  mean    spread  largest
=========  ==========  =======  =======  =======  ====  ======  ======  =======
grade_150  flow        0        flow     one      100   +0.013  0.015   +0.037
grade_150  flow        free     flow     two      100   +0.015  0.012   +0.037
plain      so          0        signoff  one      100   -0.000  0.000   -0.003
=========  ==========  =======  =======  =======  ====  ======  ======  =======

Endpoints, slow corner, the sign-off's 100 worst hold ends: layout tool less sign-off (ns)

=========  ==========  =======  =======  =======  ====  ======  ======  =======
set-up     parasitics  scan_en  order    session  ends  mean    spread  largest
=========  ==========  =======  =======  =======  ====  ======  ======  =======
grade_150  flow        0        flow     one      100   +0.007  0.012   +0.036
grade_150  flow        free     flow     two      100   +0.007  0.012   +0.036
plain      so          0        signoff  one      100   -0.000  0.000   -0.002
=========  ==========  =======  =======  =======  ====  ======  ======  =======

Memory read and input paths by the sign-off timer, and the memory lead (ns). "read" is the worst setup
slack of an endpoint whose worst path starts at one of the memory's ``A_DOUT`` pins, "ends" the number of
such endpoints, and "inputs" the worst setup slack into the memory's own pins. The sign-off's
``setup.rpt`` holds five paths a group and none from a memory, so the clock columns come from the flow's
clock report ``build/<level>/reports/route_clock.txt`` (``scripts/clock_report.tcl``, the layout tool
on the route stage's extraction, slow corner). That of ``zbs`` was written with ``build/zbs/final.odb`` of the
layout that its sign-off run read. "clock slow" is the arrival at the memory's ``A_CLK``, "lead on
registers" the mean arrival at the registers that drive its pins or capture its outputs less that, and
"lead on group" the same for the registers of its clock group.

Memory read and input paths, setup slack by the sign-off timer, and the memory lead of the flow's clock report (ns)

=======  ===============  =========  ====  =====================================  ===========  =========  ====  ===========  ==========  =================  =============
level    memory           read slow  ends  worst read endpoint, slow              inputs slow  read fast  ends  inputs fast  clock slow  lead on registers  lead on group
=======  ===============  =========  ====  =====================================  ===========  =========  ====  ===========  ==========  =================  =============
zbs      u_zmem0.u_macro  1.871      64    u_seq.zmem0_capture[29]$_DFF_PP0_/D    4.845        5.842      64    6.761        1.594       0.938              0.937
zbs      u_zmem1.u_macro  1.962      64    u_seq.zmem1_capture[32]$_DFF_PP0_/D    5.026        5.883      64    6.821        1.472       1.045              1.032
zbs      u_zmem2.u_macro  1.863      64    u_seq.zmem2_capture[47]$_DFF_PP0_/D    4.485        5.841      64    6.616        1.601       0.936              0.930
zbs      u_imem0.u_macro  3.254      64    u_bcast.imem0_capture[22]$_DFF_PP0_/D  6.085        6.368      64    7.244        1.600       0.973              1.004
zbs      u_imem1.u_macro  3.194      64    u_bcast.imem1_capture[5]$_DFF_PP0_/D   5.837        6.337      64    7.151        1.599       0.937              0.938
zbs      u_vmem.u_macro   3.260      64    u_seq.vmem_capture[21]$_DFF_PP0_/D     5.913        6.367      64    7.163        1.483       1.040              1.018
zbs      u_lmem.u_macro   3.191      64    u_seq.lmem_capture[21]$_DFF_PP0_/D     5.901        6.334      64    7.169        1.593       0.936              0.937
zbs_150  u_zmem0.u_macro  0.374      64    u_seq.zmem0_capture[13]$_DFF_PP0_/D    3.153        4.251      64    5.114        1.591       1.141              1.112
zbs_150  u_zmem1.u_macro  0.371      64    u_seq.zmem1_capture[36]$_DFF_PP0_/D    2.508        4.250      64    4.934        1.668       1.109              1.109
zbs_150  u_zmem2.u_macro  0.382      64    u_seq.zmem2_capture[35]$_DFF_PP0_/D    2.401        4.252      64    4.902        1.596       1.143              1.120
zbs_150  u_imem0.u_macro  1.684      64    u_bcast.imem0_capture[22]$_DFF_PP0_/D  4.127        4.742      64    5.435        1.591       1.145              1.111
zbs_150  u_imem1.u_macro  1.713      64    u_bcast.imem1_capture[52]$_DFF_PP0_/D  4.077        4.750      64    5.417        1.594       1.159              1.138
zbs_150  u_vmem.u_macro   1.692      64    u_seq.vmem_capture[13]$_DFF_PP0_/D     4.046        4.743      64    5.397        1.582       1.162              1.122
zbs_150  u_lmem.u_macro   1.699      64    u_seq.lmem_capture[31]$_DFF_PP0_/D     4.115        4.742      64    5.428        1.590       1.143              1.126
=======  ===============  =========  ====  =====================================  ===========  =========  ====  ===========  ==========  =================  =============

Paths that would fail first. Each variant is one layout-tool session at the slow corner with
``tools/grade_tables.tcl``. On ``build/zbs_150/place.odb`` the clocks are ideal and the parasitics come
from ``estimate_parasitics -placement``. On ``build/zbs_150/final.odb`` the clocks are propagated and the
parasitics are ``build/zbs_150/final_slow.spef``, and no lead is set, since the clock tree holds it.
"lead" is the clock latency put on every macro ``A_CLK`` pin (``set_clock_latency -1.10``).

* a: as the flow times it, the grade's constraints and set-up and the memory lead.
* b: a without the memory lead.
* c: a with hresetn bounded at one clk period,
  ``set_max_delay 6.667 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]``.
* d: a with the frozen levels' hook ``tools/timing_aim.tcl`` (the aim with its defaults, which here
  are a share of 1.04 with the crosstalk terms and the stacked inputs on, as the layout tool's settings
  message states, ``tools/timing-settings.rst``) in place of the grade's.

scan_en 0 holds scan_en and test_mode at 0, as the constraints' functional mode does. scan_en free
frees both, as ``flow/place.tcl`` does. The row ``a`` with scan_en free reads as
``build/zbs_150/reports/place_timing.txt`` in every group (clk 0.42, acc_loop 0.50, asynchronous 0.57,
path delay 1.39, hclk outputs 4.16 ns). Its path delay group then holds the scan paths to
``u_seq.u_latency_icg.u_cell/GATE``.

Worst setup slack per group at the slow corner (ns)

=======  =========  =======  ====  ========  ============  ======  =============  =====  ==============  ==========  ============
variant  database   scan_en  lead  acc_loop  asynchronous  clk     clk (outputs)  hclk   hclk (outputs)  path delay  failing ends
=======  =========  =======  ====  ========  ============  ======  =============  =====  ==============  ==========  ============
a        place.odb  0        1.10  0.499     0.567         0.417   0.800          4.308  4.162           5.251       0
b        place.odb  0        0     0.499     0.567         -0.683  0.800          4.308  4.162           5.251       192
c        place.odb  0        1.10  0.499     0.567         0.417   0.800          4.308  4.162           -0.403      1
d        place.odb  0        1.10  -2.108    -0.372        -2.587  -0.277         3.626  2.002           3.992       773
a        place.odb  free     1.10  0.499     0.567         0.417   0.800          4.308  4.162           1.393       0
c        final.odb  0        0     0.234     0.898         0.162   0.923          4.402  4.566           -1.772      1
=======  =========  =======  ====  ========  ============  ======  =============  =====  ==============  ==========  ============

Worst setup endpoints at the slow corner (ns)

====================  ====  ==========  ======  ====================================  ==============================
variant               rank  group       slack   endpoint                              startpoint
====================  ====  ==========  ======  ====================================  ==============================
a place scan_en 0     1     clk         0.417   u_seq.zmem2_capture[18]$_DFF_PP0_/D   u_zmem2.u_macro/A_DOUT[18]
a place scan_en 0     2     clk         0.417   u_seq.zmem0_capture[13]$_DFF_PP0_/D   u_zmem0.u_macro/A_DOUT[13]
a place scan_en 0     3     clk         0.418   u_seq.zmem0_capture[3]$_DFF_PP0_/D    u_zmem0.u_macro/A_DOUT[3]
a place scan_en 0     4     clk         0.418   u_seq.zmem1_capture[26]$_DFF_PP0_/D   u_zmem1.u_macro/A_DOUT[26]
a place scan_en 0     5     clk         0.419   u_seq.zmem0_capture[26]$_DFF_PP0_/D   u_zmem0.u_macro/A_DOUT[26]
b place scan_en 0     1     clk         -0.683  u_seq.zmem2_capture[18]$_DFF_PP0_/D   u_zmem2.u_macro/A_DOUT[18]
b place scan_en 0     2     clk         -0.683  u_seq.zmem0_capture[13]$_DFF_PP0_/D   u_zmem0.u_macro/A_DOUT[13]
b place scan_en 0     3     clk         -0.682  u_seq.zmem0_capture[3]$_DFF_PP0_/D    u_zmem0.u_macro/A_DOUT[3]
b place scan_en 0     4     clk         -0.682  u_seq.zmem1_capture[26]$_DFF_PP0_/D   u_zmem1.u_macro/A_DOUT[26]
b place scan_en 0     5     clk         -0.681  u_seq.zmem0_capture[26]$_DFF_PP0_/D   u_zmem0.u_macro/A_DOUT[26]
c place scan_en 0     1     path delay  -0.403  u_frst_sync.sync_meta$_DFF_P_/D       hresetn
c place scan_en 0     2     clk         0.417   u_seq.zmem2_capture[18]$_DFF_PP0_/D   u_zmem2.u_macro/A_DOUT[18]
c place scan_en 0     3     clk         0.417   u_seq.zmem0_capture[13]$_DFF_PP0_/D   u_zmem0.u_macro/A_DOUT[13]
c place scan_en 0     4     clk         0.418   u_seq.zmem0_capture[3]$_DFF_PP0_/D    u_zmem0.u_macro/A_DOUT[3]
c place scan_en 0     5     clk         0.418   u_seq.zmem1_capture[26]$_DFF_PP0_/D   u_zmem1.u_macro/A_DOUT[26]
d place scan_en 0     1     clk         -2.587  u_regs.c_rdata[11]$_DFF_PP0_/D        u_cdc_hs.c_addr[2]$_DFF_PP0_/Q
d place scan_en 0     2     clk         -2.526  u_regs.c_rdata[13]$_DFF_PP0_/D        u_cdc_hs.c_addr[2]$_DFF_PP0_/Q
d place scan_en 0     3     clk         -2.493  u_regs.c_rdata[10]$_DFF_PP0_/D        u_cdc_hs.c_addr[2]$_DFF_PP0_/Q
d place scan_en 0     4     clk         -2.423  u_regs.c_rdata[16]$_DFF_PP0_/D        u_cdc_hs.c_addr[2]$_DFF_PP0_/Q
d place scan_en 0     5     clk         -2.344  u_regs.c_rdata[19]$_DFF_PP0_/D        u_cdc_hs.c_addr[2]$_DFF_PP0_/Q
a place scan_en free  1     clk         0.417   u_seq.zmem2_capture[18]$_DFF_PP0_/D   u_zmem2.u_macro/A_DOUT[18]
a place scan_en free  2     clk         0.417   u_seq.zmem0_capture[13]$_DFF_PP0_/D   u_zmem0.u_macro/A_DOUT[13]
a place scan_en free  3     clk         0.418   u_seq.zmem0_capture[3]$_DFF_PP0_/D    u_zmem0.u_macro/A_DOUT[3]
a place scan_en free  4     clk         0.418   u_seq.zmem1_capture[26]$_DFF_PP0_/D   u_zmem1.u_macro/A_DOUT[26]
a place scan_en free  5     clk         0.419   u_seq.zmem0_capture[26]$_DFF_PP0_/D   u_zmem0.u_macro/A_DOUT[26]
c final scan_en 0     1     path delay  -1.772  u_frst_sync.sync_meta$_DFF_P_/D       hresetn
c final scan_en 0     2     clk         0.162   u_load.m3_product[32]$_DFF_P_/D       u_load.v_word[2]$_DFF_P_/Q
c final scan_en 0     3     clk         0.192   u_lane2.product_im_sum[17]$_DFF_P_/D  u_lane2.z_im[3]$_DFF_P_/Q
c final scan_en 0     4     clk         0.205   u_lane2.product_re_sum[17]$_DFF_P_/D  u_lane2.z_im[3]$_DFF_P_/Q
c final scan_en 0     5     clk         0.206   u_load.m3_product[27]$_DFF_P_/D       u_load.v_word[2]$_DFF_P_/Q
====================  ====  ==========  ======  ====================================  ==============================

Path from hresetn into the clk domain at the slow corner (ns)

====================  =======  ======  ======  ===============================
variant               periods  bound   slack   endpoint
====================  =======  ======  ======  ===============================
a place scan_en 0     2        13.334  6.264   u_frst_sync.sync_meta$_DFF_P_/D
b place scan_en 0     2        13.334  6.264   u_frst_sync.sync_meta$_DFF_P_/D
c place scan_en 0     1        6.667   -0.403  u_frst_sync.sync_meta$_DFF_P_/D
d place scan_en 0     2        13.334  5.635   u_frst_sync.sync_meta$_DFF_P_/D
a place scan_en free  2        13.334  6.264   u_frst_sync.sync_meta$_DFF_P_/D
c final scan_en 0     1        6.667   -1.772  u_frst_sync.sync_meta$_DFF_P_/D
====================  =======  ======  ======  ===============================

The synthesis (``build/zbs_150/logs/synth.log``, at ideal clocks with wires by fan-out, before any
repair) reads a worst slack of -1.217 ns and a total negative slack of -341.416 ns. Its latest path runs
from ``u_zmem0/u_macro/A_DOUT[0]`` to ``u_seq/zmem0_capture[0]$_DFF_PP0_/D`` (message FLOW-046). Its own
estimate of the layout misses the clock by 0.02 ns (message FLOW-040). The synthesis sets no memory lead.

Sign-off verdict
----------------

The grade's sign-off run (``report.json`` of ``build/signoff/zbs_150``, version 1.6d) ends with the
verdict FAIL. Of its 34 checks, 31 pass and 2 do not apply (``rebuilt`` and ``levels``). The check
``record`` ends in an error: "runs/signoff.csv has no row for zbs_150: run once with --record, and commit
it". Every timing check passes. Its inputs name ``build/zbs_150/final.gds`` 0aa05146e0b1 and
``build/zbs_150/final.def`` 00ef0ff20763, the files of the layout timed here.

====================================  ===========  ========================================================
figure (func mode)                    value (ns)   worst path
====================================  ===========  ========================================================
setup, slow_1p08V_125C                0.235        u_load.v_word[2] to u_load.m3_product[32]
setup, typ_1p20V_25C                  1.156        step_start to u_seq.u_step_icg.u_cell/GATE
setup, fast_1p32V_m40C                1.526        step_start to u_seq.u_step_icg.u_cell/GATE
hold, slow_1p08V_125C                 0.242        vo_ready to u_seq.out_pop_count[0]
hold, typ_1p20V_25C                   0.126        vo_ready to u_seq.out_pop_count[0]
hold, fast_1p32V_m40C                 0.048        vo_ready to u_seq.out_pop_count[0]
recovery, slow_1p08V_125C             0.884        u_rst_sync.sync_out to u_seq.zmem2_capture[31]/RESET_B
removal, fast_1p32V_m40C              0.382        hresetn to u_cdc_hs.resp_err/RESET_B
output setup, slow_1p08V_125C         0.934        u_seq.step_converged to step_converged
output hold, fast_1p32V_m40C          0.197        u_vo_out.vo_data[33] to vo_data[33]
====================================  ===========  ========================================================

Its other figures include a power of 22.94 mW (workload, typical corner), a utilisation of 51.27 %, an IR
drop of 0.105 % and 0 DRC and router violations.

What was run
------------

The layouts are ``build/zbs_150`` (``final.gds`` SHA-256 0aa05146e0b1, first 12 digits), built with the
flow and settings of commit 3d04e5b, and release 1.3's ``zbs`` (``build/zbs/final.gds`` c8f48905586d). The
checkout was at 0a1d2aa with the uncommitted scripts of this record when the runs began. The flow, the
constraints, the RTL and the ECO do not differ between 3d04e5b and 0a1d2aa.

The sign-off readings of ``zbs`` are those of ``/var/cache/zbs/so_frozen_slack_zbs`` (runs/timer-correlation.rst).
Those of ``zbs_150`` are the grade's whole sign-off run in ``build/signoff/zbs_150``, which read
``build/zbs_150/final.def``. Its ``timing/func/<corner>/sta.tsv``, ``setup.rpt`` and ``hold.rpt`` and its
parasitics were copied to ``/var/cache/zbs/g150/so``, from which the tables were made. No sign-off run was
started for this record.

The libraries are the Makefile's SLOW_LIBS and FAST_LIBS with ``BUILD=build/zbs_150``. The layout tool
ran with one thread a session, at most four sessions at a time. ``$PNR_SESSION`` below stands for the
layout-tool session of ``tools/back.mk`` with one thread (``$(call PNR_SESSION,1)``). The sessions ran
the scripts as ``scripts/timer_correlation.tcl`` and ``scripts/grade_tables.tcl``. They have since
moved to ``tools/`` with no change but their comments. The correlation runs, at both corners:

.. code-block:: sh

   TC_CORNER=slow TC_SETUP=grade_150 TC_SCAN=0 TC_ORDER=flow TC_SESSION=one \
   TC_DB=build/zbs_150/final.odb TC_SPEF=build/zbs_150/final_slow.spef \
   TC_SPEF_OTHER=build/zbs_150/final_fast.spef TC_OUT=OUT/grade_150_flow_scan0_flow_one_slow.tsv \
   SLOW_LIBS=... FAST_LIBS=... SDC_FUNC=constraints/zbs_150_func.sdc \
   PNR_TIMING_HOOK=tools/timing_matched.tcl \
   $PNR_SESSION tools/timer_correlation.tcl

with ``TC_SCAN=free TC_SESSION=two`` for the flow's reading, and ``TC_SETUP=plain TC_ORDER=signoff`` with
the sign-off's ``parasitics/<corner>.spef`` for the ``plain so`` row. The variants:

.. code-block:: sh

   GT_VARIANT=a GT_SCAN=0 GT_DB=build/zbs_150/place.odb GT_SPEF=placement GT_OUT=GT/a_place_scan0.tsv \
   SLOW_LIBS=... SDC_FUNC=constraints/zbs_150_func.sdc PNR_TIMING_HOOK=tools/timing_matched.tcl \
   LEVEL_SETTINGS=flow/levels/zbs_150.tcl RC_SCRIPT=$PLATFORM_DIR/setRC.tcl \
   $PNR_SESSION tools/grade_tables.tcl

for a, b, c and d on ``place.odb`` with scan_en 0, a with ``GT_SCAN=free``, and c on ``final.odb`` with
``GT_SPEF=build/zbs_150/final_slow.spef``. The tables were pasted unchanged from:

.. code-block:: sh

   scripts/timer_correlation.py /var/cache/zbs/so_frozen_slack_zbs/timing/func ZBS_OUT \
       --only grade_150_flow_scan0_flow_one --label zbs \
       --beside zbs_150 /var/cache/zbs/g150/so/timing/func OUT \
       --clock-report zbs build/zbs/reports/route_clock.txt \
       --clock-report zbs_150 build/zbs_150/reports/route_clock.txt --tables groups memories
   scripts/timer_correlation.py /var/cache/zbs/g150/so/timing/func OUT \
       --only grade_150_flow_scan0_flow_one grade_150_flow_scanfree_flow_two plain_so_scan0_signoff_one
   scripts/timer_correlation.py /var/cache/zbs/g150/so/timing/func OUT --tables variants \
       --variants GT/a_place_scan0.tsv GT/b_place_scan0.tsv GT/c_place_scan0.tsv GT/d_place_scan0.tsv \
       GT/a_place_scanfree.tsv GT/c_final_scan0.tsv

ZBS_OUT holds the layout tool's files of runs/timer-correlation.rst on ``zbs``. The options ``--label``,
``--beside``, ``--clock-report``, ``--variants`` and ``--tables`` are new. Without ``--tables`` the script
writes the same output as before: its output for the 16 stems of runs/timer-correlation.rst and for all
of that record's files is byte for byte that of commit 0a1d2aa's script. The script's endpoint tables
are now titled "layout tool less sign-off". On the raw files of both records, in
``/var/cache/zbs/corr/out`` and ``/var/cache/zbs/g150``, its output differs from that of the previous
script in these three titles alone, and the tables of both records hold the new titles.

Checks seen to fail
-------------------

* ``tools/grade_tables.tcl`` checks that the hresetn path is required within 1 ns under the bound that
  the variant sets (two clk periods, or one with c). Run with ``SDC_FUNC=constraints/zbs_func.sdc``, which
  sets no bound from hresetn to clk, it exits with 1: "the hresetn path is required at 7.880 ns, not
  within 1 ns under 16.666 ns". It also exits with 1 on the unknown variant ``e``.
* ``scripts/timer_correlation.py --clock-report`` with ``build/zbs_150/reports/route_summary.txt`` exits
  with 1 ("has no memory table"), and ``--variants`` with a sign-off ``sta.tsv`` exits with 1 ("line not
  understood").

Weaknesses
----------

* The layout tool with the grade's set-up reads more slack than the sign-off timer in these groups:
  setup at the slow corner on asynchronous (+0.014 ns) and hclk outputs (+0.070 ns), hold at the slow corner on
  acc_loop (+0.021 ns), asynchronous (+0.060 ns) and clk (+0.013 ns), and hold at the fast corner on
  acc_loop (+0.018 ns), asynchronous (+0.021 ns), clk (+0.007 ns, +0.020 ns with two corners) and hclk
  (+0.001 ns). Setup at the fast corner reads up to +0.044 ns more (asynchronous). On the
  sign-off's 100 worst hold endpoints at the fast corner it reads a mean of +0.013 ns more, up to
  +0.037 ns. The clk hold slack at the fast corner is 0.048 ns by the sign-off timer, so these offsets are
  of the order of the margin.
* The output ports still differ with plain timing on the sign-off's own parasitics (up to -0.146 ns on
  clk outputs at the slow corner), as on ``zbs``. The cause was not traced.
* ``sta.tsv`` holds one path an endpoint. The memory read slack is that of endpoints whose worst path
  starts at the memory. A path from ``A_DOUT`` that is not its endpoint's worst path is not seen. Each
  memory has 64 such endpoints at both corners.
* The memory lead is the flow's reading on the layout tool's extraction, not the sign-off timer's.
* The bound of two clk periods on hresetn rests on the minimum low time of hresetn in the interface
  (four clk periods, doc/interface.rst, Resets) and on the synchroniser's two stages. No testbench
  assertion or proof of that bound was run or read for this record. The sign-off slack of hresetn against
  one period, 4.940 - 6.667 = -1.727 ns, is derived from the sign-off's path and was not timed.

Not run
-------

* No sign-off run was started. The typical corner, the shift mode and the slew, capacitance, fanout and
  pulse-width checks were not tabulated.
* The variants ran at the slow corner alone and for setup alone. Hold at placement was not read, since
  the clocks are ideal there. Variants a, b and d were not run on the routed layout.
* The frozen hook (variant d) was not run with both corners loaded, where its share is 1.15
  (runs/timer-correlation.rst).
