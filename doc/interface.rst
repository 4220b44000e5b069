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
- The next start of frame comes at least two line periods, at least 512 cycles and at least B + 172
  cycles after the TLAST of the last row, row H-1, where B is that row's beat count.
- After either reset, its end and the last configuration write come at least 1,024 pclk cycles
  before the first start of frame.

H is the frame height from FRAME_HEIGHT. The line period L is the number of cycles between the
first beats of two consecutive rows. The block measures it between rows 0 to H-1 of each frame and
keeps the last value, which LINE_PERIOD shows after the frame. It is 1,080 after ``prst_n``. A
frame of one row uses the value kept from an earlier frame, for its virtual row and in the rule on
vertical blanking above.

Beat b of output row r leaves in cycle k+16, where k is the cycle in which beat b of input row r+1,
the pacing row, was on ``s_axis``. An output row has the beat count of its pacing row. Row H-1 has
no pacing row, so a virtual row of the same beat count paces it. Beat b of the virtual row falls in
cycle s + L + b, or T + 1 + b if that is later, where s is the cycle of the first beat of row H-1
and T that of its TLAST, so row H-1 leaves in vertical blanking. For rows without gaps every pixel
leaves one line period plus 16 cycles after it arrived, except row H-1 when it is longer than L,
whose pixels leave B + 16 cycles after they arrived (B its beat count). ``m_axis_tuser`` is set on
beat 0 of output row 0 and ``m_axis_tlast`` on the last beat of every output row. Both are low
while ``m_axis_tvalid`` is low, and ``m_axis_tdata`` then holds the last beat, or 0 after
``prst_n``.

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
a start of frame in the first two     taken as an ordinary start, no SHORT_FRAMES, but row 0 of the
cycles after the last virtual beat    new frame has no merge flags and its list entries are
                                      counted missed
a start of frame from the third       SHORT_FRAMES + 1, candidate lists updated as after a normal
cycle after the last virtual beat,    frame
before the frame-end step has
completed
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
read-only register completes with PSLVERR and has no effect. A read of MAP_DATA completes OKAY
and returns 0.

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
                                                without a match; the few that a frame end can leave
                                                uncounted are listed in the Cuckoo-DPC
                                                specification, section Ordered merge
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
- If the pclk domain enters reset while the access waits, it completes with PSLVERR and MAP_ADDR is
  unchanged. This holds also when the write waits for the acknowledge of the previous one.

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
                                         A ``prst_n`` restarts FRAME_COUNT, so the first copy after
                                         it can show the same FRAME_COUNT as the copy before it.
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
count copies keep their values, and so does the static map. A count copy requested just before the
reset may be lost.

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

The block is handed to the chip as a hard macro with the views that ``make views`` writes from
the final database. The receiver abuts the west edge, the downstream
stage lies across the die to the east, and the APB bus and the tester reach the south edge. The
north edge has no pins.

Measured figures in this section come from run rel-34, the signed-off layout of the present RTL
(release 1.5), and from the views written from it (runs/rel_34.rst).

Pin order
~~~~~~~~~

Each neighbour places its pins in the same order along the shared edge. The order of the west and
east edges is committed as two lists that the flow reads, and the south edge follows the scan and
APB order of the flow's pin script. West and east pins sit on met3 tracks at a pitch of 2.04 um
(three tracks), and south pins on met2 tracks at 2.76 um (six tracks). A met3 pin is 1.0 um deep
and 0.3 um wide, a met2 pin 0.28 um wide and 1.0 um deep. pclk is the southernmost west pin, at
the lower-left corner, and the east pins are centred on band 1.

.. pin order tables, written by make pin-table

The tables below are generated by flow/pin_table.py from the pin lists and the final layout,
and ``make pin-table`` writes them again. Each offset is the pin's centre along its edge, on a
die of 2422 x 1730 um.

West edge (receiver, 53 pins). South to north, offsets from the south-west corner.

====================  ====  =====  ===========
Pin                   Side  Layer  Offset (um)
====================  ====  =====  ===========
``pclk``              west  met3   12.58
``prst_n``            west  met3   14.62
``s_axis_tvalid``     west  met3   16.66
``s_axis_tuser``      west  met3   18.70
``s_axis_tlast``      west  met3   20.74
``s_axis_tdata[0]``   west  met3   22.78
``s_axis_tdata[1]``   west  met3   24.82
``s_axis_tdata[2]``   west  met3   26.86
``s_axis_tdata[3]``   west  met3   28.90
``s_axis_tdata[4]``   west  met3   30.94
``s_axis_tdata[5]``   west  met3   32.98
``s_axis_tdata[6]``   west  met3   35.02
``s_axis_tdata[7]``   west  met3   37.06
``s_axis_tdata[8]``   west  met3   39.10
``s_axis_tdata[9]``   west  met3   41.14
``s_axis_tdata[10]``  west  met3   43.18
``s_axis_tdata[11]``  west  met3   45.22
``s_axis_tdata[12]``  west  met3   47.26
``s_axis_tdata[13]``  west  met3   49.30
``s_axis_tdata[14]``  west  met3   51.34
``s_axis_tdata[15]``  west  met3   53.38
``s_axis_tdata[16]``  west  met3   55.42
``s_axis_tdata[17]``  west  met3   57.46
``s_axis_tdata[18]``  west  met3   59.50
``s_axis_tdata[19]``  west  met3   61.54
``s_axis_tdata[20]``  west  met3   63.58
``s_axis_tdata[21]``  west  met3   65.62
``s_axis_tdata[22]``  west  met3   67.66
``s_axis_tdata[23]``  west  met3   69.70
``s_axis_tdata[24]``  west  met3   71.74
``s_axis_tdata[25]``  west  met3   73.78
``s_axis_tdata[26]``  west  met3   75.82
``s_axis_tdata[27]``  west  met3   77.86
``s_axis_tdata[28]``  west  met3   79.90
``s_axis_tdata[29]``  west  met3   81.94
``s_axis_tdata[30]``  west  met3   83.98
``s_axis_tdata[31]``  west  met3   86.02
``s_axis_tdata[32]``  west  met3   88.06
``s_axis_tdata[33]``  west  met3   90.10
``s_axis_tdata[34]``  west  met3   92.14
``s_axis_tdata[35]``  west  met3   94.18
``s_axis_tdata[36]``  west  met3   96.22
``s_axis_tdata[37]``  west  met3   98.26
``s_axis_tdata[38]``  west  met3   100.30
``s_axis_tdata[39]``  west  met3   102.34
``s_axis_tdata[40]``  west  met3   104.38
``s_axis_tdata[41]``  west  met3   106.42
``s_axis_tdata[42]``  west  met3   108.46
``s_axis_tdata[43]``  west  met3   110.50
``s_axis_tdata[44]``  west  met3   112.54
``s_axis_tdata[45]``  west  met3   114.58
``s_axis_tdata[46]``  west  met3   116.62
``s_axis_tdata[47]``  west  met3   118.66
====================  ====  =====  ===========

East edge (downstream stage, 51 pins). South to north, offsets from the south-east corner.

====================  ====  =====  ===========
Pin                   Side  Layer  Offset (um)
====================  ====  =====  ===========
``m_axis_tvalid``     east  met3   1134.58
``m_axis_tuser``      east  met3   1136.62
``m_axis_tlast``      east  met3   1138.66
``m_axis_tdata[0]``   east  met3   1140.70
``m_axis_tdata[1]``   east  met3   1142.74
``m_axis_tdata[2]``   east  met3   1144.78
``m_axis_tdata[3]``   east  met3   1146.82
``m_axis_tdata[4]``   east  met3   1148.86
``m_axis_tdata[5]``   east  met3   1150.90
``m_axis_tdata[6]``   east  met3   1152.94
``m_axis_tdata[7]``   east  met3   1154.98
``m_axis_tdata[8]``   east  met3   1157.02
``m_axis_tdata[9]``   east  met3   1159.06
``m_axis_tdata[10]``  east  met3   1161.10
``m_axis_tdata[11]``  east  met3   1163.14
``m_axis_tdata[12]``  east  met3   1165.18
``m_axis_tdata[13]``  east  met3   1167.22
``m_axis_tdata[14]``  east  met3   1169.26
``m_axis_tdata[15]``  east  met3   1171.30
``m_axis_tdata[16]``  east  met3   1173.34
``m_axis_tdata[17]``  east  met3   1175.38
``m_axis_tdata[18]``  east  met3   1177.42
``m_axis_tdata[19]``  east  met3   1179.46
``m_axis_tdata[20]``  east  met3   1181.50
``m_axis_tdata[21]``  east  met3   1183.54
``m_axis_tdata[22]``  east  met3   1185.58
``m_axis_tdata[23]``  east  met3   1187.62
``m_axis_tdata[24]``  east  met3   1189.66
``m_axis_tdata[25]``  east  met3   1191.70
``m_axis_tdata[26]``  east  met3   1193.74
``m_axis_tdata[27]``  east  met3   1195.78
``m_axis_tdata[28]``  east  met3   1197.82
``m_axis_tdata[29]``  east  met3   1199.86
``m_axis_tdata[30]``  east  met3   1201.90
``m_axis_tdata[31]``  east  met3   1203.94
``m_axis_tdata[32]``  east  met3   1205.98
``m_axis_tdata[33]``  east  met3   1208.02
``m_axis_tdata[34]``  east  met3   1210.06
``m_axis_tdata[35]``  east  met3   1212.10
``m_axis_tdata[36]``  east  met3   1214.14
``m_axis_tdata[37]``  east  met3   1216.18
``m_axis_tdata[38]``  east  met3   1218.22
``m_axis_tdata[39]``  east  met3   1220.26
``m_axis_tdata[40]``  east  met3   1222.30
``m_axis_tdata[41]``  east  met3   1224.34
``m_axis_tdata[42]``  east  met3   1226.38
``m_axis_tdata[43]``  east  met3   1228.42
``m_axis_tdata[44]``  east  met3   1230.46
``m_axis_tdata[45]``  east  met3   1232.50
``m_axis_tdata[46]``  east  met3   1234.54
``m_axis_tdata[47]``  east  met3   1236.58
====================  ====  =====  ===========

South edge (APB and scan, 101 pins). West to east, offsets from the south-west corner.

==================  =====  =====  ===========
Pin                 Side   Layer  Offset (um)
==================  =====  =====  ===========
``scan_en``         south  met2   14.95
``test_mode``       south  met2   17.71
``scan_in[0]``      south  met2   20.47
``scan_in[1]``      south  met2   23.23
``scan_in[2]``      south  met2   25.99
``scan_in[3]``      south  met2   28.75
``scan_in[4]``      south  met2   31.51
``scan_in[5]``      south  met2   34.27
``scan_in[6]``      south  met2   37.03
``scan_in[7]``      south  met2   39.79
``scan_out[0]``     south  met2   42.55
``scan_out[1]``     south  met2   45.31
``scan_out[2]``     south  met2   48.07
``scan_out[3]``     south  met2   50.83
``scan_out[4]``     south  met2   53.59
``scan_out[5]``     south  met2   56.35
``scan_out[6]``     south  met2   59.11
``scan_out[7]``     south  met2   61.87
``apb_clk``         south  met2   1978.69
``apb_rst_n``       south  met2   1981.45
``apb_psel``        south  met2   1984.21
``apb_penable``     south  met2   1986.97
``apb_pwrite``      south  met2   1989.73
``apb_paddr[0]``    south  met2   1992.49
``apb_paddr[1]``    south  met2   1995.25
``apb_paddr[2]``    south  met2   1998.01
``apb_paddr[3]``    south  met2   2000.77
``apb_paddr[4]``    south  met2   2003.53
``apb_paddr[5]``    south  met2   2006.29
``apb_paddr[6]``    south  met2   2009.05
``apb_paddr[7]``    south  met2   2011.81
``apb_paddr[8]``    south  met2   2014.57
``apb_paddr[9]``    south  met2   2017.33
``apb_paddr[10]``   south  met2   2020.09
``apb_paddr[11]``   south  met2   2022.85
``apb_pwdata[0]``   south  met2   2025.61
``apb_pwdata[1]``   south  met2   2028.37
``apb_pwdata[2]``   south  met2   2031.13
``apb_pwdata[3]``   south  met2   2033.89
``apb_pwdata[4]``   south  met2   2036.65
``apb_pwdata[5]``   south  met2   2039.41
``apb_pwdata[6]``   south  met2   2042.17
``apb_pwdata[7]``   south  met2   2044.93
``apb_pwdata[8]``   south  met2   2047.69
``apb_pwdata[9]``   south  met2   2050.45
``apb_pwdata[10]``  south  met2   2053.21
``apb_pwdata[11]``  south  met2   2055.97
``apb_pwdata[12]``  south  met2   2058.73
``apb_pwdata[13]``  south  met2   2061.49
``apb_pwdata[14]``  south  met2   2064.25
``apb_pwdata[15]``  south  met2   2067.01
``apb_pwdata[16]``  south  met2   2069.77
``apb_pwdata[17]``  south  met2   2072.53
``apb_pwdata[18]``  south  met2   2075.29
``apb_pwdata[19]``  south  met2   2078.05
``apb_pwdata[20]``  south  met2   2080.81
``apb_pwdata[21]``  south  met2   2083.57
``apb_pwdata[22]``  south  met2   2086.33
``apb_pwdata[23]``  south  met2   2089.09
``apb_pwdata[24]``  south  met2   2091.85
``apb_pwdata[25]``  south  met2   2094.61
``apb_pwdata[26]``  south  met2   2097.37
``apb_pwdata[27]``  south  met2   2100.13
``apb_pwdata[28]``  south  met2   2102.89
``apb_pwdata[29]``  south  met2   2105.65
``apb_pwdata[30]``  south  met2   2108.41
``apb_pwdata[31]``  south  met2   2111.17
``apb_prdata[0]``   south  met2   2113.93
``apb_prdata[1]``   south  met2   2116.69
``apb_prdata[2]``   south  met2   2119.45
``apb_prdata[3]``   south  met2   2122.21
``apb_prdata[4]``   south  met2   2124.97
``apb_prdata[5]``   south  met2   2127.73
``apb_prdata[6]``   south  met2   2130.49
``apb_prdata[7]``   south  met2   2133.25
``apb_prdata[8]``   south  met2   2136.01
``apb_prdata[9]``   south  met2   2138.77
``apb_prdata[10]``  south  met2   2141.53
``apb_prdata[11]``  south  met2   2144.29
``apb_prdata[12]``  south  met2   2147.05
``apb_prdata[13]``  south  met2   2149.81
``apb_prdata[14]``  south  met2   2152.57
``apb_prdata[15]``  south  met2   2155.33
``apb_prdata[16]``  south  met2   2158.09
``apb_prdata[17]``  south  met2   2160.85
``apb_prdata[18]``  south  met2   2163.61
``apb_prdata[19]``  south  met2   2166.37
``apb_prdata[20]``  south  met2   2169.13
``apb_prdata[21]``  south  met2   2171.89
``apb_prdata[22]``  south  met2   2174.65
``apb_prdata[23]``  south  met2   2177.41
``apb_prdata[24]``  south  met2   2180.17
``apb_prdata[25]``  south  met2   2182.93
``apb_prdata[26]``  south  met2   2185.69
``apb_prdata[27]``  south  met2   2188.45
``apb_prdata[28]``  south  met2   2191.21
``apb_prdata[29]``  south  met2   2193.97
``apb_prdata[30]``  south  met2   2196.73
``apb_prdata[31]``  south  met2   2199.49
``apb_pready``      south  met2   2202.25
``apb_pslverr``     south  met2   2205.01
==================  =====  =====  ===========

.. end of the pin order tables

Clocks and timing
~~~~~~~~~~~~~~~~~

=========  ===========  ===========  ===========  ===========  ===========  ===========
Clock      Port         Functional   Functional   Shift        Shift        Hold
                        period       setup        period       setup        uncertainty
                                     uncertainty               uncertainty
=========  ===========  ===========  ===========  ===========  ===========  ===========
pclk       ``pclk``     12.35 ns     0.37 ns      50 ns        1.5 ns       50 ps
apb_clk    ``apb_clk``  25 ns        0.75 ns      50 ns        1.5 ns       50 ps
=========  ===========  ===========  ===========  ===========  ===========  ===========

The two clocks are asynchronous in both modes. The pixel and APB budgets are those of the
Cuckoo-DPC specification, section Port budgets. The scan budgets are our own and give the tester
40% of the shift period. Every minimum delay is 0.

=================================================  =========  ====================  ====================
Ports                                              Clock      Functional mode (ns)  Shift mode (ns)
=================================================  =========  ====================  ====================
``s_axis_*``                                       pclk       input 4.9             input 4.9
``m_axis_*``                                       pclk       output 5.6            output 5.6
``apb_psel``, ``apb_penable``, ``apb_pwrite``,     apb_clk    input 10.0            input 10.0
``apb_paddr``, ``apb_pwdata``
``apb_prdata``, ``apb_pready``, ``apb_pslverr``    apb_clk    output 10.0           output 10.0
``scan_in[6:0]``, ``scan_out[6:0]``                pclk       4.94                  20.0
``scan_in[7]``, ``scan_out[7]``                    apb_clk    10.0                  20.0
``prst_n``, ``apb_rst_n``                          none       at most 12.35 to      at most 12.35 to
                                                              every flop, no hold   every flop, no hold
``scan_en``, ``test_mode``                         none       held at 0             held at 1
=================================================  =========  ====================  ====================

The budgets count from the mean clock arrival at the block's registers, not from the clock port.
The neighbours' registers on these paths must therefore be clocked at that arrival, which the
specification bounds by the pclk insertion delay of at most 3.5 ns and a skew of at most 0.6 ns
at the slow corner. The constraints assume a ``sky130_fd_sc_hd__buf_4`` driving every input, 20 fF
on each ``m_axis_*`` output and 10 fF on the APB and scan outputs, with a transition limit of
1.0 ns.

========================================  ==============  ==============  ==============
Clock figure (run rel-34)                 ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
========================================  ==============  ==============  ==============
pclk mean arrival at registers            3.173 ns        1.796 ns        1.207 ns
apb_clk mean arrival at registers         1.984 ns        1.096 ns        0.729 ns
pclk arrival, earliest to latest sink     3.004 to        not measured    not measured
                                          3.459 ns
pclk skew                                 0.455 ns        not measured    not measured
========================================  ==============  ==============  ==============

The mean arrivals are sign-off's. The range and skew come from our own clock-tree check on the
extracted routed wires, over 7,638 sinks with the macro clock pins, and sign-off reads a skew of
0.445 ns. Run rel-34 meets both limits of the specification. The registers on port paths stay
within sign-off's band round the mean arrival (port skew 0.305 ns at ss), so the port budgets
above hold against the mean arrival.

Seen from the clock ports, the Liberty views carry that insertion delay in every arc. In the views
of rel-34 (``make views``, read by flow/liberty_ranges.py) the ``s_axis_*`` inputs need at most 2.78
ns of setup and 2.09 ns of hold at ss_100C_1v60 (1.31 ns and 1.17 ns at tt, 0.73 ns and 0.81 ns at
ff), and ``m_axis_*`` switch 3.92 to 4.40 ns after the pclk edge at the smallest load of the table
(2.22 to 2.45 ns at tt, 1.50 to 1.62 ns at ff). rel-34's ECO repaired hold with a margin of
0.05 ns; the input paths behind the figures were not read.

Power
~~~~~

The block has one supply pair, VDD and VSS, which also feeds the SRAMs (``vccd1`` and ``vssd1``).
met1 rails and met4 straps stay inside the block. met5 straps of 3.2 um run east-west across the
whole die, 42 for each net at a pitch of 40.8 um. The VSS straps are centred at y = 31.77 um and
every 40.8 um above it, and each VDD strap 4.9 um above its VSS strap, up to 1,709.47 um. These straps are the VDD and VSS pins
of the LEF, and the chip grid joins them at their ends on the west edge (x = 0) and the east edge
(x = 2,422 um). Nothing else of the block lies on met5. The LEF obstructs li1 to met4 over the
whole die.

====================================================  ===================
Figure (run rel-34)                                   Value
====================================================  ===================
power, functional mode, tt_025C_1v80                  152.9 mW
of which the nine SRAM macros                         97.6 mW
of which the clock network                            18.1 mW
static IR drop, VDD                                   0.345% (6.22 mV)
static IR drop, VSS                                   0.345% (6.21 mV)
====================================================  ===================

The activity comes from the testbench's sustained workload (run ``test=workload``), which streams
full 4,096-pixel rows at a pclk of 12.35 ns and an apb_clk of 25 ns. The simulation has no cell
delays, so glitch power is left out. The SRAM power rests on their typical Liberty view and on the
specification's 8 mW for each macro, so the power and the drop are estimates. Sign-off computes
the drop at 1.80 V with ideal supplies at the 84 strap ends of each net. The specification's 3%
on each rail is measured from those strap ends, so the chip grid up to them needs its own share
of the chip's drop budget.

Resets and modes
~~~~~~~~~~~~~~~~

``prst_n`` and ``apb_rst_n`` can come straight from the chip's reset sources, since each is
synchronized inside its own domain. Their minimum length and what each does alone are given in
section Resets. A reset of the APB domain alone leaves the pixel stream running, and a reset of the pixel domain alone leaves the APB registers and the
static map as they were.

==========  ===========  =============  ============================================================
Mode        ``scan_en``  ``test_mode``  Effect
==========  ===========  =============  ============================================================
functional  0            0              normal operation
shift       1            1              every flop takes its chain input, every clock gate is open
                                        and every reset synchronizer passes its port straight through
capture     0            1              functional data paths with the clock gates open and the
                                        resets from the ports
==========  ===========  =============  ============================================================

Timing is signed off in the functional and shift modes. Capture has no timing mode of its own and
has not been timed. In shift mode both clock ports run at 20 MHz, and the tester changes a reset
port only while the clocks are stopped.

Every flop is a mux-D scan flop in one of eight chains, stitched by placement. No chain mixes
clocks or has a lockup latch, and none ends on the first stage of a synchronizer. The chain
lengths follow the placement, so they change with every layout. Those below were counted in the
final netlist of run rel-34, where the scan shift simulation passed through all eight chains.

=====  =========  ===============  ================  ================
Chain  Clock      Input            Output            Flops (rel-34)
=====  =========  ===============  ================  ================
0      pclk       ``scan_in[0]``   ``scan_out[0]``   1,090
1      pclk       ``scan_in[1]``   ``scan_out[1]``   1,091
2      pclk       ``scan_in[2]``   ``scan_out[2]``   1,090
3      pclk       ``scan_in[3]``   ``scan_out[3]``   1,092
4      pclk       ``scan_in[4]``   ``scan_out[4]``   1,093
5      pclk       ``scan_in[5]``   ``scan_out[5]``   1,092
6      pclk       ``scan_in[6]``   ``scan_out[6]``   1,078
7      apb_clk    ``scan_in[7]``   ``scan_out[7]``   529
=====  =========  ===============  ================  ================

Macros
~~~~~~

The block holds nine SRAM macros of two shapes, and its GDS contains their layouts.

==================================  =====  ==================  ========================================
Shape                               Count  Size (um)           Use
==================================  =====  ==================  ========================================
sky130_sram_2kbyte_1rw1r_32x512_8   8      683.1 x 416.54      line store (six), static map, candidate
                                                               table
sky130_sram_1kbyte_1rw1r_8x1024_8   1      455.3 x 446.46      flag store
==================================  =====  ==================  ========================================

The flow's technology set-up builds the list of allowed shapes from the LEF files of the installed
sky130 SRAM release alone. That release holds four shapes: sky130_sram_1kbyte_1rw1r_32x256_8,
sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 and
sram_1rw1r_32_256_8_sky130. The withdrawn 1024x32 shapes (sky130_sram_4kbyte_1rw1r_32x1024_8 and
sky130_sram_4kbyte_1rw_32x1024_8) are not among them. Synthesis stops on any other SRAM or black
box, which no run has exercised yet. The floorplan reads the LEFs of the listed shapes alone, so a
netlist that names another shape stops there when the design is linked. Past the link, its macro
check stops on any macro whose shape is not listed or that has no place in the floorplan. Run macro-list shows the stop for both 1024x32 shapes
(tests/macros/run.sh).

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes these files from the final database and fails if any of them is missing or
empty, or if the LEF's pins differ in side, layer or offset from the final layout's.

=================================  ==========================================================
File                               Contents
=================================  ==========================================================
``cuckoo_dpc.gds``                 the final layout, SRAMs included
``cuckoo_dpc.lef``                 abstract: pins, supply straps, obstructions on li1 to met4
``cuckoo_dpc.v``                   gate netlist without supply pins
``cuckoo_dpc_powered.v``           gate netlist with supply pins
``cuckoo_dpc_max.spef``,           parasitics at the maximum, nominal and minimum RC corners
``cuckoo_dpc_nom.spef``,
``cuckoo_dpc_min.spef``
``cuckoo_dpc_func.sdc``,           the constraints of each mode, each port delay referred to the
``cuckoo_dpc_shift.sdc``           clock pin of a register at the slow corner's mean arrival
``cuckoo_dpc_ss_100C_1v60.lib``,   timing models of the functional mode at each corner
``cuckoo_dpc_tt_025C_1v80.lib``,
``cuckoo_dpc_ff_n40C_1v95.lib``
=================================  ==========================================================

Each Liberty view is written in a session that loads its corner alone, with the parasitics of the
matching RC corner (maximum for ss, nominal for tt, minimum for ff). With several corners loaded,
the fast view would get the slow clock-to-output and hide hold misses at the chip. The model is
written from the functional constraints without ``set_driving_cell``, since the driver on the
clock port would otherwise be counted into every arc, and the chip adds its own. The arcs carry
no OCV derate, so the chip's derates apply to them as to any cell. The SRAMs have a typical view
only, so every view that times through them is an estimate. ``make views`` took about 4 min on
four threads for rel-34.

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
