Sign-off pass
=============

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` in the clean checkout of run
route_05, after the fixes that run called for (scan_out's pin, the second
ECO round's setup margin) and with the pending list removed. Synthesis,
floorplan and placement were kept from that checkout, since their inputs
had not changed. The stages ran from the clock tree on. The first sign-off
of this run read the GDS of run route_05: the finish stage's DEF had no
recipe of its own, so make kept its old date and did not stream it again
(LVS: 107 cells not at their place). The rule was fixed, the GDS streamed,
and ``make signoff`` run again, which rebuilt only the GDS and then ran the
command and the own checks. The figures below are from that second
sign-off, on commit a8ce0d7::

   grt ss: setup wns -18.0 tns -76.5, hold wns 25.7 tns 0.0
   route: 0 violations
   eco before ss: setup wns 0.5 tns 0.0, hold wns 18.2 tns 0.0
   eco before ff: setup wns 108.3 tns 0.0, hold wns -0.1 tns -0.1
   eco: 30 nets rerouted
   eco ss: setup wns 6.0 tns 0.0, hold wns 18.5 tns 0.0
   eco ff: setup wns 130.8 tns 0.0, hold wns 5.0 tns 0.0
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   eco: 11 nets rerouted
   eco ss: setup wns 6.4 tns 0.0, hold wns 18.3 tns 0.0
   eco ff: setup wns 139.6 tns 0.0, hold wns 5.1 tns 0.0

   PASS  slack        36 of 36 items passed, 183 s
   PASS  lvs          7 of 7 items passed, 231 s
   PASS  ir           2 of 2 items passed, 526 s
   PASS  drc          3 of 3 items passed, 864 s
   SIGNOFF PASS interp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in the checkout, which lies outside the folder
that holds the locked files; the lock check passes in the project's own
checkout. Every own check passed, each with its self-test: four-state
simulation on RTL and netlist, scan shift through the eight chains, SLVT
share, the clock report, the stall report, the LEF check, the floorplan
and chain check and the read-back of the views.

The second ECO round's four resized cells lie on the ``cw_valid`` path that
missed by 1.3 ps in run route_05; sign-off now gives +6.4 ps at SS. Hold at
FF, which route_04 missed by 4.0 ps at seven scan links, now has 5.1 ps, and
the scan links no longer lead its worst paths.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - run route_04
     - this run
   * - setup WNS, func SS
     - +4.2 ps
     - +6.4 ps
   * - hold WNS, SS / TT / FF (func and shift)
     - +1.8 / +1.4 / -4.0 ps
     - +18.3 / +11.5 / +5.1 ps
   * - clock skew (sign-off)
     - 80.8 ps
     - 28.5 ps
   * - register skew at SS / FF (clock report)
     - 53.1 / 46.4 ps (first version of the report)
     - 37.4 / 20.7 ps
   * - port skew
     - 30.1 ps
     - 9.8 ps
   * - clock slew at TT
     - 57.6 ps
     - 55.4 ps
   * - stall to gate enables / memory gate enables, SS
     - +264.1 / +243.9 ps
     - +258.7 / +224.3 ps
   * - placed cells (sign-off's count)
     - 59,656
     - 58,381
   * - decap cells
     - none
     - 3,941 (919 um2)
   * - static IR drop, worst rail
     - 2.70%
     - 2.73% (19.1 mV)
   * - power on the workload
     - 50.8 mW
     - 50.7 mW (6.1 mW clock)

The register skew of route_04 in this table comes from the clock report's
first version, which measured from the earliest early to the latest late
arrival and gave 87.9 ps at SS. The report now takes each pin's midpoint
and gave 53.1 ps on the route_04 database.

The balancing moved the register clocks later by about 20 ps at SS (mean
insertion 144.1 ps on the route_04 database, 164.6 ps here), and the port
budgets' reference register with them. The stall's slack to
the register gates, which moved with the reference, fell by 5 ps. The
memory gates stay on their own early branches, so their enables lost
20 ps against the later reference. Both keep over 220 ps. The worst paths
are in ``route_06_stall.rpt`` and the clock figures in
``route_06_clock.rpt``.

A query of the routed database gives the lead of each memory clock over
the registers that feed it, midway between early and late arrival. It is
not part of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Memory clock
     - Lead at FF
     - Lead at SS
   * - cache, four macros
     - 32.9 to 34.0 ps
     - 69.5 to 70.8 ps
   * - cache, ``g_coefficient[1]`` of each bank
     - 42.3, 42.7 ps
     - 78.4, 79.4 ps
   * - pixel buffer write, read
     - 26.6, 28.0 ps
     - 25.6, 30.6 ps

Six of the eight lie in the specification's window of 20 to 40 ps at FF.
The two dP1 memories lead by up to 2.7 ps too much. The tree stage trimmed
them to 34.2 ps on placement wires, and routing added about 8 ps. Setup
and hold at their pins are met at sign-off.

After the run, the clock report's self-test was changed to write its
damaged run into its own folder. In this run it deleted the intact SS
report, so ``route_06_clock.rpt`` takes the SS lines from the log.
