Release 2.1 from the mended sources, with spare cells
=====================================================

``make fast-spares`` built release 2.1 in ``build/fast_spares`` from
synthesis of the mended sources (``mend/rtl.patch`` on release 1.1's
patched copy, in ``build/mend/src``), with the spare plan at a grid pitch
of 24.0 um, on commit f528e6b. Release 1.0.1 and its ECO to release 1.1
(``make release-builds``) were built beside it, at eight threads against
seven, for the references that release 2.1's checks compare with.

The mends
---------

Two defects of release 1.0.1's sources, and so of every release, are
mended here:

- A cache write with an empty mask to a slot in use hung the unit. It
  joined the write sequence, so pixels of its slot taken after it waited
  for it, and it waited at the head of the write buffer until its slot was
  busy in neither half, which the wave waiting for those pixels never
  allowed. Such a write now leaves the skid buffer without entering the
  write buffer or the sequence (``interp.sv``, ``interp_pcache.sv``).
- After a compute reset of 3 to 6 cycles the compute domain loaded a new
  status word and raised ``stat_req`` while the fabric could still hold the
  old request in its synchronizer, so a capture could take some bits of
  each word, or the loop carried several requests at once. The compute
  domain now loads its first status word 16 cycles after its reset
  (``interp_settings.sv``).

Each has a test of its own that fails on release 1.1's sources and passes
on the mended ones (``make mend-tests``)::

   status_reset: clk 889 ps: PASS, resets 3200, loads 8229, captures 7970, torn 0, loop faults 0,
                 restart max 18 min 18 clk, ready max 22.2 hclk, copy age max 11.0 hclk
   status_reset: clk 833 ps: PASS, resets 3200, loads 8720, captures 8628, torn 0, loop faults 0,
                 restart max 18 min 18 clk, ready max 21.6 hclk, copy age max 10.7 hclk
   empty_write: LANES = 2 main: PASS, pixels 64 of 64, X writes 128 of 128, Y writes 128 of 128, ...

and on release 1.1's sources::

   status_reset: clk 889 ps: FAIL, resets 3200, loads 11094, captures 10766, torn 17, loop faults 2064, ...
   status_reset: clk 833 ps: FAIL, resets 3200, loads 11615, captures 11375, torn 59, loop faults 546, ...
   empty_write: LANES = 2 main: FAIL, pixels 13 of 64, X writes 0 of 128, Y writes 0 of 128, ...
     FAIL main: time-out after 5000 cycles: 13 of 64 pixels, 0 of 128 X and 0 of 128 Y writes, ...

``empty_write`` drives the unit at its ports at ``LANES`` 1, 2 and 3 with
an empty write after pixel 10 of a wave (``main``), the same with the
write's slot busy in the other half too (``other_half``), and the same
traffic without it (``plain``), and checks every result against values
worked from the interface document. ``status_reset`` runs the AHB slave,
the settings module and their synchronizers with a transport delay of 40
to 390 ps on each status bit and 3,200 compute resets of 3 to 12 cycles;
with no delay the old sources show no torn capture, only loop faults. The
same test measures the ready rise after a compute reset with a setting
change in flight (22.2 hclk cycles at most, against the interface's 40)
the age of the CONFLICTS copy (11.0 hclk cycles at most, against 16), and
the rise of STATUS bit 1 after a compute reset starts (16.9 hclk cycles at
most, against the interface's 20; 10.5 on release 1.1's sources, since the
restart wait delays the first status word that shows no setting). The
last check was added after the build and fails on a bar of 15.
The locked bench passed on the mended sources (14 of 14), as did sign-off's
coverage and mutant checks, whose survivors are the two listed before.

Known weaknesses of the two tests: ``empty_write`` checks only attribute
0's coefficients, so a write that wrongly landed at the empty write's own
attribute would go unseen; ``status_reset`` reads the synchronizers'
registers by name and needs release 1.1's ports.

Synthesis and placement
-----------------------

Synthesis gave 59,202 cells against 57,182 for release 2.0's sources
(``make fast-synth`` in this session, which matched run fast_02's netlist
byte for byte). The mends account for 44 cells in the settings module and
the cache control. The rest comes from units whose sources did not change:
lane 1 grew from 14,867 to 16,404 cells and the perspective unit from
12,862 to 13,271, while lane 0 stayed at 14,944. ABC maps the flat design
as one network, so a change in one place can move the mapping in another;
the difference was not traced further.

.. list-table:: Stage figures against release 2.0 (run fast_02) and the first build (run spares_01), ps
   :header-rows: 1

   * - Stage
     - Release 2.0
     - spares_01
     - This build
   * - synthesized cells
     - 57,182
     - 57,182
     - 59,202
   * - placed, setup WNS at SS, LVT only
     - -26.3
     - -26.0
     - -47.8
   * - placed, utilization of the L
     - 53.7%
     - 53.9%
     - 54.5%
   * - tree, register skew at SS and FF
     - 25.7, 24.1
     - 25.7, 24.1
     - 30.3, 31.6
   * - tree, setup and hold at SS after repair
     - +0.7, +13.0
     - +0.4, +13.0
     - 0.0, +20.3
   * - tree, SLVT cells
     - 21
     - 25
     - 83
   * - global route, setup at SS and hold at FF after repair
     - -0.5, +9.9
     - -1.0, +9.9
     - -0.3, +9.5
   * - global route, usage and overflow
     - 14.50%, 0
     - 14.52%, 0
     - 15.02%, 0
   * - global route, SLVT cells
     - 104 of 58,496
     - 115 of 59,151
     - 156 of 61,231
   * - detailed route, violations
     - 0
     - 0
     - 0
   * - after routing, setup and hold at SS, hold at FF
     - +16.2, +12.2, -0.7
     - +2.1, +1.5, +0.7
     - +4.7, +17.1, +2.2
   * - second ECO round, setup at SS and hold at FF
     - +16.4, +5.1
     - +17.9, +4.8
     - +18.5, +5.6

Placed timing missed the grade's 5% of the period (42 ps) by 5.8 ps, on
lane 0's Y sum, and the tree stage closed it with 83 SLVT cells. The
spare stage placed its 50 clusters as in run spares_01::

   spares: grid pitch 24.000 x 21.446 um, 11 columns from x 1.073, 50 anchors, 27 grid points dropped
   spares: 50 clusters, 600 spare cells and 50 tie cells

First sign-off
--------------

``signoff run signoff/interp_fast_spares.toml -j 7 --record`` on the
database of the second ECO round gave SIGNOFF FAIL, with 27 checks passed
and two failed::

   fail slew/func/TT: 64.922 ps (at most 60), u_persp.u_fmul.u_product.g_slice[0].slice_q[1]$_DFF_P_/CLK; 8 of 7069 pins over
   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances...: 23nm' at (102.81, 54.71)

The clock gate ``u_persp.u_fmul.u_product.g_slice[0].u_gate.u_icg``, an
``ICGx8DC`` at the west end of its 16 registers, drives them over 54 um
of lower-metal wire (11.6 fF). The tree stage sizes a gate for 50 ps at SS
on placement wires and clones it only when even the largest size misses
that, so this gate was kept whole and its far registers reached 64.9 ps at
TT once routed. The marker lies on the V1 via of ``clkbal_net3197`` at
(102.825, 54.729), which the detailed router placed 23 nm corner to corner
from another V1 that no signal net owns; the router does not model this
rule. Every other check passed, the netlist checks included.

The fix stage
-------------

A fix stage on the routed database (``flow/fix.tcl``, switched on for
release 2.1 by ``FLOW_FIX_CLOCK_SLEW`` and ``FLOW_FIX_REROUTE_NETS``) runs
three sessions. The first times the clock gates' sinks at TT on the ECO's
extracted wires, with the kit's typical Liberty, and lists every gate over
55 ps; it read 64.9 ps for this gate, as sign-off did, and 54.0 ps for the
next one. The second clones each listed gate as the tree stage does, the
clone taking the 8 registers beyond the median and sitting at their centre
on the same clock, enable and test nets, legalizes the clone alone, and
routes the six touched nets and ``clkbal_net3197`` again. The third times
the result again and fails if any gate is still over the bar. The stage
repairs nothing, so it fails on any negative slack.

The stage logged::

   fix find: gate u_persp.u_fmul.u_product.g_slice\[0\].u_gate.u_icg, sink slew 64.9 ps at TT
   fix find: 1 clock gates over 55 ps at TT
   fix: u_persp.u_fmul.u_product.g_slice\[0\].u_gate.u_icg cloned, 8 of 16 registers to ..._fix
   fix: clkbal3120 in front of u_persp.u_fmul.u_product.g_slice\[0\].u_gate.u_icg is now a BUFx6f
   fix: V1 blocked at 102.825 54.729 while routing
   fix: 0 violations after detailed routing
   fix ss: setup wns 18.5, hold wns 17.1
   fix ff: setup wns 150.7, hold wns 5.8
   fix check: 0 clock gates over 55 ps at TT

It took three attempts. The first was killed by the kernel for memory,
because two sign-off runs of releases 1.0.1 and 1.1 ran beside its
detailed router (21.6 GB). The second cloned the gate, but the clone hung
on the gate's balancing buffer, a ``BUFx2``, which then drove two
``ICGx8DC`` clock pins and 40 um of wire: their clock slew rose to 115 ps,
the clone's registers arrived 27 ps later, and the own clock report failed
with a register skew of 56.6 ps at SS against 40. The rerouted net also
took the same V1 access, and sign-off found the same marker again. The
third makes that buffer a ``BUFx6f``, which in a trial on the second
attempt's database brought the registers back to 235.5 ps at TT against
238.2 ps before the fix, and blocks V1 at the marked via while the net is
routed. The check session was seen to fail on the database before the
fix::

   fix check: 1 clock gates over 55 ps at TT
   Error: fix.tcl, 90 fix: 1 clock gates still over the bar: {u_persp.u_fmul.u_product.g_slice\[0\].u_gate.u_icg}

Sign-off
--------

``signoff run signoff/interp_fast_spares.toml -j 7 --record`` on the final
database::

   SIGNOFF PASS interp_fast_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures against release 2.0 (run fast_02)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - setup at SS, ``func``
     - +6.2 ps
     - +18.0 ps
   * - hold at SS and FF
     - +22.2 ps, +6.3 ps
     - +17.1 ps, +5.8 ps
   * - scan shift setup
     - +4.91 ns
     - +4.91 ns
   * - clock skew, port skew, clock slew at TT
     - 32.3, 12.0, 58.9 ps
     - 29.8, 13.0, 54.0 ps
   * - placed cells, cell area
     - 58,507
     - 61,251, 8,073.3 um2
   * - SLVT cells
     - 104 (0.18%)
     - 171 (0.28%)
   * - power, of which memories, clock, leakage
     - 52.8, 23.2, 6.6, 1.0 mW
     - 53.6, 23.2, 6.9, 1.0 mW
   * - static drop on ``VDD`` and ``VSS``
     - 1.11%, 1.39%
     - 1.12%, 1.42%
   * - latency, cycles a wave
     - 14, 256
     - 14, 256

``signoff run --release`` on the same database then gave::

   SIGNOFF PASS interp_fast_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first try of it failed one gate-level run, which could not read its
vectors: the build folder's link had been removed for a moment beside the
run, and nothing else was changed before the second try.

Power and drop are estimates, resting on the memories' estimated power and
typical-only views. The drop moved by 0.03 points on ``VSS``, within the
estimate of the specification's spare section. Sign-off ran before on the
database of the second attempt too (28 passed, DRC failed on the marker);
its record was replaced by this run's.

Releases 1.0.1 and 1.1, built beside this release, passed again with
their recorded figures (``signoff run -j 4``, without ``--record``)::

   SIGNOFF PASS interp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS interp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst paths by class
--------------------

``make fast-spares-path-classes`` on the final database, setup at SS and
hold at FF on extracted parasitics, against run fast_02's final database:

.. list-table:: Setup at SS, ps
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
   * - stall to the gate enables (worst is a memory gate)
     - +42.3
     - +40.0
   * - register paths, worst of all
     - +16.4
     - +18.5 (lane 0's X sum)
   * - ``cw_valid`` input
     - +19.6
     - +23.0
   * - coefficient broadcast
     - +27.1
     - +26.3
   * - inputs to registers
     - +16.8
     - +23.0
   * - into the memories
     - +212.0
     - +204.1

At FF the worst hold is +5.8 ps at the pixel buffer's read address, as in
release 2.0's class, and the ``scan_in`` ports keep +19.1 ps.

Own checks
----------

``make fast-spares-checks mend-tests`` on the final database: the
four-state simulation on RTL and netlist, the scan shift through all eight
chains, the SLVT share (0.28%), the clock report, the stall report, the
LEF and Liberty checks, the views' read-back, the spare check and the
mends' tests passed, each self-test failing on its damaged copy::

   clock_report: clk ss registers 7002 insertion min 268.9 mean 285.1 max 298.6 skew 29.8 ps
   clock_report: clk ff registers 7002 insertion min 165.2 mean 178.5 max 192.2 skew 27.0 ps
   stall_report: gates ss reached 435 of 435 worst slack 47.8 ps at u_persp.u_fmul.u_product.g_slice[2].u_gate.u_icg_clone/ENA
   stall_report: memories ss reached 8 of 22 worst slack 40.0 ps at u_pcache.g_bank[0].g_coefficient[2].u_ram.u_gate.u_icg/ENA
   spare_check: PASS distance: 7512 registers, latches and clock gates to the nearest of 50 complete clusters:
                largest 22.41 um, mean 10.49 um, 95% 18.25 um, bar 28.7 um
   unmended: PASS, both faults shown

The memory clock leads at FF are 23.9 to 33.0 ps (means of each memory's
input registers). The floorplan check stopped in its self-test: the chain
damage took the first scan flop of the database, which in this build was a
spare flop whose scan input lies on a dont_touch tie net, and OpenROAD
refused to disconnect it (ODB-0372). The damage now takes a flop of a chain,
and the check then passed (17 items), each of its six damages caught. The
spare check's density against release 2.0 was not measured, since release
2.0's final database was not rebuilt in this session; run spares_01 measured
38.8% at the clusters against 37.7% at the same places in release 2.0.

What the spares and the mends cost
----------------------------------

The spares cost nothing that sign-off sees, as in run spares_01. The mends
cost 44 cells, but the synthesis of the changed sources moved the mapping
of unchanged units by about 2,000 cells, which cost placement 21 ps
(-47.8 against -26.0 ps in run spares_01), 52 more SLVT cells and 0.8 mW.
After the tree stage and the ECO rounds the timing came out better than
release 2.0's. The clock slew marker and the V1 marker came from this
build's routes, not from the spares.

.. image:: units_spares_02.png

Placed cells of this build by unit (``make fast-spares``).
