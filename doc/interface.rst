Cuckoo-DPC interface
====================

Cuckoo-DPC takes pixels from the receiver on its west edge and passes corrected pixels to the
downstream stage on its east edge, both in the AXI4-Stream video convention without TREADY.
Software configures it, loads the static map and reads per-frame counts over a 32-bit APB3 slave
on the south edge. The design and its rules are in the Cuckoo-DPC specification.

Ports
-----

=============================================  ===  =====  ======  ==========================================
Port                                           Dir  Width  Edge    Use
=============================================  ===  =====  ======  ==========================================
``pclk``                                       in   1      west    pixel clock, 81 MHz
``prst_n``                                     in   1      west    pclk-domain reset, asynchronous, active low
``s_axis_tdata``                               in   48     west    four pixels, lane k in bits 12k+11 to 12k
``s_axis_tvalid``                              in   1      west    beat valid
``s_axis_tuser``                               in   1      west    start of frame, first beat of row 0
``s_axis_tlast``                               in   1      west    last beat of a row
``m_axis_tdata``                               out  48     east    four pixels, lanes as on the input
``m_axis_tvalid``                              out  1      east    beat valid
``m_axis_tuser``                               out  1      east    first beat of output row 0
``m_axis_tlast``                               out  1      east    last beat of each output row
``apb_clk``                                    in   1      south   APB clock, 40 MHz, asynchronous to pclk
``apb_rst_n``                                  in   1      south   apb_clk-domain reset, asynchronous,
                                                                   active low
``apb_psel``, ``apb_penable``, ``apb_pwrite``  in   1      south   APB3 control
``apb_paddr``                                  in   12     south   byte address, bits 1 and 0 ignored
``apb_pwdata``                                 in   32     south   write data
``apb_prdata``                                 out  32     south   read data
``apb_pready``, ``apb_pslverr``                out  1      south   APB3 response
``scan_en``, ``test_mode``                     in   1      south   scan shift enable, test mode
``scan_in``                                    in   8      south   scan chain inputs
``scan_out``                                   out  8      south   scan chain outputs
=============================================  ===  =====  ======  ==========================================

``s_axis_*`` and ``m_axis_*`` are timed to pclk and ``apb_p*`` to apb_clk, with the budgets given in
the Cuckoo-DPC specification, section Port budgets. The scan pins sit at the west end of the south
edge, and the north edge has no signal pins.

Pixel stream
------------

A beat carries four pixels of one row. Lane k of beat b is pixel 4b+k of the row, in
``tdata[12k+11:12k]``. There is no TREADY, so the block takes every beat with TVALID high in the
cycle it is offered, and the downstream stage must do the same.

The sender must keep to these rules, which the Cuckoo-DPC specification derives in its section
Sizes and margins.

- A row is 1 to 1,024 beats (4 to 4,096 pixels), and every row of a frame has the same length.
- TVALID stays high from the first beat of a row to the beat with TLAST.
- TUSER is set on the first beat of row 0 of each frame and on no other beat.
- At least 56 cycles pass between the TLAST of a row and the first beat of the next row.
- The next start of frame comes at least two line periods, and at least 512 cycles, after the TLAST
  of the last row, row H-1.
- After either reset, the last configuration write completes at least 1,024 pclk cycles before the
  first start of frame.

H is the frame height from FRAME_HEIGHT. The line period L is the number of cycles between the
first beats of two consecutive rows. The block measures it between rows 0 to H-1 of each frame and
keeps the last value, which LINE_PERIOD shows after the frame. It is 1,080 after ``prst_n``. A
frame of one row uses the value kept from an earlier frame, for its virtual row and in the rule on
vertical blanking above.

Beat b of output row r leaves in cycle k+16, where k is the cycle in which beat b of input row r+1,
the pacing row, was on ``s_axis``. An output row has the beat count of its pacing row. Row H-1 has
no pacing row, so a virtual row of the same beat count paces it. Beat b of the virtual row falls in
cycle s + L + b, where s is the cycle of the first beat of row H-1, so row H-1 leaves in vertical
blanking. For rows without gaps every pixel leaves one line period plus 16 cycles after it
arrived. ``m_axis_tuser`` is set on beat 0 of output row 0 and ``m_axis_tlast`` on
the last beat of every output row. Both are low while ``m_axis_tvalid`` is low, and ``m_axis_tdata``
then holds the last beat, or 0 after ``prst_n``.

Framing events
~~~~~~~~~~~~~~

The rules are in the Cuckoo-DPC specification, section Framing. Their effect at the ports is this.

====================================  ==============================================================
Input                                 Output and counts
====================================  ==============================================================
beats after ``prst_n``, before the    ignored and not counted, and the first beat with TUSER starts
first beat with TUSER                 frame 0
TUSER on a beat that is not the       ignored
first of a row
a row after row H-1                   dropped, EXTRA_ROWS + 1 and no other count, row H-1 still
                                      output in full at latency 16, LINE_PERIOD unchanged
a gap inside a row                    output from the last beat before the gap on late by the gap,
                                      FRAMING_ERRORS + 1 for each gap
a row of a different length           FRAMING_ERRORS + 1, output beat count follows the pacing row,
                                      pixel values of the output rows it paces or centres not
                                      specified
a start of frame before the last      the last received row is not output, or during the virtual
virtual beat                          row only up to the virtual beats already issued, with TLAST
                                      on the last, SHORT_FRAMES + 1, candidate lists as before the
                                      frame
a start of frame after the last       SHORT_FRAMES + 1, candidate lists updated as after a normal
virtual beat, before the frame-end    frame
step has completed
either early start of frame           row 0 of the new frame has no merge flags, and its list
                                      entries are not counted missed
====================================  ==============================================================

Only a start of frame ends the output of row H-1 early. The Cuckoo-DPC specification, section
Vertical blanking, bounds the frame-end step.

Registers
---------

All registers are 32 bits wide at byte offsets of ``apb_paddr``. Bits not listed read as 0 and
ignore writes. The address is decoded in the setup phase, and PREADY, PRDATA and PSLVERR come from
flops, so every access completes in its first access-phase cycle, except a write to MAP_DATA, which
waits for the pclk domain. A write takes effect at the end of its access phase, and PRDATA is 0
during writes. An access to an unmapped offset completes with PSLVERR and reads 0. A write to a
read-only register completes with PSLVERR and has no effect. A read of MAP_DATA returns 0.

======  ================  ======  ============  ============================================================
Offset  Name              Access  Reset         Fields
======  ================  ======  ============  ============================================================
0x000   CTRL              RW      0x0000_0000   [0] MAP_ENABLE, [1] LIST_ENABLE, [2] DETECT_ENABLE,
                                                [3] CORRECT_ENABLE
0x004   THRESH            RW      0x0080_0080   [11:0] thresh_hot, [27:16] thresh_cold
0x008   CONFIRM_N         RW      0x0000_0003   [2:0] N, frames to promote a candidate, 0 means 1
0x00C   FRAME_HEIGHT      RW      0x0000_0C00   [11:0] H, rows a frame, 0 means 4,096
0x010   MAP_COUNT         RW      0x0000_0000   [9:0] entries of the static map, above 512 taken as 512
0x014   STATUS            RO      0x0000_0002   [0] MAP_IN_USE, the pclk copy of MAP_ENABLE,
                                                [1] PCLK_IN_RESET
0x018   MAP_ADDR          RW      0x0000_0000   [8:0] map word address, plus 1 after each MAP_DATA write
                                                that completes OKAY
0x01C   MAP_DATA          WO      none          [23:0] map word, column in [11:0], row in [23:12]
0x020   FRAME_COUNT       RO      0x0000_0000   [15:0] frame-end steps with counts since ``prst_n``
0x024   LINE_PERIOD       RO      0x0000_0000   [15:0] measured line period in pclk cycles
0x028   CANDIDATES        RO      0x0000_0000   [8:0] entries of the old list after the frame-end step
0x02C   ID                RO      see field     [7:0] ``INSERT_DEPTH``
0x040   DETECTIONS        RO      0x0000_0000   [23:0] centres detected hot or cold
0x044   NEW_CANDIDATES    RO      0x0000_0000   [23:0] new entries accepted into the insert buffer
0x048   PROMOTIONS        RO      0x0000_0000   [23:0] accepted entries whose counter reached N
0x04C   DROPS             RO      0x0000_0000   [23:0] old entries dropped
0x050   INSERT_OVERFLOWS  RO      0x0000_0000   [23:0] entries lost to a full insert buffer
0x054   TABLE_FULL_DROPS  RO      0x0000_0000   [23:0] new entries lost to a full new list
0x058   MISSED_ENTRIES    RO      0x0000_0000   [23:0] static-map and confirmed-list entries retired
                                                without a match
0x05C   CORRECTED         RO      0x0000_0000   [23:0] flagged pixels replaced
0x060   UNCORRECTABLE     RO      0x0000_0000   [23:0] flagged pixels with no unflagged neighbour
0x064   FRAMING_ERRORS    RO      0x0000_0000   [23:0] gaps and row length changes
0x068   SHORT_FRAMES      RO      0x0000_0000   [23:0] starts of frame before the frame-end step
                                                completed
0x06C   EXTRA_ROWS        RO      0x0000_0000   [23:0] rows beyond row H-1
======  ================  ======  ============  ============================================================

The counts from 0x040 to 0x06C wrap at 2^24. The counts of frame f cover the events from the
frame-end step of frame f-1 to that of frame f. Each is defined exactly in the Cuckoo-DPC
specification, sections Window, detection and correction, Framing, Ordered merge and Temporal
confirmation. The pclk domain captures them at each frame-end step, but not at the idle
repetitions before the first frame. The APB side then copies every count register, FRAME_COUNT,
LINE_PERIOD and CANDIDATES at one apb_clk edge, so FRAME_COUNT tells which frame the others belong
to. FRAME_COUNT reads 1 after the first frame. A frame whose capture finds the previous copy not yet
acknowledged is not copied, and FRAME_COUNT then skips a value.

STATUS.PCLK_IN_RESET reads 1, and STATUS.MAP_IN_USE reads 0, while the pclk domain is in reset or
has not yet been seen out of reset.

Configuration and map load
~~~~~~~~~~~~~~~~~~~~~~~~~~

CTRL, THRESH, CONFIRM_N, FRAME_HEIGHT and MAP_COUNT take effect at the next frame-end step, or at
the next idle repetition before the first frame. A read returns the value written, not the value in
use. STATUS.MAP_IN_USE shows the value of MAP_ENABLE in use.

A MAP_DATA write waits for the previous map acknowledge to fall, sends the pair (MAP_ADDR, word) to
the pclk domain and waits for its reply.

- If STATUS.PCLK_IN_RESET is set, the write completes at once with PSLVERR and nothing is sent.
- While the pclk copy of MAP_ENABLE is clear, the word is written, the access completes OKAY and
  MAP_ADDR increments.
- While the pclk copy of MAP_ENABLE is set, the word is not written, the access completes with
  PSLVERR and MAP_ADDR is unchanged.
- If the pclk domain enters reset while the access waits, it completes with PSLVERR.

The pclk side acknowledges an accepted word only after it has been written, so a map write that
completes OKAY has been written. One that ends in PSLVERR may or may not have been written, and
repeating it is safe. The map's contents are not defined after power-up.

Where requests meet
-------------------

=======================================  ===========================================================
Requests                                 Outcome
=======================================  ===========================================================
APB map write against the merge's        They never meet. The merge reads the map only while the
static-map reads                         pclk copy of MAP_ENABLE is set, and a map write is refused
                                         with PSLVERR in that state. A word accepted just before the
                                         copy is set is written before the refill reads the map.
configuration write against the frame    The APB side copies the five configuration registers at one
boundary                                 apb_clk edge. A write that completes before that edge is in
                                         use from the next frame, and one that completes at that
                                         edge or later from the frame after.
                                         Every frame runs on one whole configuration, but writes to
                                         several registers take effect together only if they all
                                         complete before the same copy.
count read against the end-of-frame      A read returns the whole old or the whole new value. Reads
copy                                     of several registers can straddle a copy, so software reads
                                         FRAME_COUNT before and after them and repeats on a change.
the two read streams on port 1 of the    A lone request is served at once. When both request in one
candidate table                          cycle, the stream not served last goes first. The only
                                         visible effect is the burst limit of the candidate table.
entries meeting a full insert buffer     The entry is lost and counted in INSERT_OVERFLOWS. A later
                                         entry of the row is accepted once there is room.
new entries meeting a full new list      The entry is lost and counted in TABLE_FULL_DROPS. Carried
                                         entries never meet this limit.
line-store write-back against a read     The write-back waits in a two-entry queue for a cycle whose
of the same bank                         read, if any, goes to the other bank. Nothing is visible.
a start of frame in mid-line             TUSER is sampled only on a row's first beat and is ignored
                                         elsewhere, except before frame 0 after ``prst_n``, when the
                                         first beat with TUSER starts the frame wherever it falls.
``prst_n`` in mid-line                   The pixel path clears at once and ``m_axis_tvalid`` falls.
                                         Rows in flight are lost and not counted. Beats are ignored
                                         until the next beat with TUSER.
``apb_rst_n`` in mid-line                The pixel stream goes on unchanged.
an APB access while the pclk domain is   Register reads and writes complete normally. Count
in reset                                 registers return their last copies. A MAP_DATA write
                                         completes with PSLVERR.
an APB access while the APB domain is    PREADY stays low, so no transfer completes. An access whose
in reset                                 setup phase fell in the reset, or in the two cycles after it,
                                         is decoded in its first access cycle and completes with one
                                         wait state.
=======================================  ===========================================================

Resets
------

``prst_n`` and ``apb_rst_n`` are asynchronous and active low. Each must stay low for at least 100 ns,
which is four apb_clk periods and 8.1 pclk periods. They may come alone or overlap, at any time.

Each domain leaves reset through a two-flop synchronizer. Beats in the first two pclk cycles after
``prst_n`` rises are ignored, and one more may be, depending on where the rise falls against the
clock. PREADY stays low for two apb_clk cycles after ``apb_rst_n`` rises. Each domain sees the
other's reset through a synchronized alive flag, so STATUS.PCLK_IN_RESET reads 1 for a few apb_clk
cycles beyond either reset, and a MAP_DATA write in that time completes with PSLVERR.

A ``prst_n`` alone clears the pclk domain. The pipeline empties, ``m_axis_tvalid`` is low, the old
candidate list is empty, the counts and FRAME_COUNT restart from 0, and the measured line period
returns to 1,080. The configuration in use returns to the reset values, and the idle repetition of
the frame-end step loads the APB registers again before the first frame. The APB registers and the
count copies keep their values, and so does the static map.

An ``apb_rst_n`` alone sets every APB register to its reset value and clears the count copies. A
count copy that the pclk side requested before or during the reset is taken after it, and may
belong to a frame that ended during the reset. The pixel path keeps running on the configuration in
use. While the pclk side sees the APB domain in reset, a frame-end step skips the configuration
transfer. The first frame-end step after the reset copies the APB registers, so software must write
the configuration again before then, or the reset values take effect. A MAP_DATA write in progress
is abandoned, and its word may or may not have been written. The static map keeps its contents, but
MAP_COUNT and MAP_ENABLE are 0 after the reset.

Integration
-----------

Pin order
~~~~~~~~~

The receiver abuts the west edge, and the downstream stage lies across the die to the east. The pin
order is committed as a file that the flow reads, and each neighbour places its pins in the same
order along the shared edge.

=====  ============================================================================================
Edge   Pins, south to north
=====  ============================================================================================
west   ``pclk``, ``prst_n``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tdata[0]`` to ``s_axis_tdata[47]``, in the lower part of the edge beside band 2
east   ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tdata[0]`` to
       ``m_axis_tdata[47]``, at the height of band 1
=====  ============================================================================================

Changing the configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software may write the configuration at any time. To change several registers for the same frame,
it writes them starting 1 us after FRAME_COUNT has changed. By then the copy of that frame-end step
has been taken, within 64 pclk cycles of the count capture, and the next copy is a frame away.

Loading the static map
~~~~~~~~~~~~~~~~~~~~~~

The map holds up to 512 words in strictly increasing raster order (row times 4,096 plus column).

1. Clear CTRL.MAP_ENABLE.
2. Wait until STATUS.MAP_IN_USE reads 0, which happens at the next frame-end step.
3. Write MAP_ADDR with the first address, then write each word to MAP_DATA. Repeat a word whose
   write ends in PSLVERR, since MAP_ADDR has not moved.
4. Write MAP_COUNT with the number of entries.
5. Set CTRL.MAP_ENABLE. The map is used from the next frame-end step on.

While the map is disabled the frames are corrected from the confirmed list alone.

Power
~~~~~

The chip grid feeds the block at the ends of its met5 straps on the west and east edges. The
block's 3% static drop is measured from those points, so the chip grid up to them needs its own
share of the chip's drop budget.
