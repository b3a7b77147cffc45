Release 1.1: the ECO on release 1.0.1's database
================================================

The ECO ran once on the build of run route_07 (release 1.0.1), whose final
database, SPEF and netlist it started from, and ``signoff run
signoff/interp_eco1.toml`` then ran on its result. Commit 85199c2 holds
its scripts with two later edits that change no cell or net: procedures
shared by the stages moved into ``eco/procs.tcl``, and the shift-mode check
was added. This run decided the patch, the frozen table and the ECO's
goals.

Comparison
----------

The patched RTL was synthesized by the release's own script and compared
with release 1.0.1's final netlist by the sign-off equivalence check, which
names every point whose function differs (56 s)::

   fail outputs: 3 of 200 outputs differ from the synthesised netlist: ahb_rdata[8], ahb_rdata[9], ahb_rdata[0]
   fail registers: 36 of 7069 registers' next states differ from the synthesised netlist: u_ahb.set_data[0], u_ahb.set_data[1], u_ahb.set_data[2], u_ahb.set_req, u_frontend.u_conflicts.g_slice[0].slice_q[0] and 31 more
   note: 3 registers of the synthesised netlist have no partner: u_ahb.clear_request, u_ahb.set_data[3], u_settings.held_data[3]
   note: 1 registers of the final netlist have no partner: scan_lockup

The 32 counter bits share one clock gate, whose enable changes with them.
The ID bits [9:8] and STATUS bit 0 change without any register, which is
why the patch is taken from outputs as well as registers.

Patch and routing
-----------------

The placement stage's own lines::

   eco: 84 cells added, 3 of them scan flops
   eco: 40 start pins moved to new nets
   eco: chain lengths before 883 882 883 883 882 883 882 884, after 883 882 883 883 882 883 882 887
   eco: 392242 fill cells removed
   max displacement            1.6 u
   eco: start cells removed 0, resized 0, moved 0
   eco: 151 nets to route
   eco: global routing left 0 congested gcell edges

The chain lengths count the lockup latch in chain 7. The 40 pins are the D
pins of the 32 counter bits, ``set_req`` and ``set_data[2:0]``, the counter's
clock-gate enable and the inputs of the port buffers of ``ahb_rdata[0]``,
``[8]`` and ``[9]``. The detailed route of the 151 nets took 13 minutes and
left no violation.

Timing
------

Worst slack in the flow's own session (functional constraints with
``scan_en`` free, extracted parasitics), before on release 1.0.1's final
database and after the ECO's route:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS
     - +15.0 ps
     - +15.0 ps
     - +18.9 ps
     - +19.1 ps
   * - FF
     - +143.4 ps
     - +143.5 ps
     - +5.3 ps
     - +5.3 ps

Paths through the new cells: setup at SS +149.5 ps at worst (``seq_stall``
to the counter's clock-gate enable, through the added OR), hold at FF +18.5
ps (``held_data[3]`` to the scan input of ``set_ack``). The repair stage
found nothing to repair against its margins (setup 0, hold 5 ps). In the
shift mode the ECO's database had hold +26.3 ps at SS and +8.7 ps at FF.

Sign-off
--------

``signoff run signoff/interp_eco1.toml`` passed 28 checks and failed two:
frozen, on the three new flops as clock-tree sinks, and record, since
``runs/signoff.csv`` had no row for the configuration yet. The three flops
were then listed under the frozen table's ``except`` with their reason, and
the frozen check alone passed::

   PASS  frozen       7 of 7 items passed, 85 s
         note: clock_tree: frozen.except allows 3 changes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (route_07)
     - Release 1.1 (this run)
   * - setup, func, SS
     - +7.6 ps
     - +4.9 ps
   * - hold, func, SS and FF
     - +18.9 ps, +5.3 ps
     - +19.1 ps, +5.3 ps
   * - hold, shift, FF
     - +5.3 ps
     - +5.3 ps
   * - clock skew, port skew
     - 29.8 ps, 9.9 ps
     - 29.9 ps, 10.2 ps
   * - placed cells
     - 58,470
     - 58,554
   * - power, IR drop (estimates)
     - 50.7 mW, 2.73%
     - 50.7 mW, 2.73%
   * - cells added, removed, resized, moved
     -
     - 84, 0, 0, 0
   * - nets rerouted
     -
     - 171

The setup figure at SS is on the same kind of path in both releases
(``cw_valid`` to the cache-write skid buffer). Its port budget is counted
from the register whose clock arrival lies nearest the mean, and with three
more clock sinks the sign-off check picked another one; the path itself is
unchanged. Equivalence with the patched RTL's netlist, the RTL comparison,
gate-level simulation, mutants (the same two survivors as release 1.0.1) and
DRC and LVS passed.

The project's own checks on the ECO's database passed (four-state
simulation on the patched RTL and netlist, scan shift through all eight
chains, SLVT share, clock report with memory leads of 25.3 to 36.7 ps at FF,
stall report with +57.6 ps to the gates and +53.1 ps to the memory gates,
LEF, Liberty and views read-back), except the floorplan check, whose
utilization counted the fill and decap cells of a routed database (57.9%).
Utilization now leaves those cells out, as it does before decap insertion:
54.9% on the ECO's database and 53.7% on release 1.0.1's placement.

Bench
-----

Release 1.0.1's bench, with its own vectors, on release 1.1's RTL fails two
runs, and only at the checks that the change alters (four ID reads, and
STATUS right after the CONFLICTS writes of its ignored-writes case, which
now clear)::

   FAIL  bench        11 of 13 items passed, 19 s
   FAIL ahb cycle 122 hclk cycle 54: ID: read 00000202 at 00c, expected 00000102 under mask ffffffff
   FAIL ahb cycle 126 hclk cycle 56: ID against the bench: read 00000202 at 00c, expected 00000102 under mask ffffffff
   FAIL ahb cycle 286 hclk cycle 127: STATUS after ignored writes: read 00000001 at 004, expected 00000000 under mask ffffffff
   FAIL ahb cycle 295 hclk cycle 131: ID after ignored writes: read 00000202 at 00c, expected 00000102 under mask ffffffff
   FAIL resets cycle 702 hclk cycle 312: ID read in the first cycle after fabric reset returned 00000202

The patched bench passes all ten runs on release 1.1's RTL (14 of 14 items)
and fails on release 1.0.1's RTL in ``ahb``, ``clear`` and ``resets``; each
run stops after six misses::

   FAIL  bench        11 of 14 items passed, 24 s
   FAIL ahb cycle 313 hclk cycle 139: CONFIG 1, then 0, back to back: STATUS 00000000 in the first transfer after the writes
   FAIL clear cycle 374 hclk cycle 166: clear 0 in traffic: STATUS 00000000 in the transfer after the writes
   FAIL clear cycle 540 hclk cycle 240: clear 0 in traffic: CONFLICTS read 36, expected 16 to 20
   FAIL resets cycle 702 hclk cycle 312: ID read in the first cycle after fabric reset returned 00000102

The ``ahb`` line is the window of design review row V6, which release
1.0.1 has. Where the bench cannot see the cycle in which a clear is applied
it checks bounds, so a count of 1 for 0 after a replay in that very cycle
would pass (row V11).
