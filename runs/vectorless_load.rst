Vectorless load of the placed drop study
========================================

``make ir-study`` loads the placed grid before any workload exists: every SRAM at its specified
figure and the standard cells at the power that the timer's power engine finds without vectors.
In release 2.1's record that cell power rose from 39.6 to 42.7 mW when the scan chains were
stitched clock gate by clock gate (trials diag12 and diag11 of ``runs/compact_2_1.rst``, equal
otherwise), and the study read 2.64% on VDD against its 2.5% bar. The rise came from the study's
load, not from the layout. The engine gave the scan ports the input activity although the
functional constraints hold them at 0, so the study mixed scan shift into the function.

Cause
-----

The study set every input to toggle 0.1 times a ``clk_core`` cycle with a duty of 0.5, the
engine's default. ``constraints/pirita_fde_func.sdc`` holds ``scan_en`` and ``scan_mode`` at 0 by
case analysis, and the timer's logic simulation has both at 0, but the engine gave them the input
activity all the same. ``make compact-activity-study`` (``flow/compact/activity_classes.tcl``)
applies the study's input activity to a placed database and reports the ports, the cell power by
class and the scan flops' activity. On diag11 (``ACTIVITY_DB`` set to its placed database), in
transitions a second, duty and origin:

.. code-block:: text

   activity: inputs at 0.1, held none
   port scan_en: 1.10011e+08 0.500 input
   port scan_mode: 1.10011e+08 0.500 input

With ``scan_en`` high half the time, each scan flop took its scan input in half the cycles, so
the chains passed activity from flop to flop and the chain order decided which flop fed which.
The engine lets a register's output change at most once per active clock edge, so a flop on a
rarely enabled gated clock passes on little and a flop on the free-running ``clk_core`` up to one
change a cycle. 457 scan flops run on ``clk_core`` without a clock gate (352
in the despreader, 61 in the AXI registers, 44 in the AFE FIFO). Stitched gate by gate,
they follow one another in the chains, so each takes its scan input from another free-running
flop, and their outputs drive the widest logic cones of the egress. Mean activity a cycle over the
scan flops, from the same study of both trials:

.. list-table::
   :header-rows: 1

   * - scan flops
     - count
     - scan input, diag12 / diag11
     - output, diag12 / diag11
     - data input, diag12 / diag11
   * - on ``clk_core`` without a gate
     - 457
     - 0.58 / 0.84
     - 0.69 / 0.84
     - 2.41 / 4.12
   * - all others
     - 18,214
     - 0.132 / 0.133
     - 0.129 / 0.133
     - 0.45 / 0.46

A comparison of the two trials' instance powers (a probe whose script was not kept) spreads the
rise over the logic: 43,859 cells rose by 3.84 mW in all and 51,063 fell by 0.86 mW, and the 1,000
cells that rose most carry 2.5 mW of it. By class (mW), from the study with ``ACTIVITY_HOLD`` empty
and set to ``scan_en scan_mode``:

.. list-table::
   :header-rows: 1

   * - class
     - diag12, study
     - diag11, study
     - diag12, scan ports held
     - diag11, scan ports held
   * - flops
     - 11.64
     - 12.03
     - 5.85
     - 5.86
   * - logic gates
     - 22.46
     - 24.75
     - 3.84
     - 3.85
   * - inverters
     - 3.61
     - 3.98
     - 0.61
     - 0.62
   * - buffers
     - 1.13
     - 1.18
     - 0.07
     - 0.06
   * - clock gates
     - 0.71
     - 0.71
     - 0.66
     - 0.66
   * - spare cells
     - 0.05
     - 0.04
     - 0.05
     - 0.04
   * - all cells
     - 39.58
     - 42.68
     - 11.08
     - 11.08

Holding ``scan_en`` alone at 0 brings diag12 to 12.86 mW and holding ``scan_mode`` alone to
38.85 mW. Holding the three reset inputs inactive instead raised it to 39.91 mW (probe). With both
scan ports at 0 the two trials read the same 11.08 mW, so the chain order has no effect on the
function. In scan shift every flop takes its scan input, and its output follows the shifted
pattern in any chain order, so the order changes only the wires that carry it (97.6 against
99.2 mm of scan nets). Shift power was not measured. The engine carries no activity along
a chain of that length (with both scan ports held at 1, a probe read a mean flop output of 0.0005
a cycle).

With both scan ports held, 12,301 of the 18,671 scan flops keep no activity at all (6,317 in the
coefficient unit, 2,074 in the reorder buffer, 2,003 in the Golay correlator), because propagation
gives a register that holds its own state (a counter, an enabled word) nothing to start from.
The cells then draw 11.1 mW, well under the 26.4 mW of cells that the sign-off's workload gives
the routed derivative, so holding the ports alone would understate the load.

Fix
---

``flow/ir_study.tcl`` (commit 70c58b5) now sets each input port that the mode holds by case
analysis to its value, and gives every register and SRAM output the input activity as well,
but for registers whose data input the mode holds constant. A probe counted them on release 2.1:
the 144 spare flops, the first stage of each of the six reset synchronizers and 204 registers that
the RTL loads with constants (for example the imaginary operands of the coefficient unit's squaring
multipliers and ``weight[31:29]``). The study's summary names the held ports and the number of
outputs seeded (19,563 on release 2.1). The workload branch, which ``make final-checks`` runs as
``ir-workload``, is unchanged.

Figures
-------

``flow/ir_study.tcl`` of e4190da (before) and of 70c58b5 (after), each run with the settings of
``make ir-study`` on the placed databases of e4190da's clean build, of release 2.0's clean build of
0623e8c and of the two trials. Every SRAM is at its specified figure (29.0 mW).

.. list-table::
   :header-rows: 1

   * - placed layout
     - cells before
     - VDD / VSS before
     - cells after
     - VDD / VSS after
   * - release 1.2 (block)
     - 40.64 mW
     - 2.98% / 2.70%
     - 32.25 mW
     - 1.21% / 1.33%
   * - release 2.0 (compact)
     - 40.71 mW
     - 1.98% / 1.99%
     - 32.39 mW
     - 1.35% / 1.56%
   * - release 2.1 (compact)
     - 42.67 mW
     - 2.64% / 2.50%
     - 32.41 mW
     - 1.56% / 1.88%
   * - trial diag12 (chains as in 2.0)
     - 39.58 mW
     - 2.09% / 2.00%
     - 32.39 mW
     - 1.48% / 1.84%
   * - trial diag11 (chains by gate)
     - 42.68 mW
     - 2.51% / 2.48%
     - 32.41 mW
     - 1.39% / 1.88%

Before, the worst cells lay in the egress at the east edge (release 2.1: ``_164716_`` at 258.1,
65.6 um). After, they are clock gates (release 2.1: ``u_eq_mult.u_gate.u_icg`` at 164.2, 71.6 um on
VDD and ``u_reorder.u_gate.u_icg`` at 159.9, 71.3 um on VSS), because before the clock tree is
built each gate drives its whole gated clock net. No layout change follows from these figures, and
every placed layout now reads under the 2.5% bar.

The workload branch of 70c58b5 was run with the settings of ``make ir-workload`` on the routed
databases and power tables of e4190da's clean build. Its summaries, voltage files, sources and
SRAM tables for the block, the ECO and the derivative are byte-identical to those of the release
run: 1.61% / 1.57%, 1.61% / 1.57% and 1.74% / 1.64%. With the derivative's lattice moved to start
100 by 60 um inside the die corner (10 of its 28 bumps left) the new study reads 6.70% on VDD and
exits 1.

Not checked
-----------

- The second stages of the reset synchronizers are seeded like any register, so the synchronized
  resets toggle in the study. Holding them inactive moved release 2.1's cells by 0.24 mW and its
  drop by at most 0.07 points (trial, not kept).
- The 204 registers that the RTL loads with constants are in the placed netlists of releases 1.2
  and 2.1 (earlier ones were not looked at). Synthesis keeps them; they were not examined further.
- The outline and M3 pitch comparisons in ``doc/plan.rst`` quote the study before the fix and
  were not repeated with the new load.
- Scan shift power, as above.
