Balanced clock tree and scan order by clock net
===============================================

Run route_04 missed hold at FF by 4.0 ps at seven scan links into lane 1's
alignment registers. The cause lay in the tree. The builder stops at the
clock gates, whose own delay follows their load, so the gated branches of
``clk`` were never balanced against each other (80.8 ps of clock skew in
sign-off). Each scan link crossed between gates in a location order, so a
link often joined flops whose clocks lay 30 to 50 ps apart, and hold
repair put a buffer on it. The ECO's second round then delayed lane 1's
gate for setup, and the reroute after its hold repair took the margin.

The tree stage now balances the branches, and the chains are stitched again
behind the tree:

- Gates cloned for slew took their original's leaf, often far away, and
  arrived up to 23 ps after the other gates on placement wires. Each clone
  now takes the leaf nearest its registers.
- Every gate and every group of ungated flops whose registers are reached
  more than 10 ps before the latest group at SS gets a BUFx2 at its input,
  round by round. Four rounds put 871 buffers in.
- The memory branches keep their own roots. Since the register gates are
  now later, the cache memories lead their input registers by more.
- The chains are stitched again with the flops of each clock net kept
  together (``flow/scan_order.tcl``). Seven repair buffers on old scan
  links were left without a load and removed.
- The ECO no longer offsets any clock.

From the tree stage's log (placement wires, clock wires estimated as M5)::

   clock gates: 34 clones moved to their nearest leaf
   balance round 0: 470 groups, arrival min 177.9 median 222.9 p90 238.0 max 251.8 ps, target 251.8
   balance round 4: 470 groups, arrival min 243.9 median 253.4 p90 259.7 max 263.3 ps, target 251.8
   balance: 871 buffers
   clk registers at ss: 6997, arrival min 307.8 mean 321.6 max 336.0 ps, skew 28.2 ps
   clk registers at ff: 6997, arrival min 189.7 mean 201.1 max 212.8 ps, skew 23.1 ps
   scan chains after the tree: 883 882 883 883 882 883 882 883
   [INFO RSZ-0046] Found 1207 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1687 hold buffers.
   cts ss: setup wns 0.7 tns 0.0, hold wns 13.2 tns 0.0
   cts ff: setup wns 156.2 tns 0.0, hold wns 9.8 tns 0.0

The arrivals here carry a constant offset from the ideal clock latency of
the constraints, which are read again only after balancing. Skew is
unaffected.

.. list-table::
   :header-rows: 1

   * - Figure, tree stage
     - run cts_02
     - this run
   * - setup WNS at SS before repair
     - -117.7 ps
     - -75.7 ps
   * - hold WNS at SS / FF before repair
     - -45.3 / -41.7 ps
     - -25.0 / -23.3 ps
   * - hold buffers
     - 2,582
     - 1,687
   * - cache memories' lead at FF
     - 16.3 to 23.6 ps
     - 22.7 to 34.2 ps
   * - pixel buffer read, write lead at FF
     - 30.3, 33.8 ps
     - 38.7, 37.0 ps
   * - register skew at SS / FF
     - not measured
     - 28.2 / 23.1 ps

The balancing buffers and the later gates add about 30 ps of insertion
delay at SS, which the 5% derate turns into about 3 ps more on port paths.
The stage ran in the clean checkouts of runs route_05 and route_06, from
the same placement as run route_04, whose inputs are unchanged. In run
route_06 the restitch moves scan_out's pin only past port buffers whose
nets carry nothing else (run route_05); the figures above are the same in
both runs. The routed skew and the hold figures of sign-off are in the run
records of route_05 and route_06.
