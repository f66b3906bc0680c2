Design review
=============

The plan was reviewed twice against the requirements before any RTL was written, by reviewers who
had no part in it. Each finding below was worked as a concrete case and is kept with its fix and the
test or run that covers it. Findings R1 to R11 come from the first review and C1 to C4 from the
second, P1 and P2 from the review of release 1.0, P3 and P4 from that of release 1.1, D1 to D9
from the review of the compact derivative's requirements and floorplan before its first detailed
route, E1 to E8 from the review of release 2.1's planned fixes and targets before its first
detailed route, and F1 to F6 from the review of release 3.0's changes to frame timing (the window
shift, the windows after a frame, frame numbers and the egress) before its layout. Every covering
test and check named below was run on release 1.2 (commit eb0d80c) and passes,
the ``ir`` check of R9 included (1.49% and 1.54%), and those of D1 to D9 on the compact derivative
of commit 0623e8c (``runs/compact_2_0.rst``), those of E1 to E8 on release 2.1, commit e4190da
(``runs/compact_2_1.rst``), and those of F1 to F6 on release 3.0, commit 61a9737
(``runs/release_3_0.rst``). The records, those of earlier runs included, are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The reorder buffer held one chip per word in two banks alternating by block. Block *b* is
       written for 224 cycles while the egress already reads it from the same single-port
       macros, which needs 1.8 accesses per port per cycle.
     - serious
     - Two chips per word at 8-bit I and Q, a circular space of 2048 chips over four macros
       interleaved by the two low word-address bits. Each macro sees under half an access a cycle.
     - ``test=workload`` and ``test=capacity`` compare every soft bit with the model. The macro
       models allow one access a cycle by construction.
   * - R2
     - The CEF carries the pi/2 rotation, but the correlator used plain Ga128 and Gb128. For a
       single-path channel every four chips cancel, tap 0 reads 0 and every weight saturates.
     - serious
     - Correlate with j\ :sup:`m` Ga128 and j\ :sup:`m` Gb128, rotation origin at the first CEF chip.
     - Golay unit test with a single-path channel (tap 0 holds the whole energy, other taps 0)
       and multipath channels compared tap by tap with the model. Every bench frame goes through
       the estimate.
   * - R3
     - At the line rate the chain holds 24 cycles between windows, so a free-running coefficient
       address wraps 24 pairs early. A dropped block left the previous block stuck in the
       delay-feedback pipeline and stale reorder data left as valid soft bits.
     - serious
     - One chain enable for FFT, coefficient address, multiply and IFFT. Every block slot runs a
       window. Windows carry tags, the egress releases only matching data, and a frame cut by a
       CEF start ends on its last complete block.
     - ``test=workload`` at the line rate, ``test=cef_cut`` and ``test=afe_gap``. FFT and IFFT unit
       tests with enable holes.
   * - R4
     - Tap *d* of a sub-field ends on an odd chip for even *d*, so taps 1 and 2 arrive in one
       cycle in two words, which needs two reads from a one-read-port regfile.
     - moderate
     - The lane-1 correlation output is delayed one pair, so taps 2\ *j* and 2\ *j*\ +1 arrive
       together as one read-modify-write of one word.
     - Golay unit test, all 64 taps against the model with gaps in the chip stream.
   * - R5
     - A one-cycle ``clk_core`` event on an even core edge falls between two ``clk_axi`` edges and
       never sets its sticky bit. A one-cycle ``clk_axi`` strobe is seen on two core edges.
     - moderate
     - Sticky bits are set in ``clk_core``. Commands cross as toggles turned into one core pulse.
     - AXI register unit test with events on both core phases, and ``test=axi``.
   * - R6
     - ``rst_afe_n`` alone clears the write pointer while the read pointer stays, several Gray bits
       change at once, and a stale CEF flag can re-phase the grid. ``rst_core_n`` alone is the mirror.
     - serious
     - The crossing FIFO resets as one unit. Each side's reset is synchronized into the other, and
       the FIFO stays closed until both sides are out of reset.
     - ``test=reset_afe``, ``test=reset_core``, ``test=reset_all`` and the FIFO unit test (each
       reset alone in mid-traffic and at every phase of a word crossing). Four-state reset
       simulation.
   * - R7
     - Synchronous reset needs a clock edge, but a closed clock gate gives none. After ``rst_axi_n``
       alone the configuration registers kept their old values.
     - serious
     - Every gate enable includes its domain's synchronized reset. The minimum reset length covers
       two gated edges.
     - ``test=reset_axi`` reads every register after the reset. Four-state reset simulation.
   * - R8
     - A false CEF start followed by the real one 750 cycles later makes the correlator and the
       coefficient unit want the tap regfile's read port in the same cycles.
     - moderate
     - A CEF start aborts the coefficient computation in progress.
     - ``test=cef_double`` and the coefficient unit test with an abort.
   * - R9
     - A sheet estimate with one feed per bump, M6 and M7 at 20% of tracks and the SRAMs alone read
       3.6% of drop against 2.5%.
     - serious
     - M6 and M7 up to 24% of tracks, straps on M3 to M5, bumps as 10 um landings on their own
       rail's straps, 2 mW macros near bumps of both rails, and an IR analysis of the first
       floorplan.
     - The floorplan IR study in ``runs/`` and the ``ir`` check of every sign-off run.
   * - R10
     - The coefficient region was 12% of the width, too small for its logic.
     - serious
     - Region widths come from each unit's synthesized area.
     - Trial synthesis area by unit and the placed layout picture.
   * - R11
     - With a checkerboard of bumps, a vertical M7 strap of one rail under two of its bumps crosses
       the other rail's bump between them.
     - moderate
     - A bump lands from above on its own rail's straps only. Both rails' straps run unbroken.
     - The power-grid script and the IR study, which use these landings as sources.
   * - C1
     - A channel whose strongest path is at tap 32 advances the equalized window by 32 chips. The
       IFFT is circular, so outputs 480 to 511 hold chips from before the window, and the last
       symbol of every block is wrong when only indices 0 to 63 are discarded.
     - serious
     - 32 chips are discarded at each end (indices 32 to 479 are kept) and the windows start 32
       chips later, so kept chips still begin at the header. Latency grows by 20 cycles.
     - ``test=late_path`` (strongest path at tap 32) and the floating-point check of the model.
   * - C2
     - Resetting the AXI or the core domain alone flips the command toggle or its copy and issues a
       command that software never sent.
     - serious
     - In core reset the copy is loaded from the toggle. While the AXI domain is in reset, and one
       cycle after, the copy follows without a pulse. Command writes stall while the core is in
       reset.
     - AXI register unit test (each reset alone after an odd number of commands) and
       ``test=reset_axi``, ``test=reset_core``.
   * - C3
     - A CEF start late in a block delays the previous block's last window beyond a 48-cycle
       release margin, and all 14 soft bits of that block are lost.
     - serious
     - The release margin is at least 160 cycles over the steady-state ready time.
     - ``test=cef_cut`` with CEF starts at several block phases.
   * - C4
     - An aborted frame has no defined end at the east port, since the last soft bit has already
       left without ``sb_frame_end``.
     - moderate
     - An abort pulses ``sb_frame_end`` for one cycle with ``sb_valid`` low. The decoder takes this
       as an aborted frame.
     - ``test=afe_gap``.
   * - P1
     - With ``grid_first_symbol[15]`` held at 0 in the block buffer, blocks from 2,341 on of a long
       grid read small first symbols and are kept. The bench never runs a grid that long, so
       the sign-off's mutant 96 survives.
     - minor
     - A unit case runs one 69-bit frame's grid on to 527,000 pairs.
     - Block buffer unit test with ``tests/cases/frame_buffer_long_grid.json``: 16 windows
       against the model's 8 with the mutant, 8 without (``doc/plan.rst``).
   * - P2
     - The netlist stamp followed the dates of the stage scripts, so a new checkout over a kept
       ``build/`` synthesized and laid out the block again.
     - minor
     - Every step follows content digests of its committed inputs.
     - ``runs/build_digests.rst``: a third checkout over the kept build rebuilds nothing, and a
       changed script reruns only its steps.
   * - P3
     - ``fde_sram_rf`` kept an ungated branch (``GATED = 0``) that no instance used once every port
       had its gate, so part of the wrapper was never built or simulated.
     - minor
     - The parameter and its branch are removed (release 1.2).
     - SRAM unit test, ``make equivalence`` and the sign-off's ``equiv``.
   * - P4
     - Each FFT and IFFT delay-line register file had two clock gates on one enable signal, one for
       each port, where one gate passes the same edges.
     - minor
     - ``SHARED_GATE`` puts one gate on both clock pins of these twelve macros (release 1.2). With
       ICGx2 the two pins' 50 fF took the slew to about 420 ps at SS against the 320 ps limit, so
       the clock-tree hook makes such a gate ICGx4.
     - SRAM unit test, shared-gate cases with clock-edge counts at every macro (they fail with the
       gate held open or the write clock left ungated); FFT and IFFT edge counts; sign-off
       ``electrical``.
   * - D1
     - At a density of 0.76 the egress region (41.04 um wide) holds about 2,250 um\ :sup:`2` of
       free rows for about 1,950 um\ :sup:`2` of cells at the block's unit shares, so it needs a
       local density of 0.87, 315 um\ :sup:`2` more than the target allows.
     - serious
     - None in the regions. They place the macros only and bound no cells, so the egress logic
       spreads into the IFFT's part of the middle band, where the IFFT's region runs at about 0.57.
       Widening the die by one 2.16 um step would break the 36,000 um\ :sup:`2` limit.
     - Global route overflow and the congestion map of the derivative, its routed DRC and setup
       at SS (``runs/compact_2_0.rst``).
   * - D2
     - Clock trees, hold repair and routing added 9.4% of cell area in the block. The same growth
       takes the derivative from 60% to about 64% and the coefficient region to 0.82.
     - moderate
     - The planned utilization of 60% holds after placement, as the block's 52% did, and the
       routed database only reports its figure. The growth is judged by the routed congestion
       and timing.
     - Own layout check on the placed database (``utilization``), routed DRC and setup at SS.
   * - D3
     - Region widths of 73.4 and 41.1 um are off the 2.16 um grid, which would move the IFFT and
       reorder macros off the M5 pin-track rule.
     - minor
     - No fault: the widths are 73.44 and 41.04 um (34 and 19 steps), printed to one decimal, and
       the core width of 265.68 um is 123 steps, so every region edge is on the grid.
     - Macro placement log of the derivative, routed DRC.
   * - D4
     - The middle band shrinks from 57.1 to 45.8 um while the macro rows keep their dense M6
       pitch, so M6 straps per micron of height rise about 3.6% and the block's 24% could reach
       the 25% limit.
     - moderate
     - The share is measured rather than assumed: 23.8% of M6 and 24.0% of M7 on the placed grid
       of the derivative.
     - Own layout check ``track_share_M6`` and ``track_share_M7`` on the routed database.
   * - D5
     - With the block's 20 um bump offset the fourth bump row lands above the 133.92 um die, which
       leaves three rows, the case that gave a 3.6% drop in release 1.0.
     - moderate
     - The lattice offset (13.92, 6.96 um) is a setting of the derivative (``BUMP_OFFSET`` in
       ``flow/compact/config.mk``), taken by the drop studies, the bump sources and their check,
       and stated in ``doc/integration.rst`` as a requirement on the chip floorplan.
     - Sign-off ``ir`` and own ``ir-workload``, and ``flow/bump_sources.py --check`` in
       ``make compact-checks``.
   * - D6
     - The latency requirement reads "constant", while the block allows one cycle of spread from
       the clock crossing.
     - minor
     - The requirement is 1,128 cycles with a spread of at most one cycle, the bench's limits.
     - ``test=workload`` on the routed netlist (``gate-latency``) and the sign-off's bench goals.
   * - D7
     - Hold at TT is required, but the routed repair reads only the slow and fast parasitics.
     - minor
     - The sign-off times hold at SS, TT and FF on its own extraction, so TT is checked where it
       is signed off.
     - Sign-off ``timing`` at the three corners.
   * - D8
     - The die limit is given as 36,000 um\ :sup:`2` and as 85% of 42,201 um\ :sup:`2`
       (35,871 um\ :sup:`2`), and an outline between the two passes one and fails the other.
     - minor
     - The die of 35,869 um\ :sup:`2` passes both. The sign-off goal is 36,000 um\ :sup:`2`.
     - Sign-off goal ``die_area_um2`` and the own ``outline`` check.
   * - D9
     - Scaling every pin to its share of the edge puts ``clk_core`` 0.86 um east of the middle of
       the south edge, where the rule has no tolerance.
     - minor
     - ``flow/compact/scale_pins.py --middle clk_core`` places it on the M5 track nearest the
       middle (12 nm east of it). The scan pins beside it keep their order.
     - Own pin check on the derivative's pin table.
   * - E1
     - The 7 ps hold margin is taken from the flow's extraction of a finished database, but the
       reroute of the repaired nets, the fill and the ECO stage come after the last repair. On the
       measured 6.2 ps the margin leaves 0.8 ps in ``func`` and 3.2 ps in ``shift``.
     - serious
     - The repair on the extracted wires, which has the last word, pads to 10 ps
       (``ROUTED_HOLD_MARGIN``); the clock tree, the global route and the ECO stage keep 7 ps. The
       margin study is run again on release 2.1's routed database.
     - Sign-off hold at SS, TT and FF in both modes, and ``make compact-hold-study`` on release
       2.1 (``runs/compact_2_1.rst``).
   * - E2
     - The 6,000 hold buffers are not derived. Grouping the chains by gate saves at most about
       1,160 of release 2.0's buffers, and the plan's 1.85 a link reads 1.66 when only the buffers
       on the links alone are counted.
     - moderate
     - The 1.85 counts the 329 buffers shared with functional paths, which the plan now says. The
       count is measured on trial layouts: 4,907 after the global route at 7 ps, and 6,329 to
       6,787 in the routed netlist until the chains were also ordered by clock leaf on the built
       tree (``SCAN_LEAF_ORDER``), which took links between leaves from 7,033 to 855.
     - Hold-buffer count of the routed netlist and ``make compact-hold-study``.
   * - E3
     - Removing row pieces under 20 um takes the strips along the west and east core edges, the
       only rows beside 36 AFE pins (``clk_afe`` and ``rst_afe_n`` among them) and the 11 east
       pins. Their port cells stand up to 22 um from them.
     - moderate
     - None. A trial that kept the edge strips had 482 cells legalized into them from up to 75 um
       away and a placed wire of 419 mm against 354 mm. The port paths are measured instead.
     - Sign-off port budgets and port skew, ``make compact-macro-clock``.
   * - E4
     - Running the M7 straps to the die edge puts supply metal on the outline, where a
       neighbouring block's M7 or grid can violate spacing or short the rails.
     - moderate
     - The straps run to the core edge, 1.08 um inside the die, which still covers every landing
       (``flow/pdn_m7_edge.tcl``). The sign-off's source points change and are listed.
     - Own ``landing-check`` and sign-off ``drc`` and ``lvs``.
   * - E5
     - From the grid's offsets the short straps of release 2.0 are VSS, not VDD.
     - minor
     - No fault: release 2.0's routed DEF has its VDD M7 straps from y = 3.868 to 129.972 um and
       its VSS straps from 1.708 to 132.132 um. The seven failing landings are VDD.
     - Own ``landing-check`` on release 2.0's routed DEF.
   * - E6
     - No drop figure is given for the 5.94 um M3 pitch. Interpolating between 5.4 and 8.1 um gives
       2.24% to 2.39%, close to the 2.5% limit.
     - moderate
     - The placed study was run at 5.94 um (2.09% and 2.00%) and is given in the plan. The routed
       drop is signed off.
     - Sign-off ``ir`` and own ``ir-workload``; placed study (``make compact-ir-study``).
   * - E7
     - A cluster whose place falls in a keep-out is moved, and the log gives only the new place, so
       the spare check cannot see the move.
     - moderate
     - The listed place is where the cluster stands, as ``doc/integration_spares.rst`` gives it to
       an ECO. The log now also gives the tile's place and the distance moved
       (``spare anchor`` lines).
     - Own ``spare-check`` on the routed DEF.
   * - E8
     - The placed-setup target has no figure from a trial behind it.
     - minor
     - The trial of the adopted settings read +4.6 ps, which the plan now gives.
     - Placed setup at SS (``make compact-placed-timing``).
   * - F1
     - A finished frame's kept window that ends at once at a CEF start counts as an old window
       ending within 64 chips, so the new grid starts at block -3. Window 1 of a 15-bit frame, then
       -3, -2 and -1, all run ahead of the next frame's block 0, which starts 258 cycles late at
       2.272 ns and is aborted.
     - moderate
     - The block -3 start is judged by the old window's planned end. A kept window ends at once at
       a CEF start only when the shift has held the grid back (the frame's last symbol lies in the
       next block), and the new grid then starts at block -2.
     - Block buffer and reorder unit cases ``cef_push`` and ``cef_lag``, every window start within 0
       cycles of the model. Model sweep ``python3 model/frame.py 64``: next frame after a single CEF
       start at margin 160 or more at 2.272 ns.
   * - F2
     - "No kept window is still to come" is open to two readings. With the next frame's windows
       left out, a third dummy starts one cycle before the next frame's block 0 is ready and delays
       it by 255 cycles. With them counted from the CEF start, no dummy starts and the old frame's
       symbol 14 is ready at 1,107 cycles, after its release.
     - moderate
     - The rule is stated: a kept window is still to come while the frame is live and its grid has
       reached block 0, while a finished frame's kept window still collects chips, and while a kept
       progress window waits. Dummies also wait while a pushed window waits for its last write.
     - Unit cases ``dummy_credit``, ``cef_after``, ``cut_twice`` and ``storm``. Model sweep at
       2.078 and 2.272 ns with the 64 cycles of the design: every case ready before its release.
   * - F3
     - Ending a kept window at once at a CEF start drops the chips of a late path. With *d* = 40 and
       a CEF start 4 chips after the frame's last chip, all 32 main-path chips of its last symbol
       arrive after the window has run.
     - moderate
     - A finished frame's kept window waits for its last chip at a CEF start, which covers chip
       *d* after the last one since 32 + 2 *p* is at least *d*. Only in the held-back case does the
       window end at the CEF pair, up to *p* pairs early. That case is left as it is, since the next
       packet's chips then overlap the old frame's last chips anyway.
     - Unit cases ``cef_push`` and ``cef_lag``. The held-back case is listed in
       ``runs/release_3_0.rst``.
   * - F4
     - Frames cut after their reference symbol but before block 0's window ends take numbers, so a
       fifth such frame shares frame 0's number and finds frame 0's block 0 words with a matching
       tag.
     - minor
     - No fault: such a frame is cut at 0 blocks, so every symbol of it lies beyond the cut and is
       dropped without a send.
     - Bench ``test=cef_double`` (storm frames) and unit case ``storm``.
   * - F5
     - The latency budget was not redone for the shift: the wait grows by up to 20 cycles and the
       first kept chip comes up to 16 cycles earlier, so the steady-state margin falls to 156.
     - minor
     - ``RELEASE_DELAY`` grows by 4 cycles to 1,103, which keeps 160 cycles, and the latency table
       gives the shift's terms.
     - Model sweep (release delay needed 1,103, set 1,103). Bench latency figure 1,132 cycles.
   * - F6
     - No test covers a shift above 0, dummy windows or the block -3 start.
     - minor
     - Tests added at every level.
     - Bench ``test=zf`` (taps 0 and 63, tap 63 alone, shift 16), coefficient unit runs with paths
       at taps 32, 33, 40 and 63, block buffer unit cases ``shift_lead`` and ``shift_block``.
