Releases 1.0.1, 1.1 and 2.1 in one pass from an empty build folder
===================================================================

``make signoff SIGNOFF_FLAGS=--record JOBS=8`` ran once in a new clone of
commit 9d72b5c, laid beside the project's folder, with an empty build
folder. In one lane it built release 1.0.1 from synthesis to GDS, views
and picture and the ECO of release 1.1 on that database, at eight
threads; in the other, release 2.1 from synthesis of the mended sources to
GDS, views and picture, at seven threads, with the fix stage finding what
it mends by rule. It then ran ``signoff run`` for ``interp``,
``interp_eco1`` and ``interp_fast_spares``, the own checks on the three
databases and the mends' tests, with no step by hand. It ended with exit
0 after 10,650 s (2 h 58 min).

Before this run, release 2.1's fix stage named one net and one via place
taken from run spares_02's routes (commit 47a4df8). Commit 9d72b5c
replaced them with a search: the find and check steps list every routed
V1 cut that stands closer than 23 nm corner to corner to another V1 cut,
routed, of a cell's pins or obstructions, or of the power grid, and the
edit step routes those nets again with V1 blocked at the cut.

The fix stage before the run
----------------------------

On a copy of run spares_02's ECO database, at the stage's seven threads,
the new stage printed::

   v1 corner: 183693 routed, 111612 cell and 2060874 grid V1 cuts read
   fix find: V1 of clkbal_net3197 at 102.825 54.729, 18.4 nm corner to corner from a V1 of cell g_lane\[0\].u_lane.u_x.u_addend.g_slice\[0\].u_gate.u_icg
   fix find: 1 V1 cuts closer than 23 nm corner to corner

that is the one cut that sign-off had marked (V1.S.2 at 102.81, 54.71):
the router's VIA12 on the ``ICGx8DC``'s M1 clock pin, 4 nm across and
18 nm up from the cell's own clock pin cut. Its edit and check steps then
gave run spares_02's fixed database byte for byte (``5_5_fix.odb``; the
SPEF differs only in its date), and the search on that database found no
cut. The check step run on the unfixed database, copied in as the fixed
one, failed as it should::

   fix check: 1 clock gates over 55 ps at TT
   fix check: V1 of clkbal_net3197 at 102.825 54.729, 18.4 nm corner to corner from a V1 of cell ...
   fix check: 1 V1 cuts closer than 23 nm corner to corner

With a bar of 30 nm, the deck's figure for two cuts without an M2 end
cap, the search lists 49,728 cuts, almost all 25.5 nm (18 nm on each axis)
from a flop's own pin cut; the deck allows these, since both cuts have end
caps, so the stage keeps the 23 nm of the rule for two cuts with end caps.

Repeatability
-------------

Release 2.1's stages gave run spares_02's databases byte for byte from
synthesis through both ECO rounds and the fix stage (the global route
database differs in bytes, with the same routes after it), and the same
final DEF and picture. The fix stage printed run spares_02's figures::

   fix find: 1 clock gates over 55 ps at TT
   fix find: 1 V1 cuts closer than 23 nm corner to corner
   fix: u_persp.u_fmul.u_product.g_slice\[0\].u_gate.u_icg cloned, 8 of 16 registers to ..._fix
   fix: clkbal3120 in front of u_persp.u_fmul.u_product.g_slice\[0\].u_gate.u_icg is now a BUFx6f
   fix: V1 blocked at 102.825 54.729 while routing
   fix: 7 nets rerouted
   fix: 0 violations after detailed routing
   fix ss: setup wns 18.5, hold wns 17.1
   fix ff: setup wns 150.7, hold wns 5.8
   fix check: 0 clock gates over 55 ps at TT
   fix check: 0 V1 cuts closer than 23 nm corner to corner

Releases 1.0.1 and 1.1 ended in run fast_02's final DEF and netlist byte
for byte::

   fb3c3dc36bbab3ed3028f73fb806b4ab  interp/6_final.def
   442b3c27a0b5d80359f81d25ae6a1c7b  interp/6_final.v
   1d83976db03d44470af0f2650fb34bdf  eco1/6_final.def
   fe55eef6f60bcb2bd8e34a0ab1c03b48  fast_spares/6_final.def

The build of release 1.0.1 made beside run spares_02 did not: from
global route on it differed from this run's. Its global route repair
printed total negative slack 0.3 to 0.4 ps apart from this run's at the
same iterations, its detailed router began with 5,446 violations against
this run's 5,361, and its final DEF was another
(aa80dba7d2f7ac57d984dca788c4fbef). Its sign-off passed with its figures
within the record's 2%. The cause of that difference was not traced.

Sign-off
--------

The three ``signoff run`` of ``make signoff``, with ``--record``::

   SIGNOFF PASS interp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS interp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS interp_fast_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lock check passed for each, since the clone lay beside the project's
folder. ``runs/signoff.csv`` came out unchanged: every recorded figure of
the three configurations was the same.

``signoff run --release -j 5`` on the same build, the three side by side
after ``make signoff`` had ended::

   SIGNOFF PASS interp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS interp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS interp_fast_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.1's sign-off figures, as in run spares_02::

   setup_slack_func_SS_ns 0.017985, setup_slack_shift_SS_ns 4.912001
   hold_slack_func_SS_ns 0.017144, hold_slack_func_FF_ns 0.005777
   clock_skew_ns 0.0298, port_skew_ns 0.0130, clock_slew_ps 54.029
   ir_drop_pct 1.416 (VSS), power_mw 53.568 (macro 23.157, clock 6.868, leakage 0.968)
   placed_cells 61251, synth_cells 59195

Release 1.0.1's, as in run route_07: setup +7.633 ps at SS, hold +18.88
ps at SS and +5.329 ps at FF, clock skew 29.8 ps, port skew 9.9 ps,
clock slew 55.4 ps, IR drop 2.727%, power 50.709 mW. Release 1.1's, as in
run eco1_02: setup +4.866 ps, hold +5.271 ps at FF, 84 cells added and
none moved, resized or removed.

Own checks
----------

Every own check passed on the three databases, each with its self-test
failing on its damaged input. Release 2.1::

   clock_report: clk ss registers 7002 ... skew 29.8 ps;  clk ff registers 7002 ... skew 27.0 ps
   clock_report: memory leads at ff 23.9 to 33.0 ps (means over each memory's input registers)
   stall_report: gates ss reached 435 of 435 worst slack 47.8 ps at u_persp.u_fmul.u_product.g_slice[2].u_gate.u_icg_clone/ENA
   stall_report: memories ss reached 8 of 22 worst slack 40.0 ps at u_pcache.g_bank[0].g_coefficient[2].u_ram.u_gate.u_icg/ENA
   vt_share: 61080 LVT, 0 RVT, 171 SLVT of 61251 cells; PASS, SL share 0.28% is within 32.0%
   xprop: rtl and netlist XPROP PASS; scan: shift: SCAN PASS
   chains: lengths [884, 883, 884, 883, 884, 883, 884, 883]
   spare_check: PASS distance: largest 22.41 um, mean 10.49 um, bar 28.7 um
   readback ss: PASS, readback ff: PASS

Release 1.0.1: register skew 29.8 ps at SS and 26.0 ps at FF, stall
+57.5 ps to 431 gates and +52.9 ps to the memory gates. Release 1.1:
29.9 and 26.1 ps, stall +57.6 and +53.1 ps.

The mends' tests::

   status_reset: clk 889 ps: PASS, ... torn 0, loop faults 0, ready max 22.2 hclk, copy age max 11.0 hclk, status invalid max 16.9 hclk
   status_reset: clk 833 ps: PASS, ... torn 0, loop faults 0, ready max 21.6 hclk, copy age max 10.7 hclk, status invalid max 16.3 hclk
   empty_write: LANES = 1, 2 and 3, plain, main and other_half: PASS
   unmended: PASS, both faults shown (torn 17 and 59, the hang at pixel 13 of 64)

Time
----

Release 1.0.1's detailed route ended 49 min after the start and release
2.1's after 58 min. Release 1.1's GDS was written after 2 h 1 min and
release 2.1's views after 2 h 19 min. The sign-off runs took 17 to 28 min
each, and the own checks ended the run after 2 h 58 min. No other run
shared the machine, except the fix stage trials above (about 25 minutes
at seven threads, beside the synthesis and placement of both lanes).
