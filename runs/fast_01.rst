1.2 GHz grade: first full run on the strengthened grid
======================================================

Run fast_01 built the grade with ``make fast`` in ``build/fast`` on the
scripts of commit 6f3c737, with the M6, M7 and M8 straps at twice the
density. Its stages ran in one build folder, and the ECO stage ran three
times, the last two on the scripts of commit 958d26d. One ``signoff run
signoff/interp_fast.toml`` followed on its files. The build folder of this
run is lost; the figures below are the lines that the stages and the
sign-off printed, as they were taken down when the run ended (figures, not the
lines themselves).

Placement to routing
--------------------

- placement, SS: setup WNS -26.3 ps; stall to the gate enables +107.7 ps
- clock tree, SS: setup WNS +0.7 ps
- global route, SS: setup WNS -0.5 ps, no overflow on any layer
- detailed route: 0 violations; setup WNS +16.2 ps at SS, hold WNS
  -0.7 ps at FF

Placed timing was 12 ps worse than the trial's (-14.0 ps) on the older
grid. Its cause was not examined, since it stayed within the 42 ps that
the grade allows before the tree and the tree stage closed it. Global route
gave M6 about 7% fewer tracks than on the older grid, with the straps at
twice the density, and left no overflow.

The ECO stage
-------------

The first ECO run kept every input port's hold paths a margin of 15 ps, as
the trial's fix then read. It placed 202 delay cells on input paths whose
hold was met in every corner but by less than the margin, and setup at SS
fell to -2.8 ps. Its second round stopped in the repair with RSZ-0074.

The trial's miss (run fast_trial_01) was on a scan input, where sign-off's
reference register for the port differs from the flow's. The margin now
applies to the ``scan_in`` ports alone (commit 958d26d). The ECO stage then
ran again from the routed database:

- round 1: 5 delay cells; setup WNS +8.7 ps at SS, hold WNS +5.3 ps at FF
- round 2: setup WNS +16.4 ps at SS, hold WNS +17.4 ps at SS and +5.1 ps
  at FF; 104 SLVT cells, 0.18%

Sign-off
--------

``signoff run signoff/interp_fast.toml`` on the run's files gave 28 checks
passed, and the record check failed alone, since the grade had no recorded
row (``runs/fast_01_signoff.txt``)::

   SIGNOFF FAIL interp_fast (not signed off): 28 passed; failed: record

Setup at SS +6.2 ps, hold +6.3 ps, power on the sustained workload
52.767 mW (an estimate, on the typical-only memory views), latency 14 and
256 cycles a wave. DRC, LVS and the IR check passed; the IR figures of this
run were not taken down.

What this run decided: the grade closes at 833 ps with LVT and 0.18% SLVT
on the strengthened grid, and the ECO stage keeps its extra hold margin to
the scan inputs. Not run on this build: the own checks (``make
fast-checks``), whose result was lost with the build folder. The one-pass
rebuild of all three configurations is run fast_02.
