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

``make views`` writes both files with ``flow/integration_sdc.tcl`` from the
routed database. A first version wrote the tree latencies in as numbers, the
``-max`` delays from the SS latency and the ``-min`` delays from the FF
latency. It matched setup at SS and hold at FF, but hold at SS came out
72.54 ps worse than the flow's in func and 87.72 ps worse in shift, since one
latency can't hold at both corners.

The generator now reads the flow's constraints once per mode at SS with the
views' SPEF, takes the register that ``at_mean_arrival`` picked for each
clock, and writes its clock pin as ``-reference_pin`` in place of the
procedure's result. The budgets stay as the flow has them, and the timer
takes the pin's own arrival at each corner. The picks on the copy::

   integration_sdc func clk: g_lane[0].u_lane.u_y.g_hold[1].u_hold.g_slice[0].slice_q[0]$_DFF_P_/CLK
   integration_sdc func hclk: u_ahb.copy_conflicts[10]$_SDFFE_PP0P_/CLK
   integration_sdc shift clk: u_write_skid.entry[1][66]$_DFFE_PP_/CLK
   integration_sdc shift hclk: u_ahb.copy_conflicts[10]$_SDFFE_PP0P_/CLK

An FF session of the flow's constraints picks other registers
(``u_pcache.g_bank[0].g_coefficient[1].u_word.g_slice[0].slice_q[17]`` for
``clk`` in func, ``u_settings.stat_data[33]`` in shift and
``u_ahb.copy_conflicts[28]`` for ``hclk``). A file names one register, so
the SS pick is written. At FF the SS pick's clock arrives earlier than the
FF pick's, by 0.064 ps early and 0.917 ps late for ``clk`` in func, 0.938 and
1.641 ps in shift, and 0.102 and 0.155 ps for ``hclk``.

Each corner was then timed in a session of its own on the copy
``build/sdcgen/interp`` of route_04 with the views' SPEF of that corner. The
flow's files were read as sign-off reads them, and the generated ones with
the 5% derate added, as a top would.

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
     - +1.85 ps
   * - func, setup at FF
     - +140.95 ps
     - +141.87 ps
   * - func, hold at FF
     - -4.04 ps
     - -4.04 ps
   * - shift, setup at SS
     - +4887.97 ps
     - +4887.97 ps
   * - shift, hold at SS
     - +25.58 ps
     - +25.58 ps
   * - shift, setup at FF
     - +4926.29 ps
     - +4926.29 ps
   * - shift, hold at FF
     - +7.96 ps
     - +7.02 ps

At SS every port has the same setup and hold slack in both files, to
0.001 ps. At FF each port differs by exactly the arrival difference above,
so the inputs lose that much hold and gain setup and the outputs do the
reverse. The two worst slacks that move are ports (``cw_valid`` setup in
func and ``cw_data`` hold in shift). The func hold miss at FF is on internal
scan links and is the same in both. The memory paths rest on typical views,
so these slacks are estimates.

Read in OpenSTA with the netlist view and the kit's SS Liberty, the
generated files give no warning, every ``get_pins`` of a reference register
finds one pin, and ``check_setup`` reports nothing in func and the same
12,824 unconstrained endpoints in shift as the flow's shift constraints.

The generator stops on a damaged input and then leaves no file. A continued
line, a port delay with an extra option, an unknown command, a procedure
variable set twice, flow constraints without a global derate, a clock that
reaches no register (``at_mean_arrival`` then gives no reference pin) and a
missing SS SPEF each failed the run, and so did a session in which
``get_pins`` was redefined to find nothing. A register name with a brace or
backslash was not tried. The sign-off command was not run on the generated
files, and they were not read in a chip top.
