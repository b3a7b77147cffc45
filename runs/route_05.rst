First run with the balanced tree
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of the
commit that brought the balanced tree, the scan order by clock net, the
decap cells and the ECO without useful skew (run cts_03). Every stage ran,
and the stages agreed with each other::

   grt ss: setup wns -18.0 tns -76.5, hold wns 25.7 tns 0.0
   route: 0 violations
   eco before ss: setup wns 1.8 tns 0.0, hold wns 17.8 tns 0.0
   eco before ff: setup wns 109.5 tns 0.0, hold wns -0.3 tns -0.3
   eco: 34 nets rerouted
   eco ss: setup wns 6.1 tns 0.0, hold wns 17.9 tns 0.0
   eco ff: setup wns 130.7 tns 0.0, hold wns 4.9 tns 0.0
   eco: nothing to repair

Sign-off found two faults of its own kind. The run was stopped during DRC,
once they were understood, so DRC, IR drop and power were not judged.

The scan restitch broke the function. Equivalence, the RTL match and the
netlist bench failed::

   FAIL  equiv        5 of 6 items passed, 362 s
         fail registers: 56 of 7069 registers' next states differ from the synthesised netlist: u_persp.u_fmul.u_product.g_slice[0].slice_q[18], ...
   FAIL  gatesim      9 of 18 items passed, 438 s
         fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: FAIL workload cycle 440 hclk cycle 195: X write 12: ...

To give ``scan_out[k]`` its new last flop, the restitch moved the input of
the first buffer behind the chain's old last flop. In three chains that
buffer also drove functional loads, which then took the new last flop's
output. The pin to move is now found from the port backwards, through port
buffers whose nets carry nothing else. A restitched placement then passed
``signoff run --only equiv``.

Setup at SS missed by 1.3 ps at one port path, where the flow read
+6.1 ps::

   FAIL  slack        35 of 38 items passed, 162 s
         fail setup/func/SS: -0.001293 ns (at least 0), cw_valid to u_write_skid.entry[1][24]$_DFFE_PP_/D; 1 of 15465 endpoints miss

The port budgets count from the register whose clock arrival lies nearest
the mean. Sign-off picks it with one corner loaded, and the flow with both,
and at SS sign-off's pick arrived 10 ps later (295.0 against 285.0 ps on
the launch side of this path). The second ECO round now repairs setup with
15 ps to spare, which touched five endpoints on this database.

Hold met at SS and FF in both modes. The two pending rows for hold at FF
were reported with nothing failing under them. LVS passed with the decap
cells in the rows.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - run route_04
     - this run
   * - setup WNS, func SS
     - +4.2 ps
     - -1.3 ps
   * - hold, func and shift at FF
     - -4.0 ps
     - met
   * - equivalence, netlist bench
     - passed
     - failed (scan restitch)
