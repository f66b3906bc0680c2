Interface
=========

``pirita_fde`` has four interfaces, one on each edge of the block. This page states what is seen at
every port and register, and what happens where two requests meet on one address or resource.
Timing budgets are in :doc:`plan`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_afe``
     - in
     - 
     - AFE sample clock, 440 MHz, asynchronous to the others. Frames are whole for a period from
       2.078 ns (481 MHz) up to 2.272 ns, with the condition at 2.078 ns that :doc:`integration`
       gives under Clocks
   * - ``rst_afe_n``
     - in
     - async
     - AFE domain reset, active low
   * - ``afe_data[47:0]``
     - in
     - ``clk_afe``
     - four chips, chip *i* in bits 12\ *i*\ +11 to 12\ *i* (chip 0 first in time), 6-bit I above
       6-bit Q, two's complement
   * - ``afe_valid``
     - in
     - ``clk_afe``
     - ``afe_data`` holds four chips
   * - ``afe_cef_start``
     - in
     - ``clk_afe``
     - chip 0 of this word is the first chip of a CEF, qualified by ``afe_valid``
   * - ``sb_soft[7:0]``
     - out
     - ``clk_core``
     - soft bit, two's complement, positive when symbol *k*\ +1 keeps the phase of symbol *k* (a
       coded bit of 1 in IEEE 802.11ad DBPSK)
   * - ``sb_valid``
     - out
     - ``clk_core``
     - ``sb_soft`` holds a soft bit
   * - ``sb_frame_start``
     - out
     - ``clk_core``
     - with ``sb_valid``: first soft bit of a frame
   * - ``sb_frame_end``
     - out
     - ``clk_core``
     - with ``sb_valid``: last soft bit of a frame. Without ``sb_valid``: the frame was aborted
   * - ``clk_axi``
     - in
     - 
     - AXI clock, ``clk_core`` divided by 2 outside the block, edges aligned with ``clk_core``
   * - ``rst_axi_n``
     - in
     - async
     - AXI domain reset, active low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - ``clk_axi``
     - AXI4-Lite slave, 8-bit address, 32-bit data, ``wstrb``, no PROT
   * - ``clk_core``
     - in
     - 
     - core clock, 1.1 GHz
   * - ``rst_core_n``
     - in
     - async
     - core domain reset, active low
   * - ``scan_en``
     - in
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 
     - test mode: every domain is held out of reset
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 
     - one scan chain each. ``scan_out`` is 0 in the RTL and the chains are stitched after
       placement.

AFE samples
-----------

The AFE streams words continuously while the receiver is enabled (``CTRL.enable``). Words with
``afe_valid`` low carry nothing and are not counted. A CEF must start on chip 0 of a word. A
word with ``afe_cef_start`` high re-phases the block grid so that the first header chip is the
chip 1152 chips later. The flag crosses the FIFO with its word, so it stays aligned with the
chips.

An AFE word is dropped, and nothing else happens, while the receiver is disabled or while either
``rst_afe_n`` or ``rst_core_n`` holds the crossing FIFO in reset. The FIFO opens on the third
``clk_afe`` edge after the later of the two resets ends. A word written into a full FIFO is
dropped and sets ``STATUS.overflow``. This needs an AFE clock faster than ``clk_axi`` and does
not occur at the specified clocks.

Within a frame the chips must arrive without a gap. When no chip has left the crossing FIFO for
8 core cycles inside a frame, ``STATUS.afe_gap`` is set. The soft bits whose chips are then late
are not sent, and the frame is aborted as described below.

Soft bits
---------

A frame's soft bits leave in symbol order, one per ``sb_valid`` cycle. Soft bit *k* comes from
symbols *k* and *k*\ +1 after the CEF (symbol 0 is the differential reference), so a frame of
*B* soft bits (``FRAME_BITS``) uses *B*\ +1 symbols. ``sb_frame_start`` is high with the first
soft bit after a CEF, and ``sb_frame_end`` with soft bit *B*-1.

The range of the soft bits is symmetric about zero. A soft bit whose detector value is *v* (the
scale is in :doc:`plan`) is sent as floor(*v*) when that lies from -127 to 127, and does not set
``STATUS`` bit 4 (a value of 50.3 is sent as 50, and -50.3 as -51). Otherwise the soft bit is sent
as 127 (0x7f) or -127 (0x81) and the bit is set, so a value of exactly -128 is sent as -127 and
sets it. ``sb_soft`` never carries -128 (0x80) while ``sb_valid`` is high. A soft bit that is not
sent sets nothing.

This is the rule of release 1.3. Release 1.2 and the releases before it clip to -128 to 127: they
send a value of exactly -128 unchanged as 0x80 without setting the bit, and a value below -128 as
0x80 with the bit set.

Each soft bit leaves a fixed number of core cycles after the core cycle in which its symbol's
last chip left the crossing FIFO, so the latency from the west port to the east port is
constant to within one core cycle. The figure is in :doc:`plan`.

A CEF start inside a frame cuts it. The cut frame ends with ``sb_frame_end`` on the last soft bit
whose symbols lie in the last block whose whole window arrived before the new CEF. The new frame
then starts with ``sb_frame_start``.

When a soft bit's data is not in the reorder buffer at its release time (an AFE gap, a reset of
the AFE domain, or a re-arm), nothing is sent for it, ``STATUS.abort`` is set, and
``sb_frame_end`` is high for one cycle with ``sb_valid`` low. This abort marker follows every soft
bit already sent and ends the frame. The LDPC decoder must take it as the end of an aborted
frame. No soft bit follows until the next CEF.

During ``rst_core_n``, ``sb_valid``, ``sb_frame_start`` and ``sb_frame_end`` are low, and
``sb_soft`` is undefined.

AXI4-Lite registers
-------------------

Addresses are byte addresses. Address bits 1:0 are ignored, so an access selects the word that
holds its address, and ``wstrb`` its bytes. Reads of unlisted addresses return 0, and writes to
them and to read-only registers are ignored. Every response is OKAY. Byte strobes are honoured on
the bytes that a register holds.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 70

   * - addr
     - name
     - access
     - fields
   * - 0x00
     - CTRL
     - rw
     - [0] enable: the receiver takes AFE words. [1] mode: 0 zero forcing, 1 MMSE
   * - 0x04
     - NOISE_VAR
     - rw
     - [15:0] MMSE regularization *s*/2\ :sup:`16` in tap units squared. For a per-chip noise power
       sigma\ :sup:`2` (I\ :sup:`2` + Q\ :sup:`2`, in 6-bit chip LSB\ :sup:`2`), write
       round(16 sigma\ :sup:`2`)
   * - 0x08
     - FRAME_BITS
     - rw
     - [15:0] soft bits per frame *B*, sampled at each CEF start. Reset value 0: software sets it
       before enabling
   * - 0x0C
     - COMMAND
     - wo
     - [0] clear status, [1] start: end the frame in progress and wait for the next CEF. Each 1
       written acts once
   * - 0x10
     - STATUS
     - ro
     - sticky: [0] overflow, [1] afe_gap, [2] abort, [3] coefficient computation aborted by a
       CEF start, [4] soft bit saturated, [5] frame done (set only by a frame that ends with
       ``sb_frame_end`` on a soft bit, not by an abort, which sets bit 2), [6] channel estimate
       done
   * - 0x14
     - BLOCK_COUNT
     - ro
     - [31:0] windows that entered the chain since the core reset, dummy windows included and
       skipped windows not (:doc:`plan`, Frame timing)
   * - 0x18
     - FRAME_COUNT
     - ro
     - [15:0] frames ended, aborted ones included
   * - 0x1C
     - ID
     - ro
     - 0x5F1DE001

A write is accepted one ``clk_axi`` cycle after both ``awvalid`` and ``wvalid`` are high, and its
response follows. A read is accepted one cycle after ``arvalid`` and its data follows. One
transaction per channel is outstanding at a time. The configuration registers are in the
``clk_axi`` domain, and a new value is used by the core from the next core cycle. Mode and noise
variance are sampled once per channel estimate, when the estimate completes, so a write during a
coefficient computation applies to the next estimate.

Where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a read and a write of one register accepted on the same ``clk_axi`` edge
     - the read returns the value before the write
   * - a status event in the core cycle in which a clear command acts
     - the event's bit is set after the clear
   * - two status events of one bit in one ``clk_axi`` cycle, one on each core phase
     - the bit is set. Events are caught on every core edge
   * - a write of COMMAND while the core is in reset
     - ``awready`` and ``wready`` stay low until the core is out of reset, so no command is lost
   * - ``rst_axi_n`` or ``rst_core_n`` alone after any number of commands
     - no command is issued by the reset
   * - a command accepted in the ``clk_axi`` cycle in which ``rst_core_n`` is asserted
     - the command is lost. Software must not reset the core while commanding it
   * - a command accepted in the ``clk_axi`` cycle in which ``rst_axi_n`` is asserted
     - the command may be lost, and its response never comes
   * - any AXI access while ``rst_axi_n`` is asserted
     - not accepted: every ready and valid output is low from the moment of assertion
   * - a CEF start while the coefficient unit computes
     - the computation is abandoned, ``STATUS`` bit 3 is set, and the new estimate is used. A frame
       that it cuts is equalized with the weights that were active before that frame's estimate, so
       its bits are sent with undefined values
   * - a CEF start while the correlator runs
     - the correlator restarts on the new CEF. No estimate is given for the first
   * - a start command, a disable or ``rst_afe_n`` while the correlator or the coefficient unit
       computes
     - neither is stopped by a start command or ``rst_afe_n``. The estimate completes with the pairs
       that follow and sets ``STATUS`` bit 6, and the coefficient computation completes, unless a
       later CEF start restarts the correlator or abandons the computation and sets bit 3. After a
       start command their weights serve no frame. A disable pauses the estimate, because the
       correlator takes pairs only while the receiver is enabled, and does not stop the coefficient
       unit
   * - a start command inside a frame
     - the frame is aborted at the east port, if its first soft bit has left, and the grid waits for
       the next CEF

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The effect of each reset alone
and the minimum lengths are given in :doc:`plan`.
