Release 2.1, first build with spare cells
=========================================

``make fast-spares`` built release 2.1 in ``build/fast_spares`` from
synthesis, with the spare plan of the specification (section "Spare cells
(release 2.1)") at a grid pitch of 24.0 um, on commits 0536aaa to 62622df,
whose flow is the same. It ran beside a rebuild of release 2.0 (``make
fast`` in a new clone), both at seven threads.

Two starts that failed
----------------------

The first start stopped in synthesis with a bare Yosys error after the
per-unit cell count, and passed when run again on the same inputs; the
cause was not found. The second start stopped in the tree stage::

   [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_x05_y04_buf_0

The restitch of the scan chains after the tree removes every buffer whose
output has no load, which is how it clears the repair buffers of old scan
links, and a spare buffer's output is open. The restitch now leaves
dont_touch cells alone. The same start also showed that the spare flops'
clock pins were left floating, since the stage tied only pins of type
SIGNAL and a flop's clock pin is of type CLOCK; it now ties both. The own
spare check failed on that database at its tie rule, as it should.

Placement, tree and global route
--------------------------------

The spare stage logged::

   spares: grid pitch 24.000 x 21.446 um, 11 columns from x 1.073, 50 anchors, 27 grid points dropped
   spares: 50 clusters, 600 spare cells and 50 tie cells
   spares: 650 cells held in place

The spares came after global placement, so the placement of every other
cell is release 2.0's up to the legalizer, and the stages barely moved.

.. list-table:: Stage figures against release 2.0 (run fast_02), ps
   :header-rows: 1

   * - Stage
     - Release 2.0
     - Release 2.1
   * - placed, setup WNS at SS, LVT only
     - -26.3
     - -26.0
   * - placed, utilization of the L
     - 53.7%
     - 53.9%
   * - tree, register skew at SS and FF
     - 25.7, 24.1
     - 25.7, 24.1
   * - tree, setup and hold at SS after repair
     - +0.7, +13.0
     - +0.4, +13.0
   * - tree, SLVT cells
     - 21
     - 25
   * - global route, setup at SS and hold at FF after repair
     - -0.5, +9.9
     - -1.0, +9.9
   * - global route, usage and overflow
     - 14.50%, 0
     - 14.52%, 0
   * - global route, SLVT cells
     - 104 of 58,496
     - 115 of 59,151
   * - detailed route, violations
     - 0
     - 0
   * - after routing, setup and hold at SS, hold at FF
     - +16.2, +12.2, -0.7
     - +2.1, +1.5, +0.7
   * - first ECO round, setup at SS and hold at FF
     - +8.7, +5.3
     - +3.1, +5.3

Up to the tree, the synthesized netlist, the floorplan, the grid and the
tree's arrivals are release 2.0's. The routed result differs: after
routing the worst setup path runs from ``cw_valid`` into the write skid
buffer (+2.1 ps), where release 2.0 had +16.2 ps.

The second ECO round repaired setup with its 15 ps margin and rerouted 7
nets::

   eco ss: setup wns 17.9 tns 0.0, hold wns 23.8 tns 0.0
   eco ff: setup wns 118.6 tns 0.0, hold wns 4.8 tns 0.0
   eco round 2: 119 SLVT cells of 59165, 0.20%

Sign-off
--------

``signoff run signoff/interp_fast_spares.toml -j 7 --record`` on this
build gave SIGNOFF FAIL: 20 checks passed, and nine failed or stopped, all
on one fault of the spare stage::

   gatesim error  yosys exited with 1: final.v:231264: ERROR: Cannot add cell `\spare_x00_y00_tie'
                  because a signal with the same name was already created at final.v:47033
   parasitics     50 of 59664 loaded nets have no or partial parasitics: spare_x10_y00_tie, ...

The stage named each cluster's tie cell and its net ``spare_xNN_yNN_tie``.
OpenROAD's database keeps instances and nets apart, but the written
netlist declares the name twice, so every check that reads the netlist
(gatesim, equiv, rtl, structure, crossings, frozen, power and ir) stopped,
and the extracted parasitics of the 50 tie nets were matched to the cells
of the same name. The own scan simulation, clock report and stall report
stopped on the same two faults. The net is now ``spare_xNN_yNN_low``; the
spare check looks for that name, so it fails on this build's database.
The rows stand in ``signoff/pending`` until release 2.1 is built again.
The record that ``--record`` wrote was not kept.

Timing, layout and the other checks passed, and their figures are those
that the rebuild will be compared with:

.. list-table:: Sign-off figures against release 2.0 (run fast_02)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1, this build
   * - setup at SS, ``func``
     - +6.2 ps
     - +6.1 ps
   * - hold at SS and FF
     - +22.2 ps, +6.3 ps
     - +24.0 ps, +5.3 ps
   * - scan shift setup
     - +4.91 ns
     - +4.91 ns
   * - clock skew, port skew, clock slew at TT
     - 32.3, 12.0, 58.9 ps
     - 32.5, 12.6, 59.3 ps
   * - placed cells, cell area
     - 58,507
     - 59,165, 7,879.5 um2
   * - SLVT cells
     - 104 (0.18%)
     - 119 (0.20%)
   * - DRC, LVS, constrained, clocks, electrical
     - pass
     - pass
   * - latency, cycles a wave
     - 14, 256
     - 14, 256

The constrained check passed with the 50 spare flops' clock pins on their
tie nets. An early run before this build, on a trial placement whose spare
clock pins were left floating, had failed it on those 50 pins, and the
pending rows written then for sign-off were removed.

Own checks
----------

The SLVT share (0.20%), the floorplan and chain check against release
1.0.1, the LEF and Liberty checks, the four-state simulation and the
views' read-back passed. The scan simulation could not build the netlist,
and the clock and stall reports stopped on the tie nets without
parasitics. The spare check gave, before its tie rule was moved to the new
net name::

   spare_check: PASS clusters: 50 clusters, at least 50 expected
   spare_check: PASS outputs: 600 spare outputs, 0 connected
   spare_check: PASS scan: 8 chains of [883, 883, 883, 883, 883, 883, 883, 883] flops traced from scan_in
   spare_check: PASS clocks: clk 1463 nets, 437 clock gates, 7006 sinks; hclk 10 nets, 0 clock gates, 67 sinks
   spare_check: PASS placement: 650 spares against 650 in the placement database
   spare_check: PASS distance: 7502 registers, latches and clock gates to the nearest of 50 complete
                clusters: largest 22.57 um, mean 10.52 um, 95% 18.47 um, bar 28.7 um

What the spares cost
--------------------

Density in 12 um windows at the 50 cluster centres, cells without fill,
taps and decaps, was 38.8% on average (1.0% to 70.0%) against 37.7% (0% to
69.0%) at the same places in release 2.0, about the 1.39 um2 of a cluster
in each 144 um2 window. Timing cost nothing that sign-off sees: setup at SS
moved by 0.1 ps, the worst path class is the same input class into the
skid buffers, and the tree's arrivals are release 2.0's. Eleven more SLVT
cells were picked at global route, within the spread between two routes.
Power and IR drop were not measured, because both checks stopped; the
estimate of the specification stands.

Not done in this run
--------------------

The path classes by unit, the stall slack and the clock report need the
rebuilt database. The rebuild of release 2.0 in a new clone was stopped in
its first ECO round, when the two runs' detailed routers together left
2 GB of memory free, and was resumed after this build's ECO.

.. image:: units_spares_01.png

Placed cells of this build by unit (``make fast-spares``). The spare and
tie cells belong to no unit and are not drawn; the memory row, bend and
notch are release 2.0's.
