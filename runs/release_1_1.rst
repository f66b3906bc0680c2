Release 1.1
===========

Release 1.1 is commit c342800. It differs from release 1.0 in the SRAM port clock gates, the delay
lines' keep-window gates, the clock tree hooks that place those gates, the macro phase rule of the
floorplan and the content digests of the build (``runs/power_1_1.rst``). It was cloned with the
lock beside it, with ``build/`` a new, empty folder, and built by ``make signoff`` alone, which
exited 0 after 52 min. The release bars were then applied to the same build by
``signoff run signoff/pirita_fde.toml --release``, with its own ``--out``.

make signoff
------------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - synthesis to GDS, ECO stage included
     - 88,398 cells after synthesis; the ECO stage found nothing to repair (setup +12.3 ps, hold
       +20.1 ps, no slew or capacitance violation in the flow's own timing)
   * - routed timing, flow
     - func +12.35 ps setup, +20.10 ps hold; shift +465.29 ps setup, +20.10 ps hold
   * - hand-off views (``make views``)
     - every view built and every check passed in 56 s
   * - SRAM clock latency (``make macro-clock``)
     - 21 macros at each corner; hold slack into the macros 27.1 to 43.1 ps at FF
   * - sign-off (``--record``)
     - SIGNOFF PASS, 28 checks passed, 6 not applicable (``record`` writes, and does not compare)
   * - final checks
     - 6 passed, 0 failed

The sign-off figures: setup +18.6 ps (func, SS) and +470 ps (shift, SS), hold +52.0 ps (SS),
+32.4 ps (TT) and +19.6 ps (FF), static IR drop 1.47% (VDD) and 1.55% (VSS) at 66.7 mW, port skew
at most 13.5 ps, clock-pin slew 35.0 ps, latency 1,128 cycles with a spread of 1, a block every 256
cycles. The final checks: no SLVT cell among 108,502, utilization 53.6% after routing, M6 and M7 at
23.3% and 24.0% of their tracks, nothing on M8, M9 or their vias, 16 chains holding 18,671 scan
flops shifted through, the latency on the routed netlist, and the drop with the workload's cells
and every SRAM at no less than its specified figure, 1.59% (VDD) and 1.55% (VSS) at 74.33 mW.
``runs/signoff.csv`` holds the recorded figures and ``release_1_1_excerpt.txt`` the main lines of
the report. The final checks read::

  PASS  slvt_share: 0.0% of 108502 cell instances are SLVT (RVT 80773, LVT 27729, SLVT 0), at most 25%
  PASS  scan_chains: 16 chains hold 18671 of 18671 scan flops
  SCAN PASS
  figures: PASS, latency_cycles 1128, latency_spread_cycles 1
  ir VDD: worst 11.15 mV, 1.59% of 0.70 V (limit 2.5%), at u_ifft.u_lane1.g_stage\[6\]...u_macro
  ir VSS: worst 10.88 mV, 1.55% of 0.70 V (limit 2.5%), at u_ifft.u_lane1.g_stage\[5\]...u_macro
  final checks on 6_final: 6 passed, 0 failed

The sign-off's mutant draw leaves five survivors, 8, 93, 96, 100 and 105. Three are equivalent,
and 96 and 105 are caught by unit tests (``doc/plan.rst``).

Release bars
------------

``signoff run signoff/pirita_fde.toml --release -j 4`` on the same build, with its own ``--out``,
gave SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen, antenna, rebuilt, levels,
faults), and exited 0 after 36 min. Under the release bars nothing may be open, and the ``record``
check compared the 18 figures of ``runs/signoff.csv`` written by ``make signoff`` with the run's
own and found them equal::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS pirita_fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run``, which runs ``make ci``) passed from a clean clone of commit e23a76b, whose design
inputs are those of c342800, with an empty home folder: 7 of 7 steps in 7.0 min.

What rests on estimates
-----------------------

The SRAM macros have typical-only Liberty views, so every figure on a macro path, the power and
the IR drop are estimates. The drop is measured from the bump landings inward, with the workload's
activity from the gate-level run of the bench. The DRC deck ran on a sample of the die's windows
and leaves 16 rules that stock blocks also break unjudged. The cell count is 77% above the plan's
50,000.
