Second full pass: M7 straps, 50 ps gate slew, wide-net ECO
==========================================================

The flow of commit 44e2434 ran again from the power grid: place, clock tree,
global route, detailed route, one ECO round, fill, GDS and views, then
``make signoff SIGNOFF_FLAGS=--record`` (27 checks passed, slack failed).

Placement gave 55,247 cells at 53.7% of the L core. The clock tree, with
gates sized for 50 ps at SS, cloned 42 gates (against none before) and
used 162 ICGx8DC::

   clock gates: 42 cloned, sizes ICGx3_ASAP7_75t_L 47 ICGx8DC_ASAP7_75t_L 162 ICGx5_ASAP7_75t_L 7 ICGx4_ASAP7_75t_L 24 ICGx2_ASAP7_75t_L 191
   cts ss: setup wns 1.1 tns 0.0, hold wns 11.8 tns 0.0
   cts ff: setup wns 155.6 tns 0.0, hold wns 8.4 tns 0.0
   grt ss: setup wns -2.2 tns -6.0, hold wns 19.5 tns 0.0
   route: 0 violations
   eco before ss: setup wns -6.3 tns -6.5, hold wns 8.8 tns 0.0
   eco: 2 wide nets split by 3 buffers
   eco ss: setup wns -1.0 tns -1.0, hold wns 17.6 tns 0.0
   eco ff: setup wns 138.9 tns 0.0, hold wns -12.8 tns -96.1

Global routing had no overflow. Detailed routing took 36 min 20 s on eight
threads (peak 21.4 GB) for 425,032 um of wire and 569,350 vias.

The faster gates cost memory clock lead: four cache macros now lead their
input registers by 11.6 to 12.6 ps at FF, under the plan's 20 ps, and the
pixel buffer's clocks by 24.8 and 33.2 ps. The ECO's slew repair then
buffered the cache write-data nets, which shortened them, and after the
reroute eleven memory data pins missed hold at FF.

Sign-off figures (report of this run; the memory paths, power and IR drop
rest on the typical-only memory views and are estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - run route_02
     - this run
   * - setup WNS, func SS
     - -10.1 ps
     - -1.0 ps (1 endpoint)
   * - hold WNS, func FF
     - +5.1 ps
     - -12.8 ps (11 memory data pins)
   * - hold WNS, shift SS
     - -177 ps
     - +15.5 ps
   * - pins over the 0.32 ns slew limit, SS
     - 59
     - 0
   * - clock slew at TT, worst
     - 70.2 ps
     - 57.6 ps
   * - DRC markers judged
     - 18 (M7.W.2)
     - 0
   * - static IR drop, worst rail
     - not run
     - 2.70% (18.9 mV)
   * - power on the workload
     - 50.2 mW
     - 50.8 mW
   * - clock skew, port skew
     - 88.5, 35.6 ps
     - 81.5, 30.4 ps

The setup miss is a lane 1 X-slot path from the product register into the
alignment stage, whose capture clock arrives earlier than its launch clock,
since the tree builder does not balance gated branches against each other.

Fix in the next run: a second ECO round that starts from the first round's
extracted result, with a hold margin of 10 ps in both rounds, and a
useful-skew step that puts a BUFx2 in front of the clock gate of a failing
endpoint when the paths its registers start have 40 ps to spare.
