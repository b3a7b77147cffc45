Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second time by reading the plan and the
requirements against each other. Each row is a case that failed on the plan
as it then stood, the fix now in the specification, and the test or run
that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In steady state a pixel of the wave after next arrives while the
       current wave's last clause is queued. The clause waited for no pixel of
       its half to be in the perspective unit, the pixel waited for the half,
       and the half was never released.
     - high
     - Every wave sends each of its 64 indices once. A half closes after 64
       admissions, a pixel for a closed half waits at the skid output, a
       clause waits only on its half's written count, and the half is
       released after its last clause's last bundle.
     - ``workload`` (rasterizer running ahead), Murphi message model
   * - 2
     - A stall in cycle 3 froze the read registers while the memory got an
       edge with ``ce_in`` low, so its read data became unknown.
     - high
     - Each memory clock has its own gate enabled by (access AND NOT stall)
       OR reset. The pixel buffer's model states that its read data holds
       without a read.
     - ``stall`` on RTL and both netlists
   * - 3
     - Stall high through reset, or an unknown gate enable at start, left
       every gated register without an edge, so old valids survived reset.
     - high
     - The synchronized reset is ORed into every clock-gate enable.
     - ``stall`` (stall held through a reset), four-state Icarus run
   * - 4
     - A primitive written under one bank setting was read under another
       after the setting changed, and under sustained traffic no idle point
       came.
     - high
     - A change makes the cache contents undefined. It is applied only when
       the unit is idle, STATUS shows it pending, and the specification gives
       the sequence for software.
     - ``ahb`` (change with resident data, reload, results checked)
   * - 5
     - Two quick setting writes, or a one-sided reset, could leave the old
       value, tear a multi-bit value or depend on the parity of a toggle.
     - medium
     - Four-phase level handshakes with held data. The fabric resends
       whenever CONFIG differs from the applied value, so the last write
       wins, and a one-sided reset leaves no stale toggle.
     - ``ahb``, ``resets``, sign-off crossing check
   * - 6
     - At ``LANES`` = 3, lanes in three primitives of one bank got one replay
       with the complement mask, so lane 2 used the wrong coefficients and the
       counter recorded one loss instead of two.
     - medium
     - One pass for each distinct primitive of a bank, each with its own
       mask, every replay bundle counted.
     - model tests at ``LANES`` 1 to 3, ``conflicts``, own simulation at
       ``LANES`` 1 and 3
   * - 7
     - Small triangles used 16 slots a wave, so setup rewrote a slot while an
       earlier wave's clause still needed it.
     - high
     - Slot busy bits; a write to a busy slot waits at the head of the write
       buffer; a pixel whose slot has an earlier write pending waits.
     - ``small_tri``, Murphi models
   * - 8
     - A one-component clause wrote the same register and mask in 32
       bundles, so the register file could not tell the groups apart.
     - high
     - Each write carries ``res_*_group``.
     - every run (writes compared in order with the model)
   * - 9
     - X and Y could write the same register and lanes in one cycle, with no
       priority.
     - high
     - X writes at cycle 11, Y at 14, replays have disjoint masks.
     - bench assertion in every run
   * - 10
     - In a group's first bundle lane 1's pixel arrived a cycle late,
       because the buffer reads one pixel a cycle.
     - medium
     - The next group's pixels are read during the current group's bundles
       into a second operand register set.
     - ``workload`` (256 cycles a wave)
   * - 11
     - The latency was counted to the register load, not to the cycle on the
       port, so four spare stages would have given 18.
     - low
     - Latency counted to the cycle on the port: 14, three spare stages.
     - ``workload`` figure ``latency_cycles``, goal of 17
   * - 12
     - The stall budget assumed 20 ps of enable setup and a gate clock 60 ps
       ahead; the slow Liberty gives 35 to 55 ps, leaving about 390 ps.
     - medium
     - Stall-gated clock gates drive at most 32 flops directly. Budget
       restated in the specification, section Stall.
     - first placement run, stall path slack
   * - 13
     - Meeting the memories' hold with an early clock needs about 25 to 30
       ps of lead at the fast corner, and the memory clock gates add delay.
     - medium
     - Memory clock gates placed so the macro clock leads its input
       registers by 20 to 40 ps at FF; delay cells cover the rest.
     - hold at FF and SS at sign-off, and the lead in the clock report of
       ``make signoff`` (run route_07: 25.5 to 36.9 ps)
   * - 14
     - ``ahb_readyout`` was low during the fabric reset, against AHB-Lite.
     - low
     - High during reset, transfers ignored.
     - ``resets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A pixel taken but still in the skid buffer did not make its slot
       busy, so setup could reuse the slot; the pixel then waited for the
       newer write and got the new primitive's plane, or hung with its half.
     - high
     - A pixel in the skid buffer keeps its slot busy, and a pixel waits
       only for writes taken before it (or in the same cycle).
     - ``small_tri``, Murphi models
   * - 16
     - A setup unit that reuses a slot within one wave hangs both ports.
     - high
     - Source rule: a wave uses each slot for one primitive only, padded
       with a loaded primitive; writes a wave needs precede writes that reuse
       its slots.
     - Murphi message model with the rule switched off (deadlock found)
   * - 17
     - The half was released when its last group had read the pixel
       buffer, which prefetch makes happen before the group's cache read;
       with grants withheld a waiting write could then land first.
     - high
     - Release after the last bundle, replays included, has read the
       parameter cache.
     - ``small_tri`` with grants withheld, Murphi pipeline model
   * - 18
     - A reset of one domain alone remapped a loaded cache: the fabric
       default or a restored old value was applied without anybody stopping
       traffic.
     - high
     - After a fabric reset CONFIG is restored from the compute side; after
       a compute reset the ready outputs stay low until the setting is
       applied.
     - ``resets``
   * - 19
     - An AHB transfer in the first cycle after ``hrst_n`` rose was
       acknowledged while the slave was still in reset, and lost.
     - medium
     - Its address phase is captured by flops that the reset does not clear,
       and ``ahb_readyout`` is held low until the slave can complete it.
     - ``resets`` (write in the first ``hclk`` cycle, read back)
   * - 20
     - A sequencer that withholds grants while ``seq_busy`` is high hangs at
       the first bank conflict.
     - medium
     - ``seq_busy`` is an indication only; each replay takes a normal grant
       and the sequencer keeps granting.
     - ``conflicts``, Murphi message model with the rule switched off

Protocol model checking
-----------------------

The Murphi models of the buffer ownership rules (document "Buffer ownership
protocol") found three further faults in the rules as first written.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - A write and a pixel of one slot taken in the same cycle, or a pixel
       taken while an earlier write waited for a bank read, hung: the write
       waited for the skid pixel and the pixel for the write.
     - high
     - A skid pixel holds back only writes taken after it.
     - Murphi models (case PR1), ``ownership``
   * - 22
     - The written count stayed full between the last bundle's issue and the
       release, so a next-wave clause for that half could read the old
       wave's pixels.
     - high
     - The next clause for a half is held from the planning of its last
       clause until the release.
     - Murphi pipeline model (case PR2), ``ownership``
   * - 23
     - Once its writes for the current wave were sent, setup could rewrite a
       slot while the rasterizer still sent pixels of the old primitive,
       which then read the new coefficients.
     - high
     - Source rule: a write that reuses a slot is taken only after the last
       pixel of the slot's previous primitive.
     - Murphi message model (case PR3), ``small_tri``

Review of interface version 2
-----------------------------

Interface version 2 clears CONFLICTS by a write and is built as an ECO on
release 1.0.1's routed database. Before the RTL patch it was reviewed by a
reader who had only the change request and the documents, RTL, constraints
and scripts of release 1.0.1, and who worked the clear through both
handshakes, the stall, both resets, scan and the frozen database. Rows V1 to
V5 were raised with the request and confirmed by that review; the rest are
its own. Its simulations ran on copies of the AHB slave and the settings
handshake in Icarus.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The counter holds 514 and the clear is accepted in a cycle with
       ``seq_stall`` high. The acknowledge rises, but the counter's clock
       gate is shut, and two status words later STATUS bit 0 falls over the
       old count.
     - high
     - The clear is applied like reset, in the cycle it is accepted, stall
       or not, and the Stall section names it.
     - ``clear`` (clears landed on single and repeated stall cycles, exact
       with grants held)
   * - V2
     - The version is a constant in the combinational read mux, so a patch
       of the changed registers' cones leaves ``ahb_rdata[9:8]`` reading
       0x01, and the new pending term never reaches ``ahb_rdata[0]``.
       Equivalence with the patched RTL fails.
     - high
     - The patch covers every register and output whose function changes,
       found by comparing the release netlist with the patched RTL's
       netlist point by point: outputs ``ahb_rdata[0]``, ``[8]`` and
       ``[9]``, 36 registers and the counter's clock-gate enable.
     - sign-off equiv and rtl on release 1.1; ``ahb`` ID read
   * - V3
     - The new counter logic makes cells of the old one dead; sweeping them,
       or resizing start cells in the repair, moves or removes start cells
       and the frozen placement fails. The release database is full of fill,
       so no site is free for a new cell.
     - high
     - Gates are inserted at the changed pins and no start cell dies. Fill
       is removed and put back, start cells are locked through legalization
       and dont_touch through repair, and the stage fails if any start cell
       moves, changes size or disappears.
     - sign-off frozen check and its goals
   * - V4
     - A new ``hclk`` flop stitched ahead of ``clk`` flops makes a direct
       ``hclk``-to-``clk`` scan link, a shift-mode hold miss of about 120 to
       145 ps at FF, which a repair in the functional constraints never
       sees. Restitching the chains would drop the scan-link hold buffers.
     - medium
     - The two new ``hclk`` flops end the ``hclk`` head of chain 7 ahead of
       the lockup latch, the compute flop is ``u_settings.held_data[3]``
       beside ``held_data[0]``, and each is spliced into one link.
     - sign-off slack in the shift mode at SS and FF; scan shift simulation
   * - V5
     - The ECO's sign-off configuration has its own name, so nothing holds
       it to the specification's limits.
     - medium
     - It includes its own locked limits file, with the same bars as the
       release's.
     - sign-off lock check of release 1.1
   * - V6
     - With CONFIG = A applied, software writes B, then A, then reads STATUS,
       back to back. At the read the transfer of B is in flight, the stale
       count has not yet been reloaded and CONFIG equals the copy, so bit 0
       reads 0 (release 1.0.1). B is applied next. A clear that rides its own
       transfer shows the same one-cycle gap.
     - high
     - STATUS bit 0 includes the setting request itself.
     - ``ahb`` (CONFIG B, A and STATUS back to back); ``clear`` (STATUS in
       every transfer after a clear)
   * - V7
     - A CONFIG write and a clear back to back: if a send clears the clear
       request in the cycle the clear is written, or the acknowledge of an
       earlier transfer clears it, the clear is lost and STATUS falls over
       the old count.
     - high
     - The clear request is set by the write, which wins, and cleared only
       by the send that carries it.
     - ``clear`` (clear and CONFIG back to back, both orders)
   * - V8
     - A clear sent during the restore after a fabric reset carries CONFIG's
       reset value 0; the idle compute domain applies part 0 and remaps a
       loaded cache.
     - high
     - A clear is sent only when a setting could be: restore complete,
       fresh status copy, no handshake in progress.
     - ``clear`` (clear during the restore after a fabric reset)
   * - V9
     - With the transfer register widened to four bits, a comparison of
       the whole register with ``part`` never matches a clear, so a clear
       alone waits for an idle unit and STATUS stays 1 under traffic.
     - medium
     - Only the setting field is compared with ``part``.
     - ``clear`` (clear in mid-traffic with bank conflicts)
   * - V10
     - Chain 7 grows by three flops to 887 and now delivers its data
       inverted, so the integration notes' chain table is out of date.
     - low
     - The integration notes give the chains of each release.
     - scan shift simulation on the release 1.1 database
   * - V11
     - The cycle in which the compute domain applies a clear is not visible
       at the ports, so the bench cannot aim a replay at it, and a count of
       1 for 0 there passes its bounds.
     - low
     - The outcome is stated (the clear wins). The bench checks exact counts
       wherever no replay can occur and bounds in traffic. Listed as a
       weakness of the bench.
     - ``clear``; open item in the README
   * - V12
     - A fabric reset drops the clear request and the setting request; a
       clear in flight is applied only if the compute domain took it first.
       The outcome was not stated.
     - low
     - The outcome table states it; software clears again after the reset.
     - ``clear`` covers a clear written during a fabric reset; a clear in
       flight when the reset starts is not aimed by the bench (open item in
       the README)

Review of the 1.2 GHz grade
---------------------------

The grade's section of the specification was reviewed before the first
full run by a reader who had only the requirements, that section and the
grade's limits, and who recomputed its budgets from the kit's Liberty and
LEF files. The placement trial had run by then. The rows below are that
review's findings with the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The stall budget keeps 45 ps of enable setup, but an ICGx8DC needs
       87 ps at SS, and the memory clock lead of 20 to 40 ps at FF is 38
       to 85 ps at SS. A tree 20 ps later than release 1.0.1's at FF would
       leave the stall to the memory gates about 24 ps short.
     - high
     - The stall to every gate is timed at SS with the built tree and
       repaired with it. The trial met it at four ICGx8DC gates of the
       cache's write-data registers, -4.8 ps after the tree, and the
       repair at global route closed it. The specification names both
       items.
     - run fast_trial_01; the stall report on the routed database and
       sign-off's setup check
   * - G2
     - The paths into the memories were said to lose about 50 ps to the
       lead; with 38 to 85 ps at SS and a typical-only memory model the
       figure is an estimate.
     - low
     - The figures are marked as estimates.
     - placement class into-memory (+326.8 ps in the trial); sign-off's
       setup check
   * - G3
     - The IR estimate took 23.0 mW of memories where the specification
       gives 19.5, 3.8 mW of leakage where a third of SLVT gives 4.0, and
       scaled the whole block where the drop follows the lanes' current,
       which grows 25% with SLVT at the cap among them: 23.8 mV, 3.4%.
       Only VDD was named.
     - medium
     - The estimate is restated for the lanes, and the grid is
       strengthened for it (G4). Both rails are held to the limit.
     - sign-off's IR check on VDD and VSS
   * - G4
     - "Strengthened below M8" names no layer, width or pitch, every layer
       below M8 carries signals, and the grid was not a setting of the
       stages, so a change would alter release 1.0.1's build.
     - medium
     - The M6 to M8 straps are a setting with release 1.0.1's as the
       default. The grade doubles the density of M6, M7 and M8 and keeps
       M5 and M9; the track cost is stated.
     - release 1.0.1 rebuilt byte for byte through placement with the
       settings in place, and in the one-pass run with run route_07's
       figures at every stage and the same recorded sign-off figures (run
       fast_02); the grade's global route without overflow and sign-off's
       DRC
   * - G5
     - The SLVT count was not defined, and nothing in the flow watched it.
       A design in which every datapath cell fails by 56 ps needs about
       15,100 SLVT cells (27%), so the count matters.
     - medium
     - Every standard cell counts, flops included, fill, taps and decaps
       not. Each repair stage prints the share.
     - the own SLVT share check; the stage logs (99 cells, 0.17%, after
       global route in the trial)
   * - G6
     - The 40 ps skew target does not follow from hold at FF: a direct
       scan link has about 16 ps.
     - low
     - The specification already takes the target from the balancing's
       reach and the delay cells that hold repair adds between groups; it
       now says that the period does not enter it.
     - hold at SS and FF in both modes at sign-off; the clock report
   * - G7
     - A check that the LEF differs only inside the outline passes any LEF
       of the same size, and supply pins follow the grid.
     - medium
     - The LEF check compares the grade's macro name, size and every pin,
       supply pins included, with release 1.1's LEF. M9, the only layer of
       the supply pins, is unchanged.
     - the grade's LEF check

Review of the spare cells (release 2.1)
---------------------------------------

The spare section of the specification was reviewed before release 2.1's
first run by a reader who had only the requirements and that section, with
release 2.0's worst slack by class. The reader worked five fixes through
the plan (a front-end condition, an AHB register bit, a stall term at a
far-west memory gate, a fix at the south-west corner and a fix that needs a
register) and recomputed its figures. The rows below are the findings and
the cases that the plan serves, with what followed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A stall term at a far-west memory gate, put in series between the
       stall tree and the gate, costs 42 ps at the mean cluster distance
       and 73 ps at the bar against +42.3 ps. The plan's remedy, a term
       ahead of the tree from a register, does not exist, because the stall
       must act in the cycle it arrives from the port.
     - high
     - The section now says that a new stall term joins the gate's enable
       logic on the side of the registered condition, with the stall's own
       input unchanged, and that a gate in series with the stall at a far
       memory gate needs new base layers. A spare input on each memory
       gate's enable, or a separate stall branch, was not added: both
       change the design's logic, and the branch was not timed.
     - the stall report on release 2.1's database gives the stall's slack
       to each memory gate; no trial ECO has been run
   * - S2
     - The reach cost (42 ps at the mean distance with the 5% derate)
       exceeds the worst slack of the input paths (+16.8 ps), which start
       at the sequencer's register, so a term on such a path fails by
       25 ps.
     - medium
     - The derate is in the cost, and the section says that terms on
       paths from the clause, stall and busy inputs join the register side
       of their logic. A per-endpoint reach report was not written.
     - the path classes of release 2.1 against release 2.0's (run
       record); no reach report
   * - S3
     - A plain spare flop breaks full scan for a register fix, and the
       cluster has no clock gate, so an added register that must freeze on
       the stall cannot take a stall multiplexer (about 100 ps) at the far
       ends.
     - medium
     - The spare flop is now the block's scan flop (``SDFHx1``), spliced
       into the nearest chain in metal by the fix. A register fix takes its
       clock from the nearest leaf of its stage's clock gate, as the
       section now says.
     - the spare check (mix, no spare in a chain); the scan shift
       simulation on the final database
   * - S4
     - The cluster's shape was given as two rows of about 2.9 um, which
       does not match its 1.31 um2.
     - low
     - The section gives the block used for placement and the keep-out
       test (two rows, 3.6 um wide) and the cluster's 95 sites.
     - the spare check's per-cluster report
   * - S5
     - The 28.7 um distance bar does not follow from the grid, since 27 of
       77 grid points are dropped and their cells fall to neighbours.
     - low
     - The section states the bar as a measured limit.
     - the spare check's distance rule on the final database
   * - S6
     - Each tie cell drives 22 inputs (24 with the scan flop) on a
       dont_touch net that no repair can split.
     - low
     - The section states the fanout; the kit's Liberty gives the tie cell
       no capacitance limit and the constraints set no fanout limit.
     - sign-off's electrical check on release 2.1
   * - S7
     - No CI run contains a spare, and the spare check's self-test did not
       damage the chain, clock-net and FIRM rules.
     - low
     - The self-test damages cover every rule of the check. The spare stage
       stays out of CI, whose 20 minutes the grade's placement would
       exceed; the spare check runs in ``make signoff``.
     - the spare check's self-test
   * - S8
     - Served: an AHB register bit with its read term at the southeast
       corner fits one cluster on the 2.0 ns ``hclk``; a register-side term
       at the south-west corner costs about 46 ps on a path that starts at
       a register. Distances over the memories assume M5 to M7 free above
       them, which holds, since the memories block M1 to M4.
     - none
     - none
     - the spare check's distance rule
