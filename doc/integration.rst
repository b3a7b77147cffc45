Integration notes
=================

The interpolation unit is delivered as one hard macro, ``interp``, placed
once in each shader core. It sits in the corner of the core with the
sequencer in its northeast notch. This document is for the team that places
it and for the designers of the units on its ports.

Views
-----

``make views`` builds the hand-off views from the routed database:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``build/views/interp.gds``
   * - abstract
     - ``build/views/interp.lef``
   * - timing, slow corner (SS, 0.63 V, 100 C)
     - ``build/views/interp_ss.lib``
   * - timing, fast corner (FF)
     - ``build/views/interp_ff.lib``
   * - netlist
     - ``build/views/interp.v``
   * - parasitics
     - ``build/views/interp_ss.spef``, ``build/views/interp_ff.spef``
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``

Each Liberty view is written in a session with only its own corner loaded.
The timing figures of paths through the memories rest on their typical-only
views with a 10% derate, so they are estimates.

Clocks, resets and modes
------------------------

``clk`` runs at 889 ps and ``hclk`` at 2.0 ns, asynchronous to each other.
Both resets are asynchronous and must be held low for at least three cycles
of their own clock while that clock runs. In the ``shift`` mode both clocks
run at 10 ns with ``scan_en`` high; ``scan_in[k]`` and ``scan_out[k]`` are
the ends of chain k.

After a compute reset the ready outputs rise only once the fabric side has
sent its setting, a few ``hclk`` cycles later, so ``hclk`` must run whenever
the compute domain is brought out of reset.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget inside the unit
     - Clock
   * - ``seq_*``
     - 310 ps in and out (sequencer adjacent)
     - ``clk``
   * - ``res_*``
     - 400 ps out
     - ``clk``
   * - ``pix_*``
     - 445 ps in and out
     - ``clk``
   * - ``cw_*``
     - 490 ps in and out (setup block farther)
     - ``clk``
   * - ``ahb_*``
     - 1.0 ns in and out
     - ``hclk``

Budgets count from the mean clock arrival at the unit's port registers.
Every output comes from a register.

Obligations of the units on the ports
-------------------------------------

- The sequencer keeps granting bundles while ``seq_busy`` is high; each
  replay takes a normal grant.
- The sequencer sends each wave's clauses in order, exactly one of them
  with the ``last`` flag.
- The rasterizer sends each wave's 64 pixel indices exactly once, waves in
  order, and marks the half in bit 107 of the pixel word.
- Primitive setup writes a primitive's coefficients no later than the cycle
  in which the rasterizer's first pixel of that primitive is taken, uses
  each primitive slot for one primitive within a wave, sends the writes
  that a wave needs before writes that reuse its slots, and reuses a slot
  only after the last pixel of its previous primitive has been taken.
- A register-file write that is on a result port during a stall cycle is
  taken in the next cycle without stall.

The document "Interface of the interpolation unit" gives these rules and the
outcome of every case in which requests meet.

Changing the cache partitioning
-------------------------------

Stop clauses, pixels and cache writes and let the last wave finish; write
CONFIG; poll STATUS until bit 0 is low; reload every primitive; resume.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The block uses every layer up to
M7, which also carries supply straps every 10.8 um, and holds only supply
straps on M8 and M9. The chip's grid is expected to connect to the M9 straps at a pitch of
50 um or finer in each direction for each rail, which is the pitch at which
the unit's static drop was analysed. The unit's share of the drop is 3% of
the supply on each rail.

Verification
------------

The testbench ``tb/interp_tb.sv`` drives the unit through its ports alone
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
       granted, rasterizer running ahead; prints ``wave_cycles`` and
       ``latency_cycles`` and gives the activity for power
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

Checks that hold in every run: X writes exactly 11 unstalled cycles after
their grant and Y writes three after their X write with the same fields, no
register, group and lane written by both ports in one cycle, outputs held
while valid is low, zero data in lanes outside the mask, and no unknown
output after reset.

``scripts/lanes_sim.sh`` runs ``workload`` and ``conflicts`` at ``LANES`` 1
and 3 on run-time copies of the top and the bench, since the sign-off bench
runs the default ``LANES`` only.
