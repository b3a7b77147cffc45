# cairns-interp

The interpolation unit of a clause-based GPU shader core. It evaluates
perspective-correct attribute planes for the two VLIW slots that the
sequencer lends it: a perspective unit forms 1/q and the corrected
barycentrics of each pixel, a two-bank parameter cache of six SRAMs holds the
plane coefficients, and for each lane the X slot computes p1 = i x dP1 + P0
and the Y slot p2 = j x dP2 + p1 in binary32. It is hardened flat on ASAP7 at
1.125 GHz (889 ps) as the block `interp`, with `LANES` = 2, in an L-shaped
outline with the sequencer in its northeast notch.

![Routed block, run route_04](runs/route_04.png)

**Not signed off.** The RTL is frozen (run freeze_01) and the block has been
through place, clock tree, routing, two ECO rounds, fill and GDS, and through
the whole `signoff run` in both modes at SS, TT and FF. The last run gave
SIGNOFF FAIL with 27 checks passed and one failed, slack: hold at FF misses
by up to 4.0 ps at seven scan links, in both modes. Setup is met. The miss
stands in `signoff/pending`.

## Targets and results

Figures are from `make signoff SIGNOFF_FLAGS=--record` on the flow of
commit 661e3e9 (run route_04, whose first ECO round's database was kept
from run route_03, since that round is unchanged), unless a row says
otherwise. Timing is sign-off's, on parasitics
extracted from the routed layout, with 5% OCV. Figures that involve the
memories (their paths, power and IR drop) rest on the typical-only SRAM
views with a 10% derate and are estimates.

| Target | Requirement | Result | Run |
|---|---|---|---|
| compute clock, setup at SS | 889 ps, slack not negative | WNS +4.2 ps | route_04 |
| hold at SS and FF | slack not negative | SS +1.8 ps; FF -4.0 ps at 7 scan links, open | route_04 |
| scan shift at 100 MHz | slack not negative | setup +4.89 ns; hold +1.8 ps at SS, -4.0 ps at FF, open | route_04 |
| stall to every clock-gate enable | met in the cycle it arrives | met (part of setup at SS) | route_04 |
| latency, issue to Y write | at most 17 cycles | 14 | route_04, bench `workload` |
| cycles per 64-pixel wave of eight components | 256 | 256 | route_04, bench `workload` |
| placed cells | about 52,000 | 59,656 with the tree, repair and taps (55,247 after placement, 57,313 synthesized) | route_04 |
| utilization of the L | 54% | 53.7% after placement | route_03 placement |
| outline | 1.6:1 box, 40% notch | 243.648 x 152.280 um, notch 97.416 x 61.020 um | freeze_01 |
| scan chains | eight, within 2% | 882 to 883 flops, spread 0.11% | route_04 |
| SLVT share | at most 32% | 0% (LVT only) | route_04 |
| signal layers | M1 to M7, M8 and M9 for power | met | route_04 |
| static IR drop | at most 3% per rail | 2.70% (18.9 mV), estimate | route_04 |
| power on the sustained workload | none stated | 50.8 mW, of which 23.0 mW memories, estimate | route_04 |
| clock slew at registers, TT | at most 60 ps (sign-off) | 57.6 ps | route_04 |
| DRC, LVS | clean | 0 markers judged, LVS passed | route_04 |

## Closed and open

Closed:
- Specification, interface, arithmetic and review documents (`doc/`).
- Reference model (`model/`), 132 tests; reciprocal checked over all 2^23
  fractions (within 0.567 ulp).
- Murphi models of the buffer ownership rules (`make model`, outside CI).
- Full-size RTL of every unit, frozen (run freeze_01). The nine-run
  testbench passes on RTL and on both netlists; coverage is 100% of lines
  and 99.3% of branches; the mutant check catches 28 of 30 and 20 of 20 in
  control logic.
- Own RTL simulation at `LANES` 1 and 3 (`scripts/lanes_sim.sh`).
- Constraints for the `func` and `shift` modes; sign-off's sdc, exceptions,
  constrained and crossings checks pass.
- Flow to GDS and the hand-off views (`make signoff`): equivalence, RTL
  match, placement, routing, grid, IR drop, power, DRC, LVS, clocks and
  electrical checks pass in run route_04.
- Own checks in `make signoff`: four-state simulation on RTL and netlist,
  scan shift through all eight chains, SLVT share, and the floorplan and
  chain check; each fails on its damaged input.

Open:
- Hold at FF of run route_04: -4.0 ps at seven scan links into lane 1's
  alignment registers, in both modes, listed in `signoff/pending`. A third
  ECO round or a hold margin that allows for the reroute was not run.
- Memory clock lead: four cache macros lead their input registers by 11.6
  to 12.6 ps at FF, under the plan's 20 to 40 ps; hold at their pins is met
  at sign-off.
- The gated clock branches are not balanced against each other (clock skew
  80.8 ps), which costs the lane paths up to 60 ps of capture clock.
- Two mutants survive: power-saving clock enables that no port shows
  (run bench_02).
- The perspective unit (14,373 cells with its skid buffer) and the cache
  control (6,000 cells with its skid buffer) are over the requirements'
  estimates of 8,500 and 3,000; the placed total lies 6% over 52,000, and
  the final total, with the tree, repair buffers and taps, 15% over it.

## Building

Tools needed on the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
`rumur` (Debian package) is needed for `make model` only.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, mutant and coverage checks, the own simulations at `LANES` 1 and 3, the flow through placement, sign-off's early check and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/interp/` |
| `make signoff` | every stage to GDS, the views, the routed picture, the own checks and the whole `signoff run` (about two hours on eight threads) |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/` |
| `make checks` | four-state simulation, scan shift through every chain, SLVT share |
| `make model` | the Murphi models of the buffer ownership protocol |

## Documents

- `doc/spec.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, fields, registers, timing and outcomes
- `doc/arithmetic.rst`: binary32 operations and the reciprocal
- `doc/protocol.rst`: the buffer ownership protocol and its models
- `doc/integration.rst`: integration notes and the testbench runs
- `doc/design_review.rst`: design review table
- `runs/`: run table (`runs.csv`) and a record of each run that decided
  something
