Hand-off views of run route_04
==============================

The views were built with ``make views`` from a copy of the routed database,
GDS, DEF and netlist of run route_04 in a build folder of their own, each
Liberty corner in a session of its own on four threads. They were then read
back with ``make views-check`` and the abstract was checked with
``make lef-check``.

Abstract
--------

``write_abstract_lef`` blocks the notch. Every layer, the implant and well
layers included, carries one rectangle over the whole notch (146.232, 91.26
to 243.648, 152.28 um), except M4 and M5, where 27 and 3 merged obstructions
reach into it. A top would see the notch as part of the block. The abstract
is now cut to the L from the DEF die area, and the L is added as a polygon on
the OVERLAP layer. No pin shape lies in the notch, so no pin was moved::

   lef_outline: M4: 27 obstructions cut to the L, 4126 shapes kept
   lef_outline: M5: 3 obstructions cut to the L, 1842 shapes kept
   lef_outline: nwell: 1 obstructions cut to the L, 0 shapes kept, layer left out
   lef_outline: wrote build/handoff/views/interp.lef, OVERLAP (0 0) (0 152.28) (146.232 152.28) (146.232 91.26) (243.648 91.26) (243.648 0)

The first cut left nine layers (Active, Gate, Pad, the implants and the
wells) with a LAYER statement and no shape, which the read-back found::

   [WARNING ODB-0220] WARNING (LEFPARS-2076): Either PATH, RECT or POLYGON statement is a required in MACRO/OBS. See file build/handoff/views/interp.lef at line 6108.

Such layers are now left out. The kit's tech LEF has its OVERLAP layer
commented out, and without it OpenROAD drops the outline
(``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced``). The
read-back uses a run-time copy of the tech LEF with the layer enabled, and a
top must do the same.

The LEF check takes the outline from the OVERLAP polygon, compares it with
the die area that the GDS holds on 235/0 and with the top cell's box (the GDS
has no shape on the boundary layer 100/0), and holds every obstruction and
pin to the L and every pin to its side and layer. On the raw abstract with
only the OVERLAP polygon added, and on the view::

   FAIL obstructions: 48 of 12225 obstruction shapes outside the L, as LVTN 146.232 91.26 243.648 152.28

   PASS gds: GDS cell box (0.0, 0.0, 243.648, 152.28), die area equals the OVERLAP polygon
   PASS obstructions: 0 of 12197 obstruction shapes outside the L
   PASS sides: 0 pins off their side
   16 passed, 0 failed

The 16 include nine damaged copies (an obstruction and a pin in the notch, a
pin moved to the south edge, a pin on M8, a changed outline, no OVERLAP, an
unreadable line, no LEF, no GDS), each of which fails.

Constraints
-----------

The flow's constraints take the clock latency of the register nearest the
mean arrival from the sign-off command's SDC procedures when they are read.
The integration constraints write it in. It was measured at SS on the copy,
with the parasitics of the views and 5% derate:

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Register nearest the mean
     - Early, late at SS
     - Early, late at FF
   * - func, ``clk``
     - ``g_lane[0].u_lane.u_y.g_hold[1].u_hold.g_slice[0].slice_q[0]$_DFF_P_``
     - 237.8, 283.9 ps
     - 151.0, 178.9 ps
   * - shift, ``clk``
     - ``u_write_skid.entry[1][66]$_DFFE_PP_``
     - 237.8, 276.7 ps
     - 150.1, 173.4 ps
   * - both, ``hclk``
     - ``u_ahb.copy_conflicts[10]$_SDFFE_PP0P_``
     - 53.5, 64.8 ps
     - 32.7, 38.7 ps

A first version subtracted the early latency from the maximum output delays
and the late one from the minimum. Every output then lost 46.1 ps of setup
and hold slack against the flow's constraints, and ``scan_out`` gained
237.8 ps. OpenSTA times an output delay with a reference pin from the
register's late clock path for setup and its early one for hold, and it
leaves the reference out under ``set_max_delay``. The delays now follow it.
The global 5% derate is left to the analysis that reads the constraints, so
it was added in the comparison. ``write_timing_model`` ignores it, since a
model written without it is identical to the view.

.. list-table::
   :header-rows: 1

   * - Worst slack on the copy
     - Flow constraints
     - Integration constraints
   * - func, setup at SS
     - +4.18 ps
     - +4.18 ps
   * - func, hold at SS
     - +1.85 ps
     - +1.85 ps
   * - shift, setup at SS
     - +4887.97 ps
     - +4887.97 ps
   * - shift, hold at SS
     - +25.58 ps
     - +25.59 ps
   * - func, hold at FF
     - -4.04 ps
     - -39.28 ps
   * - func, setup at FF
     - +140.95 ps
     - +35.95 ps

At SS the slack of every port differs by at most 0.05 ps, which is the
rounding to 0.1 ps. The slacks include the memory paths, whose views are
typical only, so they are estimates. At FF the tree is faster and the SS delays do not apply,
so an analysis at FF must take its delays from the FF latencies. Read in
OpenSTA with the netlist view and the kit's SS Liberty, both files give no
warning of their own, and ``check_setup`` reports nothing in the functional mode. In the
shift mode it reports 12,824 unconstrained endpoints, as it does with the
flow's own shift constraints.

Read-back
---------

::

   readback ss lef: interp BLOCK, 243.648 x 152.280 um, 574 signal and 2 supply pins, 12197 obstructions, OVERLAP 2 rectangles of 31158.4 um2 (box 37102.7 um2)
   readback ss lib: note, supply pins VSS and VDD are plain input pins
   readback ss lib: cell interp_ss/interp, 574 pins, 873 arc sets with 1746 arcs (Reg Clk to Q 207, hold 330, max clock tree path 2, min clock tree path 2, setup 332)
   readback ss netlist: 59663 instances, 7 of them macros, 574 ports
   readback ss: PASS

The FF session gives the same counts. A renamed LEF pin, a LEF without the
OVERLAP outline and a missing FF Liberty each made the read-back fail.

Not checked
-----------

- The abstract was not placed or routed in a top, and the pins of the GDS
  were not compared with those of the LEF.
- The SS and FF parasitics are the same extraction, since the kit has one
  rule set.
- The Liberty views give ``VDD`` and ``VSS`` as plain input pins.
- Sign-off was not run on the views.

Generated constraints
---------------------

The hand-resolved constraints were 35 ps off at FF and held for one layout
only. ``make views`` now writes both files with ``flow/integration_sdc.tcl``
from the routed database and the SPEF of the views. It reads the flow's
constraints once per mode and corner, each in a session of its own, and
records the register nearest the mean latency of each clock and that
register's early and late latency. A last step writes every ``-max`` port
delay with the SS late latency and every ``-min`` delay with the FF early
latency. The FF sessions pick other registers than the SS ones::

   integration_sdc func ss clk: g_lane[0].u_lane.u_y.g_hold[1].u_hold.g_slice[0].slice_q[0]$_DFF_P_/CLK, early 237.85, late 283.93
   integration_sdc func ff clk: u_pcache.g_bank[0].g_coefficient[1].u_word.g_slice[0].slice_q[17]$_DFF_P_/CLK, early 150.95, late 178.90
   integration_sdc shift ff clk: u_settings.stat_data[33]$_DFFE_PP_/CLK, early 150.07, late 173.41
   integration_sdc func ff hclk: u_ahb.copy_conflicts[28]$_SDFFE_PP0P_/CLK, early 32.66, late 38.68

The commands are those of the hand-resolved files. The run used another copy
of the same route_04 database, and each corner was timed in a session of its
own with the views' SPEF. The generated files had the 5% derate added, as
before.

.. list-table::
   :header-rows: 1

   * - Worst slack on the copy
     - Flow constraints
     - Generated constraints
   * - func, setup at SS
     - +4.18 ps
     - +4.18 ps
   * - func, hold at SS
     - +1.85 ps
     - -70.69 ps
   * - func, hold at FF
     - -4.04 ps
     - -4.04 ps
   * - shift, setup at SS
     - +4887.97 ps
     - +4887.97 ps
   * - shift, hold at SS
     - +25.58 ps
     - -62.14 ps
   * - shift, hold at FF
     - +7.96 ps
     - +7.96 ps

Setup at SS and hold at FF agree at every port within 0.005 ps. Hold at SS
does not, and stays a miss. With the FF ``-min`` delays, every input loses
and every output gains the difference of the SS and FF early latencies
(86.90 ps on ``clk`` in func, 87.71 ps in shift, 20.85 ps on ``hclk``). The
worst cases are ``scan_in`` in func and ``cw_valid`` in shift. A file with
the ``-min`` delays resolved at SS instead gives +1.85 and +25.57 ps, with
every port within 0.004 ps. A top that checks hold at SS therefore needs
``-min`` delays from the SS latencies, which one file per mode can't carry.
Setup at FF was not compared, since the ``-max`` delays are for SS. The
memory paths rest on typical views, so these slacks are estimates.

The generator stops on a damaged input. A flow constraint that it does not
handle, a port delay with an extra option, another latency procedure, flow
constraints without a global derate, a missing FF record, a record from
another database and a record without ``hclk`` each failed the run. A
database without a clock tree was not tried. Read in OpenSTA with the netlist
view, the generated files give no warning, and ``check_setup`` reports the
same 12,824 unconstrained endpoints in the shift mode as before.
