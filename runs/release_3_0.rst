Release 3.0: the receiver's function mended at the ports
=========================================================

Release 3.0 is the first layout since release 1.2 from new RTL. It mends seven defects that showed
at the ports of releases 1.3 and 2.1, which share one RTL, and carries release 1.3's soft-bit rule
(-128 is sent as -127) in the sources themselves, so the metal-only ECO and its patches in ``eco/``
are no longer built. Both layouts, the block and the compact derivative, are laid out again from
the one synthesized netlist, with the floorplans, grids and pin tables of releases 1.2 and 2.1.
The scripts of the ECO and of the earlier layouts run at commit 6cd71c9.

Defects and mends
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - defect
     - cause
     - mend
   * - Packets of a standard transmitter gave soft bits of 0 to 3 LSB, 7 of 28 with the wrong sign.
     - The model, the correlator's stage chain and the despreader's Ga32 used the Golay recursion's
       outputs, which IEEE 802.11ad reverses in time.
     - The model reverses the pair. The correlator keeps its chain and latency: its first stage
       exchanges its outputs and the last stage negates the first half of the Gb fields. The
       despreader's constant is the standard's Ga32.
   * - A strongest path beyond tap 32 was not equalized: with paths at taps 0 (gain 5) and 63
       (gain 16) the last two bits of every block fell to 8 to 10 LSB.
     - The kept chips were fixed at window indices 32 to 479, while zero forcing advances the
       output by the strongest path's delay, so the last kept chips came from the IFFT's wrap.
     - The coefficient unit finds the strongest path in its bound read. Beyond tap 32 the windows
       from block 0 on end (*d* - 31) / 2 pairs later and the reorder buffer keeps the same number
       of pairs earlier.
   * - A frame's last kept window waited for chips and windows that need not come: with the AFE
       stopped after the frame, or two CEF starts after it, or a cut followed by a second CEF, the
       last blocks were late and the frame ended with an abort marker.
     - A window was pushed only with its last pair, and the delay-feedback transforms hand a
       window on only while later windows enter.
     - The frame's last kept windows run at once when the chips stop, or at a CEF start when the
       shift holds the grid back. Dummy windows carry them out of the chain when no window comes,
       each in place of the next drop window.
   * - Four CEF starts 128 chips apart after a 38-bit frame left it open with 21 bits, and later
       frames disappeared.
     - The two-bit frame number was taken at every CEF start and wrapped onto a frame whose bits
       still waited.
     - A frame takes its number at its reference symbol, and only numbered frames raise cuts and
       breaks.
   * - An AFE reset in one core cycle of twenty sent the next frame 2,048 cycles late, or let the
       abort marker overtake a soft bit.
     - The egress released an entry only when its due time equalled the time, and a release abort
       did not wait for the burst in flight.
     - Release once the due time is reached, on a 12-bit time, and the release abort waits for the
       burst like the re-arm abort.
   * - A start command after a one-bit frame sent a second end.
     - The first bit's setting of the open frame took priority over the last bit's clearing.
     - The clearing takes priority.
   * - Clearing CTRL.enable ended the frame, and a disabled receiver still estimated channels.
     - A disable acted as a start command, and the correlator took pairs without the enable.
     - Only a start command drops the grid and frame state. The correlator takes pairs only while
       enabled.

The RTL changes are in commits a919971 (Golay sequences), fab9e2b and 293a41d (frame handling) and
25e5f6f (release delay). The flow's grid comment was also corrected (85f6569), with no change to
the grid.

Tests
-----

Every defect has a test that fails on the sources before the mend and passes after it. The bench
runs were extended rather than multiplied, since the bench is limited to twelve runs that repeat
in the gate-level and mutant checks.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - defect
     - test
     - failure before the mend
   * - Golay
     - unit tests ``golay`` and ``despread`` with the standard's sequences typed in; bench
       ``test=zf`` frame 4, a packet of the typed sequences with a floor of 16 LSB per bit
     - ``soft 0, the data bit needs at least 16 with sign -`` (bench, commit 81b7646); 5 and 25
       typed checks failed in the unit tests
   * - late path
     - bench ``test=zf`` frames 5 to 7, taps 0 and 63 and tap 63 alone with a floor of 16 LSB;
       coefficient unit runs with paths at taps 32, 33, 40 and 63; block buffer unit cases
       ``shift_lead`` and ``shift_block``
     - ``entry 287 (frame bit 12): soft -4, the data bit needs at least 16 with sign +``
   * - windows after a frame
     - bench ``test=afe_gap`` frame 4 and ``test=cef_double`` frames 4 to 6 (AFE stop, two CEF
       starts after a frame, a cut followed by a second CEF); unit cases ``stop_block``,
       ``stop_inside``, ``cef_after``, ``cut_twice``, ``cef_lag``, ``dummy_credit``
     - ``unexpected abort marker at entry 218 after 83 soft bits of the frame``
   * - frame numbers
     - bench ``test=cef_double`` frames 8 to 10; unit case ``storm``
     - ``entry 357 (frame bit 21): expected soft -58 start 0 end 0, got soft 54 start 1 end 0``
   * - egress
     - bench ``test=reset_afe`` frames 2 to 6; reorder unit case ``break_burst``, a forced break
       6 cycles after a symbol, with a check that no word follows an abort marker
     - ``entry 209: latency 3176 cycles over 1400``; ``abort at 2051 before the word at 2051``
   * - second end
     - bench ``test=axi`` frame 16
     - ``status: read 0x00000064, expected 0x00000060``
   * - disable
     - bench ``test=axi`` frames 14 and 15, ``test=reset_core`` frame 1; unit case ``disable``
     - ``status: read 0x00000040, expected 0x00000000 under mask 0x0000007f``

The axi run's saturating frames were retuned for the new sequences so that their detector values
again reach every case of the soft-bit rule (``make vectors``: 5 of 5 categories). The vector check
and the category check now run in ``make ci``. The bench checks that no soft bit follows an abort
marker before the next frame start.

``make bench`` on the sources of release 3.0 passed 17 of 17 bench items, coverage 3 of 3 and
mutants 2 of 2. Six mutants survive, one more than before: a stuck bit in the strongest-path
metric's smaller part (``fde_coef_bound.sv``), which no bench frame reaches because the bench's
estimates are noisy and no two taps of one frame come within 32 of each other.

Timing model
------------

``model/frame.py`` now follows the block buffer's window control cycle by cycle, and the block
buffer and reorder unit tests compare every window start, tag and content with it (0 cycles
apart). Its sweep gives the release margin of each case at the window shifts 0 and 16, over every
block phase (``python3 model/frame.py 64``, release delay 1,103), the smaller of the two shifts
given:

.. list-table::
   :header-rows: 1

   * - case
     - 2.078 ns
     - 2.272 ns
     - 2.35 ns
   * - steady state
     - 233
     - 160
     - 130
   * - a cut frame, and the frame after it
     - 135, 143
     - 101, 160
     - 89, 130
   * - one CEF start after a frame, and the frame after it
     - 108, 109
     - 27, 160
     - -9, 130
   * - two CEF starts after a frame (3B)
     - 104
     - 77
     - 67
   * - a cut, then a second CEF start (3C)
     - 130
     - 102
     - 90
   * - four CEF starts 64 pairs apart
     - 233
     - 160
     - 130
   * - AFE stop after a frame
     - 219
     - 147
     - 117

The dummy windows start after 64 free cycles of the chain. With the release delay of 1,099 the
sweep passed every case at 2.078 and 2.272 ns from 44 to 92 cycles, and failed the single CEF
start after a frame below 44 and two CEF starts after a frame above 92. At 2.35 ns a single CEF start right after a frame leaves its
last symbol 9 cycles late with a shift of 16, so the documents give 2.078 to 2.272 ns as the AFE
period at which frames are whole.

The sweep also found that at 2.078 ns, where the chain takes exactly one block time per window,
back-to-back frames whose next CEF start comes within 544 chips of the last symbol leave the
chain behind, and later frames are aborted. The unit case ``overload`` keeps that failure as a
listed miss, and the integration notes ask for the STF's gap at that period.

Review
------

The plan's changes were reviewed before the layout (``doc/design_review.rst``, F1 to F6). Two
findings changed the RTL: a kept window ends at once at a CEF start only in the held-back case,
and the new grid then starts at block -2 (F1), and dummy windows wait while a pushed window waits
for its last write (F2). In the held-back case, a window that ends at the CEF pair can lose up to
16 pairs of the last block's late-path chips (F3); that case is left as it is.

Layout and sign-off
-------------------

Commit 61a9737 was cloned and rebuilt by ``make signoff`` from an empty build folder at 8 threads
(104 min 41 s). The synthesis gave 89,181 cells. Both layouts reached GDS on their first run, with
the block's settings and scripts unchanged since release 1.2 and the derivative's since release
2.1, and both signed off:

.. list-table::
   :header-rows: 1

   * - figure
     - block
     - compact derivative
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - final checks
     - 7 of 7
     - 9 of 9
   * - setup at SS, func and shift
     - +19.3 ps, +464.8 ps
     - +19.3 ps, +543.0 ps
   * - hold at SS, TT and FF
     - +51.7, +33.0, +19.6 ps
     - +36.0, +21.6, +11.9 ps
   * - hold buffers at the clock tree, global route and detailed route
     - 12,033, 1,482, 2,467 (15,982)
     - 4,188, 404, 276 (4,868)
   * - global route overflow, router violations
     - 35 tracks, 0
     - 33 tracks, 0
   * - cells placed, utilization placed and routed
     - 113,971, 51.7%, 55.0%
     - 101,062, 60.2%, 61.8%
   * - workload power at TT
     - 67.31 mW
     - 66.19 mW
   * - static drop, sign-off and every SRAM at its figure
     - 1.51% / 1.55%, 1.62% / 1.57%
     - 1.50% / 1.56%, 1.80% / 1.63%
   * - latency on the routed netlist
     - 1,132 cycles, spread 1
     - 1,132 cycles, spread 1
   * - M6 and M7 track share
     - 23.3%, 24.0%
     - 23.8%, 24.0%
   * - DRC windows, stock rules left unjudged
     - 90 of 450, 16
     - 76 of 378, 16

The abstracts are byte for byte those of releases 1.2 and 2.1, and the timing models committed at
61a9737 equal the rebuilt ones (``rebuilt`` 4 of 4 on both). The sign-off's ``lock`` check found no
lock beside the clone and was not applicable, and ``signoff lock`` in the working tree passed (none
of the 12 locked files changed). Against releases 1.2 and 2.1 the block's workload
power rose by 0.48 mW and the derivative's by 0.51 mW, and the block's placed cells by 1,126 (the
synthesis by 822 cells, not broken down by unit). Scan shift passed through
all 16 chains in both layouts (18,932 scan flops), and CI (``.ci/run`` with an empty home on a clean
clone) passed 9 of 9 steps on 61a9737 in 8 min 44 s and on 097a23f in 8 min 33 s.

Selected report lines are in ``release_3_0_excerpt.txt``. Not run: ``signoff run --release``, the
placed drop study (``make ir-study``) and the power tables on the new layouts.
