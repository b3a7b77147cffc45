RTL freeze
==========

The RTL is frozen at commit 5525453, the last commit that changed ``rtl/``.
The first full sign-off run (route_02) and the run after its fixes called
for no RTL change: every miss they found lay in the constraints, the power
grid, the clock tree or the ECO. Coverage stands at 100% of lines and 99.3%
of branches; the one branch not reached is the rounding carry of a short
sum in ``interp_fma_sum``. After this record, an RTL change needs a reason
from a report, a review or a failing test, given in its commit.

The outline follows from the cell area after scan at 54% utilization of the
L, in a box of aspect 1.6 with a notch of 40% of each side at the northeast
corner. The floorplan script computes it from the synthesized netlist, and
the placed design then measures it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells after scan (synthesized netlist)
     - 7,573.1 um2, 7,061 flops
   * - memories (six 256x128, one 128x64)
     - 8,707.8 um2
   * - L-shaped core
     - 30,315.7 um2
   * - die box
     - 243.648 x 152.280 um (aspect 1.600)
   * - notch, northeast
     - 97.416 x 61.020 um (40.0% x 40.1%)
   * - die area
     - 37,102.7 um2 of box, L of 31,158.4 um2
   * - utilization of the L core after placement
     - 53.7% (runs place_04 and route_03)

The frozen outline for the specification's limits is the die box of
243.648 x 152.280 um with the notch above, core margin 1.08 um.
