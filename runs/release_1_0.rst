Release 1.0
===========

Release 1.0 is commit 758f5bb. It was cloned with the lock beside it, with ``build/`` a new, empty
folder, and built by ``make signoff`` alone, which exited 0. The release bars were then applied to
the same build by ``signoff run signoff/pirita_fde.toml --release``, with its own ``--out``.

make signoff
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to GDS, ECO stage included
     - 118 s of flow stages on 8 threads; the ECO stage found nothing to repair (setup +11.0 ps,
       hold +20.5 ps, no slew or capacitance violation in the flow's own timing)
   * - routed timing, flow
     - func +11.0 ps setup, +20.5 ps hold; shift +501.5 ps setup, +20.5 ps hold
   * - hand-off views (``make views``)
     - every view built and every check passed in 89 s: GDS, LEF, Liberty at SS, TT and FF, netlist,
       SPEF at SS, TT and FF, boundary SDC of both modes, the seven-layer platform
   * - sign-off (``--record``)
     - SIGNOFF PASS, 28 checks passed, 6 not applicable, 36 min on 4 cores
   * - final checks
     - 5 passed, 0 failed

The figures are those of ``closure_signoff.rst`` to the last digit, since the routed DEF is the
same file: setup +19.2 ps (func, SS) and +508 ps (shift, SS), hold +49.0 ps (SS), +32.8 ps (TT) and
+19.8 ps (FF), static IR drop 2.07% (VDD) and 2.04% (VSS) at 92.6 mW, port skew at most 31.2 ps,
clock-pin slew 35.4 ps, latency 1,128 cycles with a spread of 1, a block every 256 cycles, no SLVT
cell among 109,269, utilization 53.5% after routing, M6 and M7 at 23.3% and 24.0% of their tracks,
and nothing on M8, M9 or their vias. ``runs/signoff.csv`` holds the recorded figures and
``release_1_0_excerpt.txt`` the main lines of the report. The final checks read::

  PASS  scan_chains: 16 chains hold 18595 of 18595 scan flops
  SCAN PASS
  figures: PASS, latency_cycles 1128, latency_spread_cycles 1
  final checks on 6_final: 5 passed, 0 failed

Release bars
------------

``signoff run signoff/pirita_fde.toml --release -j 4`` on the same build, with its own ``--out``,
gave SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen, antenna, rebuilt, levels,
faults), and exited 0 after 40 min. Under the release bars nothing may be open, and the
``record`` check compared the 18 figures of ``runs/signoff.csv`` written by ``make signoff`` with
the run's own and found them equal::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pirita_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What rests on estimates
-----------------------

The SRAM macros have typical-only Liberty views, so every figure on a macro path, the power and
the IR drop are estimates. The drop is measured from the bump landings inward, with the workload's
activity from the gate-level run of the bench. The DRC deck ran on a sample of the die's windows
and leaves 16 rules that stock blocks also break unjudged. Four mutants survive (``doc/plan.rst``).
The cell count is 76% above the plan's 50,000.
