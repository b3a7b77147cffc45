# cairns-interp

The interpolation unit of a clause-based GPU shader core. It evaluates
perspective-correct attribute planes for the two VLIW slots that the
sequencer lends it: a perspective unit forms 1/q and the corrected
barycentrics of each pixel, a two-bank parameter cache of six SRAMs holds the
plane coefficients, and for each lane the X slot computes p1 = i x dP1 + P0
and the Y slot p2 = j x dP2 + p1 in binary32. It is hardened flat on ASAP7 at
1.125 GHz (889 ps) as the block `interp`, with `LANES` = 2, in an L-shaped
outline with the sequencer in its northeast notch, and in a 1.2 GHz grade
(833 ps) that drops into the same place.

## State at this commit

**Release 2.1, the 1.2 GHz grade with spare cells and two mends: signed
off** by one `make signoff` from a new clone and an empty build folder
(run spares_03, commit 9d72b5c). It is the release for tape-out.

| Configuration | Release | State | Sign-off run, commit |
|---|---|---|---|
| `interp_fast_spares` | 2.1, 1.2 GHz grade with spare cells and the two mends | SIGNOFF PASS, release check passed | spares_03, 9d72b5c |
| `interp_eco1` | 1.1, ECO on 1.0.1 | SIGNOFF PASS, release check passed; carries both defects | spares_03, 9d72b5c |
| `interp` | 1.0.1 | SIGNOFF PASS, release check passed; carries both defects | spares_03, 9d72b5c |
| `interp_fast` | 2.0, 1.2 GHz grade | SIGNOFF PASS, release check passed; carries both defects; not built by `make signoff` (`make fast` builds it) | fast_02, 709eec7 |

One `make signoff SIGNOFF_FLAGS=--record JOBS=8` in a new clone of commit
9d72b5c with an empty build folder (run spares_03) built release 1.0.1 and
its ECO to release 1.1 and, beside them, release 2.1, each from synthesis
with no step by hand. It gave SIGNOFF PASS for `interp` (28 checks passed),
`interp_eco1` (29) and `interp_fast_spares` (29), with every own check and
the mends' tests passing, and ended with exit 0 after 10,650 s. `signoff
run --release` on that build then gave SIGNOFF PASS for each (29, 30 and 30
checks passed). The run built run fast_02's final layouts of releases 1.0.1
and 1.1 and run spares_02's of release 2.1 byte for byte, so the figures
below, which name those runs, are this run's too. The commit that carries
this README adds to 9d72b5c documents and run records only, which `make
signoff` does not read.

**Defects of releases 1.0.1, 1.1 and 2.0.** These releases keep their
databases and sign-off records, and carry both defects that release 2.1
mends:

- An empty-mask cache write to a slot that the current wave uses hangs the
  unit for good. The write joins the write sequence, so the pixels of its
  slot taken after it wait for it, and it waits at the head of the write
  buffer until its slot is busy in neither half, which never happens while
  the wave waits for those pixels. `pix_ready` then stays low, and
  `cw_ready` falls too once later writes fill its skid buffer, until a
  compute reset.
- A compute reset of 3 to 6 `clk` cycles can break the status handshake.
  The compute side loads a new status word at the first edge after its
  reset, while the fabric may still be capturing the old one, so STATUS
  and CONFLICTS can read a word that the compute domain never held, and the
  loop can carry several requests until a fabric reset or a compute reset
  of seven cycles or more.

Release 1.0 (commit 928da3e) is withdrawn: it did not rebuild from an empty
build folder, and its clock and stall reports timed without parasitics
(run route_07). Release 1.0.1 replaces it with the same function.

## Release 2.1: spare cells and the two mends

![Placed cells by unit, release 2.1, run spares_02](runs/units_spares_02.png)

Placed cells of release 2.1 by unit (`make fast-spares`; run spares_03
drew the same picture byte for byte), drawn as for the other releases; the
spare and tie cells belong to no unit and are not drawn.

Release 2.1 is release 2.0's grade built from synthesis of mended sources
(`mend/rtl.patch` on release 1.1's patched copy, in `build/mend/src`; `make
mend-tests` for their tests):

- A cache write with an empty mask has no effect, as the interface states:
  it leaves the skid buffer without entering the write buffer or the write
  sequence.
- After a compute reset the compute domain loads its first status word 16
  `clk` cycles after the reset, so the fabric never captures a word that
  changes under it.

It carries 50 clusters of spare cells over the standard-cell area, so that
a fix found after tape-out can be made in metal only (document
"Interpolation unit specification", sections Spare cells and Clocks and
resets). Each cluster holds two `INVx1`, one `INVx2`, one `BUFx2`, two
`NAND2x1`, two `NOR2x1`, one `AOI21x1`, one `OAI21x1`, one `XNOR2x1` and
one scan flop `SDFHx1`, with every input on one `TIELOx1` and every output
open: 600 spare cells and 50 tie cells in 69.3 um2 (0.35% of the rows). The
clusters stand on a 24.0 x 21.45 um grid whose columns run down the memory
channels, with a bar of 28.7 um (Manhattan) from any register or clock
gate to the nearest full cluster.

After the ECO rounds a fix stage on the routed database (`flow/fix.tcl`;
specification, flow section) clones every clock gate whose registers see
more than 55 ps of clock slew at TT, and routes again every net with a V1
cut closer than 23 nm corner to corner to another V1, which the kit's rule
deck forbids and the router's rules allow. In run spares_03 it cloned one
gate (64.9 ps before) and rerouted one net, whose V1 stood 18.4 nm from
the clock pin cut of an `ICGx8DC`. It finds both by rule. Run spares_02
signed off the same database with that net and via place given to the
stage as settings (`FLOW_FIX_REROUTE_NETS`, `FLOW_FIX_VIA_BLOCKS`), which
`make fast-spares` sets at commit 47a4df8 and no release sets now; the
stage still takes them.

Figures are from run spares_03 (`make signoff` on commit 9d72b5c).
Timing is sign-off's, on parasitics extracted from the routed layout, with
5% OCV. Memory-related figures rest on the typical-only SRAM views and are
estimates. `runs/spares_02.rst` compares each stage and class of worst path
with release 2.0's run fast_02; `runs/spares_03.rst` holds the one-pass
run.

| Target | Requirement | Result | Source |
|---|---|---|---|
| compute clock, setup at SS | 833 ps, slack not negative | +18.0 ps | sign-off |
| hold at SS, TT and FF, `func` and `shift` | slack not negative | SS +17.1 ps, FF +5.8 ps | sign-off |
| scan shift at 100 MHz | slack not negative | setup +4.91 ns, hold as above | sign-off |
| placed timing at SS before the tree, LVT only | within 5% of the period (42 ps) | -47.8 ps, missed; the tree stage closed it | placement stage |
| stall to every clock-gate enable, SS | met in the cycle it arrives | +47.8 ps to 435 register gates, +40.0 ps to the 8 memory gates | stall report |
| register skew of `clk` | at most 40 ps at SS and FF | 29.8 ps at SS, 27.0 ps at FF | clock report |
| memory clock lead over input registers at FF | 20 to 40 ps | 23.9 to 33.0 ps (mean of each memory's input registers) | clock report |
| latency, cycles per wave | at most 17, 256 | 14, 256 | sign-off, bench `workload` at 833 ps |
| SLVT share | at most 32% | 0.28% (171 of 61,251 cells), all from setup repair | SLVT share check |
| outline, pins, ports | release 1.0.1's | same (sign-off's frozen check); die 37,102.7 um2 | sign-off; floorplan check, LEF check |
| scan chains | eight, within 2% | 883 and 884 flops, spread 0.11% | floorplan and chain check |
| spare cells | the plan's mix in 50 clusters, every register and clock gate within 28.7 um of a full cluster | 50 clusters of the planned mix, 600 spares and 50 ties, no spare in a chain or on a clock net; largest distance 22.41 um, mean 10.49 um | spare check |
| static IR drop | at most 3% per rail | `VDD` 1.12% (7.8 mV), `VSS` 1.42% (9.9 mV), estimate | sign-off |
| power on the sustained workload | none stated | 53.6 mW, of which 23.2 mW memories, 6.9 mW clock and 1.0 mW leakage, estimate | sign-off |
| placed cells | about 52,000 | 61,251 (59,195 synthesized) | sign-off |
| clock slew at registers, TT | at most 60 ps (sign-off) | 54.0 ps | sign-off |
| clock skew, port skew (sign-off) | within sign-off's bars | 29.8 ps, 13.0 ps | sign-off |
| DRC, LVS | clean | 0 markers judged, LVS passed | sign-off |

## Release 2.0: the 1.2 GHz grade

![Placed cells by unit, release 2.0, run fast_02](runs/units_fast_02.png)

Placed cells of the grade by unit (`make fast`), drawn as for release
1.0.1 below: the same memory row, bend and notch.

Release 2.0 has release 1.1's function and cycle behaviour at every port
with `clk` at 833 ps, built afresh from synthesis in release 1.0.1's
outline, pins and macro places, so that its LEF differs from release 1.1's
only in its obstructions (document "Interpolation unit specification",
section 1.2 GHz grade). Its flow is release 1.0.1's stages with the grade's
settings (`make fast`, build folder `build/fast`): the grade's constraints,
SLVT beside LVT for setup repair only, the fixed outline, M6 to M8 power
straps at twice the density, and a hold margin on the scan inputs. No RTL
change was needed. Release 2.1 replaces it for tape-out, so `make signoff`
no longer builds it.

Figures are from run fast_02 (`make signoff` on commit 709eec7, which
built it in one pass with releases 1.0.1 and 1.1; the release check passed
on that build). Timing is
sign-off's, on parasitics extracted from the routed layout, with 5% OCV.
Memory-related figures rest on the typical-only SRAM views and are
estimates. The worst paths of each class, before and after, are in
`runs/fast_02.rst`.

| Target | Requirement | Result | Source |
|---|---|---|---|
| compute clock, setup at SS | 833 ps, slack not negative | +6.2 ps (`pix_valid` input paths into the pixel skid buffer); register paths +16.4 ps in the project's path report | sign-off; `make path-classes` |
| hold at SS, TT and FF, `func` and `shift` | slack not negative | SS +22.2 ps, FF +6.3 ps (a pixel-buffer memory pin) | sign-off |
| scan shift at 100 MHz | slack not negative | setup +4.91 ns, hold as above | sign-off |
| placed timing at SS before the tree, LVT only | within 5% of the period (42 ps) | -26.3 ps | placement stage |
| stall to every clock-gate enable, SS | met in the cycle it arrives | +45.4 ps to 429 register gates, +42.3 ps to the 8 memory gates | stall report |
| register skew of `clk` | at most 40 ps at SS and FF | 32.3 ps at SS, 28.4 ps at FF | clock report |
| memory clock lead over input registers at FF | 20 to 40 ps | 23.5 to 37.2 ps (mean of each memory's input registers) | clock report |
| latency, cycles per wave | at most 17, 256 | 14, 256 | sign-off, bench `workload` at 833 ps |
| SLVT share | at most 32% | 0.18% (104 of 58,507 cells), all from setup repair; no flop, clock gate, clock cell or stall tree cell | SLVT share check, unit count |
| outline, pins, macros | release 1.0.1's L, pins and macro places | same; die 37,102.7 um2 | floorplan check against release 1.0.1, LEF check against release 1.1 |
| scan chains | eight, within 2% | 883 flops each, spread 0% | floorplan and chain check |
| static IR drop | at most 3% per rail | `VDD` 1.11% (7.8 mV), `VSS` 1.39% (9.8 mV), estimate | sign-off |
| power on the sustained workload | none stated | 52.8 mW, of which 23.2 mW memories, 6.6 mW clock and 1.0 mW leakage, estimate | sign-off |
| placed cells | about 52,000 | 58,507 (57,175 synthesized) | sign-off |
| clock slew at registers, TT | at most 60 ps (sign-off) | 58.9 ps | sign-off |
| clock skew, port skew (sign-off) | within sign-off's bars | 32.3 ps, 12.0 ps | sign-off |
| signal layers | M1 to M7, M8 and M9 for power | met | sign-off |
| DRC, LVS | clean | 0 markers judged, LVS passed | sign-off |

## Releases 1.0.1 and 1.1: the 1.125 GHz grade

![Placed cells by unit, run route_07](runs/units_route_07.png)

Placed cells of run route_07 by unit (`make picture`), with routing, power
and fill hidden. The six parameter-cache memories line the north edge, the
pixel buffer sits at the bend, and the legend fills the northeast notch kept
for the sequencer. Clock-tree cells are only outlined.

Figures are from run route_07 (`make signoff` on commit 4f7d6e5) unless a
row says otherwise; runs fast_02 and spares_03 built release 1.0.1 again
with the same sign-off figures, and the same final DEF in both. Timing is
sign-off's, on parasitics extracted from the routed layout, with 5% OCV. Figures that
involve the memories (their paths, clocks, power and IR drop) rest on the
typical-only SRAM views with a 10% derate and are estimates.

| Target | Requirement | Result | Run |
|---|---|---|---|
| compute clock, setup at SS | 889 ps, slack not negative | +7.6 ps (`cw_valid` input paths; register paths +13.5 ps or more) | route_07 |
| hold at SS and FF, `func` and `shift` | slack not negative | SS +18.9 ps, FF +5.3 ps | route_07 |
| scan shift at 100 MHz | slack not negative | setup +4.89 ns, hold as above | route_07 |
| stall to every clock-gate enable, SS | met in the cycle it arrives | +57.5 ps to 431 register gates, +52.9 ps to the 8 memory gates | route_07, stall report |
| register skew of `clk` (specification, 40 ps) | at most 40 ps at SS and FF | 29.8 ps at SS, 26.0 ps at FF | route_07, clock report |
| memory clock lead over input registers at FF | 20 to 40 ps (specification) | 25.5 to 36.9 ps | route_07, clock report |
| latency, issue to Y write | at most 17 cycles | 14 | route_07, bench `workload` |
| cycles per 64-pixel wave of eight components | 256 | 256 | route_07, bench `workload` |
| throughput | one pixel-component per lane per cycle | 1.000, 4.50 x 10^9 lane writes a second | bench_03 |
| placed cells | about 52,000 | 58,470 with tree, repair and taps (55,247 after placement); 3,941 decap cells besides | route_07 |
| utilization of the L | 54% | 53.7% after placement | route_07 |
| die area (outline frozen with the RTL) | at most 37,102.8 um2 | 37,102.7 um2, 243.648 x 152.280 um with a 97.416 x 61.020 um notch | route_07 |
| scan chains | eight, within 2% | 882 to 883 flops, spread 0.11% | route_07 |
| SLVT share | at most 32% | 0% (LVT only) | route_07 |
| signal layers | M1 to M7, M8 and M9 for power | met | route_07 |
| static IR drop | at most 3% per rail | 2.73% (19.1 mV), estimate | route_07 |
| power on the sustained workload | none stated | 50.7 mW, of which 23.0 mW memories and 6.1 mW clock, estimate | route_07 |
| clock slew at registers, TT | at most 60 ps (sign-off) | 55.4 ps | route_07 |
| clock skew, port skew (sign-off) | within sign-off's bars | 29.8 ps, 9.9 ps | route_07 |
| DRC, LVS | clean | 0 markers judged, LVS passed | route_07 |

## Release 1.1: the ECO

`make eco1` applies `eco/rtl.patch` and `eco/bench.patch` to a copy of the
sources in `build/eco1/src`, synthesizes the patched RTL, and runs the ECO on
release 1.0.1's final database: `eco/place.tcl` inserts the new logic at
the changed pins and legalizes it with every start cell locked,
`eco/route.tcl` routes only the nets of new cells, `eco/repair.tcl` repairs
around new cells only and `eco/shift.tcl` checks the shift mode. Fill, GDS,
views and the picture then come from release 1.0.1's own stages, run on
`build/eco1`. The specification's flow section says how the patch was
found, and the design review table has the review of the change (rows V1
to V12).

![The ECO's cells in the southeast corner, run eco1_02](runs/eco_cells_eco1_02.png)

The 84 cells of release 1.1 (highlighted) among release 1.0.1's cells in
the southeast corner, where the AHB slave, the settings handshake and the
conflict counter lie (`make eco1`).

Figures are from run eco1_02 (commit 85199c2); runs fast_02 and spares_03
gave the same sign-off figures. Memory-related figures are estimates, as
above.

| Figure | Bound in `signoff/interp_eco1.toml` | Result |
|---|---|---|
| cells added | at most 100 (84 for the patch, 16 for repair) | 84 (81 gates, 3 scan flops) |
| start cells removed, resized, moved | none | 0, 0, 0 |
| nets rerouted | at most 250 | 171 (151 on new cells, 20 moved by the router) |
| setup at SS, `func` | slack not negative | +4.9 ps (`cw_valid` input paths, whose port reference register moved; the paths are unchanged) |
| hold at SS and FF, `func` and `shift` | slack not negative | SS +19.1 ps, FF +5.3 ps |
| scan chains | eight, within 2% | 882 to 886 flops, spread 0.45% |
| clock skew, port skew (sign-off) | within sign-off's bars | 29.9 ps, 10.2 ps |
| memory clock lead at FF | 20 to 40 ps | 25.3 to 36.7 ps (clock report) |
| stall to every clock-gate enable, SS | met in the cycle it arrives | +57.6 ps to the register gates, +53.1 ps to the memory gates (stall report) |
| latency, cycles per wave | at most 17, 256 | 14, 256 (bench `workload`) |
| coverage, mutants | sign-off's bars | lines 100%, branches 99.3%; 93.3% and 100% caught |
| power, IR drop | IR at most 3% | 50.7 mW, 2.73% (estimates) |
| DRC, LVS | clean | 0 markers judged, LVS passed |

## Hand-off

`make fast-spares` builds release 2.1's views from its finished database
into `build/fast_spares/views/`, and `make fast-spares-checks` reads them
back in OpenROAD. Under the same file names, `make views` builds release
1.0.1's into `build/views/`, `make eco1` release 1.1's into
`build/eco1/views/` and `make fast` release 2.0's into `build/fast/views/`,
each with its read-back (`make views-check`, `make eco1-checks`, `make
fast-checks`). `doc/integration.rst` says what each holds.

| View | File | Make target |
|---|---|---|
| layout | `interp.gds` | `make views` (from `make gds`) |
| abstract, the L on the OVERLAP layer | `interp.lef` | `make views` |
| timing at SS and at FF, one session each | `interp_ss.lib`, `interp_ff.lib` | `make views` |
| netlist | `interp.v` | `make views` |
| parasitics | `interp_ss.spef`, `interp_ff.spef` | `make views` |
| stand-alone constraints | `func.sdc`, `shift.sdc` | `make views` |
| specification, interface, integration notes | `doc/` | |
| reference model | `model/` | |

## Closed and open

Closed, release 2.1:
- The two mends (`mend/rtl.patch`) in release 2.1's sources, each with a
  test that fails on release 1.1's sources and passes on the mended ones
  (`make mend-tests`, in CI and in `make signoff`); the specification's
  handshake paragraph and the status crossing's reason describe the mended
  design.
- The interface and integration documents say what a reader had to guess
  before: transfers sampled in a fabric reset, the order of clauses across
  waves, reads of any size, the STATUS bits, an empty clause's grant cost,
  the age of the CONFLICTS copy (at most 16 `hclk` cycles; 11.0 measured),
  the ready rise after a compute reset (within 40 `hclk` cycles; 22.2
  measured), setting changes during a stall, CONFIG after a fabric reset
  during a restore, and when `hclk` must run.
- The spare plan in the specification, reviewed before the first run
  (design review rows S1 to S8), the spare stage, off by default, and the
  own spare check with eight damaged copies, each of which fails.
- The fix stage finds what it mends by rule: clock gates over 55 ps of
  clock slew at TT and V1 cuts closer than 23 nm corner to corner to
  another V1. Its check step fails on release 2.1's unfixed database (one
  gate, one cut) and passes on the fixed one.
- Release 2.1 signed off together with releases 1.0.1 and 1.1 in one
  `make signoff` from a new clone and an empty build folder, with every
  own check passing on the three databases and the release check passing
  for each (run spares_03).

Closed, release 2.0:
- The 1.2 GHz grade built afresh from synthesis of release 1.1's patched
  sources at 833 ps, in release 1.0.1's outline, pins and macro places,
  with no RTL change: placed timing with LVT alone within 5% of the period
  (-26.3 ps), then closed by the tree stage, global route and two ECO
  rounds on the routed database with 104 SLVT cells (0.18%), all picked by
  setup repair (runs fast_trial_01, fast_01, fast_02).
- The grid below M9 at twice the density, which took the static drop on
  `VDD` from 2.85% on release 1.1's grid to 1.11% (estimates).
- The flow's settings as variables whose defaults rebuild release 1.0.1
  (run fast_02 printed route_07's figures line for line).
- Design review rows G1 to G7 on the grade's section of the specification.
- Sign-off of the grade with releases 1.0.1 and 1.1 in one `make signoff`
  from a new clone and an empty build folder, every own check passing on
  the three databases, and the release check passing for each (run
  fast_02, commit 709eec7).

Closed, releases 1.0.1 and 1.1:
- Specification, interface, arithmetic, review and integration documents
  (`doc/`), with the clock tree, its skew target and the decap placement.
- Reference model (`model/`), 132 tests; reciprocal checked over all 2^23
  fractions (within 0.567 ulp).
- Murphi models of the buffer ownership rules (`make model`, outside CI).
- Full-size RTL of every unit, frozen (run freeze_01). The nine-run
  testbench passes on RTL and on both netlists; coverage is 100% of lines
  and 99.3% of branches; the mutant check catches 28 of 30 and 20 of 20 in
  control logic.
- Own RTL simulation at `LANES` 1 and 3 (`scripts/lanes_sim.sh`).
- Balanced clock tree: every gated branch and ungated group is brought to
  one arrival, the chains are stitched again by clock net, and the ECO no
  longer offsets clocks (runs cts_03, route_06, route_07).
- Sign-off of the routed block in one pass from an empty build folder:
  SIGNOFF PASS in run route_07, and the release check passed.
- The ECO's reroute leaves the old wires to the global router and stops on
  any routing violation.
- Memory clock leads inside the window of 20 to 40 ps at FF (run
  route_07).
- Liberty views with `VDD` and `VSS` as `pg_pin` groups and a voltage map
  of each corner.
- Own checks in `make signoff`, each failing on its damaged input:
  four-state simulation on RTL and netlist, scan shift through all eight
  chains, SLVT share, register clock skew, insertion and memory clock lead
  per clock on extracted parasitics, stall slack, the LEF against the L,
  the pins and the GDS, the Liberty views' supplies, the floorplan and
  chain check, and the read-back of every view.
- Release 1.1 as an ECO on release 1.0.1's database (runs eco1_01 and
  eco1_02), signed off in one pass together with release 1.0.1: the
  patch covers every output and register whose function changed, the
  equivalence and RTL checks pass on its netlist, the frozen check passes
  with no start cell moved, resized or removed, and every own check passes
  on its database. The change was reviewed before the RTL patch (design
  review rows V1 to V12); that review also found a one-cycle window in
  which release 1.0.1's STATUS bit 0 reads 0 while a setting transfer
  starts, which release 1.1 closes.
- The patched bench keeps every run of release 1.0.1's bench and adds the
  run `clear`. The new cases fail on release 1.0.1's RTL, and release
  1.0.1's bench fails on release 1.1's RTL only at its ID version checks
  and at the STATUS read after the CONFLICTS writes that it expected to be
  ignored (`runs/eco1_01.rst`).

Open, release 2.1:
- Placed timing was -47.8 ps, over the 42 ps that the grade allows at
  placement; the tree stage closed it with 83 SLVT cells. Synthesis of the
  mended sources gives 2,020 more cells than release 2.0's, 1,537 of them
  in lane 1 and 409 in the perspective unit, whose sources did not change;
  the cause in the mapper was not traced.
- The tree stage sizes a clock gate for 50 ps at SS on placement wires and
  clones it only when the largest size misses that, which let one gate
  reach 64.9 ps at TT once routed. The rule is kept because it built the
  other releases' databases, and release 2.1 relies on the fix stage to
  clone such gates after routing.
- The fix stage's V1 search uses the deck's 23 nm for every pair, since it
  does not tell M2 end caps apart: a routed cut between 23 and 30 nm of
  another cut without an end cap would be left to sign-off's DRC. The
  deck's 27 nm for cuts on neighbouring M2 tracks that are not aligned is
  not searched either.
- `empty_write` checks only attribute 0's coefficients, so an empty write
  that wrongly landed at its own attribute would go unseen, and
  `status_reset` reads the synchronizers by name.
- A stall term that must sit in series with the stall at a far memory gate
  costs 42 to 73 ps against +40.0 ps and is out of reach of a metal-only
  fix; the plan puts new stall terms on the register side of the gate's
  enable instead (design review row S1). No trial fix has been run.
- The build of release 1.0.1 made beside run spares_02 differed from runs
  fast_02 and spares_03 from global route on and ended in another final
  DEF, though its sign-off passed with the recorded figures; the cause was
  not traced (`runs/spares_03.rst`). The stages after routing, the fix
  stage included, are built to find their faults again on other routes.
- The spare stage and the fix stage are not in CI, which runs the flow
  through placement only.

Open, release 2.0:
- Both defects above (the empty-mask cache write and the status loop after
  a short compute reset), which only release 2.1 mends.
- Release 2.0 has not been built again since run fast_02; a later
  synthesis of its sources gave run fast_02's netlist byte for byte.
- The ECO stage keeps an extra hold margin (15 ps) on the `scan_in` ports
  only, because sign-off picks the port budgets' reference register by its
  own rule; the other inputs rely on the flow's own timing agreeing with
  sign-off's, which it did in runs fast_01, fast_02, spares_02 and
  spares_03 but is not proved.
- Placed timing was -26.3 ps on the strengthened grid against -14.0 ps in
  the trial on release 1.1's grid; the cause was not examined. The stall
  kept +42.3 ps to the memory gates where +16 ps was expected; that
  difference was not traced either (run fast_02).
- Power and IR drop rest on the memories' estimated power and typical-only
  views. An analysis of grid variants gave no usable baseline, so the grid
  was chosen from release 1.1's measured drop.
- The grade's views have not been timed in a chip, as for the other
  releases.

Open, releases 1.0.1 and 1.1:
- Both defects above, which only release 2.1 mends.
- The ECO's repair times the functional constraints with `scan_en` free,
  which covers every scan link at SS and FF; the shift mode is checked by
  `eco/shift.tcl` and by sign-off but has no repair of its own.
- The cycle in which the compute domain applies a clear is not visible at
  the ports. The bench checks exact counts where no replay can occur and
  bounds in traffic, so a count of 1 for 0 after a replay in the clear's
  own cycle would pass, and a clear in flight when a fabric reset starts is
  not aimed (design review rows V11 and V12).
- Two mutants survive: the pixel-buffer read clock enabled with no read,
  and a perspective multiplier stage reloaded unchanged. A bench check on
  the clock-gate enables was tried and is refused by sign-off's design
  check, because a bench may not reach inside the design (run bench_03).
- The perspective unit (13,478 placed cells with its skid buffer) and the
  cache control (5,180) are over the requirements' estimates of 8,500 and
  3,000, for the reasons in the specification's units section.
- The stand-alone constraints name internal register pins, so they serve
  the netlist view and not the Liberty model (run views_01).
- Hold at FF has a few ps at sign-off. A 10 ps ECO margin stopped the
  detailed router on pins without access (runs route_04, route_07), so the
  margin stays at 5 ps.
- No chip-level run exists: the abstract has not been placed beside a
  sequencer, and the block's IR drop has not been combined with a chip
  grid's.

## Building

Tools needed on the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 with numpy and pytest, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
`rumur` (Debian package) is needed for `make model` only.

The test command is `make ci`; `.ci/run` installs what it uses and calls
it. It passed in a new clone with an empty HOME in 603 s on commit a71a623.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, mutant and coverage checks, the ECO's patches applied and `interp_eco1`'s lock, design and bench checks, the lock checks of `interp_fast` and `interp_fast_spares`, the own simulations at `LANES` 1 and 3, the mends' tests, the flow through placement, sign-off's early check and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/interp/` |
| `make signoff` | two lanes side by side: every stage of release 1.0.1 to GDS, the views and the picture, the ECO of release 1.1 with its views, then `signoff run` of `interp` and `interp_eco1` and the own checks on both; and release 2.1 to GDS with its views, then `signoff run` of `interp_fast_spares`, the own checks with the spare check, and the mends' tests |
| `make eco1` | the patched copy of the sources, its synthesis, the ECO's stages on release 1.0.1's database, and release 1.1's GDS, views and pictures in `build/eco1/` |
| `make eco1-checks` | the own checks and the views' read-back on release 1.1's database |
| `make fast` | the 1.2 GHz grade from the patched copy of the sources to GDS, views and picture in `build/fast/`; `make fast-place`, `fast-cts` and so on run one stage |
| `make fast-spares` | release 2.1: the grade from the mended sources with the spare stage and the fix stage, to GDS, views and picture in `build/fast_spares/`; `make fast-spares-place` and so on run one stage |
| `make mend-src`, `make mend-tests` | release 2.1's sources in `build/mend/src`; the mends' tests on them, and the same tests failing on release 1.1's sources |
| `make fast-spares-checks` | the own checks, the floorplan check, the views' read-back and the spare check on release 2.1's database |
| `make fast-checks` | the own checks, the floorplan check against release 1.0.1 and the views' read-back on the grade's database |
| `make path-classes` | worst slack by class of paths, setup at SS and hold at FF, on extracted parasitics (`make fast-path-classes` for the grade); a report for the run records, not a check |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/` |
| `make checks` | four-state simulation, scan shift through every chain, SLVT share, clock report with memory leads, stall report, LEF check, Liberty check |
| `make views-check` | reads every view back in OpenROAD, each corner in a session of its own |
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
