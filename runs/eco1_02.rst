Releases 1.0.1 and 1.1 in one pass from an empty build folder
==============================================================

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` ran once in a new clone of
commit 85199c2 with an empty build folder. It built release 1.0.1 from
synthesis to GDS and views, then the ECO of release 1.1 on that database
with its views, ran ``signoff run`` for ``interp`` and for ``interp_eco1``,
and ran the own checks on both databases, with no step by hand. It ended
with exit 0 after 9,682 s. ``signoff run --release`` then ran for each
configuration on that build.

Release 1.0.1 came out byte for byte as in run route_07: the synthesized
netlist, the database of the second ECO round, and the final DEF and
netlist have the same checksums. The ECO's final DEF equals that of run
eco1_01. The ECO's own lines::

   eco: 84 cells added, 3 of them scan flops
   eco: 40 start pins moved to new nets
   eco: chain lengths before 883 882 883 883 882 883 882 884, after 883 882 883 883 882 883 882 887
   eco: start cells removed 0, resized 0, moved 0
   eco: 151 nets to route
   eco: global routing left 0 congested gcell edges
   eco: 0 violations after detailed routing
   eco routed ss: setup wns 15.0 tns 0.0, hold wns 19.1 tns 0.0
   eco routed ff: setup wns 143.5 tns 0.0, hold wns 5.3 tns 0.0
   eco: nothing to repair
   eco shift ss: setup wns 4898.0 tns 0.0, hold wns 26.3 tns 0.0
   eco shift ff: setup wns 4932.9 tns 0.0, hold wns 8.7 tns 0.0

Sign-off::

   SIGNOFF PASS interp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed
         note: clock_tree: frozen.except allows 3 changes
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS interp_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The release checks, run side by side on the same build::

   SIGNOFF PASS interp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS interp_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder;
in the project's folder it passes for both configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``interp`` (release 1.0.1)
     - ``interp_eco1`` (release 1.1)
   * - setup, func, SS
     - +7.6 ps
     - +4.9 ps
   * - hold, func and shift, SS and FF
     - +18.9 ps, +5.3 ps
     - +19.1 ps, +5.3 ps
   * - clock skew, port skew, clock slew at TT
     - 29.8 ps, 9.9 ps, 55.4 ps
     - 29.9 ps, 10.2 ps, 55.9 ps
   * - synthesized cells, placed cells
     - 57,313, 58,470
     - 57,175, 58,554
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 84, 0, 0, 0; 171
   * - coverage, lines and branches
     - 100%, 99.3%
     - 100%, 99.3%
   * - mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%
   * - power, IR drop (estimates)
     - 50.7 mW, 2.73%
     - 50.7 mW, 2.73%
   * - DRC markers judged
     - 0
     - 0

The patched RTL synthesizes to 138 fewer cells than release 1.0.1's RTL,
because synthesis runs anew on the whole design; the ECO netlist, which
keeps release 1.0.1's cells and adds 84, is proved equivalent to it. The
same two mutants survive in both (pixel-buffer read enable, perspective
multiplier stage).

Own checks on both databases, all passing with their self-tests: four-state
simulation on RTL and netlist, scan shift through all eight chains (chain 7
has 883 flops in release 1.0.1 and 886 in release 1.1), SLVT share 0%,
clock report (skew 29.8 and 29.9 ps at SS, memory leads within 20 to 40 ps
at FF), stall report (+57.5 and +57.6 ps to the register gates, +52.9 and
+53.1 ps to the memory gates), LEF, Liberty, floorplan and chain check
(utilization 53.7% on release 1.0.1's placement and 54.9% on the ECO's
placed database, both without fill and decap cells), and the read-back of
every view at SS and FF.

Commits after 85199c2 change documents, run records, the picture of the
ECO's cells and, inside ``eco/bench.patch``, the model's clear and the
model tests of the patched copy, which nothing in ``make signoff`` reads.
