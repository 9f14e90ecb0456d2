.. ===========================================================================
.. r6_clean_run.rst  The clean make signoff from a fresh clone
.. ===========================================================================

==============================================
Run R6: ``make signoff`` from a clean checkout
==============================================

Run R6 is ``make signoff`` in a fresh clone of commit 5ab319a with ``build/``
pointed at an empty folder, at the thread counts of the Makefile (8 for the
stages, 12 for routing and the ECO rounds, ``-j 8`` for sign-off). It started
at 11:39 and wrote the GDS at 14:11, the views and own checks by 14:37. The
whole ``signoff run signoff/leyburn.toml`` on its database is run SO7,
started beside the views and own checks.

An earlier clean run (R5) of the same flow inputs stopped when its machine was
shut down, before its sign-off closed. Run R6 repeats it exactly: its routed
and placed pictures are byte-identical to R5's, and its worst paths and
endpoint counts below equal R5's.

Stage table
===========

Wall time and peak memory of each step, from
``build/flow/reports/stage_times.txt`` (made by ``flow/stage_table.py``).
Sign-off runs beside the views and own checks and is given separately.

====================  ==========  ==========  ============
Step                   Wall time     Minutes   Peak memory
====================  ==========  ==========  ============
synth                      103 s         1.7        0.7 GB
floorplan                   53 s         0.9        0.4 GB
scan                         3 s         0.1        0.2 GB
pdn                          6 s         0.1        0.2 GB
global_place               402 s         6.7        1.1 GB
place                      187 s         3.1        1.0 GB
place_report_func           22 s         0.4        0.5 GB
place_report_shift          21 s         0.4        0.5 GB
cts                        817 s        13.6        1.3 GB
cts_report_func             44 s         0.7        1.2 GB
cts_report_shift            31 s         0.5        1.0 GB
route                     2816 s        46.9        6.5 GB
extract_route               29 s         0.5        0.5 GB
eco_shift                  832 s        13.9        6.4 GB
extract_eco_shift           28 s         0.5        0.5 GB
eco_func                  1799 s        30.0        7.1 GB
extract_eco_func            33 s         0.6        0.5 GB
eco                        921 s        15.3        6.6 GB
finish                      38 s         0.6        0.7 GB
final_report_func           55 s         0.9        1.7 GB
final_report_shift          46 s         0.8        1.5 GB
gds                        852 s        14.2        2.2 GB
views                      164 s         2.7        0.9 GB
own_checks                1311 s        21.9        1.6 GB
Sum                      10614 s       176.9              
====================  ==========  ==========  ============

The rebuild to GDS took 2 h 32 min (9,139 s, synthesis to GDS), and the
views and own checks 25 min beside sign-off. Routing (47 min) and the three
ECO rounds (61 min with their extractions) are three fifths of the rebuild.
The func ECO round carries a second detailed route, because one antenna
violation was left after its incremental route (see below).

ECO rounds
==========

========================  =============================================================
Round                     Result (flow's own reading, from the stage logs of R6)
========================  =============================================================
shift, on route           setup +9.587 ns, hold -0.076 ns, 71 internal slew and
                          capacitance misses; hold repair left a small miss
                          (RSZ-0064); incremental route with 0 violations and 0
                          antenna violations
func, on eco_shift        setup +0.171 ns, hold +0.067 ns; 6 SRAM pins buffered at 90%
                          of their limits and 4 nets buffered beside their drivers for
                          slew; incremental route 0 violations, one antenna net,
                          cleared by the second route
func, on eco_func         setup -0.345 ns (109 endpoints, engine 1 select copy to the
                          state registers of bit 92), hold +0.069 ns, 17 internal
                          misses; timing repair, incremental route
final database            setup +0.027 ns, hold +0.069 ns (flow report, kit Liberty)
========================  =============================================================

The flow's stages read the kit's Liberty, and sign-off reads the flow
platform's, whose slow-corner delays are smaller on these paths. The figures
below read the platform Liberty, as sign-off does.

Worst paths
===========

``flow/slack_profile.tcl`` on the final database of R6, one corner per
session with the SPEF of that corner (``final_slow.spef``,
``final_fast.spef``), as sign-off extracts. Places are the lower-left
corners of the cells in die coordinates (um); the core spans (355, 355) to
(2,201, 2,200).

Setup, func, slow corner (26,731 endpoints timed):

=======  ==========================================  ==========================================  ==============  =============
Slack    Start                                       End                                         Start at        End at
=======  ==========================================  ==========================================  ==============  =============
+0.185   u_engine1.select_copy[16]                   u_engine1.g_bank[3].state_register[92]      (1802, 1761)    (1728, 2019)
+0.220   u_engine1.select_copy[16]                   u_engine1.g_bank[1].state_register[92]      (1802, 1761)    (1726, 2034)
+0.221   u_engine1.select_copy[16]                   u_engine1.g_bank[0].state_register[92]      (1802, 1761)    (1727, 2026)
+0.253   u_engine1.select_copy[16]                   u_engine1.g_bank[6].state_register[92]      (1802, 1761)    (1728, 2015)
+0.261   u_engine1.select_copy[16]                   u_engine1.g_bank[4].state_register[92]      (1802, 1761)    (1729, 2049)
=======  ==========================================  ==========================================  ==============  =============

All five run in CORE_CLK, from the bank-select copy of engine 1 in the
north-east of the core up 260 to 290 um into its state registers at the
north edge. Endpoints within 0.1, 0.2 and 0.5 ns of zero slack: 0, 1 and 11.

Setup, shift, slow corner (35,813 endpoints timed): the worst five are the
DSD outputs in SCAN_CLK, from ``u_output.dsd_word`` in the north-east to the
east and north pads: +9.617 ns (dsd_data[1]), +9.666 (dsd_data[2]), +9.904
(dsd_data[8]), +10.065 (dsd_data[7]), +10.122 (dsd_data[3]). No endpoint lies
within 0.5 ns.

Hold, func, fast corner (26,579 endpoints timed):

=======  ========  ==========================================  ==========================================  ==============  =============
Slack    Clock     Start                                       End                                         Start at        End at
=======  ========  ==========================================  ==========================================  ==============  =============
+0.093   BCLK3     u_tdm3.frame_samples[17]                    u_eb3 SRAM A_DIN[17]                        (882, 1981)     (435, 2063)
+0.096   BCLK3     u_tdm3.frame_samples[31]                    u_eb3 SRAM A_DIN[7]                         (668, 2000)     (435, 2063)
+0.096   BCLK2     u_tdm2.frame_samples[77]                    u_eb2 SRAM A_DIN[5]                         (509, 1761)     (435, 1796)
+0.099   CORE_CLK  u_engine1.g_bank[1].state_register[75]      u_engine1.g_bank[7].state_register[75] SCD  (1691, 2030)    (1689, 2034)
+0.100   BCLK2     u_tdm2.frame_samples[24]                    u_eb2 SRAM A_DIN[0]                         (417, 1750)     (435, 1796)
=======  ========  ==========================================  ==========================================  ==============  =============

Four are port samples into the data inputs of the elastic-buffer SRAMs in the
north-west, whose hold time at the fast corner is large; one is a scan path
between two engine banks. Endpoints within 0.1, 0.2 and 0.5 ns: 6, 6,514
and 16,128.

Hold, shift, fast corner (35,813 endpoints timed): the worst are the read
pointer of ``u_eb3`` into its first synchronizer stage in SCAN_CLK, west of
the core centre: +0.091 ns (read_gray[8] at (696, 1470) to
read_sync.stage1[8] at (714, 1470)), +0.092 (bit 4), +0.093 (bits 6 and 7),
and +0.093 ns for the BCLK3 sample into the SRAM above. Endpoints within 0.1,
0.2 and 0.5 ns: 11, 6,586 and 16,123.

Own checks
==========

``make own-checks`` ran on R6's final database beside sign-off and passed;
``make own-demo`` saw every own check fail on its damaged input.

==================================  ===========================================
Check                               Result (run R6)
==================================  ===========================================
CORE_CLK insertion, skew            2.433 to 2.741 ns, 0.308 ns (8,086 sinks)
BCLK0 to BCLK3 insertion, skew      1.639 ns worst (BCLK0), 0.235 ns worst (BCLK0)
DSD_CLK insertion, skew             1.529 ns, 0.042 ns (54 sinks)
SCAN_CLK insertion, skew            2.753 ns, 0.320 ns (9,128 sinks)
Gray buses, spread and delay        0.585 ns and 1.121 ns worst (output write
                                    pointer, slow); 0.247 and 0.465 ns (fast)
Slew, every pin but the bond pads   pass, no pin over its limit in either mode
                                    at any corner
Top layer                           no signal wire or via above Metal5
Utilization                         52.01% at scan insertion, 57.79% final
Scan shift, reset X check           three chains intact; 69 bits known
==================================  ===========================================

Internal slew
=============

Run R4 left one internal net over the slew limit: XNOR ``_215183_`` 305 um
from the product register that it drives. The cause, found in run P6: global
placement weighted every net alike, so each product register went to the side
with more pins (its accumulator and scan loads) and left the long wire on its
D side, driven by a single gate, on a path with +2.4 ns of setup slack that no
timing repair looked at. Global placement is now timing driven, with the held
DSD chain nets held during it. In R6 no internal pin is over its limit: the
command's slew items fail only on the 20 bond-pad pins, and the own slew
check passes. The product registers' D nets are still the slowest internal
nets: the worst is ``product[0][20]`` at 1.335 ns against 1.5 ns (slow
corner), then ``product[0][21]`` at 1.329 ns, so the margin there is 0.165 ns.

Sign-off, run SO7
=================

``make signoff`` started the whole ``signoff run signoff/leyburn.toml -j 8``
on R6's final database and GDS at about 14:15, beside the views and own
checks. It ended at about 17:20 (11,438 s). Its closing lines are below (notes
left out).

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 9 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 106 s
    PASS  crossings    9 of 9 items passed, 2394 s
    ERROR coverage     1 of 2 items passed, 4763 s
    PASS  equiv        6 of 6 items passed, 4763 s
    PASS  parasitics   3 of 3 items passed, 4865 s
    OPEN  electrical   13 of 19 items passed, 4866 s
    PASS  slack        42 of 42 items passed, 4869 s
    PASS  corners      12 of 12 items passed, 4869 s
    PASS  grid         15 of 15 items passed, 9614 s
    PASS  exceptions   3 of 3 items passed, 9733 s
    PASS  sdc          27 of 27 items passed, 9733 s
    PASS  bench        19 of 19 items passed, 10006 s
    OPEN  routing      5 of 6 items passed, 10619 s
    PASS  rtl          6 of 6 items passed, 10621 s
    PASS  macros       11 of 11 items passed, 10698 s
    PASS  gatesim      22 of 22 items passed, 10771 s
    PASS  power        8 of 8 items passed, 10814 s
    PASS  ir           2 of 2 items passed, 11144 s
    PASS  mutants      2 of 2 items passed, 11144 s
    PASS  lvs          25 of 25 items passed, 11346 s
    PASS  drc          3 of 3 items passed, 11438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 328, recorded as 326 (within 0.02)
            fail wire_length_um: 3.8172e+06, recorded as 4.1113e+06 (within 8.22e+04)
    SIGNOFF FAIL leyburn (not signed off): 26 passed; failed: coverage, record;
    open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.185 ns and hold +0.047 ns (worst over modes and
corners), power 90.432 mW, cell area 1,228,200 um2, wire length
3,817,200 um, 62,514 timed endpoints, 328 excepted, gate-level bench 22 of 22
(the eleven cases, deskew and regroup among them, on the synthesized and the
final netlist), LVS 25 of 25, DRC 3 of 3 items.

Before and after against SO5 (run R4):

===========================  ==============  ==============
Figure                       SO5             SO7
===========================  ==============  ==============
Verdict                      SIGNOFF OPEN    SIGNOFF FAIL
Setup, worst                 +0.087 ns       +0.185 ns
Hold, worst                  +0.087 ns       +0.047 ns
Internal slew pins over      2               0
Power, func workload         90.693 mW       90.432 mW
Cell area                    1,243,450 um2   1,228,200 um2
Wire length                  4,111,340 um    3,817,200 um
Excepted endpoints           326             328
Gate-level bench             18 of 18        22 of 22
===========================  ==============  ==============

The record check fails on two figures. The wire length fell by 7.2%, because
global placement became timing driven (run P6) and keeps drivers and loads
closer. The excepted endpoints rose from 326 to 328; which two endpoints the
ECO rounds added under an exception was not read this session. Neither
figure was renewed with ``--record``. The worst hold of sign-off, +0.047 ns,
lies below the +0.091 ns that the own profile reads at the fast corner in
each mode; where that path runs was not read this session.

The electrical check fails only on the 20 bond-pad pins of the output pads,
on its pending row (5.418 ns slow, 3.513 ns typical, 2.46 ns fast); the
capacitance, fanout and port-buffer items pass. No internal pin is listed.

The coverage check is a new miss of this run. Its line-coverage model of the
bench compiles in Verilator but does not assemble: the C++ compiler emits the
first lambda of the bench's main initial coroutine twice (``symbol ... is
already defined``). The bench build without coverage compiles and runs. The
lambdas come from the bench's functions called inside expressions, which the
coverage counters turn into statement blocks; the fault appeared when the
cases deskew and regroup were added to the same initial block, which now
holds about 890,000 lines of generated C++. The same error stops the coverage
check of ``make ci`` on commit 5ab319a. A trial that kept the case tasks out
of line (Verilator's ``no_inline_task``) is refused by Verilator, because the
tasks use module variables. The coverage check therefore gives no figure in
this run. The fix
lies in the bench (calls out of expressions, or the cases split into smaller
initial blocks) and needs a rerun of the function checks and then a new whole
sign-off run.

Gray buses
==========

``flow/gray_check.tcl`` (``make check-gray``) on R6's final database with the SPEF of each corner (``final_slow.spef``, ``final_fast.spef``), as sign-off extracts: each bit from its launch register's clock pin to the D pin of its first synchronizer flop, limits 1.0 ns spread and 5 ns delay. Its report, as written by the check:

.. code-block:: text

    Gray bus check: stage final, SPEF build/flow/final_slow.spef and _fast.spef, limits spread 1.0 ns, delay 5.0 ns
    bus                                  bits corner spread_ns  delay_ns    launch  verdict
    u_core.u_eb0.u_write_sync               9 slow      0.323     0.375     BCLK0  pass
    u_core.u_eb0.u_write_sync               9 fast      0.124     0.154     BCLK0  pass
    u_core.u_eb1.u_write_sync               9 slow      0.374     0.480     BCLK1  pass
    u_core.u_eb1.u_write_sync               9 fast      0.149     0.190     BCLK1  pass
    u_core.u_eb2.u_write_sync               9 slow      0.337     0.441     BCLK2  pass
    u_core.u_eb2.u_write_sync               9 fast      0.129     0.178     BCLK2  pass
    u_core.u_eb3.u_write_sync               9 slow      0.351     0.439     BCLK3  pass
    u_core.u_eb3.u_write_sync               9 fast      0.143     0.176     BCLK3  pass
    u_core.u_eb0.u_read_sync                9 slow      0.444     0.387  CORE_CLK  pass
    u_core.u_eb0.u_read_sync                9 fast      0.192     0.158  CORE_CLK  pass
    u_core.u_eb1.u_read_sync                9 slow      0.420     0.386  CORE_CLK  pass
    u_core.u_eb1.u_read_sync                9 fast      0.188     0.158  CORE_CLK  pass
    u_core.u_eb2.u_read_sync                9 slow      0.488     0.453  CORE_CLK  pass
    u_core.u_eb2.u_read_sync                9 fast      0.218     0.182  CORE_CLK  pass
    u_core.u_eb3.u_read_sync                9 slow      0.437     0.410  CORE_CLK  pass
    u_core.u_eb3.u_read_sync                9 fast      0.191     0.166  CORE_CLK  pass
    u_core.u_output.u_write_gray_sync       5 slow      0.585     1.121  CORE_CLK  pass
    u_core.u_output.u_write_gray_sync       5 fast      0.247     0.465  CORE_CLK  pass
    u_core.u_output.u_read_gray_sync        5 slow      0.359     0.483   DSD_CLK  pass
    u_core.u_output.u_read_gray_sync        5 fast      0.149     0.199   DSD_CLK  pass
    RESULT PASS
