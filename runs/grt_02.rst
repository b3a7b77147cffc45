Global route of place_04
========================

Global routing ran on the tree of run cts_02 with the settings of run
grt_01 (M2 0.5, M3 0.3, M4 to M7 0.2), setup and hold repair included. The
stage took 10 min: pin access 3 min 29 s, the route 38 s, repairs the rest.
The tie net of grt_01 is gone from this netlist (one TIELOx1 now drives
``ahb_resp`` and 5 pins), and the slew repair that took 17 min there found
five nets.

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0018] Total wirelength: 519590 um
   grt before repair ss: setup wns -66.1 tns -5729.4, hold wns -8.4 tns -8.4
   grt before repair ff: setup wns 131.2 tns 0.0, hold wns -3.5 tns -7.6
   [INFO RSZ-0040] Inserted 129 buffers.
   [INFO RSZ-0051] Resized 48 instances: 48 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 547 hold buffers.
   grt ss: setup wns 0.1 tns 0.0, hold wns 21.0 tns 0.0
   grt ff: setup wns 143.7 tns 0.0, hold wns 9.8 tns 0.0

Four extra iterations removed the overflow. The congestion map
(``reports/grt_congestion.png``) has its warmest areas in the lanes south of
the memory row and along the east arm, none over capacity.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - usage
     - 38.2%
     - 39.1%
     - 17.9%
     - 24.8%
     - 5.9%
     - 0.2%

.. list-table::
   :header-rows: 1

   * - Corner
     - After cts_02
     - Global route, before repair
     - Global route, after repair
   * - SS setup WNS / TNS (ps)
     - +0.1 / 0
     - -66.1 / -5,729
     - +0.1 / 0
   * - SS hold WNS (ps)
     - +13.0
     - -8.4
     - +21.0
   * - FF hold WNS (ps)
     - +9.7
     - -3.5
     - +9.8

With no overflow and M6 and M7 nearly empty, the layer adjustments stay.
