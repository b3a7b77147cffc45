Interpolation unit specification
================================

The interpolation unit evaluates perspective-correct attribute planes for
one shader core. It takes interpolation clauses from the sequencer,
perspective terms from the rasterizer and plane coefficients from primitive
setup, and it returns results through the register write ports of the two
VLIW slots (X and Y) that the sequencer lends it. It is hardened flat on
ASAP7 as one level, ``interp``, at a compute clock of 889 ps
(1.125 GHz), with about 52,000 placed cells and seven SRAMs.

The ports, fields, register map and the outcome of every collision are in
the document "Interface of the interpolation unit". The binary32 operations
and the reciprocal are defined bit for bit in "Arithmetic". The ownership
protocol of the buffers and its model checking are in "Buffer ownership
protocol".

Operation
---------

For each pixel the rasterizer sends i x q1, j x q2 and q. The perspective
unit forms r = 1/q and the corrected barycentrics i = (i x q1) x r and
j = (j x q2) x r, one pixel every two cycles, and writes them into the pixel
buffer at the pixel's index. The pixel's primitive is kept in a tag beside
it. The perspective unit takes a pixel in every other cycle without stall,
since its second Newton step and its final multiplier serve two pixels in
alternate cycles, and writes it 13 cycles later.

Primitive setup writes three coefficients of each attribute vector of each
primitive into the parameter cache: P0 (the value at vertex 0), dP1 and
dP2. A word holds the four components of one vector.

A clause names a wave, an attribute vector, a component mask and a
destination register. Once the clause's half of the pixel buffer holds all
64 pixels of its wave, the front end issues one bundle for each granted
slot pair. A bundle carries one component of one pixel group of ``LANES``
pixels. For lane l the X slot computes p1 = i x dP1 + P0 and the Y slot
p2 = j x dP2 + p1. Both write register ``dest + component`` of the
lane's pixel, the X write 11 cycles and the Y write 14 cycles after issue,
so the register ends with p2.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Estimate (cells)
     - Contents
   * - Clause front end and stall control
     - ``interp_frontend``, ``interp_admit``, ``interp_result_pipe``
     - 4,000
     - clause queue, group and component sequencing, grant handling,
       bank-conflict passes and replays, busy, conflict counter, pixel
       admission, half and slot state, issue register, write fields carried
       to the result ports
   * - Perspective unit
     - ``interp_persp``, ``interp_recip``, ``interp_fmul``
     - 8,500
     - reciprocal by table and two Newton steps, one shared multiplier for
       i and j in alternate cycles
   * - Pixel buffer and tags
     - ``interp_pixbuf``, ``interp_tags``
     - 3,000
     - one ``fakeregfile_128x64`` (word {j, i}), 128 primitive tags in flops,
       operand registers at the lanes for the current and the next group
   * - Parameter cache
     - ``interp_pcache``
     - 3,000
     - six ``fakeram_256x128`` in two banks, in-order write buffer, address,
       read and broadcast registers, component and bank select
   * - Slot datapaths
     - ``interp_lane``, ``interp_fma``, ``interp_fma_late``
     - 32,000
     - per lane an X FMA and a Y FMA with a late addend, result registers
   * - AHB slave and crossings
     - ``interp_ahb``, ``interp_settings``
     - 1,500
     - registers, settings and status handshakes between ``hclk`` and
       ``clk``
   * - Wrappers
     - ``interp_clock_gate``, ``interp_pipe_reg``, ``interp_sram_sp``,
       ``interp_sram_2p``, ``interp_sync``, ``interp_reset_sync``,
       ``interp_skid``
     -
     - the only modules that instantiate kit cells or macros

Each of the three input skid buffers (``interp_skid``) belongs to the unit
that it feeds. ``LANES`` (default 2, legal 1 to 3) sets the number of lanes.
The sizing rule is that ``LANES`` takes the value whose placed cell count
lies nearest 52,000.

Measured size
~~~~~~~~~~~~~

At ``LANES`` = 2 the placement of run route_03, which runs route_04,
route_06 and route_07 rebuilt from the same inputs, holds 55,247 standard cells against
the estimate of 52,000 (taps, fillers and the seven memories not counted).
The table was produced by
``openroad -no_init -no_splash -exit scripts/unit_cells.tcl``, which reads
the synthesized netlist, the synthesis report and the placed database of
the build folder (``build/interp`` unless ``FLOW_BUILD`` names another).
Registers and clock gates carry the name of their unit. Every other
synthesized cell is given the unit of the named cells that share its
internal nets, directly or through other such cells. On the netlist this
reproduces the synthesis report for every instance but one gate of the
pixel admission, which is counted here at the top level. Placement removes 4,179 synthesized cells
(4,167 buffers and 12 inverters) and adds its repair and port buffers
outside the units, so every unit is smaller placed than synthesized. A unit
is called far off when it lies more than a quarter from its estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 9 11 9 49

   * - Unit
     - Estimate
     - Synthesized
     - Placed
     - Reason where far off
   * - Clause front end and stall control, with the clause skid buffer
     - 4,000
     - 3,273
     - 2,907
     - 771 flops in all. The clause queue and its skid buffer keep only the
       18 bits of the 48-bit clause word that the unit reads.
   * - Perspective unit, with the pixel skid buffer
     - 8,500
     - 14,373
     - 13,478
     - 1,081 flops and three multiplier arrays (first Newton step, second
       Newton step used twice, shared i and j multiplier), whose products
       are registered in carry-save form in 312 flops. iq, jq and the index
       wait in 252 flops while the reciprocal forms. The skid buffer adds
       221 flops without clock gates, so each entry bit needs a load
       multiplexer (1,220 cells).
   * - Pixel buffer and tags
     - 3,000
     - 3,023
     - 2,722
     -
   * - Parameter cache, with the cache-write skid buffer
     - 3,000
     - 5,994
     - 5,180
     - 1,419 flops: six 128-bit read registers (768), the two 140-bit
       write-buffer entries (280), the write-data register (128) and two
       96-bit broadcast registers (192). The skid buffer adds 283 flops
       with load multiplexers (1,571 cells).
   * - Slot datapaths, two lanes
     - 32,000
     - 29,941
     - 28,256
     -
   * - AHB slave and crossings
     - 1,500
     - 694
     - 576
     - 116 flops. CONFIG holds 3 bits, and CONFLICTS is a 32-bit copy
       refreshed by the status handshake.
   * - Outside the units
     -
     - 15
     - 2,128
     - port buffers 531, repair buffers 1,554, stall tree 19, scan input
       buffers and lockup latch 9, top-level gates 13, tie cells 2
   * - Total
     - 52,000
     - 57,313
     - 55,247
     -

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the unit samples ``seq_grant`` high and
``seq_stall`` low. Each register below is loaded at the end of the listed
cycle, and cycles with ``seq_stall`` high are not counted.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - issue register: group, component, lane primitives, bank addresses
       prepared in the cycle before
   * - 1
     - address and enable registers beside the memories
   * - 2
     - memories sample their inputs
   * - 3
     - read registers in the memory channels
   * - 4
     - component and bank select into the broadcast registers at the lanes;
       operand registers (i, j)
   * - 5 to 9
     - X FMA, five stages, p1 at the end of cycle 9
   * - 5 to 6
     - Y multiply j x dP2, kept exact
   * - 10
     - X result register at the west edge; the X write is on the port in
       cycle 11
   * - 10 to 12
     - Y alignment with p1, addition, normalization and rounding
   * - 13
     - Y result register; the Y write is on the port in cycle 14

The latency is 14 cycles, inside the 17-cycle bound with three cycles to
spare for repeater stages.

Memories
--------

Each memory sits behind a wrapper with its own clock gate, enabled by
(access AND NOT stall) OR reset. A stalled cycle therefore gives the memory
no clock edge and its read data holds. Gating ``ce_in`` alone would lose the
data, because the macro's model drives its read data unknown after an edge
with ``ce_in`` low.

The parameter cache has two banks of three ``fakeram_256x128`` (P0, dP1,
dP2). A bank is read only when a pass needs a new word, because one read
gives all four components; the read registers keep the word for the rest of
the pass. Cache writes wait in an in-order write buffer and drain in cycles
when their bank is not read and their slot is not busy. A write with an
empty mask leaves the skid buffer without entering the write buffer, and
pixels never wait for it.

The pixel buffer is one ``fakeregfile_128x64`` with separate read and write
clocks, each behind its own gate. The kit ships no model with this macro's
ports, so the project keeps its own in ``macros/``: a read with ``ren_in``
low leaves ``rdata_out`` unchanged, and a read and a write of one address at
one edge return the old word.

Stall
-----

``seq_stall`` comes from a sequencer flop and arrives 310 ps after the mean
clock edge. It freezes the unit in that cycle. Every frozen register sits
behind a clock gate whose enable is (the group's load AND NOT stall) OR
reset, so the stall reaches only clock-gate enables, the grant
qualification and the pop of each input skid buffer (four flops in each).
A data register's load is high only in cycles in which the register takes
new data, so that, as with the memories, its gate stays off while the unit
is idle. Only the valid and control bits of the pipelines, which are reset,
are loaded in every cycle without stall. Gates that take the stall drive at
most 32 flops directly, so their clock leads the registers by about 50 ps.
The three input skid buffers, the synchronizers and the clock-domain
handshakes are not frozen.

The budget of the stall path at the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 889
   * - input delay from the mean clock arrival
     - -310
   * - setup uncertainty
     - -27
   * - gate clock ahead of the mean register clock
     - -50
   * - clock-gate enable setup at SS
     - -45
   * - 5% derate on about 450 ps of path
     - -23
   * - left for wire and fan-out
     - about 434

The farthest gates lie about 230 um from the inner corner (southwest corner
of the lanes) and 200 um (north end of the memory row). The stall enters at
the inner corner and is buffered in a tree placed before the rest of the
logic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 889 ps
     - everything but the AHB slave
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - AHB slave, fabric side of the handshakes

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high.

Both resets are asynchronous inputs. Each passes a two-flop synchronizer
into its own domain, and the logic behind it is reset synchronously,
because no ASAP7 scan flop has an asynchronous reset. The synchronized
reset is ORed into every clock-gate enable of its domain, so reset wins over
stall and over an unknown load.

Two handshakes cross between the domains, each a four-phase level handshake
whose request and acknowledge pass two-flop synchronizers and whose data is
held stable from request to acknowledge:

- settings, fabric to compute: the CONFIG value, sent whenever it differs
  from the value in a fresh status copy (one loaded after the last reset or
  transfer, so the second status word after it), or the compute domain has
  none. The compute domain applies it when idle.
- status, compute to fabric: the applied setting, its valid bit and the
  conflict counter, sent continuously.

A reset of one side drops its request or acknowledge while the other side
may still be answering. Neither data register is reset, and neither side
starts a new transfer before the old one has ended, so a level handshake
keeps no state that a one-sided reset can leave inconsistent. The compute
domain loads its first status word 16 ``clk`` cycles after its reset ends.
By then a request from before the reset has been taken by the fabric and
its acknowledge has fallen, which holds for an ``hclk`` period of up to
3.75 ``clk`` periods. The fabric sends a setting only from a fresh status
copy, which comes after any acknowledge from before its own reset. After a
fabric reset alone CONFIG is restored from the status;
after a compute reset alone the compute domain has no applied setting, holds
its ready outputs low, and the fabric sends CONFIG again. In the ``func``
mode the crossings are timed by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``.

Clock tree
----------

``clk`` is spread by an H-tree of BUFx12f cells, routed on M4 to M7, whose
leaves drive the clock gates and the ungated flops. Each gate drives its
registers directly and is sized for a slew of 50 ps at SS at its registers.
A gate whose registers lie too far apart for that is cloned, and the clone
takes the leaf nearest its registers. ``hclk`` has a small tree of its own.

The tree builder stops at the gates, and a gate's delay follows its load, so
the gated branches are balanced after the tree is built. Every gate and
every group of ungated flops whose registers are reached more than 10 ps
before the latest group at SS gets a BUFx2 at its input, round by round,
until every group lies within about 10 ps of the latest. No register clock
is offset to borrow time, in the tree stage or in the ECO.

The memory gates sit on two branches of their own, one for the six cache
memories and one for the two clocks of the pixel buffer, each rooted on the
clock port's net, so that they are early by the levels of the tree that
they skip. Each memory's clock must lead the registers that feed its inputs
by 20 to 40 ps at FF. The lead covers part of the memories' hold
requirement, about 55 ps with the 10% derate on their typical view, so that
few delay cells are needed at their inputs. A BUFx2 in front of a branch
root takes off a mean lead over 40 ps. The gates of one branch then differ
where their clock wires differ in length, and a gate that leads by more
than 5 ps beyond the least lead of its branch gets BUFx2 cells in front of
it until it no longer does. The tree stage
works on placement wires, and routing moved every gate of one branch alike,
by 8 to 11 ps in run route_06 (the cache memories' leads grew and the
pixel buffer's shrank), so balancing the gates within a branch keeps the routed
leads together inside the window. The project's clock report in ``make
signoff`` gives the lead of each memory clock on the routed database and
fails outside the window at FF.

The register skew of each clock must stay within 40 ps at SS and at FF.
Skew is the spread, over every register clock pin of the clock, of the
arrival taken midway between the early and the late arrival, which leaves
out the 5% derate that timing applies on top. Hold sets the target:

.. list-table:: Hold of one scan flop driving the next directly, at FF
   :header-rows: 1

   * - Item
     - ps
   * - clock to output of SDFHx1, early derate
     - 27
   * - hold time of the scan input
     - -5
   * - hold uncertainty
     - -8
   * - left for a later capture clock
     - 14

Inside one clock net the arrivals lie within about 10 ps and the derate
acts on no path that the two flops do not share, so the scan chains are
stitched again after the tree to join flops of one clock net. Between
groups the derate on the tree below their common buffer takes about 8 ps
more, so every short path between groups needs delay, one delay cell for
each 15 ps or so of skew. A skew of 40 ps is what the BUFx2 steps of the
balancing reach, and with it hold repair stays near the 2,000 delay cells
that the size estimate allows (see the clock tree's run record). The
project's clock report in ``make signoff`` measures insertion delay and
skew of each clock at SS and FF on the parasitics extracted from the routed
database and fails above the target.

Scan and test
-------------

Every flop is a scan flop (``SDFHx1``, whose output is inverting), stitched
by location into eight chains whose lengths differ by at most 2%. Each clock
gate's test enable is ``scan_en``. The ``hclk`` flops head one chain, and a
lockup latch separates them from its ``clk`` flops, the only link between
the clocks. No chain ends on a synchronizer's first stage. Scan is inserted
by the project's own odb script after floorplan and stitched by location
after global placement. After the clock tree the chains are stitched again
with the flops of each clock net kept together, so that a link joins flops
of one gate or one leaf, and a chain leaves a clock net only where it moves
on to the next net or ends. The lengths stay within one flop of each other.

Floorplan
---------

The outline is an L: a bounding box of width 1.6 times its height with a
notch of 40% of each dimension at the northeast corner, which holds the
sequencer. The L covers 1 - 0.4 x 0.4 = 84% of its bounding box. At 54%
utilization of the L, with standard-cell area A_cells (after scan and taps)
and macro area A_macros:

    A_L = (A_cells + A_macros) / 0.54,  W x H = A_L / 0.84,  W = 1.6 H

The macros take 6 x 16.72 x 84.0 + 8.36 x 33.6 = 8,708 um2. The plan's
first estimate of 6,900 um2 of cells gives a bounding box of about
235 x 147 um and a notch of 94 x 59 um. The outline is fixed from the
measured area at RTL freeze.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north of the west arm, against the north and west edges
     - the six cache memories in one row, in three pairs facing each other
       across a channel, back to back between pairs
   * - memory channels
     - address, enable and read registers, component select
   * - south of the west arm
     - the lanes: X pipes toward the east, Y pipes and result registers
       against the west edge
   * - east arm, under the notch
     - front end and tags, next to the ``seq_`` pins
   * - east arm, south
     - perspective unit beside the ``pix_`` pins, pixel buffer at the bend,
       write buffer beside the ``cw_`` pins, AHB slave at the southeast
       corner

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``seq_``
     - inner edges of the notch, ``seq_stall`` at the inner corner
   * - ``res_``
     - west
   * - ``pix_``, ``cw_``
     - south
   * - ``ahb_``
     - south, east end
   * - clocks, resets, ``scan_``
     - south

Power and layers
----------------

Signals and clocks use M1 to M7. M8 and M9 carry only power. The grid has
M1 and M2 rails, M5 and M6 straps over the cells and the memories (whose
supply pins are on M4), M7 straps that join the M6 and M8 straps where they
cross, and M8 and M9 straps. M6 and M8 both run east to west, so they are
never joined by a via stack along their length, which would leave M7
shapes wider than that layer allows across its direction. The static drop is
analysed at the sustained workload's power, with 3.0 mW for each
``fakeram_256x128`` and 1.5 mW for the ``fakeregfile_128x64``, from feed
points on the M9 straps at a 50 um pitch in each direction for each rail,
which stand for the vias from the chip's grid above. The drop must stay
within 3% of the supply on each rail.

Decap cells (DECAPx4 to DECAPx10) are placed before global routing where
switching is densest: instance power at SS with the default activity is
summed in bins of 10 um, and the densest bins that together draw three
quarters of the standard cells' power, with every bin that holds a clock
gate, take decaps in the middle of their free gaps, two sites clear of the
cells on either side and in 40% of each gap. Plain fillers fill the rows
after routing, since decaps added over finished wiring can break M1
spacing to it. In run route_05 this gave 3,941 decap cells of 919 um2 in
all: 323 um2 among the lanes, 216 um2 in the perspective unit, 131 um2 in
the parameter cache and its memory channels, and 249 um2 in the front end,
the tags, the skid buffers, the result pipe and the settings. The static
drop analysis does not count the decaps.

Threshold voltages
------------------

LVT is the default flavour and gives the flops and clock buffers. SLVT may
be used on at most 32% of the cells. Stage boundaries are chosen in the RTL
so that placed timing at the SS corner comes within 5% of the period with
LVT before SLVT is allowed.

Flow
----

Each stage is one OpenROAD session that reads the database of the stage
before it and writes its own, driven by make, and every session from the
clock tree on runs at a pinned thread count, eight for releases 1.0.1 and
1.1 and seven for the 1.2 GHz grade. Make rebuilds a stage when the content
of its scripts, constraints or settings changes. The stages are synthesis,
floorplan and power grid, placement with scan, clock tree, global route,
detailed route, two ECO rounds on the routed database, in release 2.1 a fix
stage, and the finish stage that fills and writes the GDS. The views are written from the finished database.

The flow repeats exactly on one machine at the pinned thread count: a new
clone built from an empty folder gives the netlist and the databases of
every stage byte for byte, except the global route database, which can
differ in the order of some records with the same placement, routing
guides, access points and grid usage, from which the detailed router gives
the same routes (runs route_07 and fast_02).

The stages after routing are built not to hang on a few picoseconds of a
route, since a rebuild elsewhere may route differently. Wide nets near
failing are split at global route, and the second ECO round repairs setup
with 15 ps to spare. The ECO's global router removes the wires of the nets
that it reroutes, so that their old tracks are free again; a stop of the
detailed router on a pin without access is routed again; and a round stops
if its detailed routes keep a violation.

Release 2.1 adds a fix stage after the ECO rounds (``flow/fix.tcl``),
switched on by ``FLOW_FIX_CLOCK_SLEW``; the other releases do not run it.
The stage finds, edits and checks two kinds of fault that the stages before
it do not see:

- Clock slew. The tree stage sizes a clock gate for 50 ps at SS on
  placement wires, and once routed a gate's far registers can see more than
  sign-off's 60 ps at TT. The stage times each gate's registers at TT on
  the extracted wires, with the kit's typical Liberty, and clones every
  gate over 55 ps as the tree stage clones: the clone takes the registers
  beyond the median along the longer side and sits at their centre, on the
  same clock, enable and test nets. A ``BUFx2`` to ``BUFx4f`` that drives
  the cloned gate's clock pin becomes a ``BUFx6f``, since it then drives
  two gates and the wire between them.
- V1 corner spacing. The kit's rule deck bounds the corner-to-corner
  distance of two V1 cuts at 23 nm when both have an M2 end cap (30 nm when
  neither has, 27 nm when one has), while the technology LEF gives the
  detailed router only 18 nm of cut spacing. The router can so put a V1 on
  a cell's M1 pin within 23 nm of one of the cell's own pin cuts. The stage
  lists every routed V1 cut closer than ``FLOW_FIX_V1_CORNER`` (23 nm)
  corner to corner to another V1 cut, routed, of a cell's pins or
  obstructions, or of the power grid, and routes its net again whole with
  a V1 blockage over the cut, removed after. Cuts between 23 and 30 nm are
  not listed: end caps are not told apart, and tens of thousands of routed
  cuts stand 25.5 nm from another with end caps, which the deck allows.

The stage repairs nothing else. It fails on any negative slack at SS or FF
and on any routing violation, and it runs both searches again on its
result and fails if either finds anything. When neither search finds
anything, it keeps the routed database as it is. ``FLOW_FIX_REROUTE_NETS``
and ``FLOW_FIX_VIA_BLOCKS`` can name further nets and V1 blockage places
(x y in um); no release sets them.

Functional ECO of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (interface version 2) is built on release 1.0.1's final
database, whose sources and scripts stay as they are, so that make still
rebuilds release 1.0.1. The change to the RTL, the testbench, the model and
the generated vectors is kept as patches in ``eco/``, which make applies to
a copy of the sources in ``build/eco1/src``. The patched RTL is synthesized
by the release's own script, and that netlist is compared with release
1.0.1's netlist point by point by the sign-off equivalence check. The points
that differ define the patch: the outputs ``ahb_rdata[0]``, ``[8]`` and
``[9]``, the registers ``u_ahb.set_req``, ``u_ahb.set_data[2:0]`` and the 32
bits of the conflict counter, whose clock-gate enable changes too, and the
new registers ``u_ahb.clear_request``, ``u_ahb.set_data[3]`` and
``u_settings.held_data[3]``.

The ECO has three stages of its own, each a session with its database. The
placement stage builds the new logic from register outputs and ports and
inserts it at the changed pins, so that no start cell loses its function.
The new flops are scan flops on existing clock leaves of their domain, and
each is spliced into one scan link. Fill is removed, the new cells are
legalized with every start cell locked, and the stage fails if a start cell
moved, changed size or was removed. Only the nets of new cells are routed
again: globally in that stage and in detail in the route stage, which fails
on any routing violation. The repair stage times the routed result on its
extracted parasitics in the functional constraints with ``scan_en`` free,
which covers every scan link, and repairs only around new cells with the
start cells held. Fill, GDS and views then come from the release's own
finish and view stages, run on the ECO's folder.

1.2 GHz grade
-------------

Release 2.0 is the 1.2 GHz grade of release 1.1. It has release 1.1's
function (interface version 2), the same cycle behaviour at every port, a
latency of 14 cycles and 256 cycles a wave, with ``clk`` at 833 ps and
``hclk`` at 2.0 ns as before. It is built afresh from synthesis of the
patched copy of the sources that release 1.1 uses, in release 1.0.1's
outline, with every pin on the same layer and track and every macro at the
same place and orientation, so that it drops into the same place on the
chip and its LEF differs from release 1.1's only inside the outline. Its
sign-off configuration is ``interp_fast``, and make builds it in
``build/fast`` with release 1.0.1's stages and scripts. The grade's settings
(the constraints, the threshold-voltage flavours, the outline and the
thread count) are variables of those stages, whose defaults build release
1.0.1. An RTL change is allowed only where a path report shows that
implementation cannot close a path, and it must change no cycle at a port.

Port budgets
~~~~~~~~~~~~

The outside delays of the compute-clock ports are the 1.125 GHz grade's,
taken as shares of the period and rounded up to 0.1%. The constraints round
each delay up to 0.1 ps, so that it never falls below its share.

.. list-table::
   :header-rows: 1

   * - Ports
     - 1.125 GHz grade
     - Share of the period
     - 1.2 GHz grade
   * - ``seq_``
     - 310 ps
     - 34.9%
     - 290.8 ps
   * - ``res_``
     - 400 ps
     - 45.0%
     - 374.9 ps
   * - ``pix_``
     - 445 ps
     - 50.1%
     - 417.4 ps
   * - ``cw_``
     - 490 ps
     - 55.2%
     - 459.9 ps
   * - ``ahb_``
     - 1.0 ns of ``hclk``
     -
     - 1.0 ns of ``hclk``
   * - scan ports, ``shift`` mode
     - 3.0 ns
     -
     - 3.0 ns

The stall path at the slow corner keeps its items and loses 37 ps:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 833
   * - input delay from the mean clock arrival
     - -290.8
   * - setup uncertainty
     - -27
   * - gate clock ahead of the mean register clock
     - -50
   * - clock-gate enable setup at SS
     - -45
   * - 5% derate on about 420 ps of path
     - -21
   * - left for wire and fan-out
     - about 399

Release 1.0.1 met the stall path to the memory gates with 52.9 ps to spare
at 889 ps, so about 16 ps are expected at 833 ps with the same tree. Two
items of the table move with the tree. A gate sized ICGx8DC has 87 ps of
enable setup at SS, not 45, and a gate whose own delay is large gets its
clock earlier than 50 ps ahead of its registers from the balancing. Both
met the stall at the four ICGx8DC gates of the cache's write-data
registers in the trial, which the setup repair then closed (run
fast_trial_01).

Clock tree targets
~~~~~~~~~~~~~~~~~~

The register skew of 40 ps and the memory clock lead of 20 to 40 ps at FF
stay as they are, since neither depends on the period. The skew target is
what the balancing of the gated branches reaches, with delay cells on the
short paths between groups, and the lead covers part of the memories'
hold. The lead is about twice as long at SS, 38 to 85 ps, and costs the
paths into the memories that much of the period. With 27 ps of
uncertainty, about 67 ps of clock to output and 50 ps of memory setup, the
address and data registers beside the memories have 604 to 651 ps, an
estimate resting on the memories' typical-only model.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT comes first. Synthesis and placement use LVT cells only, so that placed
timing shows what LVT alone leaves. From the clock tree on, setup repair may
pick SLVT cells, by resizing or swapping a cell on a failing path, and every
other repair (design rules, hold, the balancing and delay cells of the
tree) uses LVT only, so that SLVT is chosen by slack. The flops, clock gates,
clock buffers and the stall tree stay LVT unless a class of paths in the
path reports cannot close otherwise. SLVT may be used on at most 32% of the
standard cells, flops included and fill, taps and decaps left out, as the
project's SLVT share check counts them. Each repair stage prints the share,
and the unit count gives it for each unit.

Measured in run fast_02 on the final database: 104 SLVT cells of 58,507,
0.18%, all picked by setup repair, 21 in the tree stage and 83 at global
route. Placed timing with LVT alone was -26.3 ps, within the 42 ps that
the grade allows before the tree, so no class of paths needed SLVT flops,
clock gates, clock buffers or stall tree cells, and none has any.

.. list-table:: SLVT cells by unit, run fast_02
   :header-rows: 1

   * - Unit
     - Placed cells
     - SLVT cells
   * - Clause front end and stall control
     - 2,897
     - 9
   * - Perspective unit
     - 13,488
     - 8
   * - Pixel buffer and tags
     - 2,725
     - 0
   * - Parameter cache
     - 5,187
     - 9
   * - Slot datapaths
     - 28,171
     - 38
   * - AHB slave and crossings
     - 588
     - 0
   * - repair and split buffers outside the units
     - 2,230
     - 40

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 drew 50.7 mW on the sustained workload and dropped 19.1 mV
(2.73%) on VDD, in sign-off run eco1_02. Of that, 23.0 mW were counted in
the memories (19.5 mW specified), 27.7 mW in the standard cells and 1.0 mW
was leakage at the typical corner. The drop was 14 to 16 mV over the whole
lane area and 4 to 8 mV in the east arm, with no pattern at the bump pitch,
so it follows the local current of the standard cells rather than the
distance to the feed points.

.. list-table:: Estimate for the grade, before its first run
   :header-rows: 1

   * - Item
     - mW
   * - memories, as counted in release 1.1
     - 23.0
   * - standard cells' switching and internal power, 889/833 of 26.7
     - 28.5
   * - leakage at TT with a third of the cells SLVT, which leak about 10
       times as much as LVT
     - 4.0
   * - total
     - about 55.5

The lanes hold 62% of the cells. With SLVT at its cap and all of it among
the lanes, their current grows by about 25%, which takes the worst drop to
about 24 mV (3.4%), over the limit of 3%. The grid is therefore
strengthened where the drop arises, below M9: the M6 straps go from 10.8 to
5.4 um pitch, the M7 straps from 21.6 to 10.8 um and the M8 straps from
10.8 to 5.4 um, at the same widths. This halves the distance that each
layer carries current to the layer above and the current through each via
array between M5 and M8. The straps take 12% of the M6 tracks and 11% of
the M7 tracks, against 6% and 5% before, where release 1.1's routes used 6%
of M6 and under 1% of M7. M5 stays at 5.4 um, since its vias down to the
rails block M3 and M4 among the lanes, which carry most of the wiring. M9
and the feed points on it stay as they are, so that the LEF's supply pins
and the chip's connections to them do not change.

The limit of 3% applies on each rail from the feed points down, and the
chip's grid above them is the chip's share. The grade aims at 2.5% on the
sustained workload, which leaves 0.5% for activity above the workload's.
An analysis of the grid variants with the flow's own tools was attempted
before the run and gave no usable baseline, so the choice rests on the
measured distribution of the drop, and sign-off's analysis of the grade
gives the result.

Measured by sign-off in run fast_02, on the workload at 833 ps: 52.8 mW,
of which 23.2 mW in the memories and 1.0 mW leakage at TT (0.9 mW of it in
the memories' views), and a worst static drop of 7.8 mV (1.11%) on ``VDD``
and 9.8 mV (1.39%) on ``VSS``. The trial on release 1.1's grid dropped
2.85% on ``VDD`` with nearly the same power (run fast_trial_01), so the
denser straps below M9 more than halved the drop, and the grade keeps 1.6
points of margin to the limit. With 0.18% of the cells in SLVT, the
leakage and the power stayed near release 1.1's and well under the
estimate above, which assumed the cap of 32%. These figures rest on the
memories' estimated power and typical-only views and are estimates.

Flow of the grade
~~~~~~~~~~~~~~~~~

``make fast`` runs release 1.0.1's stages in ``build/fast`` with the
grade's settings, and ``make fast-spares`` runs them in
``build/fast_spares`` with the spare stage as well. ``make signoff`` runs
release 2.1's flow beside release 1.0.1's and its ECO, in two lanes: the
release's sessions at eight threads and the grade's at seven, so that the
two fit the machine's fifteen cores, each at a pinned count so that each
repeats. Each lane runs the sign-off command on its databases as soon as
they are built, release 1.0.1 and release 1.1 side by side at four jobs
each and release 2.1 at seven, and then the own checks. Release 2.0 is no
longer built by ``make signoff``, since release 2.1 replaces it for
tape-out; it keeps its record from run fast_02. Release 1.0.1 built with the settings' defaults gave
the same synthesized netlist and the same floorplan, grid and placement
databases, byte for byte, as before the settings existed.

The ECO stage keeps the hold paths from the ``scan_in`` ports a margin of
15 ps at SS and FF in the grade, and none in release 1.0.1, with a delay
cell at the flop where the repair leaves less. Sign-off times an input port
from a reference register that it picks one corner at a time, and in the
trial it picked for ``scan_in[4]`` a register whose early clock came 55 ps
before the capturing flop's late clock, where the flow's session, with
both corners loaded, found +7.2 ps (run fast_trial_01). The margin was
first given to every input port. That placed 202 delay cells on paths that
met hold by less than the margin, took setup at SS to -2.8 ps and stopped
the next repair (run fast_01), so it stays on the scan inputs, the only
inputs without a register-to-register budget behind them in the
functional mode.

Spare cells (release 2.1)
-------------------------

Release 2.1 is release 2.0 built again with spare cells, so that a fix
found after tape-out can be made in the metal layers alone. Outline, pins,
macro places, scan chains and clock gating are release 2.0's, and so are
the stages and scripts. Its function is release 2.0's with two mends
(``mend/rtl.patch`` on release 1.1's patched sources, in
``build/mend/src``): a cache write with an empty mask leaves the skid
buffer without entering the write buffer or the write sequence, and the
compute domain loads its first status word 16 cycles after its reset
(section Clocks and resets). Releases 1.0.1, 1.1 and 2.0 do not carry
them. The spare stage is switched on by
the flow setting ``FLOW_SPARE_PITCH`` (the grid pitch in um); without it
the stages build release 2.0 unchanged. Make builds release 2.1 in
``build/fast_spares`` (``make fast-spares``), and its sign-off
configuration is ``interp_fast_spares``.

Where fixes are expected
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix is most likely in control logic, where a condition or an
enable term is wrong, and least likely in the arithmetic, which is
bit-exact against the model. The spares are planned for these places.

.. list-table::
   :header-rows: 1

   * - Logic
     - Where it is placed
     - Typical fix
   * - clause front end: queue, sequencing, grants, replays, busy
     - east arm, under the notch, next to the ``seq_`` pins
     - a term added to or removed from a condition, an inverted select
   * - stall and clock-gate enables (437 clock gates)
     - at their registers, over the whole L, up to the far west and south
       ends
     - one more term in an enable, a stall term at a far gate
   * - AHB registers and their crossings
     - southeast corner
     - one more register bit, a read multiplexer term, a stage of a
       synchronizer
   * - cache control: address, enable and read registers
     - the channels between the memory pairs and south of the memory row
     - an enable or address select term

Mix and count
~~~~~~~~~~~~~

Each cluster holds twelve spare cells and one tie cell. The mix covers the
usual fixes: an inverted or added term (inverters, NAND2, NOR2), an AND-OR
or OR-AND term in one gate (AOI21, OAI21), a comparison or parity bit
(XNOR2), a repeater for a fix that must cross more than a cluster's reach
(BUFx2, INVx2), and a register (a scan flop, whose output an inverter of
the same cluster turns to Q). Two NAND2, two NOR2 and two inverters let one
cluster build a two-level term on its own.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Width (um)
   * - ``INVx1``
     - 2
     - 0.162
   * - ``INVx2``
     - 1
     - 0.216
   * - ``BUFx2``
     - 1
     - 0.270
   * - ``NAND2x1``
     - 2
     - 0.324
   * - ``NOR2x1``
     - 2
     - 0.324
   * - ``AOI21x1``
     - 1
     - 0.432
   * - ``OAI21x1``
     - 1
     - 0.432
   * - ``XNOR2x1``
     - 1
     - 0.648
   * - ``SDFHx1``
     - 1
     - 1.350
   * - ``TIELOx1`` (tie)
     - 1
     - 0.162

All are LVT. A cluster is 5.13 um of row (95 sites), 1.39 um2, set in a
block two rows high and 3.6 um wide (half its length and 1 um), which the
legalizer then spreads as little as it can. The tie cell drives 24 inputs.
The kit's Liberty gives ``TIELOx1`` no capacitance limit and the
constraints set no fanout limit, and sign-off's electrical check judges the
net as any other.

The spare flop is the block's scan flop, so that a fix that needs a
register keeps full scan. Such a fix splices the flop into the nearest
chain in metal, between two neighbouring members, and takes its clock from
the nearest leaf of its stage's clock gate, since the cluster holds no
clock gate. Like every flop of the block it has no reset.

With 50 clusters (below) the block holds 600 spare cells and 50 tie cells,
1.1% of release 2.0's 58,507 placed cells, in 69.3 um2, which is 0.35% of
the 19,969 um2 of rows. Placement density rises by the same share, less
than the spread between regions of release 2.0.

Grid and pitch
~~~~~~~~~~~~~~

The clusters stand on a grid over the rows of the whole L. Its columns are
24.0 um apart, half the 48.0 um pitch of the memory pairs, and aligned so
that one column runs down the middle of each of the three 14.5 um channels
between memory pairs, where the cache control sits. Its rows split the
core's height of 150.1 um into seven rows of 21.45 um. A grid point whose
cluster would overlap a memory's keep-out (the memory grown by 2.16 um) or
leave the rows moves to the nearest free place within a quarter pitch
(6 um), or is dropped. On release 2.0's floorplan this keeps 50 of the 77
grid points: 33 over the south of the west arm and the east arm, 12 in the
channels, and 5 in the east arm's strip between the memory row and the
notch. The far west column runs along the west edge south of the memory
row, and the south row runs 10.5 um above the south edge.

Any point of a grid cell lies within 12.0 + 10.7 = 22.7 um (Manhattan) of
its grid point, and a moved cluster can be up to 6 um further, so 28.7 um
is the bar of the spare check. Since a dropped grid point leaves its cell
to the neighbouring clusters, the bar does not follow from the grid alone
and is measured on the final database.
On release 2.0's placement the grid gives at most 22.9 um (a perspective
unit register beside the pixel buffer), 10.5 um on average, and 18.5 um for
95% of the 7,502 registers, latches and clock gates.

Reach at 833 ps
~~~~~~~~~~~~~~~

A fix with one spare gate puts the gate and two wires on the path: from the
driver to the cluster and from the cluster to the load. At the largest
distance each wire is 28.7 um, about 5.0 fF and 0.93 kohm with the
platform's signal wire values, and 2.3 ps of wire delay each. At SS with
40 ps input slew, a ``NAND2x1`` takes 30 ps into 2 fF and 50 ps into 6 fF,
and an x1 driver upstream loses about 15 ps to the added 5 fF. With the 5%
derate on cells and wires, a one-gate fix costs about 73 ps at the largest
distance and about 42 ps at the mean distance of 10.5 um. Paths with that
much slack take such a fix directly. On tighter register paths the new term
goes in at the start of the path, beside a register with slack, or the
far wire is driven by the cluster's ``INVx2`` or ``BUFx2``, which saves at
most 25 ps at the bar.

Two kinds of fix are out of reach of a spare gate in series. The clause,
stall and busy inputs start at a register outside the block and arrive
with +16.8 ps at worst, so a new term on such a path must join the
register side of its logic. The stall reaches the memory gates with +42.3
ps in release 2.0 and has no register ahead of it inside the block, since
it must act in the cycle it arrives. A new stall term at a far memory gate
therefore goes into the gate's enable logic on the side of the registered
condition, and the stall's own input stays as it is. A fix that must put a
gate in series with the stall at a far memory gate costs 42 to 73 ps and
needs new base layers.

Power and IR drop
~~~~~~~~~~~~~~~~~

The spares never switch, since their inputs are tied and their outputs
open, so they add only leakage. Release 2.0's standard cells leak about
0.07 mW at TT over 58,507 cells, about 1 nW a cell, so the 650 spare and
tie cells add under 1 uW to its 52.8 mW. The static drop
follows the switching current, which the spares leave as it is, so the
estimate before the first run is release 2.0's drop, 1.11% on ``VDD`` and
1.39% on ``VSS``, within the few hundredths of a point by which a placement
that moves slightly can shift it. Both stay far under the 3% limit.

Creation and protection
~~~~~~~~~~~~~~~~~~~~~~~

The placement stage creates the clusters after global placement and scan
stitching, and before its design repair, so that the chains are already
closed when the spares appear. Each cluster's cells are set in a block at
its grid point, and the legalizer places them with the rest. Every input of
a cluster, the flop's data and clock among them, is tied low through the
cluster's own tie cell, and every output is left open. The flop's clock
pin is thus on a tie net, so the tree builder never sees it, and its scan
input is tied, so it is in no chain. The gates, the tie cells and the tie nets are set dont_touch, so
no repair sizes, buffers or uses them. The flops are left free of
dont_touch, since a dont_touch flop stops the tree builder (ODB-0370);
with their inputs tied and their outputs open no repair has a path
through them. After legalization the spares become FIRM, which later
legalizations treat as fixed, so no stage moves them.

Spare check
~~~~~~~~~~~

``make fast-spares-checks`` runs the spare check on the final database
beside the release's other own checks. It fails when any of these does not
hold:

* every cluster has exactly the mix above and one tie cell, and the count
  of each cell type is reported per cluster and per unit region (the unit
  that owns most registers within half a pitch of the cluster);
* every spare input is on its cluster's tie net, which the tie cell alone
  drives, and every spare output is unconnected;
* no spare is in a scan chain or on a clock net;
* the spares kept their masters and places from the placement database,
  and are FIRM;
* the largest distance from any register or clock-gate origin to the
  nearest cluster holding every cell type of the mix is within 28.7 um.

Its self-test damages copies of the database (a spare output connected, an
input untied, a cluster short of a cell, a spare moved, a cluster removed
so that the distance grows), each of which must fail.

Verification
------------

The reference model in ``model/`` implements this specification and the
arithmetic. The self-checking testbench drives the unit from the
interface alone and compares every write with the model. Its runs are
listed in "Integration notes". The buffer ownership rules are
model-checked in Murphi (``make model``).
