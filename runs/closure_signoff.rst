Sign-off from make signoff
==========================

Commit 31d9cc7 was cloned with the lock beside it, with ``build/`` a new, empty folder, and built
by ``make signoff`` alone: synthesis to GDS with the ECO stage (146 s of flow stages on 8 threads),
routed timing, the hand-off views (46 s), the whole sign-off run in both modes with ``--record``
(35 min on 4 cores) and the project's final checks. The target keeps each step's console in
``build/signoff_console/``. This is the first sign-off with the AXI configuration registers behind
their clock gate, the grid of ``runs/ir_closure.rst`` and the ECO stage.

Result
------

The sign-off gave SIGNOFF PASS, 28 checks passed and 6 not applicable. The final checks passed
four of five: ``layout-checks`` failed on its own scan-chain trace, while the netlist trace and the
shift simulation of the same chains passed::

  FAIL  scan_chains: 16 chains hold 18088 of 18595 scan flops, scan_in[12] reaches no scan output
  chain trace: PASS, 16 chains hold 18595 of 18595 scan flops
  SCAN PASS

Chain 12 passes through a ``CKINVDCx16_ASAP7_75t_R`` that synthesis placed on the output of
``u_ifft.phase_q[3]``, and the check followed only cells named ``BUF``, ``INV`` or ``HB``. The
check now also follows ``CKINV`` cells (commit fb07749) and on the same database gives ``12
passed, 0 failed``. ``make signoff`` therefore exited 1, and the release run repeats it
(``runs/release_1_0.rst``).

The ECO stage found nothing to repair::

  eco before: setup 11.0 ps, hold 20.5 ps, 0 slew and 0 capacitance violations
  eco: nothing to repair, the routed database is written unchanged

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 88c0c00 (``final_signoff.rst``)
     - 31d9cc7
   * - setup slack, func at SS
     - +21.2 ps
     - +19.2 ps (``u_coef`` pre-rotation)
   * - setup slack, shift at SS
     - +502 ps
     - +508 ps
   * - hold slack at SS / TT / FF
     - +51.4 / +32.8 / +19.8 ps
     - +49.0 / +32.8 / +19.8 ps
   * - port skew at SS, clk_core / clk_axi / clk_afe
     - 13 ps (TT)
     - 31.2 / 1.9 / 1.0 ps (limits 45.5 / 90.9 / 113.6 ps)
   * - clock-pin slew at TT
     - 35 ps
     - 35.4 ps (limit 60 ps)
   * - router markers, opens, shorts
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 3.04% / 3.33% (SRAM power added)
     - 2.07% / 2.04% (SRAMs at their own power)
   * - power of the workload
     - 121.8 mW
     - 92.6 mW
   * - synthesized cells
     - 88,035
     - 88,197
   * - routed cells, SLVT share
     - 109,588, 0%
     - 109,269, 0%
   * - utilization placed / routed
     - 50.1% / 53.5%
     - 50.2% / 53.5%
   * - M6 and M7 track share
     - 23.6% / 22.9%
     - 23.3% / 24.0%
   * - latency, spread (routed netlist)
     - 1,128, 1
     - 1,128, 1

The DRC deck ran on 90 of the die's 450 windows and reported 189,954 markers in 16 rules that stock
blocks break too, which the sign-off does not judge. The ``rtl`` check notes that 1,878 of 58,046
compare points in the coefficient unit rest on 20,000 random cycles rather than a proof. The mutant
check passes with the four survivors listed in ``doc/plan.rst``. Figures on macro paths and the
power and drop figures rest on the typical-only SRAM views and are estimates.
