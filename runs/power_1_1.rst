Workload power, release 1.1
===========================

The sign-off's ``power`` check runs the bench's ``test=workload`` on the routed netlist and reads the
power at the typical corner in the functional mode. Release 1.0 drew 92.59 mW there. Release 1.1
draws 66.70 mW, 28% less, with the function, latency, throughput, timing and the limits of release
1.0 held. Two changes did it: every SRAM port is clocked only on its accesses, and every delay line
of the two transforms only while a kept window needs it. The SRAM views are typical only, so
every power and drop figure here is an estimate.

Where the power went
--------------------

``make power-table`` splits the sign-off's per-instance power table by unit and by kind. Registers
are the flip-flops and latches. The clock tree is the tree's buffers, the buffers beside the SRAMs
and the clock gates. SRAM clock pins are each macro's clock-edge energy from its Liberty times the
edges that reach the pin in an RTL run of the same workload (``tests/power/access_count.py``, 14,059
core cycles), and the rest of the macro's power is listed as SRAM other. Cells outside the units
(clock and repair buffers) follow their loads to the unit that takes most of them. The full tables
of release 1.0 are in ``power_tables_1_0.rst``, those of release 1.1 in ``power_tables_1_1.rst``.

.. list-table:: Workload power by kind (mW)
   :header-rows: 1

   * - kind
     - 1.0 (758f5bb)
     - SRAM ports gated (623da7e)
     - 1.1
   * - SRAM clock pins
     - 61.54
     - 47.21
     - 36.43
   * - SRAM other
     - 2.87
     - 2.87
     - 2.85
   * - registers
     - 14.66
     - 14.67
     - 14.39
   * - clock tree
     - 5.22
     - 5.17
     - 5.23
   * - logic
     - 8.28
     - 8.39
     - 7.80
   * - total
     - 92.59
     - 78.30
     - 66.70

.. list-table:: Workload power by unit (mW)
   :header-rows: 1

   * - unit
     - 1.0
     - 1.1
     - of which SRAM clock pins, 1.0 and 1.1
   * - IFFT
     - 27.50
     - 21.84
     - 19.55, 14.17
   * - FFT
     - 27.25
     - 21.45
     - 19.55, 14.16
   * - reorder buffer
     - 16.84
     - 7.02
     - 11.81, 1.98
   * - block buffer
     - 7.69
     - 5.35
     - 5.90, 3.54
   * - coefficient unit
     - 6.23
     - 4.55
     - 3.46, 1.78
   * - correlator
     - 2.86
     - 2.41
     - 1.27, 0.81
   * - equalizer multiply, despreader, crossing FIFO, AXI registers, other
     - 4.21
     - 4.08
     - none

Two thirds of release 1.0's power lay in the SRAM clock pins, 1.345 pJ a rising and a falling
edge. The SRAM table of release 1.0 shows why:

.. list-table:: SRAM accesses and clock edges per core cycle, release 1.0
   :header-rows: 1

   * - SRAMs
     - reads
     - writes
     - clock edges
     - clock pins (mW)
   * - reorder buffer, 4 x ``fakeram7_256x32``
     - 0.084
     - 0.084
     - 0.998
     - 4 x 2.95
   * - block buffer, 2 x ``fakeram7_256x32``
     - 0.273
     - 0.325
     - 0.998
     - 2 x 2.95
   * - coefficient banks, 2 x ``fakeram_256x64``
     - 0.202, 0.344
     - 0.018, 0.036
     - 0.572, 0.598
     - 1.69, 1.77
   * - correlator taps, ``fakeregfile_64x64``
     - 0.164
     - 0.109
     - 0.214 on each port
     - 1.27
   * - FFT and IFFT delay lines, 12 register files
     - 0.551
     - 0.551
     - 0.551 on each port
     - 12 x 3.26

Every single-port macro took an edge on every cycle of its unit clock, which for the reorder and
block buffers runs whenever the block is enabled, though the reorder macros are accessed on 17% of
the cycles and the block buffer's on 60%. The correlator's two ports shared one clock. The twelve
delay lines ran on the chain enable, which was already gated, and read and wrote on every edge of
it, though about 30% of those edges (2,365 of 7,741, beyond the 21 kept windows) belonged to the
three windows that carry the last kept block of each frame out of the chain after it. Registers
drew 14.7 mW (FFT 3.5, IFFT 3.5, reorder buffer 2.8, coefficient unit 1.2), the clock tree 5.2 mW
and other logic 8.3 mW.

Changes
-------

**SRAM port gates** (``rtl/fde_sram_sp.sv``, ``rtl/fde_sram_rf.sv``, commit d5548f9), from the
rows of the single-port macros and the correlator. Each wrapper puts a clock gate in front of each
macro clock pin, enabled by the registered chip enable, read enable or write enable. An edge with
the enable low leaves the macro unchanged, so the function is the same, and every macro input
still comes from a register. The reorder macros now take 0.167 edges a cycle, the block buffer's
0.598, the banks 0.220 and 0.381, the correlator's ports 0.164 and 0.109. The layout takes each
gate's clock input off before the tree is built and joins it afterwards to the net above the leaf
buffer nearest to the macro, with the gate beside the pin, where an ungated macro gets its buffer
(commit 3eb78e3). The sign-off of this stage read 78.30 mW.

**Delay-line gates** (``rtl/fde_keep_window.sv``, commit 67137ae), from the row of the twelve
register files. Each of the six delay stages is clocked from two edges before a kept window's
first write until three edges after its last read, *D* + 253 edges after its first word for a delay
of *D*, and from the first edge on while an older kept window still needs it. The keep flag comes
with ``in_first`` from the window tag into the FFT, and through the equalizer multiply into the
IFFT. Dropped windows then leave the transforms with old delay-line words, which the reorder buffer
never stores. The register files now take 5,481 to 5,769 edges of the 14,059 cycles instead of
7,741, and the sign-off read 66.70 mW.

Tried and not kept: synthesis can turn the enables of register banks into clock gates. On the
stage with the SRAM ports gated it made 254 gates over 2,798 register bits, and the power fell from
78.30 to 76.87 mW, 1.2 mW of it in registers. Hold repair needed 12,543 buffers instead of 11,494,
the equivalence run would need synthesis hints, and the gates' test enables had to be tied to
``scan_en`` after synthesis. For 1.4 mW this was left out. The reorder buffer's unit clock stays on
while the block is enabled, because the egress counts core cycles for its fixed release time (2.8 mW
of registers). Operand isolation was not tried: the multipliers take registered operands behind
their units' clock gates, and all logic outside registers and the tree draws 7.8 mW.

Layout
------

The gates moved the logic shares of the floorplan regions a little, and the FFT's 128-word delay
lines moved one site east. In two runs at two region widths the router then left about 530 shorts
and spacing faults along their pin edge (M4, M5 and V5, "pins or wires hemmed in by obstructions or
supply wires"), where release 1.0 at the old position routed clean. One site back, the route
closed. The region edges now keep to a 2.16 um grid and every west-facing macro stands 3 sites past
an 8-site period, so that its 24 nm pins meet the M5 tracks at the same place and small changes
move no macro (commit 623da7e). The macros of release 1.1 therefore stand 0.05 to 1.73 um west of
those of release 1.0, and the routes of every later run closed with no fault.

The sign-off of the first gated stage failed ``clocks``: 69.2 ps of slew at the typical corner, over
60 ps, at the registers of coefficient bank 0. Those ten registers hang straight on the bank's own
clock gate, and the port gate placed 43 um away at the macro stretched their wire. The port gate of
each bank now stays by the bank gate and drives the wire to the macro pin (commit 7f03286). The
worst clock-pin slew is now 35.0 ps.

A gate on an SRAM clock pin moves the macro's clock arrival. ``make macro-clock`` reads the routed
database one corner a session and gives the clock latency at each macro against the registers of
its worst paths. As in release 1.0, each macro's clock arrives later than that of its registers,
and by about as much, and hold into every macro at the fast corner keeps at least 27 ps:

.. list-table:: Clock latency at the SRAMs (ps), worst path of each macro
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - setup out of the macros at SS: macro latency minus register latency
     - 92 to 155
     - 68 to 166
   * - setup slack out of the macros at SS
     - 466 to 564
     - 448 to 571
   * - hold into the macros at FF: macro latency minus register latency
     - 43 to 78
     - 24 to 73
   * - hold slack into the macros at FF
     - 25.2 to 31.9
     - 27.1 to 43.1

Before and after
----------------

The figures of release 1.1 come from ``make signoff`` on commit c342800 (``release_1_1.rst``), those
of release 1.0 from its release sign-off and, for the two drop studies, from the corrected study
run on its database. Under the workload nine of the 21 SRAMs now draw less than their specified
figure (0.63 to 1.92 mW), so the final check raises them to it, and the drop there stays below the
limit on both rails. The vectorless study of the placed design stays over the limit, at egress
cells near the east edge, because its cell activity (42.6 mW of cells) is far above the workload's
(27.4 mW); it is listed as a known weakness.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (758f5bb)
     - 1.1
   * - workload power (TT, func)
     - 92.59 mW
     - 66.70 mW
   * - setup at SS, func and shift
     - +19.2 ps, +508 ps
     - +18.6 ps, +470 ps
   * - hold at SS, TT and FF
     - +49.0, +32.8, +19.8 ps
     - +52.0, +32.4, +19.6 ps
   * - port skew, worst
     - 31.2 ps
     - 13.5 ps
   * - clock-pin slew, worst (TT)
     - 35.4 ps
     - 35.0 ps
   * - static drop in the sign-off, VDD and VSS
     - 2.07%, 2.04%
     - 1.47%, 1.55%
   * - static drop with the workload's cells and every SRAM at no less than its specified figure
       (``make ir-workload``)
     - 2.11%, 2.01% (92.8 mW)
     - 1.59%, 1.55% (74.3 mW)
   * - static drop of the placed design, vectorless cells, every SRAM at its specified figure
       (``make ir-study``)
     - 2.59%, 3.39%
     - 3.09%, 2.51%
   * - cells after synthesis and after routing
     - 88,197, 109,269
     - 88,398, 108,502
   * - utilization after routing
     - 53.5%
     - 53.6%
   * - latency and block period (bench)
     - 1,128 cycles, spread 1, 256 cycles
     - 1,128 cycles, spread 1, 256 cycles

Verification
------------

Every bench run passes unchanged with the locked testbench and vectors, the soft bits bit-exact,
and the latency and block period are those of release 1.0. The unit tests, the four-state reset
simulation, equivalence, the gate-level simulation and the scan shift pass. New tests cover each
new gate enable:

- ``tests/unit/sram``: five wrappers against ungated references with seeded reads, writes, idle
  and scan-enable stretches. It fails with writes dropped, with the read gate on the write enable,
  with the write gate on both enables and with a one-cycle-late enable.
- ``tests/cases/fft_keep_random.json`` and ``ifft_keep_random.json``: 7 of 14 windows kept, with
  runs of up to four dropped windows and dropped drain windows, every kept window compared in full.
  They fail when a gate closes four edges early (LIMIT + 254) or opens three edges late, or when
  the older-window term is removed. The equalizer multiply's test checks ``out_keep`` on every
  enabled edge.

- The same two tests count the clock edges at both ports of every gated delay line in both lanes
  and compare them with a model of the gate rule (``model/keep_window.py``): 2,308, 2,060 and
  1,932 edges on FFT stages 1 to 3 and 1,967, 2,127 and 2,822 on IFFT stages 6 to 8 in the keep
  cases. A gate one edge longer, one edge late or left open fails them.

The sign-off's mutant draw has a new survivor, 105, ``kept_first`` inverted in the IFFT's stage-6
gate, which leaves that gate open nearly always and changes only the power. The edge count catches
it (4,113 edges where the rule gives 1,967), so it is listed as caught in ``doc/plan.rst``. The
model also shows that each gate passes the first edge after every kept ``in_first``, one edge
beyond the rule where no older window holds the line, because the gate's register is set there
before it can compare. That costs one edge a kept window and is described in the plan.
