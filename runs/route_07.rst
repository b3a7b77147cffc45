Release 1.0.1: one pass from an empty build folder
==================================================

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` ran once in a new clone of
commit 4f7d6e5 with an empty build folder, every stage from synthesis and
no step by hand between, and ``signoff run signoff/interp.toml --release``
then ran on that build. The flow's own lines::

   grt: 11 wide nets split by 16 buffers
   grt ss: setup wns -0.4 tns -0.4, hold wns 25.7 tns 0.0
   route: 0 violations
   eco before ss: setup wns 14.0 tns 0.0, hold wns 18.8 tns 0.0
   eco before ff: setup wns 129.6 tns 0.0, hold wns 0.5 tns 0.0
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 37 nets rerouted
   eco: global routing left 0 congested gcell edges
   eco: 0 touched nets kept their wires through global routing, removed for the detailed router
   eco: 0 violations after detailed routing
   eco ss: setup wns 15.0 tns 0.0, hold wns 19.2 tns 0.0
   eco ff: setup wns 143.7 tns 0.0, hold wns 4.8 tns 0.0
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 2 nets rerouted
   eco: 0 violations after detailed routing
   eco ss: setup wns 15.0 tns 0.0, hold wns 18.9 tns 0.0
   eco ff: setup wns 143.4 tns 0.0, hold wns 5.3 tns 0.0

Sign-off::

   PASS  slack        36 of 36 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 192 s
   PASS  gatesim      18 of 18 items passed, 472 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  mutants      2 of 2 items passed, 724 s
   PASS  drc          3 of 3 items passed, 754 s
   SIGNOFF PASS interp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff`` ended with exit 0 after 7,714 s. The release check ran
on the same build, after the command and beside the own checks::

   SIGNOFF PASS interp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock is not applicable in the clone, which lies outside the folder
that holds the locked files, as in run route_06. Every own check passed,
each with its self-test: four-state simulation on RTL and netlist, scan
shift through the eight chains, SLVT share, the clock report with the
memory leads, the stall report, the LEF check, the Liberty check, the
floorplan and chain check and the read-back of the views.

The first pass of this release, on commit 0d906af, stopped in the first
ECO round. That commit repaired hold with 10 ps to spare; the round then
rerouted 306 nets, and its detailed route stopped on two scan inputs that
the new buffers left without access::

   [ERROR DRT-1231] Pin u_pcache.g_bank\[1\].g_coefficient\[0\].u_word.g_slice\[3\].slice_q\[5\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_pcache.g_bank\[1\].g_coefficient\[0\].u_word.g_slice\[0\].slice_q\[19\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 192 DRT-1231

A 10 ps margin had done the same in run route_04 (770 nets), and the
round's retry for such a pin had never run: the Tcl error carries only
the message number, so its pattern for the pin never matched. Commit
4f7d6e5 put the margin back to 5 ps and captures the router's messages to
find the pins. The stages before the ECO are the same in both commits, and
this run's databases up to routing were the same as the first pass's. The
first pass's own build, resumed at 4f7d6e5 from the ECO, gave this run's
ECO databases byte for byte and the same sign-off figures.

Release 1.0 and its rebuild
---------------------------

Run route_06 was not one pass: it kept synthesis, floorplan and placement
from the checkout of run route_05 and ran the sign-off twice. A later
rebuild of its commit 928da3e from a new clone and an empty build folder,
at eight threads, reached route_06's figures at global route, routed to
+0.3 ps of setup at SS (route_06: +0.5 ps), rerouted 28 nets in the first
ECO round (route_06: 30) and stopped in the second::

   eco: 7 nets rerouted
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same rebuild was repeated on this machine (run r0, commit 928da3e, new
clone, empty build folder). Its netlist and the databases of the floorplan,
placement, clock tree, routing and both ECO rounds are byte for byte those
of route_06:

.. list-table::
   :header-rows: 1

   * - Stage result
     - route_06 and r0
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``
     - identical
   * - ``5_1_grt.odb``
     - 61,412,602 and 61,412,630 bytes; placement, routing guides,
       preferred access points and grid usage identical
   * - ``5_2_route.odb``, ``5_3_eco.odb``, ``5_4_eco.odb``
     - identical

The route stage also gave a byte-identical database when it ran a second
time on route_06's own global route database. The global route database
differs only in the order of some records, which the router does not
depend on. The different route of the failing rebuild was therefore not
reproduced here, and neither was its second ECO round, whose database
could not be examined. The ECO's reroute is fixed below from the global
router's behaviour and a measurement, and the later stages were given the
margin not to hang on a few picoseconds of a route.

The ECO's reroute
-----------------

An ECO round removed the wires of every net on a changed cell with
``odb::dbWire_destroy`` and then called ``global_route -end_incremental``.
On a routed database the incremental global router starts from the
detailed wires, counting each as usage of its routing grid, and it frees a
wire's tracks only when it removes the wire itself (the dirty nets of a
round). A wire destroyed ahead of it stays counted. A rerouted net then
meets its own old route as a blockage, and in an edge that the detailed
routes fill to the adjusted capacity, such as the memory channels, it has
no track left: the overflow of GRT-0116. A measurement on route_06's first
ECO database, 60 buffers at memory inputs resized and their 120 nets
rerouted:

.. list-table::
   :header-rows: 1

   * - Wires removed
     - grid usage after the reroute (M2 to M7)
   * - by the ECO, before the global router (as in release 1.0)
     - 5,130,857
   * - by the global router
     - 5,119,993

The difference, 10,864 track units, is the old routes of these 120 nets
counted a second time. The ECO now leaves the wires to the global router,
which removed them on every touched net in the rounds of this run (no
touched net kept its wire). What overflow remains goes to the detailed
router (``-allow_congestion``), whose routes decide: the round counts the
markers of its detailed route and stops with an error on any.

Margin after routing
--------------------

The second ECO round of route_06 ended at +6.4 ps of setup and +5.1 ps of
hold at FF, after routing had left +0.5 ps of setup, so a few picoseconds
of a different route decided what the ECO had to find. At global route,
wide nets within 20 ps of failing are now split by location before the
repair, with the ECO's procedure, now in ``flow/wide_nets.tcl``. In
route_06, lane 1's X pipe spent 129 ps on one buffered wire from the
addend register to the alignment stage (select nets of 81 and 42 loads).
In this run 11 nets were split with 16 buffers:

.. list-table::
   :header-rows: 1

   * - Setup at SS
     - route_06
     - this run
   * - after the clock tree
     - +0.7 ps
     - +4.8 ps
   * - at global route, WNS / TNS
     - -18.0 / -76.5 ps
     - -0.4 / -0.4 ps
   * - after detailed routing
     - +0.5 ps
     - +14.0 ps
   * - after the second ECO round
     - +6.4 ps
     - +15.0 ps
   * - sign-off
     - +6.4 ps
     - +7.6 ps

The tree of this run differs from route_06's by the two memory delay
cells below, so not all of the change is the split's. Sign-off's worst
paths are the ``cw_valid`` input paths at +7.6 to +13.5 ps, where it picks
the port budget's reference register one corner at a time, as the second
round's 15 ps margin allows for. Every register-to-register path has
13.5 ps or more. Hold keeps its 5 ps margin: at 10 ps the first pass
stopped (above). Hold at FF is +5.3 ps at sign-off, and the ECO's own
figure agreed with sign-off's in both runs.

Clock insertion and the stall slack
-----------------------------------

The ECO, with both corners loaded, gave a clock network delay of 285 to
300 ps at SS at the launching registers of lane 1, and the clock report,
one corner a session, 148.8 to 186.2 ps for every register. Sign-off's
timing of route_06 (``timing/func/SS/setup.rpt``) settles it. Its worst
path launches from a lane 1 product register whose clock arrives at
299.7 ps with the 5% late derate (285.4 ps without) and captures at an
alignment register at 243.9 ps with the early derate (256.7 ps without).
The ECO was right and the clock report was wrong. The report extracted
the parasitics and timed without reading them back. The timer takes
extracted wires only through SPEF, so every net had its pin capacitance
alone. The root buffer drove 4.5 fF in place of 13.1 fF, the clock input
took 8.6 ps in place of 56.0 ps, and each later stage of the tree was 8 to
19 ps fast. The stall report had the same fault.

Both now write the extraction, read it back and fail on a net with loads
that has no parasitics. On the self-test's database, whose six added
buffers have no wires, the guard failed (one net partly and eight with
loads unannotated), and the self-test's cells are now let through by name.
On route_06's database:

.. list-table::
   :header-rows: 1

   * - Figure (route_06 database)
     - before
     - after
   * - ``clk`` register insertion at SS, min / mean / max
     - 148.8 / 164.6 / 186.2 ps
     - 256.4 / 272.2 / 284.9 ps
   * - ``clk`` register skew at SS / FF
     - 37.4 / 20.7 ps
     - 28.5 / 24.8 ps
   * - ``clk`` register insertion at FF, mean
     - 95.2 ps
     - 169.6 ps
   * - ``hclk`` register insertion at SS / FF, mean
     - 48.2 / 28.2 ps
     - 58.6 / 35.3 ps
   * - stall slack to the register gates / memory gates, SS
     - +258.7 / +224.3 ps
     - +55.3 / +54.2 ps

The corrected register range at SS, 256.4 to 284.9 ps, holds both ends of
sign-off's worst path, and the skew, 28.5 ps, is the clock skew that
sign-off reported for that run. The ECO has not been repairing against
distorted arrivals: it reads the route stage's SPEF for both corners and
has no generated clock, and its figures agree with sign-off's. What the
fault changed was what the project handed on: the insertion figures of
the integration notes were 108 ps low at SS and 74 ps low at FF, and the
stall slack in the README was 200 ps high. The stall path was never
short; sign-off timed it within its setup check all along.

Memory clock lead
-----------------

The clock report now gives the lead of each memory clock over the
registers that feed the inputs it samples, midway between early and late
arrival, and fails outside 20 to 40 ps at FF. Its self-test puts six
buffers in front of one memory's clock on a scratch database and must see
that memory fail. On route_06's database it failed as the query of that
run had found, at 42.7 and 42.3 ps for the two dP1 memories.

The tree stage trimmed the leads on placement wires: 34.2 ps for the dP1
gates and 22.7 to 23.7 ps for the other four cache gates, and routing then
added 8.1 to 10.6 ps to all six, while it took 10.4 and 10.7 ps from the
pixel buffer's two. Routing moves the gates of one branch alike, so the
tree now brings the gates of a branch together: a gate that leads by more
than 5 ps beyond the least lead of its branch gets BUFx2 cells in front of
it. The dP1 gates each got one, which took 17 ps off their lead at this
stage, and routing moved the branches as before:

.. list-table::
   :header-rows: 1

   * - Memory clock, lead at FF
     - tree stage
     - routed (clock report)
   * - cache P0 and dP2, four macros
     - 25.3 to 26.1 ps
     - 35.0 to 36.9 ps
   * - cache dP1, two macros
     - 16.9, 17.0 ps
     - 26.6, 25.5 ps
   * - pixel buffer read, write
     - 38.7, 37.0 ps
     - 29.4, 27.6 ps

All eight lie inside the window, and setup and hold at the memory pins
pass at sign-off. The memory figures rest on the typical-only views and
are estimates.

Liberty supply pins
-------------------

``flow/liberty_supply.py`` turns each corner's timing model into the view,
with ``VDD`` and ``VSS`` as ``pg_pin`` groups, a ``voltage_map`` of 0.63 V
at SS and 0.77 V at FF, and ``related_power_pin`` and
``related_ground_pin`` on the 574 signal pins and 18 buses. OpenSTA reads
both views with the same 873 arc sets and 1,746 arcs as the models.
``scripts/check_liberty.py`` (``make liberty-check``, in ``make checks``)
holds both views to the LEF's supplies. Its self-test runs it on the raw
models and on five damaged copies, each of which must fail, and the views'
read-back fails where a LEF supply is a plain pin.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - route_06
     - this run
   * - setup WNS, func SS
     - +6.4 ps
     - +7.6 ps
   * - hold WNS, SS / TT / FF (func and shift)
     - +18.3 / +11.5 / +5.1 ps
     - +18.9 / +12.0 / +5.3 ps
   * - clock skew, port skew
     - 28.5, 9.8 ps
     - 29.8, 9.9 ps
   * - mean ``clk`` register arrival at SS / FF (sign-off)
     - 272.2 / 169.6 ps
     - 273.2 / 170.7 ps
   * - ``clk`` register insertion at SS, clock report
     - 148.8 to 186.2 ps (without parasitics)
     - 257.1 to 286.8 ps
   * - ``clk`` register skew at SS / FF, clock report
     - 37.4 / 20.7 ps (without parasitics)
     - 29.8 / 26.0 ps
   * - memory clock lead at FF
     - 26.6 to 42.7 ps (query)
     - 25.5 to 36.9 ps (clock report)
   * - stall slack to register gates / memory gates, SS
     - +258.7 / +224.3 ps (without parasitics)
     - +57.5 / +52.9 ps
   * - placed cells
     - 58,381
     - 58,470
   * - wire length, vias
     - 298,268 um, 541,041
     - 298,443 um, 541,147
   * - IR drop, power (estimates)
     - 2.73%, 50.7 mW
     - 2.73%, 50.7 mW
   * - DRC, LVS
     - clean
     - clean

Sign-off's mean ``clk`` arrival is the clock report's mean to 0.1 ps at both
corners, and its clock skew is the report's skew at SS. The clock and stall
excerpts of this run are in ``route_07_clock.rpt`` and
``route_07_stall.rpt``. The clock and stall reports recorded for route_06
(``route_06_clock.rpt``, ``route_06_stall.rpt``) were made without
parasitics and are superseded by the figures above.

Not checked
-----------

The failing second ECO round of the earlier rebuild was not rebuilt, so its
congestion report was not read; the cause above rests on the global
router's behaviour and the measurement on route_06's database. No run was
made on another machine. The views were read back by ``make views-check``
but not timed in a chip.
