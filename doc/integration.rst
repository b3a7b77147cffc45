Integration notes
=================

The interpolation unit is delivered as one hard macro, ``interp``, placed
once in each shader core. Its outline is an L in a bounding box of
243.648 x 152.280 um, and the sequencer sits in the 97.416 x 61.020 um
notch at its northeast corner. This document is the reference for the chip
top that places the block and for the designers of the units on its ports.
Coordinates are in um from the southwest corner of the bounding box.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Contents
   * - layout
     - ``interp.gds``
     - the routed layout streamed from the final DEF. The kit has no layout
       for its memories, so the seven memory cells are empty.
   * - abstract
     - ``interp.lef``
     - ``CLASS BLOCK`` with ``SIZE`` 243.648 BY 152.28, the L as an
       ``OVERLAP`` polygon, obstructions cut to the L, signal pins and the
       M9 supply straps
   * - timing at SS (0.63 V, 100 C)
     - ``interp_ss.lib``
     - timing model of the routed block
   * - timing at FF (0.77 V, 0 C)
     - ``interp_ff.lib``
     - timing model of the routed block
   * - netlist
     - ``interp.v``
     - the routed netlist without taps and fillers
   * - parasitics
     - ``interp_ss.spef``, ``interp_ff.spef``
     - parasitics extracted from the routed layout
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - stand-alone constraints of the functional and shift modes, copied
       from ``constraints/integration/``

Each Liberty view is written in a session that loads only its own corner,
because with both corners loaded the fast view would take the slow
corner's clock-to-output. Both views are built from the functional
constraints without their driving cell, which the model would otherwise
count into every arc from an input. They give ``VDD`` and ``VSS`` as plain
input pins. The memories have typical views only and carry a 10% derate, so
every timing figure through a memory is an estimate.

The kit's extraction rules have a single corner, so both SPEF files hold
the same parasitics and differ only in their header.

The stand-alone constraints need no helper. The block's clock latencies
are written into their port delays, measured at SS on the routed database
of run route_04 and valid for that layout only. At FF the tree is faster,
so an analysis at FF must take its port delays from the FF latencies that
run views_01 records. The constraints carry the memory derate and leave the
5% on-chip variation of the other cells to the analysis that reads them.

The ``OVERLAP`` polygon is read only when the technology LEF defines the
``OVERLAP`` layer. The kit's technology LEF has that layer in comments,
so the chip's flow must read a copy in which it is enabled, or the
bounding box will keep the sequencer out of the notch.

Pins
----

Every signal pin is a 0.024 um wide rectangle reaching 0.192 um into the
block from its edge, on M4 on the west edge and on M5 elsewhere. Buses run
in ascending bit order from west to east and from south to north. The north
and east edges and the notch's inner west edge hold no signal pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 42 28

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - notch, inner south edge (y 91.260)
     - M5
     - ``seq_stall``
     - x 147.216, 0.984 from the inner corner
   * -
     - M5
     - ``seq_busy``, ``seq_clause_ready``, ``seq_clause_valid``,
       ``seq_grant``
     - x 147.984 to 149.472
   * -
     - M5
     - ``seq_clause[47:0]``, pitch 1.92
     - x 151.200 to 241.680
   * - west (x 0)
     - M4
     - ``res_x_*``, 81 pins
     - y 1.200 to 33.264
   * -
     - M4
     - ``res_y_*``, 81 pins
     - y 33.648 to 65.760
   * - south (y 0)
     - M5
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 49.728 to 81.840
   * -
     - M5
     - ``cw_data[139:0]``, ``cw_ready``, ``cw_valid``
     - x 87.888 to 141.120
   * -
     - M5
     - ``clk``, ``rst_n``
     - x 144.960, 147.408
   * -
     - M5
     - ``pix_data[107:0]``, ``pix_ready``, ``pix_valid``
     - x 151.296 to 209.280
   * -
     - M5
     - ``hclk``, ``hrst_n``
     - x 212.592, 213.792
   * -
     - M5
     - ``ahb_*``, 86 pins
     - x 217.008 to 242.496

The supply pins are the M9 straps described under Power.

Notch
-----

The notch spans x 146.232 to 243.648 and y 91.260 to 152.280. The block
has no cell, wire, via or supply shape in it. In the block's own database
the floorplan covers the notch with a placement blockage and with
obstructions on every layer, which the abstract cuts back to the L, so the
sequencer may place cells and route on every layer from M1 to M9 in the
notch.

The block keeps no routing keep-out of its own along the notch. Its cells
stay 1.08 um inside the outline, but its wires reach within about 0.5 um of
the inner west edge on M5 and M6, the ``seq_`` pins sit on the inner south
edge, and the M9 straps of the east arm end at y 90.3. The sequencer must
keep the usual spacing of each layer from the boundary, as from any other
macro.

Clocks
------

``clk`` (889 ps) and ``hclk`` (2.0 ns) are asynchronous to each other and
enter on the south edge. Each drives its own tree inside the block. The
port budgets below count from the mean arrival of the clock at the block's
registers, so the chip must balance the clocks of the sequencer, the
rasterizer, primitive setup and the register files against the insertion
delays in the table. The figures are those of the clock report of the
final run: the earliest early and latest late arrival at the register clock
pins with the 5% derate, the mean of the pins' midpoints, and the skew
between the two extremes.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Register clock pins
     - Insertion min (ps)
     - Insertion mean (ps)
     - Insertion max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     -
     -
     -
     -
     -
   * - ``clk``
     - FF
     -
     -
     -
     -
     -
   * - ``hclk``
     - SS
     -
     -
     -
     -
     -
   * - ``hclk``
     - FF
     -
     -
     -
     -
     -

Port budgets
------------

Each figure is the part of the cycle that lies outside the block, counted
from the mean clock arrival at the block's registers. An input arrives at
its pin at most that long after the edge, and the path from an output pin
to the register that takes it may use that long, setup included. The block
has the rest of the period, less the 27 ps setup uncertainty. Every output
comes from a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
     - Inside the block
   * - ``seq_*`` in and out
     - ``clk``
     - 310 ps (sequencer adjacent)
     - 552 ps
   * - ``res_*`` out
     - ``clk``
     - 400 ps
     - 462 ps
   * - ``pix_*`` in and out
     - ``clk``
     - 445 ps
     - 417 ps
   * - ``cw_*`` in and out
     - ``clk``
     - 490 ps (setup block farther)
     - 372 ps
   * - ``ahb_*`` in and out
     - ``hclk``
     - 1.0 ns
     - 973 ps
   * - every port, ``shift`` mode
     - both, 10 ns
     - 3.0 ns
     - 6.97 ns

Hold is closed with no delay outside the block. An input may change from
the mean clock arrival on, and an output may change from then on too, so
the chip's hold margin at these ports comes from its own wires and
clock-to-output. Every input is timed as driven by a ``BUFx4`` and every
output with a 5 fF load, so the chip must buffer near the pins where its
drivers are weaker or its loads larger.

``rst_n`` and ``hrst_n`` are asynchronous. Inside the block each reaches the
first stage of its synchronizer within one period of its own clock. In the
functional mode the scan ports are bounded only by one ``clk`` period
inside the block. The block is signed off with 5% on-chip variation, early
and late, and 8 ps hold uncertainty.

Resets
------

``rst_n`` resets the compute domain and ``hrst_n`` the fabric domain. Both
are asynchronous and active low. Each passes a two-flop synchronizer, and
the logic behind it is reset synchronously, so its clock must run for at
least three cycles while the reset is low. When both resets are asserted
together, ``rst_n`` must stay low for at least four ``hclk`` cycles after
``hrst_n`` falls, so that a setting transfer in flight cannot be taken after
the compute reset ends. After a compute reset the ready outputs rise only
once the fabric domain, out of reset, has sent its setting, so ``hclk`` must
run whenever ``rst_n`` is released.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - During the reset
     - First access after it
   * - ``rst_n`` alone
     - the compute domain's queues, pipelines, tags, halves, write buffer
       and conflict counter are reset. ``seq_clause_ready``, ``pix_ready``
       and ``cw_ready`` are low from the third ``clk`` edge with ``rst_n``
       low, and ``seq_busy`` and the result valids are low. CONFIG is kept.
     - a clause, pixel or cache write is taken once its ready rises, a few
       ``hclk`` cycles after the release. The memories keep contents that
       are undefined for use, so primitive setup must rewrite every
       primitive before its pixels.
   * - ``hrst_n`` alone
     - ``ahb_readyout`` is high (from the third ``hclk`` edge at power-up).
       A transfer sampled in reset gets at most two wait states and is
       ignored if the reset lasts longer. Compute traffic continues.
     - a transfer whose address phase comes while the slave is still
       behind its synchronizer is held with ``ahb_readyout`` low and then
       completes. CONFIG is restored from the compute domain. Until then
       CONFIG reads 0 and STATUS bit 0 reads 1, and a CONFIG write wins over
       the restore.
   * - both
     - as for each alone
     - CONFIG and the applied setting are 0

The document "Interface of the interpolation unit", section Resets, gives
the full behaviour.

Obligations of the units on the ports
-------------------------------------

These rules keep the block free of deadlock and its results in order. A
source that breaks them can hang the block. The document "Interface of the
interpolation unit" gives them with the outcome of every case in which
requests meet.

The sequencer:

- keeps granting bundles while ``seq_busy`` is high, because each replay
  takes a normal grant. A grant in a stall cycle is ignored, and a grant
  with no bundle ready is lost.
- sends each wave's clauses in order, with exactly one ``last`` clause for
  each wave.
- drives ``seq_stall`` from a register. The stall freezes the block in the
  cycle it arrives, and stall cycles do not count toward the result
  timing.

The register files of the two slots take the X write 11 and the Y write 14
unstalled cycles after the grant. A write that is on a result port during a
stall cycle must be taken in the next cycle without stall.

The rasterizer sends the waves in order and each wave's 64 pixel indices
exactly once, with the pixel-buffer half in bit 107 of the pixel word. A
wave of fewer than 64 covered pixels is padded with pixels of a loaded
primitive.

Primitive setup:

- uses each primitive slot for one primitive only within a wave.
- writes a primitive's coefficients before the rasterizer sends its first
  pixel. A write taken in the same cycle as a pixel counts as before it.
- sends the writes that a wave needs before writes that reuse that wave's
  slots.
- reuses a slot only after the last pixel of its previous primitive has
  been taken.

Software changes the cache partitioning as follows: stop clauses, pixels
and cache writes and let the last wave finish, write CONFIG, poll STATUS
until bit 0 is low, reload every primitive, and resume.

Scan
----

Every flop is an ``SDFHx1`` scan flop, stitched by location into eight
chains from ``scan_in[k]`` to ``scan_out[k]``. In the ``shift`` mode
``scan_en`` is high, which selects every flop's scan input and enables every
clock gate, both clock ports run from one 100 MHz source, and ``rst_n`` and
``hrst_n`` are held high. The constraints cover the ``func`` and ``shift``
modes only.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Contents
   * - 0, 2, 3, 5
     - 883
     - ``clk`` flops
   * - 1, 4, 6
     - 882
     - ``clk`` flops
   * - 7
     - 883
     - 64 ``hclk`` flops, the lockup latch, then ``clk`` flops

The lengths differ by 0.11%. In chain 7 the ``hclk`` flops of the AHB slave
and its reset synchronizer come first. A ``DLLx1`` lockup latch, open while
the last of them has its clock low, separates them from the ``clk`` flops.
The scan output of ``SDFHx1`` is inverting and the links hold no inverters,
so a chain of odd length delivers the shifted data inverted.

In run route_04 seven scan links into the lane 1 alignment registers miss
hold at FF by up to 4.0 ps, in both modes. This miss is open.

Power
-----

The supply nets are ``VDD`` and ``VSS``. Signals and the block's clocks use
M1 to M7, and M8 and M9 carry only supply straps. The supply pins are the
M9 straps, 1.6 um wide and running north to south. ``VSS`` straps lie at
x = 2.28 + 10.8 k and ``VDD`` straps at x = 7.68 + 10.8 k (left edges), so
each rail has one strap every 10.8 um. They start about 1 um above the
south edge and end at y 151.2 in the west arm and at y 90.3 in the east
arm, below the notch. There are 22 ``VDD`` and 23 ``VSS`` straps.

The block's static IR drop is analysed with ideal supplies at the feed
points below, one for each rail every 50 um in each direction with the
rails alternating along x. They stand for the vias from the chip's grid,
which must reach each of these straps at these points or more densely.

.. list-table::
   :header-rows: 1

   * - Rail
     - y (um)
     - x of the strap centres (um)
   * - ``VDD``
     - 25, 75
     - 30.08, 73.28, 127.28, 170.48, 224.48
   * - ``VDD``
     - 125
     - 30.08, 73.28, 127.28
   * - ``VSS``
     - 25, 75
     - 46.28, 100.28, 154.28, 197.48
   * - ``VSS``
     - 125
     - 46.28, 100.28, 143.48

The analysis takes each ``fakeram_256x128`` at 3.0 mW and the
``fakeregfile_128x64`` at 1.5 mW, the specification's estimates. On the
sustained workload at the typical corner run route_04 gives the following
figures, which are estimates because they rest on these figures and on the
typical-only memory views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (run route_04)
   * - power, whole block
     - 50.8 mW
   * - power, seven memories
     - 23.0 mW
   * - static IR drop, ``VDD``
     - 2.70% of 0.7 V (18.9 mV), at the pixel buffer
   * - static IR drop, ``VSS``
     - 2.54% (17.8 mV)

The block's drop is measured from its feed points, so it adds to the drop
of the chip's grid between the supply and those points. The chip must
budget the two together, since the specification's limit of 3% per rail
covers the block's share alone.

Throughput
----------

The figures of this section come from the sustained workload run of the
testbench.

Runs behind these notes
-----------------------

The pin positions, the shapes at the notch and the scan chains were read by
query from the final database of run route_04. The port budgets come from
the functional and shift constraints and the specification, and the power
and IR figures from the sign-off of run route_04, which passed every check
but hold at FF. The views were built from run route_04 and read back in run
views_01, and were not rebuilt for these notes. No chip-level run was made.
The abstract has not been placed or routed beside a sequencer, the views
have not been timed in a chip, and no chip IR analysis exists.

The testbench ``tb/interp_tb.sv`` drives the block through its ports alone
and compares every write, bit for bit and in order, with the reference
model. The vectors come from ``tests/cases/gen_cases.py``, which builds
every word with the model's own field functions. Each run is selected by
``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - twelve back-to-back waves of two four-component clauses, every bundle
       granted, rasterizer running ahead. It prints ``wave_cycles`` and
       ``latency_cycles`` and gives the activity for power.
   * - ``conflicts``
     - groups in two and three primitives of one bank, masks, replay order,
       ``seq_busy`` and the CONFLICTS register
   * - ``stall``
     - stall at every offset 0 to 15 from a grant, single and repeated, and
       held through a compute reset
   * - ``backpressure``
     - random gaps on every valid/ready port and random grants
   * - ``resets``
     - each reset alone in mid-traffic, both together, a transfer on every
       port in the first cycle after each reset ends
   * - ``special``
     - zeros, denormals, infinities, NaN, negative and extreme q, overflow
       and the flush boundary
   * - ``ahb``
     - every register, ignored writes, back-to-back CONFIG writes, a setting
       change with resident data and reload
   * - ``small_tri``
     - triangles of one to four pixels that reuse slots across waves
   * - ``ownership``
     - pixels in the skid buffer protecting their slot, pixels and writes
       taken in one cycle, release at the last cache read of a replay

Every run checks that X writes come exactly 11 unstalled cycles after their
grant and Y writes three after their X write with the same fields, that no
register, group and lane is written by both ports in one cycle, that
outputs hold while valid is low, that lanes outside the mask carry zero
data, and that no output is unknown after reset.

``scripts/lanes_sim.sh`` runs ``workload`` and ``conflicts`` at ``LANES`` 1
and 3 on run-time copies of the top and the bench, because the sign-off
bench runs the default ``LANES`` only.
