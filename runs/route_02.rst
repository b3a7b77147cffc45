Detailed route and first sign-off run
=====================================

Detailed routing ran on the global route of run grt_02 and finished clean
in 28 min 21 s on eight threads, with a peak of 21.6 GB::

   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations
   Total wire length = 425500 um.
   Total number of vias = 568820.

The ECO stage of commit 708fa00 then repaired timing on the extracted
parasitics, and the whole sign-off ran on the result (``make signoff``,
17 min on eight jobs). Its verdict was SIGNOFF FAIL, with 21 checks passed
and these failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
   * - slack
     - setup -10.1 ps at SS (5 endpoints); shift-mode hold -177 ps at SS
     - an 81-load select net in lane 1's alignment shifter; functional
       crossing inputs timed in shift mode
   * - electrical
     - 59 pins over the 0.32 ns slew limit at SS, 41 at FF
     - far loads of wide nets and of a few long scan links
   * - clocks
     - clock slew 70.2 ps at TT, 164 of 7,062 flops over 60 ps
     - clock gates sized for 70 ps at SS on placement wires
   * - drc
     - 18 markers of M7.W.2
     - via stacks from M6 to M8 along the whole length of each M6 strap
   * - grid, ir
     - 38 supply pins on no net; IR not run
     - global_connect skips the stall tree's dont_touch cells
   * - crossings
     - an entry for mode shift matched nothing
     - mode shift is not searched
   * - record
     - no runs/signoff.csv
     - first run

The own checks passed: the four-state simulation on RTL and the synthesized
netlist, the scan shift through all eight chains of 882 and 883 flops, the
SLVT share (0 of 58,840 cells) and the floorplan check on the placed
database, each with its self-test failing on a damaged copy.

The worst setup path at SS::

   81   82.8  104.9   41.6  703.8 ^ place1012/Y (BUFx10_ASAP7_75t_L)
    2    2.7   91.8  173.0  876.8 v _068612_/Y (NOR2x1_ASAP7_75t_L)
   ...
                                  -10.1   slack (VIOLATED)

The buffer's own slew is 105 ps, but its 81 loads span 26 um, and the far
ones see 0.36 ns, which also makes most of the slew misses. The repair's
rebuffering failed on such nets (RSZ-0075).

Fixes, all in the next run:

- ECO: each net of over 40 loads on a failing setup path is split into
  groups of at most 28 loads along x, with a BUFx6f at the centre of every
  group but the nearest, and repair_design runs with 15% slew and
  capacitance margins before the timing repair. On this route the split
  took 9 nets and 13 buffers, repair_design 69 buffers on 44 nets, and the
  timing repair then found no setup endpoint left to repair.
- Clock tree: gate sizing target 50 ps at SS in place of 70.
- Power grid: M7 straps (0.544 um, VDD and VSS 10.8 um apart) join the M6
  and M8 straps at their crossings, which leaves no M7 shape wider than the
  strap.
- Finish: supplies joined on dont_touch cells.
- Shift constraints: both resets held inactive by case analysis, and hold
  false paths to the D pins that sample the other clock's registers, which
  scan_en deselects while shifting. With these and the crossing entry
  removed, crossings passed and shift-mode hold was met on this database
  (``--only crossings,slack``).
