Throughput on the sustained workload
====================================

The testbench now prints the throughput of the ``workload`` run and the
replay figures of the ``conflicts`` run. Both are counted at the ports, as
lanes written on the X and Y ports and cycles with ``seq_busy`` high, so
the same lines come from RTL and netlist runs. No check was weakened. The
CONFLICTS comparison keeps the value that it reads, with the same single
transfer as before, and it still fails on a damaged expectation (segment 0
of ``conflicts_info.hex`` raised by one)::

   FAIL conflicts cycle 1876 hclk cycle 834: CONFLICTS after segment 0: read 00000202, expected 00000203
   FAIL conflicts cycle 1876 hclk cycle 834: 514 replay bundles written, expected 515

The figures below are from ``signoff run signoff/interp.toml --only
design,bench,mutants`` on the frozen RTL with this bench, at ``LANES`` = 2
and 889 ps. The steady state is the nine waves from the first Y write of
wave 2 to that of wave 11, in which every bundle is granted and nothing stalls::

   RUN workload lanes 2 period 889 ps seed 1
   workload: 12 waves, 2304 steady cycles, 3072 writes
   workload: 4608 X and 4608 Y lane writes in the steady cycles, 256.0 cycles a wave
   workload: 1.000 pixel-components per lane per cycle, 4.000 lane writes per cycle, 4.499e+09 per second
   FIGURE wave_cycles 256
   FIGURE latency_cycles 14

Segment 0 of ``conflicts`` holds four waves whose groups share a bank
between two or three primitives, with a grant in every cycle and no
stall::

   conflicts: segment 0, 1218 bundles of which 514 replays in 1764 cycles, seq_busy high 514 cycles
   conflicts: segment 0, CONFLICTS reads 514, the model counts 514

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured
     - Bench run
   * - cycles per 64-pixel wave of eight components
     - 256
     - 256 for each steady wave
     - ``workload``
   * - pixel-components per lane per cycle
     - 1
     - 1.000
     - ``workload``
   * - register writes per second at 1.125 GHz, both slots, both lanes
     - 4 a cycle, 4.5 x 10^9
     - 4.000 a cycle, 4.50 x 10^9
     - ``workload``
   * - latency, issue to Y write
     - at most 17 cycles
     - 14
     - ``workload``
   * - replay bundles, segment 0
     - 514 (model)
     - 514
     - ``conflicts``
   * - cycles with ``seq_busy`` high, segment 0
     - one before each replay when every cycle is granted
     - 514
     - ``conflicts``
   * - CONFLICTS over AHB after segment 0
     - every replay since compute reset
     - 514
     - ``conflicts``

The power on this workload was not computed here. Sign-off gives 50.8 mW
(run route_04), an estimate because it rests on the typical-only SRAM
views. With the run-time copies of ``scripts/lanes_sim.sh`` the
same lines give 512 cycles a wave and 1.000 pixel-components per lane per
cycle at ``LANES`` = 1, and 176 cycles and 0.970 at ``LANES`` = 3, where
the last group of each wave fills one lane of three.

Clock-enable survivors
----------------------

The section Stall of "Interpolation unit specification" now states that a data register
is loaded only in cycles in which it takes new data, so that its gate stays
off while the unit is idle, and that only the reset valid and control bits
are loaded in every cycle without stall. The two survivors of run bench_02
break this rule and nothing else.

The test tried was a bench check on the ``enable`` of two
``interp_clock_gate`` instances, the pixel-buffer read gate and the normal
stage gate of the perspective multiplier, by hierarchical reference, in
cycles after 24 without a transfer, result or ``seq_busy``. Sign-off's
design check refuses it, because the bench may not reach inside the
design::

   FAIL  design       13 of 14 items passed, 20 s
         fail bench/inside: 2 places where the bench reaches inside the design: tb/interp_tb.sv:789 dut.u_pixbuf, tb/interp_tb.sv:792 dut.u_persp

The check was taken out again. It could not have been limited to RTL
either. The netlist runs build the same bench with the same defines, and
the mutant runs simulate a flattened netlist of the mutated design, in
which the wrappers are no longer scopes.

In that first form the idle condition was too loose. The check fired on
the unmutated RTL in two cycles of the latency probe of ``workload``, where
a lone grant reads the pixel buffer before its result reaches a port. With the idle
condition also requiring every expected write to be made, monitors on every
gate enable, in an RTL simulation outside the bench, passed all nine runs
and showed each survivor in an RTL copy that carries it (``workload``, 40
idle cycles)::

   IDLEGATE interp_tb.dut.u_pixbuf.u_buffer.u_read_gate.u_monitor enabled 40 of 40 idle cycles
   IDLEGATE interp_tb.dut.u_persp.u_fmul.u_normal.g_slice[0].u_gate.u_monitor enabled 40 of 40 idle cycles

.. list-table::
   :header-rows: 1

   * - Default draw
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - run bench_02
     - 28
     - 20
   * - this run
     - 28
     - 20

Both mutants still survive and are not listed as pending, since the bars
are met::

   note: survivor 22 (all): rtl/interp_sram_2p.sv:19: u_pixbuf.u_buffer.read stuck at 1 in 'read & ~stall', in the logic of u_pixbuf.u_buffer.u_read_gate.enable
   note: survivor 27 (all): rtl/interp_persp.sv:147: u_persp.stage[10] stuck at 1 in 'stage[9] | stage[10]', in the logic of u_persp.u_fmul.load_normal

No port shows either change. Catching them would need a port or status bit
that reflects the gate enables, which the frozen RTL does not have.
Sign-off's gatesim check passed with this bench on the synthesized and the
final netlist (18 of 18 items), and their runs print the same figures.
Coverage was not run again.
