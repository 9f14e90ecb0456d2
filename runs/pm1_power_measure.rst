.. ===========================================================================
.. pm1_power_measure.rst  Register groups, enable duty and power of 1.0.1
.. ===========================================================================

==============================================================
Run PM1: register groups, enable duty and power split of 1.0.1
==============================================================

Release 1.0.1 (clean run R8 at commit 161249b, sign-off run SO9) reads
90.432 mW on the functional workload at the typical corner, and 38.668 mW of
that is the clock group. The chip has 9,107 flip-flops. Only the 2,032 flops
of the 16 engine channel banks sit behind clock gates. Run PM1 measures, on
that release and without changing it, how the flops divide into units and
clocks, which flops share one load enable, how often each enable is true on
the workload, and where the sequential and clock power goes. Release 1.1 is
to gate the register groups that load seldom, chosen by flops x (1 - duty).

Every power figure below is sign-off's typical corner (1.20 V, 25 C) on the
workload activity of SO9, so all of them are estimates at that one corner.
No slow or fast corner power was computed.

1 Runs and inputs
=================

PM1 ran ``make power-groups POWER_FROM=/var/cache/leyburn-r8/build`` and
then ``make power-demo`` with the same folder. The R8 build and its RTL were
read only. The RTL of this tree is identical to 161249b's. The steps, their
inputs and their wall times on this machine are listed below.

================================  ==========================================  ==========
Step                              Inputs                                      Wall time
================================  ==========================================  ==========
``flow/flop_units.py``            R8 ``synth.v`` and ``final.v``, SO9         1 s
                                  ``report.json``
``flow/enable_groups.py``         RTL, kit Liberty, SRAM Verilog models,      170 s
                                  locked bench, ``+test=workload
                                  +period_ns=7.299``
  Yosys flatten and opt_dff       RTL of ``leyburn_core``                     9 s
  RTL bench, build and run        RTL, bench                                  75 s, 1.3 s
  flattened bench, build and run  flattened core with counters, bench         85 s, 1.8 s
``flow/power_groups.py``          SO9 ``power/instances.tsv``,                2 s
                                  ``power/clocks.log``, ``report.json``
``flow/clock_split.tcl``          R8 ``final.odb`` and ``final.spef``, SO9    24 s
                                  Liberty list, port loads, activity
``flow/clock_split.py``           the two tables above, SO9 tables            1 s
``make power-groups`` (total)                                                 198 s
``make power-demo``               damaged copies of the inputs                16 s
================================  ==========================================  ==========

R8's ``final.spef`` differs from SO9's typical extraction only in its
``*DATE`` line, and R8's ``final.odb`` is byte-identical to the database
that SO9 read, so the clock split and SO9's power figures rest on the same
layout and parasitics.

2 Flip-flops per unit
=====================

Flip-flops were counted by instance name in R8's synthesized netlist (9,107
``sg13g2_dfrbpq_1``) and final netlist (8,998 ``sg13g2_sdfrbpq_1`` and 109
``sg13g2_sdfrbpq_2``). Both totals equal the ``registers`` figure of SO9. The
final netlist also holds 8 scan lockup latches (``sg13g2_dllrq_1``), which
are not counted. The clock of each flop is read from the net on its clock
pin in the synthesized netlist. The final netlist gives the same count for
every unit. The units are listed in the following table, with families of
like instances summed.

========================  ======  ========  =====  =====  =====  =====  =======  ======
Unit                       Flops  CORE_CLK  BCLK0  BCLK1  BCLK2  BCLK3  DSD_CLK   Gated
========================  ======  ========  =====  =====  =====  =====  =======  ======
engines (2)                2,197     2,197                                        2,032
resampler                  1,403     1,403
interpolator               1,249     1,249
ratio trackers (4)         1,044     1,044
input scheduler              885       885
TDM ports (4)                812              203    203    203    203
register file                596       596
elastic buffers (4)          452       292     40     40     40     40
output buffer                364       315                                   49
SPI target                    72        72
reset synchronizers (13)      26        14      2      2      2      2        4
core top level                 7         7
total                      9,107     8,074    245    245    245    245       53   2,032
========================  ======  ========  =====  =====  =====  =====  =======  ======

Engine 0 holds 1,103 flops and engine 1 holds 1,094. Each has 8 banks of
127 flops (five 24-bit integrators, a 6-bit run counter and the last bit)
behind its own gate, and the rest are issue and output registers.

3 Register groups and enable duty
=================================

3.1 Method
----------

``flow/enable_groups.py`` reads the RTL of ``leyburn_core`` with Yosys
(read_slang, the kit cells and SRAM macros as Liberty black boxes), runs
proc, flatten, opt, memory mapping and opt_dff, and splits every flop to one
bit. Hold multiplexers become flop enables, and each group is the set of
flops with one clock and one enable bit. Flops behind a clock gate are
grouped by their gate, whose enable is ``gate_enable[c]`` of the engine.

The flattened core is written back as Verilog (module ``leyburn_core``, same
ports), each group's enable on a wire ``measure_enable_N`` and each clock on
``measure_clock_NAME``. Counters sampled at the rising clock edge and a
final block that prints them are appended, and the locked bench is built
with this core in place of the RTL one, with sign-off's Verilator options.
The bench passed on the flattened core, and every ``FIGURE``, ``BENCH`` and
time-stamped line of its workload run equals the RTL run's
(``CYCLES 27763, ENGINE_BUSY 19921, RESAMPLER_BUSY 20218``,
``load_pct 72.82``), which is also what SO9's bench printed.

The analysis holds 9,116 flops in 277 groups, 9 more than the release. The
release synthesis removed 9 bits of ``u_interpolator.running_held`` that
only its later mapping finds unused, merged ``u_output.write_gray[4]`` and
``u_output.read_pointer[4]`` with equal pointer bits, and keeps
``u_resampler.state`` as 4 flops where this analysis has 2. All other flop
names of the final netlist match a group.

3.2 Measurement window
----------------------

The clock edges counted in each window are given below. The whole run is
705 us. After reset means edges with ``rst_n`` high. The load window is the
bench's own (481,801 to 699,634 ns, from its ``FIGURE`` lines). SO9's power
covers the whole run, so the duty after reset is the one used for ranking.

==========  =========  ============  ============
Clock       Whole run  After reset   Load window
==========  =========  ============  ============
CORE_CLK       96,574        96,554        29,840
BCLK0-3        17,324        17,321         5,353
DSD_CLK         8,663         8,661         2,677
==========  =========  ============  ============

The BCLK figures are those of BCLK3, and the other three differ by at most
two edges.

3.3 Groups that cannot be gated by their enable
-----------------------------------------------

The free-running groups, whose flops load on every edge, are shown in the
following table. The CORE_CLK group holds the resampler's multiply and
accumulate pipeline (``product``, ``partial_sum``, ``partial_carry``,
``coef_read``), the engines' select copies, the trackers' ``step_corrected``
and similar pipeline registers. Its only synchronous clears are the 24 bits
of ``u_resampler.coefficient``, the only flops of the chip with a
synchronous clear.

==========  =====  ===============  =======================================
Clock       Flops  SO9 flop power   Content
==========  =====  ===============  =======================================
CORE_CLK    1,934  11.284 mW        pipeline and synchronizer registers
BCLK0-3     35 x4  0.034 mW each    frame flags, synchronizers, counters
DSD_CLK        41  0.036 mW         output words, frame count, resets
==========  =====  ===============  =======================================

3.4 Engine bank gates
---------------------

Each of the 16 bank gates is enabled in 8,586 of the 96,554 CORE_CLK cycles
after reset (8,585 for bank 7 of both engines), a duty of 0.0889 (0.0896 to 0.0897 in the load window). The
duty is the same for every bank to four places, because the scheduler
issues the channels in turn. The 127 flops of one bank draw 0.129 to
0.134 mW in SO9, 1.03 uW a flop, against 5.69 uW for the average ungated
CORE_CLK flop.

3.5 Enabled groups of 8 or more flops
-------------------------------------

There are 157 enabled groups of 8 or more flops (4,720 flops), and 98
smaller ones. Their idle figure, flops x (1 - duty), sums to 3,682 for the
larger groups. The complete list, with every register and enable, is in
``runs/pm1_groups.txt``. The first thirty by idle figure are in section 6.
The duty of most groups is under 0.01. Two groups load often and are still
large: ``u_interpolator.slope`` and ``value`` (784 flops, duty 0.757) and
``u_resampler.accumulator[0]`` (106 flops, duty 0.239 over the run and 0.717
in the load window, because the resampler idles while the tables load).
None of the enabled groups has a synchronous clear.

4 Power by group
================

4.1 Power groups
----------------

The groups are formed as sign-off forms them: a macro first, then a pad
cell, then a cell that drives a clock net (``GROUP clock`` of
``clocks.log``), then a register, and the rest is combinational. Each group
matches ``report.json`` to the last printed digit.

===============  =======  =========  ==========  =========  ========  ========
Group             Cells   Internal   Switching   Leakage    Total     report
                          (mW)       (mW)        (mW)       (mW)      (mW)
===============  =======  =========  ==========  =========  ========  ========
clock              2,318     25.189      13.475     0.0029    38.668    38.668
sequential         9,115     37.055       0.418     0.0062    37.479    37.479
combinational    227,536      0.841       1.759     0.0739     2.674     2.674
macro                  9      2.768       0.005     0.0014     2.774     2.774
pad                  320      1.063       7.774     0.0000     8.838     8.838
total            239,298     66.916      23.432     0.0845    90.432    90.432
===============  =======  =========  ==========  =========  ========  ========

The sequential group is the 9,107 flops and the 8 lockup latches. Almost
all of it is internal power, which a flop draws at each clock edge whether
or not its data changes.

4.2 Flop power by unit
----------------------

The flop power of each unit, from ``instances.tsv``, is shown in the
following table.

=========================  ======  =========  ==========  ============
Unit                        Flops  Total      Internal    Per flop
                                   (mW)       (mW)        (uW)
=========================  ======  =========  ==========  ============
resampler                   1,403      8.035       7.992          5.73
interpolator                1,249      7.401       7.258          5.93
ratio trackers (4)          1,044      5.895       5.860          5.65
input scheduler               885      4.749       4.729          5.37
register file                 596      3.419       3.405          5.74
engines (2)                 2,197      3.296       3.154          1.50
elastic buffers (4)           452      1.708       1.706          3.78
output buffer                 364      1.687       1.672          4.63
TDM ports (4)                 812      0.770       0.763          0.95
SPI target                     72      0.381       0.379          5.29
reset synchronizers (13)       26      0.080       0.080          3.09
core top level                  7      0.036       0.036          5.12
=========================  ======  =========  ==========  ============

A CORE_CLK flop draws about 5.7 uW and a BCLK flop about 0.95 uW, in
proportion to the clock rates (137 MHz and 24.6 MHz).

4.3 Largest instances
---------------------

The twenty largest instances are SRAMs and the DSD output pads, as the
following table shows. The next is the fourth coefficient SRAM (0.364 mW),
and then come CORE_CLK tree buffers of up to 0.086 mW, the largest standard
cells of the chip.

==========================================  ================================  =========
Instance                                    Cell                              Total (mW)
==========================================  ================================  =========
``u_core.u_resampler.u_hist.u_macro``       RM_IHPSG13_1P_256x48_c2_bm_bist       1.309
``u_pad_dsd_data8``                         sg13g2_IOPadOut16mA                   0.547
``u_pad_dsd_data14``                        sg13g2_IOPadOut16mA                   0.546
``u_pad_dsd_data6``                         sg13g2_IOPadOut16mA                   0.546
``u_pad_dsd_data7``                         sg13g2_IOPadOut16mA                   0.546
``u_pad_dsd_data5``                         sg13g2_IOPadOut16mA                   0.546
``u_pad_dsd_data0``                         sg13g2_IOPadOut16mA                   0.546
``u_pad_dsd_data13``                        sg13g2_IOPadOut16mA                   0.546
``u_pad_dsd_data1``                         sg13g2_IOPadOut16mA                   0.545
``u_pad_dsd_data10``                        sg13g2_IOPadOut16mA                   0.543
``u_pad_dsd_data9``                         sg13g2_IOPadOut16mA                   0.543
``u_pad_dsd_data4``                         sg13g2_IOPadOut16mA                   0.543
``u_pad_dsd_data12``                        sg13g2_IOPadOut16mA                   0.543
``u_pad_dsd_data3``                         sg13g2_IOPadOut16mA                   0.543
``u_pad_dsd_data11``                        sg13g2_IOPadOut16mA                   0.542
``u_pad_dsd_data2``                         sg13g2_IOPadOut16mA                   0.542
``u_pad_dsd_data15``                        sg13g2_IOPadOut16mA                   0.541
``u_core.u_resampler.u_coef3.u_macro``      RM_IHPSG13_1P_256x48_c2_bm_bist       0.368
``u_core.u_resampler.u_coef0.u_macro``      RM_IHPSG13_1P_256x48_c2_bm_bist       0.364
``u_core.u_resampler.u_coef1.u_macro``      RM_IHPSG13_1P_256x48_c2_bm_bist       0.364
==========================================  ================================  =========

5 Clock group split
===================

``flow/clock_split.tcl`` loads R8's final database and extraction in
OpenROAD with the Liberty, port loads and activity of SO9's power step, and
walks each tree from its port. It passes a pad from ``pad`` to ``p2c``, a
buffer from ``A``, a clock mux only from ``A0`` (``A1`` is the test clock)
and a clock gate from ``CLK``. Nets after a gate are below it. For every
net, the wire and pin capacitance come from the timer, the pins are sorted
by sink, and the switching is 0.5 x C x V^2 x the driver's toggle rate
(V = 1.2 V). The parts add up to the clock group of ``instances.tsv``
(38.668 mW) and the switching to the timer's own cell switching
(13.475 mW), both to under 0.01 %. Every one of the 2,318 clock cells lies
on a walked tree. The split by clock and side is shown below, in mW.

==========  ======  =====  ========  ======  =======  =====  ======  =====  ======
Clock       Side    Cells  Internal  Wire    Flop     Macro  Gate    Tree   Total
                                             CLK      CLK    CLK     input
==========  ======  =====  ========  ======  =======  =====  ======  =====  ======
CORE_CLK    above   1,420    23.313   4.585    3.550  0.007   0.016  4.252  35.728
CORE_CLK    below     650     1.101   0.317    0.106  0.000   0.000  0.191   1.716
BCLK0       above      56     0.189   0.056    0.026  0.000          0.033   0.304
BCLK1       above      58     0.187   0.040    0.026  0.000          0.033   0.286
BCLK2       above      58     0.193   0.035    0.026  0.000          0.034   0.289
BCLK3       above      58     0.187   0.064    0.026  0.000          0.033   0.311
DSD_CLK     above      18     0.018   0.010    0.003                 0.003   0.034
all                 2,318    25.189   5.107    3.762  0.007   0.016  4.578  38.668
==========  ======  =====  ========  ======  =======  =====  ======  =====  ======

Leakage (0.003 mW), lockup latch gates (0.002 mW) and the test inputs of
the clock muxes (0.003 mW) are in the total but not in a column. The first
net of each tree is driven by its pad and counted in the pad group
(0.025 mW in all).

Two thirds of the clock group is the tree cells' own internal power, and
nearly all of that is in ``sg13g2_buf_16`` buffers. The sink pins of the
flops take only 3.76 mW. The tree cells are counted by role in the next
table. A dummy load is a cell that CTS hangs on a net to balance it and
whose output drives nothing.

=============  ===========================================  =====  ==========
Role           Cells                                        Count  Total (mW)
=============  ===========================================  =====  ==========
buffer         sg13g2_buf_16 1,909, sg13g2_buf_8 28         1,937      37.226
dummy load     buf_16 52, buf_8 58, inv_1 107, inv_2 57,      360       1.380
               inv_4 83, inv_8 3
clock gate     sg13g2_slgcp_1                                  16       0.056
clock mux      sg13g2_mux2_2                                    5       0.006
=============  ===========================================  =====  ==========

Above the gates, CORE_CLK has 1,089 ``buf_16`` buffers (34.086 mW) for
6,076 sinks, or 5.9 uW of tree for each sink. Below the gates, 624
``buf_16`` buffers serve the 2,032 bank flops for 1.716 mW, because they
toggle only when their gate is open.

6 Candidates for gating
=======================

The enabled groups of 8 or more flops, ranked by flops x (1 - duty), are
listed below (the first thirty of 157). Duty is after reset, and the load
window duty is given where it differs. The flop power is SO9's. The saving
is an estimate at the typical corner and assumes that a gated group costs
what a bank costs now at its duty, 1.9 uW a flop at duty 0.089 (flop,
tree below the gate and gate), and an ungated CORE_CLK flop 11.6 uW
(flop 5.7 uW and tree 5.9 uW). That gives about 10.6 uW for each idle
CORE_CLK flop and about 2 uW for each idle BCLK flop. New gate cells and
any change of the tree's build are not counted.

=====  =====  ========  =====  ======  ======  ======  ===========  ========================================
Rank   Group  Clock     Flops    Duty  Window    Idle   Flop power  Registers
                                         duty                 (mW)
=====  =====  ========  =====  ======  ======  ======  ===========  ========================================
1      2      CORE_CLK    384  0.0675           358.1        2.075  ``u_interpolator.next``
2      1      CORE_CLK    784  0.7565  0.7623   190.9        4.824  ``u_interpolator.slope``, ``value``
3-6    20-23  BCLK0-3      96  0.0036  0.0078    95.7        0.087  ``u_eb0..3.frame_samples``, each
7      19     CORE_CLK    106  0.2393  0.7173    80.6        0.595  ``u_resampler.accumulator[0]``
8      24     CORE_CLK     51  0.0225            49.9        0.275  ``u_resampler.next_data``, ``next_pair``
9      27     CORE_CLK     48  0.0000            48.0        0.284  ``u_registers.next_word``
10     25     CORE_CLK     48  0.0000            48.0        0.284  ``u_registers.table_read_data``
11     28     CORE_CLK     48  0.0000            48.0        0.284  ``u_registers.table_word``
12     29     CORE_CLK     48  0.0007  0.0000    48.0        0.239  ``u_registers.table_write_data``
13     26     CORE_CLK     48  0.0034  0.0000    47.8        0.239  ``u_resampler.u_coef0.write_data``
14     31     CORE_CLK     40  0.0038  0.0111    39.8        0.207  ``u_resampler.head``
15     32     CORE_CLK     36  0.0010  0.0028    36.0        0.195  ``u_eb0..3.u_sram.read_address[7:2]``, ``u_scheduler.g_pull[0..3]``
16-19  37-40  CORE_CLK     33  0.0000  0.0001    33.0  0.180-0.193  ``u_tracker0..3.step_measured``, ``measured``
20-23  44-47  CORE_CLK     32  0.0009  0.0028    32.0  0.172-0.183  ``u_resampler.frac``, 32 bits each
24-27  48-51  CORE_CLK     31  0.0010  0.0021    31.0  0.171-0.184  ``u_tracker0..3.quotient``
28     52     CORE_CLK     28  0.0010  0.0028    28.0        0.145  ``u_scheduler.frame_to_pull``
29     43     CORE_CLK     32  0.2246  0.6858    24.8        0.185  ``u_registers.resampler_count``
30     65     CORE_CLK     24  0.0005  0.0014    24.0        0.123  ``u_resampler.staged_sample[383:360]``
=====  =====  ========  =====  ======  ======  ======  ===========  ========================================

The estimated saving is 3.8 mW for group 2 alone, 2.0 mW for group 1,
0.85 mW for group 19 and 0.19 mW for each ``frame_samples`` group. The
thirty groups above hold 2,493 flops and come to about 16 mW, and all 157
groups of 8 or more flops to about 32 mW. These are estimates only (section
7). Several registers come as families of like groups, each with its own
enable: ``u_resampler.staged_sample`` (16 groups of 24 flops, duty 0.0005),
``u_output.storage`` (16 groups of 16, duty 0.0056), the register file's
``phase``, ``step_low`` and ``step_high`` (12 groups of 16, duty 0) and the
tracker registers. A family can share one gate where its enables are close
in time, which the table does not judge. The enable names ``$auto$...`` and
``$NNNNy`` are Yosys's own nets. ``runs/pm1_groups.txt`` gives the
registers of every group, from which the RTL condition can be found.

7 Checks shown failing
======================

Each script was run once on a damaged input by ``make power-demo``
(``flow/power_demo.sh``), and each failed with the expected message::

    caught      missing_enable: enable_groups: group 2 ($auto$simple.cc:193:make_patterns_logic$6366): enable wire measure_enable_2 missing from core_fl
    caught      wrong_register_count: flop_units: synth: 9107 flip-flops, report.json says 9108
    caught      lost_clock_row: power_groups: clocks.log names 1 clock instances that instances.tsv lacks
    caught      unreadable_power: power_groups: instances.tsv line 2: unreadable power
    caught      moved_clock_cell: power_groups: clock group sums to 38.636549 mW, report.json says 38.667545 mW
    caught      inflated_internal: clock_split: the parts sum to 51.089 mW, the clock group of instances.tsv is 38.668 mW
    power demo: every check failed on its bad input

The enable-duty script also fails when the bench does not print
``BENCH PASS``, when the flattened core's bench lines differ from the RTL
run's, or when a clock or group prints no count. These three were not shown
failing.

8 Not measured
==============

* Power at the slow and fast corners. Every power figure here is typical
  only, and the savings of section 6 are estimates built on the engine
  banks' present cost. They are not the result of a gated layout.
* The duty of data that changes in the free-running group of 1,934
  CORE_CLK flops (section 3.3). Gating it would need a valid bit for each
  pipeline stage, which was not looked for.
* Whether the enables of a family can share one gate, and the timing of a
  gate's enable path. Neither was examined.
* Workloads other than the bench's workload run. The ranking rests on the
  whole run, which spends its first 482 us loading tables. Groups 19 and 43
  load three times as often in the load window, so for steady operation
  their idle figure is smaller (group 19: 30.0 flops instead of 80.6).
* The 16 ``sg13g2_slgcp_1`` cells' own cost was read (0.056 mW), but
  not the cost of their enable logic.
* The use of ``sg13g2_buf_16`` for nearly every tree buffer is reported,
  not judged. A tree of smaller buffers was not built.
