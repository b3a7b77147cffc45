Second ECO round
================

The ECO now runs twice (commit of this record). The first round is the one
of run route_03, so its database was kept; the second starts from the first
round's extracted parasitics, delays the clock gate of a failing setup
endpoint when the paths its registers start have 40 ps to spare, and
repairs hold with the same 5 ps margin::

   eco before ss: setup wns -1.0 tns -1.0, hold wns 17.6 tns 0.0
   eco before ff: setup wns 138.9 tns 0.0, hold wns -12.8 tns -96.1
   eco: 1 of 1 clock gates of failing endpoints delayed
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco: 76 nets rerouted
   eco ss: setup wns 4.2 tns 0.0, hold wns 1.8 tns 0.0
   eco ff: setup wns 138.9 tns 0.0, hold wns -4.0 tns -17.6

A first try with a 10 ps hold margin in both rounds inserted enough buffers
that 770 and then 678 nets were rerouted, and detailed routing stopped in
both rounds on a pin that the router could no longer reach::

   [ERROR DRT-1231] Pin u_frontend.u_next.g_slice\[0\].slice_q\[16\]$_DFF_P_/D does not have access point

The margin went back to 5 ps, and the stage now routes the nets of such a
pin's cell again and retries, up to twice. The retry was not exercised in
this run.

``make signoff SIGNOFF_FLAGS=--record`` then gave SIGNOFF FAIL with 27 checks
passed and slack failed. Setup is met, and the cache write-data pins meet
hold. Seven scan links into lane 1's alignment registers, whose clock gate
the skew buffer delayed, miss hold at FF by up to 4.0 ps in both modes: the
hold repair met them on estimated wires, and the reroute took the margin.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - run route_03
     - this run
   * - setup WNS, func SS
     - -1.0 ps
     - +4.2 ps
   * - hold WNS, func SS / TT / FF
     - +15.5 / +9.0 / -12.8 ps
     - +1.8 / +1.4 / -4.0 ps
   * - hold WNS, shift FF
     - -12.8 ps
     - -4.0 ps
   * - placed cells
     - 59,617
     - 59,656
   * - clock slew at TT, clock skew
     - 57.6, 81.5 ps
     - 57.6, 80.8 ps
   * - static IR drop, worst rail
     - 2.70%
     - 2.70% (18.9 mV)
   * - power on the workload
     - 50.8 mW
     - 50.8 mW

The memory paths, power and IR drop rest on the typical-only memory views
and are estimates. A third round, or hold repair of the scan links with a
margin for the reroute, was not run.
