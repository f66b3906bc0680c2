Pirita-FDE specification
========================

Pirita-FDE is the chip-rate frequency-domain equalizer and detector of the 802.11ad control-PHY
receiver. It takes four 6-bit I/Q chips per AFE cycle at the west edge, equalizes them by
overlap-save in 512-chip blocks, despreads each 32-chip Ga32 symbol, detects it as differential
BPSK and sends one 8-bit soft bit per symbol east to the LDPC decoder. It is one flat block,
``pirita_fde``, on ASAP7 with the routing stack cut to M1 to M7, closed at 1.1 GHz. The ports and
registers are specified in :doc:`interface`, and the review findings with their tests in
:doc:`design_review`.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``clk_core``
     - ``clk_core``
     - 909 ps (1.1 GHz)
     - data path, 5/8 of the chip rate
   * - ``clk_axi``
     - ``clk_axi``
     - 1818 ps
     - ``clk_core`` divided by 2 outside the block, edge aligned at the pins, synchronous
   * - ``clk_afe``
     - ``clk_afe``
     - 2272 ps
     - asynchronous to both

Each domain has an active-low reset port. A reset is asserted asynchronously and released by a
two-stage synchronizer in its domain (``fde_reset_sync``). All other flip-flops use synchronous
reset or none, so that every one of them can become a scan flop. Data-path registers have no reset.
In scan mode each domain is held out of reset, so that the reset ports reach only the
synchronizers in every mode.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_core_n``
     - Clears the core control state: block grid, chain, coefficient unit, reorder and egress
       state, sticky status and counters. The east port shows ``sb_valid``, ``sb_frame_start`` and
       ``sb_frame_end`` low from the first core edge of the reset. The crossing FIFO resets as a
       unit. Configuration registers in ``clk_axi`` keep their values. The core's copies of the
       command toggles are loaded from the toggles, so no command is issued by the reset, and
       command writes stall until the core is out of reset. A frame in progress is lost without
       an end marker.
   * - ``rst_axi_n``
     - Returns the configuration registers and command toggles to their reset values and holds
       every AXI ready and valid output low. The core's command copies follow the toggles without
       a pulse while the AXI domain is in reset and for one core cycle after it. Because the
       receiver enable clears, the block stops taking chips and ends no frame.
   * - ``rst_afe_n``
     - Resets the crossing FIFO as a unit (both pointers and their synchronized copies). Chips
       presented while the write side is closed are dropped. A frame in progress misses its data
       and is aborted at the east port (``sb_frame_end`` with ``sb_valid`` low) when its next soft
       bit falls due. The soft bits whose symbols lie in blocks whose whole window arrived before
       the reset are still sent, and the abort marker follows them. A CEF start after the reset
       does not cut that frame, which ends with the marker.

No port accepts a transfer while the logic behind it is in reset. The minimum assertion of each
reset covers the synchronizer stages of every domain that it reaches, the crossing FIFO's unit
reset, and two edges of every gated clock, since every clock-gate enable includes its domain's
synchronized reset. The write side of the crossing FIFO resets only on ``clk_afe`` edges, so
``clk_afe`` must run while ``rst_core_n`` or ``rst_afe_n`` is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - derivation
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles (3.6 ns)
     - One ``clk_core`` period clears the FIFO's read pointer, then the cleared value passes the
       write side's two-stage synchronizer with one ``clk_afe`` edge allowed for metastability
       before the write side reopens on its third edge. One ``clk_afe`` plus one ``clk_core``
       period (3.2 ns) is the bound, rounded up to whole core cycles.
   * - ``rst_axi_n``
     - 2 ``clk_axi`` cycles (3.6 ns)
     - The register block clears on one ``clk_axi`` edge. The synchronizer then holds the reset
       for two more edges, which gives every gated register two edges in reset. One cycle is
       added so that the pulse is seen at both clock phases of ``clk_core``.
   * - ``rst_afe_n``
     - 2 ``clk_afe`` cycles (4.5 ns)
     - The mirror of ``rst_core_n``: one ``clk_afe`` plus one ``clk_core`` period, rounded up to
       whole AFE cycles.

There are two timing modes. ``func`` holds ``scan_mode`` and ``scan_en`` at 0 by case analysis.
``shift`` holds both at 1 and defines all three clocks at 10 ns on their own ports. Capture is not
a timing mode.

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - crossing FIFO
     - ``fde_afe_fifo``
     - eight 49-bit words in flip-flops (four chips and the CEF flag), Gray pointers, read as two
       chips per ``clk_core`` cycle
   * - block buffer
     - ``fde_block_buffer``
     - circular store of 1024 chips in two ``fakeram7_256x32`` (even and odd words), keeps the
       block grid, reads one 512-chip window in 256 consecutive cycles and drives the chain enable
   * - Golay correlator
     - ``fde_golay``
     - correlates the CEF with the rotated Ga128 and Gb128, accumulates 64 taps in two sets of one
       ``fakeregfile_64x64``
   * - coefficient unit
     - ``fde_coef``
     - 64 taps to 512 bins, ZF or MMSE weight per bin, two ``fakeram_256x64`` banks
   * - FFT
     - ``fde_fft``
     - 512 points, two lanes, radix-2\ :sup:`2` single-path delay feedback, natural order in,
       bit-reversed out
   * - equalizer multiply
     - ``fde_eq_mult``
     - two complex products per cycle by the active bank's weights
   * - IFFT
     - ``fde_ifft``
     - 512 points, two lanes, decimation in time, bit-reversed in, natural order out
   * - reorder buffer
     - ``fde_reorder``
     - keeps 448 window indices (32 to 479, earlier for a late strongest path) as 8-bit chips, two a
       word, in four ``fakeram7_256x32``, and
       releases each symbol to the despreader at a fixed delay
   * - despreader
     - ``fde_despread``
     - derotation, Ga32 despreading, differential detection, 8-bit saturation, east port registers
   * - control
     - ``fde_axi_regs``
     - AXI4-Lite slave, configuration in ``clk_axi``, sticky status and counters in ``clk_core``

Every SRAM, clock gate and synchronizer sits behind a wrapper (``fde_sram_rf``, ``fde_sram_sp``,
``fde_clock_gate``, ``fde_sync``, ``fde_reset_sync``). The kit's simulation models of the macros
have the wrong ports or OR a write into the old word, so the project has its own behavioural
models on the Liberty pins (``tb/models``). Bits that a unit leaves free in a macro word are
written as zero.

Each SRAM port is clocked only on the edges that it uses. The wrapper puts a clock gate in front of
every macro clock pin, enabled by the registered chip enable of a single-port macro or by the
registered read or write enable of a register file, so an edge with the enable low, which leaves
the macro unchanged, never reaches it. The FFT and IFFT delay lines read and write on every edge
that their gate passes, and the gate opens only while a kept window needs the line (next section).
Their read and write enables are one signal, so one gate (``SHARED_GATE``) clocks both ports of
each of these twelve macros.

Number formats and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~

The transform word width W is the sizing parameter (``fde_pkg::FFT_WIDTH``). All scale relations
below hold for W from 9 to 12, and the model in ``model/`` is the bit-exact reference.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - signal
     - format and scale
   * - chip in
     - 6-bit I and Q
   * - FFT output
     - X = DFT(x) / 2\ :sup:`15-W`, W bits. Stages 1 to W-6 keep the full sum, later stages
       halve with round-half-to-odd, twiddles are W bits with 1.0 = 2\ :sup:`W-2`
   * - taps
     - 16-bit I and Q. A single path of gain A gives tap 0 = 1024 A and all others 0
   * - weight
     - 5-bit exponent and two 12-bit mantissas, 2\ :sup:`28-W` conj(H)/(\|H\|\ :sup:`2` + s) with H
       the 512-point transform of the taps and s = 0 (ZF) or ``NOISE_VAR`` x 2\ :sup:`16` (MMSE)
   * - equalized bin
     - Y = X x weight, saturated to W bits, about 8 DFT(x\ :sub:`tx`)
   * - IFFT output
     - y = (1/64) sum Y e\ :sup:`+j2 pi kn/512`, six of nine stages halve, the others saturate,
       about 64 x\ :sub:`tx`
   * - equalized chip
     - y saturated to 8-bit I and Q
   * - despread symbol
     - z = sum Ga32\ :sub:`i` j\ :sup:`-i` c\ :sub:`i`, about 2048 for a unit symbol
   * - soft bit
     - Re(z\ :sub:`k+1` conj(z\ :sub:`k`)) shifted right by 16 and saturated to -127 to 127
       (from release 1.3; release 1.2 and earlier saturate to -128 to 127)

Channel estimate
~~~~~~~~~~~~~~~~

Every field of the control PHY carries the pi/2 rotation, and the rotation phase is 1 at the first
CEF chip because the STF is a multiple of four chips long. The correlator therefore correlates
with j\ :sup:`m` Ga128 and j\ :sup:`m` Gb128, which are still a complementary pair. Tap *d* sums,
over the eight 128-chip sub-fields of Gu512 and Gv512, the signed correlation with that
sub-field's sequence starting *d* chips into it. For a noiseless multipath channel within 64
taps the neighbouring sub-fields cancel exactly when the CEF is preceded by the STF's final
-Ga128. Tap *d* ends on an odd chip for even *d*, so the lane-1 output is delayed one pair and
taps 2\ *j* and 2\ *j*\ +1 form one read-modify-write of one regfile word. The first sub-field
writes instead of adding. The estimate is done about 550 pairs after the CEF start, and the
coefficient unit then has the other tap set to itself.

Coefficients
~~~~~~~~~~~~

A first read of the 32 tap words bounds their size and finds the strongest path (next section),
and the taps are shifted so that the bound
fits 15 bits. The shift is folded into the weight exponent, so no butterfly needs scaling or
saturation. H at 512 bins is then computed as eight passes of a two-lane 64-point transform over
taps pre-rotated by W512\ :sup:`nr`, pass *r* giving bins 8\ *m* + *r*. Each pass is split 8 x 8,
with one rotation before the first group and one between the groups, so each lane has two
complex multipliers. The last butterfly of a pass gives *m* and
*m* + 32, which are the bins *k* and *k* + 256 that the FFT emits together, so one 64-bit word is
written per cycle at address *k*. The weight is formed from a 12-bit normalized conj(H) and
\|H\|\ :sup:`2` + s through a 32-segment reciprocal table with linear interpolation, about
2\ :sup:`-9.6` relative error at the median. The computation takes 364 cycles from the estimate to
the ready bank, against 580 cycles before the first header bins leave the FFT. Mode and noise
variance are sampled when the estimate completes. A CEF start abandons a computation in progress. The new bank becomes active at the
first window with keep = 1 after it is complete, so a block never mixes weights.

Frame timing
------------

Let C be the first CEF chip and H = C + 1152 the first header chip. Zero forcing advances the
equalized chips by the delay *d* of the channel's strongest path, so an equalized chip at index *n*
of a window comes from received chips up to index *n* + *d*, and those beyond index 511 come from the
circular wrap of the IFFT. The windows therefore follow the estimate by a shift of *p* pairs, with
*p* = 0 for *d* up to 32 and *p* = (*d* - 31) / 2, rounded down, above it (16 at most). Window *w*
covers chips H - 32 + 448 *w* + 2 *p* to H + 479 + 448 *w* + 2 *p*, and its indices 32 - 2 *p* to
479 - 2 *p* are kept, which are the 448 chips of block *w* (symbols 14 *w* to 14 *w* + 13). The kept
chips then come from chips of the window itself, before the wrap, for any strongest path within
the 64 estimated taps, and start at least 32 chips after the window's first chip for a path up to
tap 32.

The strongest path is the tap with the largest max(\|I\|, \|Q\|) + min(\|I\|, \|Q\|) / 2 over the
one's-complement magnitudes, the lower tap on a tie. The coefficient unit finds it in its first
read of the taps, about 590 pairs after the CEF start. A CEF start sets the shift of the new grid
to 0, and the new shift applies from the window of block 0 on, whose end it delays by *p* pairs.
The windows before block 0 keep their places. A frame whose estimate comes after the window of
block 0 has ended keeps *p* = 0, which does not happen at the specified clocks.

A window runs when its last chip is in the block buffer and the chain is free. The FFT,
coefficient address, multiply and IFFT advance on one chain enable, which is high while the block
buffer supplies a window. At the line rate the chain holds 24 cycles in every 280. A
delay-feedback transform emits a window's second half while the next enters, so inside a frame
every block slot runs a window, dropped or not. Each window carries a tag (frame, block number, keep, shift) to
the reorder buffer. A frame takes its two-bit number when its reference symbol (symbol 0) has
arrived, so a CEF start that is followed by another before that symbol takes no number, and two
frames whose soft bits wait in the reorder buffer at one time never share one.

After the last kept block of a frame the chain runs three more windows, whose only use is to carry
that block out of the FFT, the multiply and the IFFT. A window with keep = 0 is skipped when none of
the last three windows that entered the chain was kept. Each of the six delay lines of the two
transforms (FFT lane stages 1 to 3, IFFT lane stages 6 to 8) is therefore clocked only while a kept
window needs it. The keep flag travels with ``in_first`` into the FFT and, through the multiply,
into the IFFT. A window's first word reaches stage *s* a fixed number of enabled edges after its
``in_first``. The line is written from the next edge on and read for the last time *D* + 253
edges after that word, for a delay of *D*. The gate (``fde_keep_window``) opens two edges before
the first write and closes three edges after the last read, and stays open from the first edge on
while an older kept window still needs the line. It also passes the first edge after every kept
``in_first``, since its register is set there before it can compare. Outputs of dropped windows
then carry old delay-line words, which nothing downstream reads.

A CEF start re-phases the grid. The old-grid window in progress, the one whose chips are still
arriving, still runs under the skip rule, with keep = 0 unless its frame's last symbol has
arrived, and not when another old-grid window is still in progress. The new grid starts with the
window of block -2, or of block -3 when the old window in progress would end within 64 chips after
the CEF start. Windows that cover the STF and CEF carry keep = 0.

A frame's last kept window and the windows after it do not wait for chips that need not come:

* Once the frame's last symbol has arrived and no chip has left the crossing FIFO for 16 cycles,
  the frame's kept windows still in progress run at once, kept, with whatever the block buffer
  holds after the last chip.
* A CEF start after the frame's last symbol leaves the kept window in progress to run as the
  old-grid window in progress. Only when the shift has held the grid back so that the frame's last
  symbol lies in the next block does the CEF start end that window at once, and the next block then
  runs as the old-grid window in progress, also at once when the chips stop.
* When a kept window still needs windows after it and none is ready, the block buffer starts a
  dummy window (keep = 0, no data) once no chip has come for 16 cycles, or once the chain has been
  free for 64 cycles while no kept window is still to come. Each dummy window takes the place of
  the next window with keep = 0, which is then skipped.

The egress releases each symbol a fixed ``RELEASE_DELAY`` core cycles after the core cycle in
which the symbol's last chip left the crossing FIFO, and reads its 16 words on 16 consecutive
cycles into the despreader. An entry leaves in the first free cycle once its time is reached, so
one that falls due right after another leaves a cycle late. At the release it checks that the
words are written with the expected tag. If they are not, the frame is aborted, and the abort
marker enters the despreader after the last word of the symbol read before it.

Throughput and latency
----------------------

At the line rate of 1.76 Gchip/s a core cycle brings 1.6 chips, so a block of 448 new chips
arrives every 280 cycles. The chain takes one window every 256 cycles, or 1.75 chips a cycle
(1.925 Gchip/s), 9% above the line rate. The block buffer's two single-port macros take one read
a cycle during a window and 0.8 writes a cycle on average (0.875 at 1.75 chips a cycle), 94% of
the port cycles at most, through a four-entry write queue.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles
   * - port register, crossing FIFO and regrouping
     - 6
   * - wait for the window's last chip after the block's first chip (2 *p* chips more for a
       shift of *p* pairs)
     - 300 to 320
   * - FFT latency (277 enabled cycles) with its holds
     - 300
   * - equalizer multiply (10 enabled cycles)
     - 11
   * - IFFT latency (277 enabled cycles) with its holds
     - 300
   * - first kept chip (index 32 - 2 *p*) out of the IFFT
     - 16 - *p*
   * - release margin over the steady-state ready time
     - 160
   * - symbol read and despreading
     - 23
   * - latency, first symbol of a block
     - about 1,130
   * - requirement
     - at most 1,400

``RELEASE_DELAY`` is the FFT, multiply and IFFT latencies plus 539 cycles (1,103). The 539 cover
the wait for the window, the chain's holds and the position of the first kept chip (379 cycles at
the slowest symbol of the steady state with a shift of 16 pairs, 375 without a shift, found by
``model/frame.py`` over every block phase at 2.272 and 2.078 ns) and the margin of 160 cycles. The
margin covers the chain catching up after a CEF re-phase and the windows after a frame. At
2.272 ns the slowest symbols are ready 1,002 cycles after their chip left the FIFO in a cut frame,
1,026 with two CEF starts after a frame, and 1,076 with one CEF start 14 pairs after a frame's last
symbol and a shift of 16 pairs (``python3 model/frame.py 64``). The latency is then constant apart
from the crossing's one-cycle resolution.

At 2.078 ns the chain takes a window in exactly the time that a block arrives, so it cannot catch
up on the windows that run between frames. The next CEF start must then come at least 544 chips
after a frame's last symbol, which the control PHY's STF of 6,400 chips gives. At 2.35 ns a frame whose next CEF
start comes right after its last symbol loses its last bits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - unit
     - macros
     - use
   * - block buffer
     - 2 x ``fakeram7_256x32``
     - 512 words of two 12-bit chips: one 512-chip window and the 512 chips that arrive while it
       waits and is read
   * - Golay correlator
     - 1 x ``fakeregfile_64x64``
     - two sets of 32 words of two 32-bit taps
   * - coefficient unit
     - 2 x ``fakeram_256x64``
     - two banks of 256 words of two 32-bit weights (bins *k* and *k* + 256)
   * - FFT
     - 2 x ``fakeregfile_128x64``, 2 x ``fakeregfile_64x64``, 2 x ``fakeregfile_32x46``
     - feedback delays of 128, 64 and 32 complex samples in each lane
   * - IFFT
     - the same six
     - feedback delays of 32, 64 and 128 complex samples in each lane
   * - reorder buffer
     - 4 x ``fakeram7_256x32``
     - circular space of 2048 8-bit chips, two a word, interleaved by the two low address bits.
       The IFFT writes 0.875 words a cycle at most and the egress reads 0.8, so each macro sees
       under half an access a cycle

The 21 macros cover 6,214 um\ :sup:`2`.

Timing plan
-----------

Setup is closed at SS (0.63 V, 100 C) with 5% derates early and late on cells and nets, and 27 ps
of setup uncertainty. Hold is closed at SS and FF with 10 ps. The SRAM views are typical only and
carry a 10% derate, so figures on macro paths are estimates. Every macro output is registered
before any logic and every macro input comes from a register. Every multiplier has registered
operands and two pipeline stages. Twiddles come from registered tables, and coefficient reads
are issued four enabled cycles ahead of use.

The constraints are in ``constraints/``, one file per mode, arranged by clock and interface, in ps
and fF. ``clk_axi`` is a generated clock on its own port, divided by 2 from ``clk_core``, so AXI to
core paths are ordinary single-cycle paths at 909 ps. ``clk_afe`` is asynchronous. Port budgets
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - clock
   * - AFE inputs, west
     - 1000 ps input delay
     - ``clk_afe``
   * - soft-bit outputs, east
     - 360 ps output delay
     - ``clk_core``
   * - AXI4-Lite, north
     - 1000 ps in and out
     - ``clk_axi``
   * - scan ports, south, in ``func``
     - 300 ps on ``clk_core`` chains, 750 ps on the ``clk_afe`` chain, 600 ps on the ``clk_axi``
       chain
     - the chain's clock

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.

The exceptions are bounds, not false paths. The crossing FIFO's Gray pointers, its write-open flag
and overflow toggle, and its storage words as read in ``clk_core`` are held to one core period by
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. One period keeps the skew
between pointer bits below one core cycle, so a synchronized pointer is always a neighbouring
count, and a word is read at least two core cycles after its pointer crossed. The reset ports
reach only the reset synchronizers, under the same bound. There is no multicycle or false path
inside a clock domain.

Floorplan
---------

The die is a 2:1 rectangle with its long side west to east. Its size comes from the synthesized
area. At W = 9 synthesis of the frozen RTL (commit df80d3a) gave 88,056 cells and
18,654 um\ :sup:`2` with the macros, and placement with scan, taps and buffers adds about 11%.
At 52% utilization over the core this gives a 2:1 die
of about 290 by 145 um. The height is rounded up to 145.26 um so that the fourth row of the chip's
bumps (y = 140 um, with its 10 um landing) lies on the die, since with three rows the VSS drop
reached 3.6%. The outline fixed at RTL freeze is therefore a die of 290.52 by 145.26 um
(42,201 um\ :sup:`2`) with a core of 288.36 by 143.10 um (41,264 um\ :sup:`2`) inside a 1.08 um
margin. Placement fills 50.2% of that core with cells, taps and macros, and 53.5% after the clock
trees, hold repair and routing (release 1.0).

.. list-table::
   :header-rows: 1

   * - region, west to east
     - contents
     - width at W = 9
   * - 1
     - AFE port registers, crossing FIFO, block buffer and its macros
     - 22 um
   * - 2
     - Golay correlator and its tap regfile
     - 25 um
   * - 3
     - FFT, lane 0 macros along the north edge and lane 1 along the south edge, in stage order
     - 52 um
   * - 4
     - coefficient unit, both coefficient banks, equalizer multiply
     - 90 um
   * - 5
     - IFFT, mirrored, its long delays toward the east
     - 52 um
   * - 6
     - reorder buffer macros, despreader, east port registers
     - 48 um

Each region's width is its units' synthesized cell area at the block's mean density, plus its
macros and their channels, with its edges on a 2.16 um grid (40 sites), so that a small change of
the logic moves no macro. A west-facing macro then stands 3 sites past an 8-site period (0.432 um,
9 M5 tracks), where an M5 track falls 18 nm inside its 24 nm pins. One site further east the
router left about 530 shorts and spacing faults along the pin edge of the FFT's 128-word delay
lines. The coefficient unit is the largest region, as the review found
(R10). Macros sit against the north and south core edges in R0 or MY, so that their pin edge on M4
faces the logic that uses it, with 9 um of channel on the pin side and a 1 um halo elsewhere. Rows
are cut out of these keep-outs. Up to the equalizer multiply the macros stand at the east end of
their region facing west, and the IFFT and the reorder buffer are mirrored. Pins are on M4 on the
west and east edges and on M5 on the north and south edges. The AXI pins lie within 40 um of the
middle of the north edge, and ``clk_core`` enters at the middle of the south edge. From release 1.2
every signal pin is placed from ``flow/pins.csv`` at its place in release 1.1, so that the pins stay
fixed for later changes of the logic.

Spare cells
~~~~~~~~~~~

Release 1.2 is the base for changes in metal only, so 48 clusters of spare cells are placed once
global placement has spread the logic (``flow/spare_cells.tcl``). A cluster holds what a small
change needs: a datapath stage one bit wider, a comparator, a counter, or a control bit with its
register.

.. list-table::
   :header-rows: 1

   * - cells in a cluster
     - count
     - use
   * - ``INVx2``, ``BUFx2``
     - 4, 3
     - inversions, a select's complement, fanout and short delays
   * - ``NAND2x1``, ``NOR2x1``
     - 3, 3
     - decodes and gating terms
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 2 each
     - compare and enable terms
   * - ``AO22x1``
     - 2
     - a two-input multiplexer with an inverter on its select (the library has no mux cell)
   * - ``XOR2x1``, ``XNOR2x1``, ``MAJx2``
     - 2, 2, 1
     - a sum and a carry bit of an adder or counter, equality compares
   * - ``SDFHx1``
     - 3
     - registers, scan flops like every register of the block
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - new constants

Gates are LVT, because a late change usually lands on a path that is already tight, and the flops
are RVT like the block's registers. Each cluster has five more ``TIELOx1`` cells that hold its
spares' inputs low, at most 16 inputs each, and every spare output is left open, so a change
disconnects an input from its tie net and joins it to the new logic in metal alone. The 48 clusters
hold 1,584 spare cells and 240 tie cells in 217 um\ :sup:`2`, 1.4% of the block's other cell area.
That is enough for a change of a few bits in any unit. In the routed layout of release 1.2, 95% of
the other cells lie within 17 um of a cluster's centre and every one within 34 um, and the cells of
a cluster lie within 15 um of its centre.

The core is cut into tiles of about 12.5 um. Each unit first gets a cluster in the tile that holds
most of its cells, and the despreader at the east egress and the AXI registers get a second. The
rest go to the tiles with the most cell area that lie at least 25 um from every cluster so far, so
clusters stand over every unit and closer together where the logic is dense. A cluster stands on
the placed cell nearest to its tile's centre of cell area, so it never lands in a macro channel or
keep-out, where the rows are cut out. Clusters are numbered west to east, and each cell is named
``spare_NN_KIND_I`` (``spare_45_flop_0``, ``spare_45_tie_2``), so that an ECO script finds the spares
nearest to a location by query.

The gates and tie nets are marked dont_touch when they are placed, so repair and resizing leave
them alone. A spare flop takes the clock net of the register nearest to its cluster, of the
cluster's own unit where it was placed for one, which before the tree is built is that unit's gated
clock or its domain's root. The tree builder then hangs it on the branch of its neighbours, and a
change does not need a new branch of the tree. The AXI registers' two clusters take the clock of
the nearest ``clk_axi`` register, one the gated clock of the configuration registers and one the
``clk_axi`` root, and the despreader's two clusters the ``clk_core`` root of its registers. It is marked
dont_touch once the tree is built, because the tree builder stops at a dont_touch sink. Its D, SI
and SE inputs are tied low and it is on no scan chain. A change that uses it can join it to the
nearest chain in metal (SI from a neighbour's QN, SE from the local ``scan_en`` net).

A metal-only change lifts the dont_touch of each spare and tie net that it rewires and sets it
again. A spare that has no connection at all, such as a cluster's ``TIEHIx1``, counts as an added
cell in the sign-off's ``frozen`` check once it is joined, so release 1.3's change, which used
eleven gates of ``spare_43`` (``runs/eco_1_3.rst``), took an AOI21 with both AND inputs on one net
as a NOR2 where a tie-high input would have served. Release 3.0 uses no spare.

Power grid and IR drop
----------------------

The chip feeds M7 at bumps on a 40 um square lattice starting 20 um inside the die corner, VDD and
VSS alternating as a checkerboard. A bump lands from above on its own rail's M7 straps under a
10 um square, and the other rail's straps pass beneath it. The sign-off sources are the points
where a rail's M7 straps cross its bumps' footprints (``flow/bump_sources.py`` writes them into
the sign-off configuration and the placement checks compare them). The grid has M1 and M2
followpins and straps on M3 to M7. M6 and M7 straps take at most 24% of their layer's tracks inside
the block, against the 25% limit. Macros join through M5 to their M4 pins. The drop limit is 2.5%
per rail (17.5 mV at the typical corner), with each 256-word SRAM at 2 mW and each smaller one at
1 mW. The sign-off holds the same limit with each SRAM at its own Liberty power on the workload.
With the SRAM ports clocked on their accesses that power lies below the specified figure for most
single-port macros, so the project's own final check (``make ir-workload``) loads the routed grid
with every standard cell at its workload power from the sign-off's power table and every SRAM at
the larger of its workload power and its specified figure, and holds both rails to 2.5% as well.

Before a routed layout exists, ``make ir-study`` loads the placed grid with every SRAM at its
specified figure and the standard cells at a vectorless estimate. Inputs and register outputs toggle
0.1 times a ``clk_core`` cycle, the ports that the functional constraints hold (``scan_en`` and
``scan_mode``) keep their values, and the power engine propagates the rest. The study guides the
floorplan and the grid and is not a sign-off figure. The study figures quoted below for the compact
derivative were taken before the held ports and the register seeds were added
(``runs/vectorless_load.rst``) and were not repeated.

Most of the drop at the SRAMs is lateral, in M6 and M7 between the bumps and the macro rows along
the north and south edges, and under 2 mV of it lies in the macro grid. M6 straps are therefore
4.32 um apart per rail over the macro rows and 9.56 um between them, where the wide buses run on
M6. M7 straps are 0.288 um wide every 3.2 um per rail, so that each 10 um landing covers three or
four straps of its rail. The grid study of the first floorplan and the drop analysis behind these
pitches are in ``runs/``.

Routing and ECO
---------------

Setup and hold are repaired once more on the extracted wires after the detailed route. An ECO stage
(``make eco``, ``flow/eco.tcl``) then reads the filled, routed database, extracts it, reads the
parasitics at the slow and the fast corner, and repairs setup at SS, hold at FF, slew and
capacitance only where one of them fails, routing the touched nets again. Its database is the one
that the finish stage writes out, so the last violations of a later run are fixed there and
``make`` rebuilds it from the committed scripts.

Clock tree and test
-------------------

``clk_core`` enters at the middle of the south edge. SRAM clock pins are hung on the register tree
after it is built. The clock input of each SRAM port's gate is taken off before the tree is built
and joined afterwards to the net above the leaf buffer nearest to the macro, with the gate beside
the pin. Where that net is the output of a unit's clock gate (the coefficient banks), the port's
gate stays beside that gate, so that the few registers on it keep a short clock wire.
``make macro-clock`` reports the clock latency at each macro against the registers of its worst
paths. The ``clk_axi`` tree is balanced to ``clk_core`` within 30 ps at the registers
that exchange data. Clock gates are instantiated per unit (correlator, coefficient unit and each
bank, FFT, multiply and IFFT on the chain enable, block buffer and reorder buffer) and for the
AXI configuration registers and command toggles, which are clocked on register writes. Each
gate's enable includes its domain's synchronized reset and its test enable is ``scan_en``. The SRAM
port gates are the exception to the reset rule: no register lies behind them, and a macro holds no
state that a reset clears. The
AXI handshake flags and the read data register stay on the ungated ``clk_axi``.

Every flip-flop but the reset synchronizers and the first stage of each synchronizer becomes a
scan flop after the floorplan. Sixteen chains are stitched by location after global placement:
chains 0 to 13 on ``clk_core``, chain 14 on ``clk_afe`` and chain 15 on ``clk_axi``, so that no
chain mixes clocks. ASAP7's scan flop has only an inverted output, so every chain inverts at each
stage, and the scan shift simulation accounts for it.

Technology
----------

``flow/derive_platform.py`` copies the ASAP7 platform out of the installed kit at build time and
removes M8, M9, V7, V8 and V9 from the technology LEF, the track and RC settings, the routing
layer set and the extraction rules, with no other change. The flow routes on M1 to M7.
``flow/check_layers.py`` holds the derived files, the DEF and the GDS to nothing on M8, M9 or their
vias.

Compact derivative
------------------

The compact derivative puts the function of release 3.0 on a smaller die for a second, cost-reduced
part. Its ports, clocks, modes, port budgets and registers are those of the block, and so is its
netlist source: the synthesis of the mended RTL of release 3.0 at W = 9 with the block's synthesis
and scan settings. Only the layout differs. It is built as the flow variant ``compact``
from ``flow/compact/config.mk`` and signed off with ``signoff/pirita_fde_compact.toml``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requirement
     - value
   * - die
     - at most 36,000 um\ :sup:`2` (85% of 42,201 um\ :sup:`2`), long side west to east, aspect
       1.6:1 to 2:1
   * - timing
     - setup >= 0 at SS in ``func`` and ``shift``, hold >= 0 at SS, TT and FF, the block's port
       budgets and clock-path slew
   * - latency and throughput
     - 1,132 core cycles, constant within one cycle, on the routed netlist, and one block every
       256 cycles
   * - static drop
     - at most 2.5% per rail, in the sign-off and in ``ir-workload``
   * - grid
     - M6 and M7 straps at most 25% of their tracks inside the block, M1 to M7 only
   * - cells
     - SLVT at most 25% of the cell instances
   * - workload power
     - at most 68.2 mW (release 1.3's 66.83 mW plus 2%)
   * - pins
     - the sides and order of ``flow/pins.csv``, AXI within 40 um of the middle of the north
       edge, ``clk_core`` at the middle of the south edge
   * - bumps
     - the chip's 40 um checkerboard of 10 um landings, each wholly on the die and on its own
       rail's M7 straps
   * - spare cells
     - the 48 clusters of release 1.2, each on its unit's nearest register clock, on no chain

Outline
~~~~~~~

Placement of release 1.3's netlist holds 14,690 um\ :sup:`2` of movable cells, and macros and taps
take 6,400 um\ :sup:`2` of the core. On a core of 35,000 um\ :sup:`2` that is 60% utilization
after placement, the derivative's planned figure, which the own layout check holds to within two
points. Three causes then fix the outline. The macros stand in one row along each long edge, 206 um
of macro row with their channels and halos, and the coefficient unit needs its logic area beside
its banks, so the width must leave room beyond the macro rows. The chip's bumps need whole landings
on the die, four rows of 10 um landings at a 40 um pitch in 130 um of height, and every column
of them that the width adds lowers the drop. The macro rows leave a middle band through which the
FFT, coefficient and IFFT buses run west to east.

The die is 267.84 by 133.92 um (35,869 um\ :sup:`2`, 2.000:1) with a core of 265.68 by 131.76 um
inside the block's 1.08 um margin. It is the widest die of the derivative's area that keeps to 2:1.
It holds seven bump columns and four rows with the lattice centred on the die, and leaves 60 um of
core beyond the macro rows. The outlines tried are compared in ``runs/compact_2_0.rst``. The one
that keeps the block's height (247.81 by 145.26 um) holds only six bump columns, its placed drop
study reads 3.29% at the east edge, and at that width the macro rows take 84% of the core, so the
regions fit only at a placement density of 0.80. With the block's lattice offset the chosen die
holds three rows (21 bumps); at the derivative's power that still reads 2.04% in the placed study,
against 1.98% with all four rows, so the centred lattice is kept for its seven extra bumps.

The regions keep the order and the rule of the block. At the derivative's placement density of
0.76 they are:

.. list-table::
   :header-rows: 1

   * - region, west to east
     - contents
     - width
   * - 1
     - AFE port registers, crossing FIFO, block buffer and its macros
     - 21.6 um
   * - 2
     - Golay correlator and its tap regfile
     - 21.6 um
   * - 3
     - FFT, in stage order along both edges
     - 54.0 um
   * - 4
     - coefficient unit, both coefficient banks, equalizer multiply
     - 73.4 um
   * - 5
     - IFFT, mirrored
     - 54.0 um
   * - 6
     - reorder buffer macros, despreader, east port registers
     - 41.1 um

The first three regions and the IFFT are as wide as their macro rows, so their logic also spreads
into the middle band, and the coefficient region takes the rest. The macros are 8.36 by 42 um (256 x 32), 16.72 by 42 um (256 x 64), 8.36 by 33.6 um
(128 x 64), 8.36 by 28 um (64 x 64) and 6.08 by 16.8 um (32 x 46). The macros keep the block's
orientations, channels, halos and M5 pin-track rule, no macro column is stacked, and the middle
band between the north and south rows is 45.8 um high (57.1 um in the block).

Pins, bumps, grid and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pin table of the derivative (``flow/compact/pins.csv``) is generated by
``flow/compact/scale_pins.py`` from the block's: every pin keeps its edge, layer and order, and its
centre moves to the same share of the new edge, on the nearest free pin track. The AXI pins then lie
within 37 um of the middle of the north edge. ``clk_core`` alone is placed on the M5 track nearest
the middle of the south edge, 12 nm east of it. The west edge keeps its 52 AFE pins on M4 between y
= 21 and 50 um.

The chip's bump lattice is centred on the die: the first bump stands 13.92 um east and 6.96 um north
of the die corner, and 7 columns and 4 rows of landings lie wholly on the die, 14 bumps of each
rail, as on the block. The grid keeps the block's layers, widths and pitches. The middle band is
lower while the dense M6 bands over the macro rows keep their height, so M6 takes 23.8% of its
tracks against 23.3% in the block, and M7 24.0% as before. The 48 spare clusters keep their content
and rule. The tiles shrink with the core, so the spacing between clusters is 23 um instead of 25 um,
scaled with the side of the core, and all 48 fit.

Release 2.1: placement, hold, spares and landings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 keeps the derivative's function, netlist source, outline, lattice offset, pin table
and pin places, and changes its layout settings in ``flow/compact/config.mk`` only.

The legalizer places no cell across an M3 supply strap. The block's M3 straps stand 2.7 um apart
(5.4 um pitch per rail, 0.162 um wide), so a row holds 2.538 um between neighbours, room for one
scan flop (1.35 um) and a few small cells but not for two flops. Scan flops take 46% of the cell
area. At the block's 51% utilization the legalizer absorbs that, but at the derivative's 60% it
moved cells 1.3 to 1.5 um on average and lengthened the wire by 42 to 56%. The same placement
without the M3 straps legalizes with 0.3 um moves and 5% more wire. The derivative's M3 straps are
therefore 2.97 um apart (5.94 um pitch per rail), which holds two scan flops between neighbours
with two sites to spare. That brings the moves to 0.5 um and the wire to 14% over the global
placement. The M1 and M2 rails are then tapped less often, and the placed drop study reads 2.09%
on VDD and 2.00% on VSS at this spacing, against 1.98% and 1.99% in release 2.0. Wider spacing
(8.1 um pitch) moved cells no less and raised the study to 3.5%.

Row pieces narrower than 20 um, between macro keep-outs or between a keep-out and the core edge,
are removed (``ROW_PIECE_MIN``). In release 2.0 the legalizer sent its longest moves, 20 to 46 um,
into exactly those pieces: strips of 0.16 to 4.3 um beside the macro rows and a 16 um pocket between
the coefficient banks and the IFFT's first register files. Their cells were then tens of microns
from their logic, which set the placed setup of -894 ps. Removing them takes 1,464 row pieces and
5.6% of the row area (1,202 um\ :sup:`2`). A trial that kept the 2.8 um and 4.3 um strips along the
west and east core edges, for the port cells of the pins beside the block buffer's and reorder
buffer's macros, had 482 cells legalized into them from up to 75 um away, so they go too. The port
cells of those pins then stand up to 22 um from them, inside the port budgets.

The spare clusters are placed on legal sites and fixed at the global placement
(``SPARE_SITES = legal``). Each cluster stands on the rows at and beside its listed place, within a
6 um wide lane, clear of taps and M3 straps, so that the legalizer neither moves nor spreads it. A
place in a macro's keep-out moves to the nearest row piece that holds a lane. The listed place, in
``doc/integration_spares.rst``, is where the cluster stands, and the placement log also gives how
far it moved from its tile's place. Every spare cell then lies within 16 um of its listed place.
Where the tiles a whole cluster spacing apart run out, the spacing shrinks by 5% at a time until
all 48 clusters have a tile. The derivative's placement leaves 46 tiles 23 um apart, and the last
two clusters stand 16.9 um from their neighbours.

The scan chains are stitched one clock gate at a time (``SCAN_GATE_GROUPS``). Each chain keeps its
strip and walk, but takes the strip's flops gate by gate, in the order of each gate's first flop.
Hold on a link between two gates' flops sees the clock derates of both branches, a median of 23 ps
at FF in release 2.0, and those 1,805 links carried 3,332 hold buffers, 1.85 a link (3,003 of them
on the link alone, 329 shared with a functional path). Links under one leaf carried 1.02. Once the
clock tree is built, the flops of each gate's run on a chain are taken again leaf by leaf
(``SCAN_LEAF_ORDER``), with each chain's first and last flop kept. That leaves about 850 of the
chains' 18,655 links between two leaves, against about 7,000 after the stitching.

Hold is repaired to a margin of 7 ps at the clock tree and the global route
(``HOLD_SLACK_MARGIN``) and of 10 ps on the extracted wires after the detailed route
(``ROUTED_HOLD_MARGIN``), against 20 ps in the block. The margin comes
from release 2.0's routed database, timed endpoint by endpoint with each of the flow's parasitics
and compared with the sign-off's own extraction at FF and SS in both modes
(``flow/compact/hold_compare.py``). For the 28,977 endpoints under 50 ps at sign-off, the flow's
slack read above the sign-off's by at most:

.. list-table::
   :header-rows: 1

   * - flow parasitics
     - repair
     - functional
     - shift
     - 99th percentile
   * - placement estimate
     - clock tree
     - 34.5 ps
     - 32.4 ps
     - 5.2 ps
   * - global route estimate
     - global route
     - 23.5 ps
     - 19.1 ps
     - 5.5 ps
   * - flow extraction
     - after detailed route
     - 6.2 ps
     - 3.8 ps
     - 2.6 ps

SS never binds hold. The repair on the extracted wires has the last word, and it needs 6.2 ps to
leave every endpoint at 0 or more at sign-off. Its margin of 10 ps adds room for what comes after
it: the reroute of the nets it touched, the fill and the ECO stage, which repairs hold to 7 ps
where any endpoint fails. The earlier repairs at 7 ps leave a few endpoints, mostly SRAM data pins
and the first flops of the scan chains, to that last one. In a trial of these settings the clock
tree and global route added 4,907 hold buffers, against 12,050 in release 2.0. The 10 ps hold
uncertainty stays in the constraints on top of the margin, as sign-off applies it too.

The VDD and VSS straps on M7 run to the north and south core edges (``flow/pdn_m7_edge.tcl``). In
release 2.0 the VDD straps ended at their last M6 via, 2.8 um inside the core (y = 3.87 to
129.97 um in the routed DEF), so the landings of the first and last bump rows, 0.88 um inside the
core, lay on them over 8 of their 10 um. The straps stop at the core edge, 1.08 um inside the die,
as in the block. The supply pins of the abstract and the sign-off's source points change with
them.

Release 2.1 aims at a workload power of at most 66.83 mW, a placed setup at SS of at least -45 ps
before any repair (5% of the period), at most 6,000 hold buffers and at most 104,000 cells after
routing, with every figure of release 2.0 held. With the new M3 spacing, row pieces and spare
clusters, the placed setup in a trial was +4.6 ps.

Verification
------------

The reference model in ``model/`` comes first. It is bit-exact from the AFE chip stream to the east
port, including the block grid, the release timing and the abort rules, and
``model/float_check.py`` shows that the fixed-point chain equalizes multipath channels (a single
path, 64 decaying taps, and a strongest path at tap 32) with the sign of every soft bit right at
high SNR. ``model/stimulus.py`` builds the bench's frames and expected outputs from the cases in
``tests/cases/``.

Each unit has a self-checking test in ``tests/unit/`` that compares every output word with the
model: every FFT and IFFT bin at W = 9, 10 and 12 with enable holes, every Golay tap, every
coefficient word, every soft bit of the despreader, and the block grid, release timing and reset
cases of the control units. Taps and bins are checked there, since the top-level bench sees only
the ports.

The top-level testbench ``tb/tb_pirita_fde.sv`` is written from this specification and the model.
It compares every soft bit, frame marker and abort marker with the model in order, and asserts
that the latency is at most 1,400 core cycles and constant within one cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run
     - covers
     - stimulus
   * - ``test=workload``
     - R1, R3, R4
     - three frames at the line rate, multipath and noise, MMSE. Prints ``FIGURE latency_cycles``
       and ``FIGURE latency_spread_cycles`` and gives the activity for power
   * - ``test=capacity``
     - R1
     - ``clk_afe`` at 2.078 ns (1.75 chips a cycle). Prints ``FIGURE block_cycles``
   * - ``test=zf``
     - R2
     - single-path and multipath frames, zero forcing
   * - ``test=late_path``
     - C1
     - strongest path at tap 32. Mode and noise variance written inside a frame apply to the next
       estimate only
   * - ``test=reset_core``
     - R6, C2
     - ``rst_core_n`` alone in mid-frame at its minimum length, after an odd number of commands,
       with a stalled command write and an access in the first cycle after it
   * - ``test=reset_axi``
     - R5, R7, C2
     - ``rst_axi_n`` alone at its minimum length during a read, an access in the first cycle after
       it, every register read back
   * - ``test=reset_afe``
     - R6
     - ``rst_afe_n`` alone in mid-frame at its minimum length: an abort marker, then a correct
       frame
   * - ``test=reset_all``
     - R6, R7
     - all resets together at five phases of an AFE-to-core transfer, each followed by a frame
   * - ``test=cef_cut``
     - R3, C3
     - a chain of frames cut by CEF starts at five block phases
   * - ``test=cef_double``
     - R8
     - second CEF starts 750, 800, 900 and 1,000 cycles after the first
   * - ``test=afe_gap``
     - R3, C4
     - an AFE gap inside a frame (abort marker), an idle gap outside one, and an AFE burst that
       overflows the FIFO
   * - ``test=axi``
     - R5, C4
     - every register, byte strobes, unknown addresses, status events on both core phases, clear,
       start commands with and without an open frame

The sign-off command runs these benches on the RTL with coverage and mutants, and on the
synthesized and final netlists. The project's own scripts add the four-state reset simulation
(``tests/reset/``), the scan shift through every chain on the final netlist, the latency from the
routed netlist, and the figures that the command does not measure: utilization and outline, SLVT
share, M6 and M7 track share and the layer check.

Surviving mutants
~~~~~~~~~~~~~~~~~

With its default draw, the sign-off's mutant check catches all but five mutants on release 1.1
(four on commit f85effc, numbered 8, 93, 96 and 99 there). With each of the five in place, every
port of all twelve runs matches the unchanged RTL on every ``clk_core`` edge. Three of them cannot
change a port, and the other two are caught by unit tests.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - reason it survives
   * - 8
     - bit 4 of ``scaled_re`` held at 1 in ``scaled_re < OUT_MIN`` (``fde_cmult.sv`` line 62, lane 1
       of the equalizer multiply)
     - Equivalent. The equalizer instantiates ``fde_cmult`` with an output as wide as its scaled
       sum (22 bits), so ``OUT_MIN`` and ``OUT_MAX`` are the limits of that sum and both compares
       are false for every value, with any bit forced. The equalizer saturates in its own output
       stage. A Yosys induction proof of the changed instance against the unchanged one passes.
   * - 93
     - bit 1 of ``windows_entered + 1'b1`` inverted (``fde_fft.sv`` line 227)
     - Equivalent. The counter steps 0, 3, 2 instead of 0, 1, 2 and then holds. Only
       ``windows_entered == 2`` is read, and 1 and 3 both step to 2 at the next ``in_first``, so
       ``out_first`` is unchanged.
   * - 100
     - ``enable_q`` reset to 1 (``fde_block_buffer.sv`` line 64)
     - Equivalent at the ports. ``enable_q`` feeds only ``busy``, which only holds the block
       buffer's clock gate open. Reset to 1, it adds at most two edges after a core reset, with
       ``cfg_enable`` low and no pair taken, because the crossing FIFO leaves reset on the same
       edge. Those edges move only ``in_lost``, ``read_count``, ``read_address`` and the select
       pipeline behind ``chain_even`` and ``chain_odd``. The read counters are reloaded at the next
       window start, and a stale ``in_lost`` can only set ``broken``, which the next CEF start
       reloads before any window closes. The FFT takes ``chain_even`` and ``chain_odd`` only on
       chain-enabled edges, or in reset into the window tail that ``out_first`` never marks.

Mutant 105 inverts ``kept_first`` of the IFFT's stage-6 delay-line gate (``fde_ifft.sv`` line
232). The gate then stays open on nearly every edge, which changes no output, only the power. The
FFT and IFFT unit tests count the clock edges at both ports of every gated delay line and compare
them with a model of the gate rule (``model/keep_window.py``). With the mutant, stage 6 of
``tests/cases/ifft_keep_random.json`` takes 4,113 edges where the rule gives 1,967, and the test
fails, as it does with any gate one edge longer or one edge late.

Mutant 96 holds ``grid_first_symbol[15]`` at 0 (``fde_block_buffer.sv`` line 171). The
bit first sets at block 2,341 of a grid (first symbol 32,774), whose window closes 525,200 pairs
after the CEF start. That is 597 us at the line rate, against about 160 us for all twelve runs
together, so the bench does not reach it. The block buffer unit test (``tests/unit/block_buffer/``)
catches it with the case ``tests/cases/frame_buffer_long_grid.json``, a 69-bit frame whose grid
then runs on to 527,000 pairs at a ``clk_afe`` period of 2.078 ns (602,982 core cycles). On the
unchanged RTL the buffer starts the model's 8 windows and the case passes. With the mutant applied
to a copy of ``rtl/`` that ``FDE_RTL`` points to, blocks 2,341 to 2,345 read first symbols 6 to 62
and are kept, and the buffer starts 16 windows. The case fails at the first extra window, which
carries frame 1, block 37 (2,341 modulo 256) and the keep flag::

   window 8 tag (1, 37, 1) at cycle 600378, not in the model

The case takes about 2 s, of which 0.5 s is simulation, and the whole block buffer test about 15 s
with its build.
