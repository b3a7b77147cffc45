Releases 1.0.1, 1.1 and 2.0 in one pass from an empty build folder
===================================================================

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` ran once in a new clone of
commit 709eec7 with an empty build folder. It built release 1.0.1 from
synthesis to GDS and views, then the ECO of release 1.1 on that database
with its views, and beside them the 1.2 GHz grade (release 2.0) from
synthesis to GDS and views, release 1.0.1's sessions at eight threads and
the grade's at seven. It then ran ``signoff run`` for ``interp``,
``interp_eco1`` and ``interp_fast``, and the own checks on the three
databases, with no step by hand. It ended with exit 0 after 23,699 s.
The builds ran for about four hours; the rest went to the three sign-off
runs, one after another, and the own checks, slowed by runs made by hand
on the machine at the same time (an early sign-off of the grade, the
release checks below, the path reports).

Repeatability
-------------

Release 1.0.1's stages printed the figures of run route_07 line for line
(placement, tree, global route, routing, both ECO rounds: setup at SS
+15.0 ps, hold +18.9 ps at SS and +5.3 ps at FF). The grade's stages
printed the figures of run fast_01 line for line, from placement (-26.3
ps) to the second ECO round (+16.4 ps), with the same 104 SLVT cells.
The sign-off figures recorded for ``interp`` and ``interp_eco1`` in
``runs/signoff.csv`` came out the same as those of run eco1_02, row for
row.

Checksums of this run's outputs, for later rebuilds to compare with::

   0f4e7149e7b5933bcfef1ca07133b532  interp/1_synth.v
   fb3c3dc36bbab3ed3028f73fb806b4ab  interp/6_final.def
   442b3c27a0b5d80359f81d25ae6a1c7b  interp/6_final.v
   1d83976db03d44470af0f2650fb34bdf  eco1/6_final.def
   0f10fc7cb6788ae537ac23e508a1e1e2  fast/1_synth.v
   0062ea78027e9d9332a8bbebe823935c  fast/6_final.def
   47cd3a62ecae78c6730e3d3df635e711  fast/6_final.v

The grade by stage
------------------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in
and ideal clocks, LVT only::

   tns max -201.72
   wns max -26.29

The worst path runs from the cache's coefficient broadcast register of lane
0 into the Booth digit select of lane 0's X multiplier, through an INVx1
that drives the coefficient bit's fan-out (103 ps) and an AO21x1 (120 ps),
and its endpoint also breaks the slew limit (355 ps against 320 ps). It is
a sizing case, within the 42 ps that the grade allows before the tree, and
the tree stage's repair closed it. The stall reached the gate enables with
+107.7 ps.

::

   clk registers at ss: 6998, arrival min 300.5 mean 312.8 max 326.2 ps, skew 25.7 ps
   clk registers at ff: 6998, arrival min 182.8 mean 192.8 max 206.9 ps, skew 24.1 ps
   cts before repair ss: setup wns -61.9 tns -1298.4, hold wns -21.5 tns -1581.0
   cts ss: setup wns 0.7 tns 0.0, hold wns 13.0 tns 0.0
   cts ff: setup wns 113.0 tns 0.0, hold wns 9.1 tns 0.0
   cts: 21 SLVT cells of 58093, 0.04%
   grt before repair ss: setup wns -62.0 tns -5496.5, hold wns -0.3 tns -0.3
   grt: 11 wide nets split by 21 buffers
   grt ss: setup wns -0.5 tns -0.6, hold wns 15.2 tns 0.0
   grt ff: setup wns 95.5 tns 0.0, hold wns 9.9 tns 0.0
   grt: 104 SLVT cells of 58496, 0.18%
   Total          3529016        511651           14.50%             0 /  0 /  0
   route: 0 violations
   eco before ss: setup wns 16.2 tns 0.0, hold wns 12.2 tns 0.0
   eco before ff: setup wns 97.9 tns 0.0, hold wns -0.7 tns -0.7
   eco: 5 delay cells at leftover hold endpoints
   eco: 22 nets rerouted
   eco: 0 violations after detailed routing
   eco ss: setup wns 8.7 tns 0.0, hold wns 17.5 tns 0.0
   eco ff: setup wns 106.4 tns 0.0, hold wns 5.3 tns 0.0
   eco round 1: 104 SLVT cells of 58507, 0.18%
   eco: 0 nets rerouted
   eco ss: setup wns 16.4 tns 0.0, hold wns 17.4 tns 0.0
   eco ff: setup wns 118.7 tns 0.0, hold wns 5.1 tns 0.0
   eco round 2: 104 SLVT cells of 58507, 0.18%

SLVT by unit
------------

Setup repair took SLVT cells in the tree stage (21) and at global route
(83 more); the ECO rounds added none. From ``scripts/unit_cells.tcl`` on
the final database (placed cells, SLVT cells):

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed cells
     - SLVT
   * - Clause front end and stall control
     - 2,897
     - 9
   * - Perspective unit
     - 13,488
     - 8
   * - Pixel buffer and tags
     - 2,725
     - 0
   * - Parameter cache
     - 5,187
     - 9
   * - Slot datapaths
     - 28,171
     - 38
   * - AHB slave and crossings
     - 588
     - 0
   * - outside the units: placement repair buffers
     - 1,761
     - 32
   * - outside the units: wide-net splits, input buffers, rebuffering
     - 20, 324, 125
     - 5, 2, 1
   * - whole block
     - 58,507
     - 104 (0.18%)

No flop, clock gate, clock buffer, stall tree cell or delay cell is SLVT.

Worst paths by class
--------------------

``scripts/path_classes.tcl`` (``make path-classes``, here run by hand on
the two final databases of this run with the committed script) gives the
worst slack of each class on parasitics extracted from the layout, in the
functional mode, setup at SS and hold at FF, one corner a session. Its
figures at the ports are its own and differ from sign-off's, which picks
the port budgets' reference register by its own rule. Release 1.0.1 is at 889 ps, the grade
at 833 ps; placement is the grade's placement class report.

.. list-table:: Setup at SS, ps
   :header-rows: 1

   * - Class (known risk)
     - Grade placed
     - Release 1.0.1 final
     - Grade final
   * - stall to the gate enables (worst is a memory gate)
     - +107.7
     - +52.9
     - +42.3
   * - register paths, worst of all
     - -26.3
     - +15.0
     - +16.4
   * - ``cw_valid`` input
     - \-
     - +16.3
     - +19.6
   * - coefficient broadcast, cache registers to the lanes
     - -26.3
     - +36.9
     - +27.1
   * - FMA stages, lane 0 and lane 1
     - -26.3, +3.5
     - +36.4, +15.0
     - +16.4, +17.8
   * - inputs to registers
     - +50.1
     - +16.3
     - +16.8
   * - into the memories
     - +292.6
     - +301.4
     - +212.0

.. list-table:: Hold at FF, ps
   :header-rows: 1

   * - Class
     - Release 1.0.1 final
     - Grade final
   * - worst of all
     - +5.3 (a lane's hold register)
     - +6.3 (a pixel-buffer memory address pin)
   * - ``scan_in`` ports
     - +11.3
     - +20.9
   * - lane registers
     - +5.3
     - +6.7
   * - inputs to registers
     - +8.6
     - +10.7

The stall keeps +42.3 ps to the memory gates at 833 ps, against the +16 ps
that the specification expected from release 1.0.1's +52.9 ps; where the
difference comes from (the stall tree's sizing or the gates' clock
arrival) was not traced. The
``scan_in`` margin of the ECO stage shows as +20.9 ps at FF.

Sign-off
--------

The three ``signoff run`` of ``make signoff``, with ``--record``::

   SIGNOFF PASS interp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS interp_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS interp_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run --release -j 7`` on the same build, each started once that
configuration's run above had ended, beside the next one::

   SIGNOFF PASS interp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS interp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS interp_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder;
in the project's folder ``signoff run --only lock`` passes for all three.

The grade's sign-off figures::

   setup_slack_func_SS_ns 0.006225   (pix_valid to the pixel skid buffer's entries)
   hold_slack_func_SS_ns 0.022241, hold_slack_func_FF_ns 0.006337 (a pixel-buffer memory pin)
   setup_slack_shift_SS_ns 4.911718
   clock_skew_ns 0.032, port_skew_ns 0.012, clock_slew_ps 58.903
   clock_arrival_clk_func_SS_ns 0.2796, clock_arrival_clk_func_FF_ns 0.1754
   power_mw 52.767 (macro 23.176, clock 6.558, leakage 0.965)
   ir_drop_pct 1.393 (VSS); VDD 1.11%, 7.77 mV
   drc_violations 0, router_violations 0
   bench_latency_cycles 14, bench_wave_cycles 256
   placed_cells 58507, synth_cells 57175, registers 7064

The figures come from ``report.json`` of a ``signoff run`` of the grade
into a folder of its own on the same build, made while release 1.1's stages
were still running, and are the same as those that the make's run recorded
in ``runs/signoff.csv``. Power and IR drop rest on the memories' estimated
power and typical-only views and are estimates.

Own checks on the grade
-----------------------

``make fast-checks`` within ``make signoff``, each with its self-test
failing on its damaged input:

- four-state simulation on RTL and netlist: XPROP PASS (612 X and 612 Y
  writes of 612 bundles)
- scan shift through every chain: SCAN PASS, eight chains of 883 flops
- SLVT share: 104 SLVT of 58,507 cells, 0.18%, within 32%
- clock report on extracted parasitics::

   clock_report: clk ss registers 6998 insertion min 263.4 mean 279.6 max 295.6 skew 32.3 ps, derated 240.6 to 322.2 ps
   clock_report: clk ff registers 6998 insertion min 162.8 mean 175.4 max 191.2 skew 28.4 ps, derated 150.0 to 207.0 ps
   clock_report: hclk ss registers 67 insertion min 56.2 mean 57.8 max 58.7 skew 2.5 ps, derated 50.9 to 64.4 ps
   clock_report: hclk ff registers 67 insertion min 33.0 mean 34.9 max 35.9 skew 2.9 ps, derated 30.3 to 39.0 ps
   clock_report: PASS, register skew within 40 ps at ff, memory leads within 20 to 40 ps

  The memory leads at FF (mean over each memory's input registers) are
  26.2 to 37.2 ps for the six cache memories and 32.0 and 23.5 ps for the
  pixel buffer's write and read clocks.
- stall report::

   stall_report: gates ss reached 429 of 429 worst slack 45.4 ps at g_lane[0].u_lane.u_x.u_product.u_mul.u_cut.g_slice[0].u_gate.u_icg_clone/ENA
   stall_report: memories ss reached 8 of 22 worst slack 42.3 ps at u_pcache.g_bank[1].g_coefficient[2].u_ram.u_gate.u_icg/ENA
   stall_report: PASS, seq_stall meets setup at ss

- LEF check, with release 1.1's LEF as reference: macro, size, outline
  and all 576 pins equal; 0 of 13,402 obstruction shapes outside the L
- Liberty check: both views with ``VDD`` and ``VSS`` as pg_pins and a
  voltage map of each corner
- floorplan and chain check, with release 1.0.1's final database as
  reference: outline, ports and all seven macros equal; utilization 53.7%;
  chains of 883 flops
- views read back at SS and FF: PASS

The same checks passed on release 1.0.1's and release 1.1's databases in
this run.
