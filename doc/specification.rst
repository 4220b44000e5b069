Cuckoo-DPC specification
========================

Cuckoo-DPC corrects defective pixels and small defect clusters in the monochrome stream of an
industrial image sensor. It takes four 12-bit pixels per clock at 81 MHz, flags the pixels that a
factory map lists or that have been confirmed over several frames, and replaces each flagged pixel
with the median of its unflagged neighbours. New outliers are detected against their 3x3
neighbourhood in every frame and become candidates, which are promoted after N frames in a row.

The block is hardened flat as ``cuckoo_dpc`` on sky130 hd cells. It holds 38,040 cells after
synthesis and about 49,200 placed at the end (49,193 in run rel-34), with nine SRAM macros, all of
them shapes of the installed sky130 SRAM release. The plan's 35,000 placed cells was an estimate
made before the first synthesis; the count above is measured with the insert buffer at 32
entries, the bottom of its range, and with every register that has a load enable on the kit's
enable scan flop (44,988 cells after synthesis before that change).

Pixels enter on the west edge and are registered at the lower-left corner. The ordered merge
compares every beat against the heads of the static map and of the confirmed list, and the
resulting flags are stored with the pixels in the line store, which keeps the two previous rows.
The window unit builds a 3x3 window for each of the four lanes. Each lane has a rank-order unit,
shared by its detector and its correction. Detections feed the temporal confirmation, which
builds the next frame's candidate list. Corrected pixels leave on the east edge. Configuration,
map load and per-frame counts sit in an APB3 register bank in its own clock domain.

=====================  ========================  ==================================================
Unit                   Module                    Job
=====================  ========================  ==================================================
Input                  ``dpc_input``             port register, row and beat counters, line period,
                                                 framing, the virtual last row
Ordered merge          ``dpc_merge``             flags from the static map and the confirmed list
List heads             ``dpc_prefetch_fifo``,    12-entry prefetch FIFO and head-window compare,
                       ``dpc_head_compare``      used by the merge and the confirmation
Line store             ``dpc_linestore``         six line-store macros, the flag store, bank select
                                                 and write-back
Window                 ``dpc_window``            3x3 window and exclusion bits for each lane
Lane                   ``dpc_lane`` (4)          clock gate, valid pipeline, rank order, detector
                                                 and correction of one lane
Rank order             ``dpc_rank`` (4)          sorts the unexcluded neighbours of a centre
Detector               ``dpc_detect`` (4)        hot and cold outliers
Correction             ``dpc_correct`` (4)       median of the unexcluded neighbours
Temporal confirmation  ``dpc_confirm``           old list against detections, insert buffer, new
                                                 list
Frame sequencer        ``dpc_frame``             frame-end step, pclk configuration, counts, pclk
                                                 side of the crossings
Output                 ``dpc_output``            row and beat pipeline to the confirmation,
                                                 alignment and the output register
Registers              ``dpc_regs``              APB3 slave, configuration, map load, count copies
Wrappers               ``dpc_sram_512x32``,      one macro or cell each
                       ``dpc_sram_1024x8``,
                       ``dpc_clock_gate``,
                       ``dpc_sync``,
                       ``dpc_reset_sync``
=====================  ========================  ==================================================

The ports and registers are specified in the Cuckoo-DPC interface. The targets are these.

===================================  ==========================================================
Target                               Value
===================================  ==========================================================
pclk                                 81 MHz (12.35 ns), 1,080 cycles a line, 3,125 lines a
                                     frame, 24 frames/s
APB clock                            40 MHz (25 ns), asynchronous to pclk
Scan shift clock                     20 MHz on both clock ports
Throughput                           4 pixels per clock, sustained
Latency, input port to output port   one line period plus exactly 16 pclk cycles
Timing corners                       ss, 1.60 V, 100 C with 5% OCV, and ff for hold
Clock uncertainty                    setup 3% of each period, hold 50 ps
pclk insertion delay and skew        at most 3.5 ns and 0.6 ns at the slow corner
Starting utilization                 45% of the placeable area
Static IR drop                       at most 3% on each rail, with 8 mW for each SRAM macro
Layers                               signals on met1 to met4, met5 for power only
===================================  ==========================================================

Clocks, resets and modes
------------------------

pclk arrives from the receiver at the lower-left corner and clocks the whole pixel path, the
merge, the confirmation and ``dpc_frame``. apb_clk clocks ``dpc_regs`` alone. The two clocks are
asynchronous, and every signal between them passes one of the crossings described below.

The design has two modes. In functional mode both clocks run at their rates. In scan shift mode
``scan_en`` is high and both clock ports shift at 20 MHz. ``test_mode`` makes every reset
synchronizer pass its port straight through and opens every clock gate. Every flip-flop is a
mux-D scan flop; a register with a load enable is the kit's enable scan flop (``sedfxtp``), which
holds the load multiplexer inside the cell. With ``test_mode`` high and ``scan_en`` low the outputs
are those of functional mode, because every gated register also has its own load enable. The eight chains are stitched by placement. Chains 0 to 6 are pclk and chain 7 is
apb_clk, no chain mixes clocks, and none ends on the first stage of a synchronizer.

Explicit clock gates (``dpc_clock_gate``, the kit's ``sky130_fd_sc_hd__sdlclkp`` with its test
enable driven by ``scan_en`` or ``test_mode``) gate each lane's pipeline, the window, the insert
buffer, the APB register bank and the pclk configuration and count bank.

Each reset port is asserted low and may arrive at any time, alone or overlapping the other. Each
domain's reset passes a ``dpc_reset_sync`` (two flops, asynchronous assertion, release on the
clock). The pclk domain also derives ``pclk_srst_n``, a fully synchronous copy of ``prst_n``
taken through two pclk flops with no asynchronous clear. The whole of ``dpc_merge``, which holds
the static-map access registers, resets synchronously on this copy, and its inputs from other units
are first registered in flops with the same reset. An asynchronous reset could change the macro's
address, ``csb0`` or ``web0`` between clock edges, and the macro could then write a word that
nobody asked for.

Each domain tells the other that it is out of reset through an alive flag. The flag is cleared by
the domain's reset, set one cycle after release, and synchronized into the other domain.

The minimum reset length of 100 ns, given in the Cuckoo-DPC interface, follows from the slowest
clearing that a reset must complete.

- ``pclk_srst_n`` needs ``prst_n`` low over three pclk edges (37 ns) to reach ``dpc_merge``.
- The other domain must see the alive flag low. The apb_clk side needs three of its own edges
  (75 ns) through its two-flop synchronizer, and the pclk side three pclk edges (37 ns).
- The asynchronously cleared flops need no clock edge.

100 ns is four apb_clk periods and 8.1 pclk periods, so each condition holds with an edge to
spare. In test mode the resets act straight from the ports.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing uses a four-phase request and acknowledge. The receiver acts only on a rising
synchronized request, and the sender raises a new request only while it sees the acknowledge
low. The held address, data and shadow registers have no reset, so a reset on one side never
changes what the other side is about to load. The receiver's history flop of the synchronized
request resets to 0, so a request that is still high after the receiver's reset is taken as new.
For the map load this repeats one write, which is harmless.

==================  ====================  ===================================================
Crossing            Direction             Contents
==================  ====================  ===================================================
Configuration       apb_clk to pclk       shadow of CTRL, THRESH, CONFIRM_N, FRAME_HEIGHT and
                                          MAP_COUNT
Map load            apb_clk to pclk,      map address and word, with an accepted or refused
                    reply back            reply
Counts              pclk to apb_clk       per-frame counts, frame count, line period,
                                          candidate count
Alive and status    both ways             reset state of each domain, pclk copy of
                                          MAP_ENABLE
==================  ====================  ===================================================

For sign-off the reset synchronizers are declared with the scheme ``reset``, the synchronized
requests and reset states with ``synchroniser``, and the held configuration, counts and map words
with ``qualified``.

Pipeline and latency
--------------------

A beat is on the ``s_axis`` port in cycle k. Work may move between stages, but the total is frozen
at 16, because the downstream pipeline and the sensor's sync generator are timed to it. The rank
order has six stages and the detector one, against five and two in the first budget, because two
compare-and-swap levels and the select in one stage left too little margin at 12.35 ns.

==============  ==========================================================================  ======
Cycle           Work                                                                        Cycles
==============  ==========================================================================  ======
k+1             input register, line-store and flag-store read addresses                    1
k+2, k+3        macro read after the falling edge, 2:1 bank select on 96 bits, capture,     2
                merge compare, column of rows y, y-1 and y-2 with their flags
k+4, k+5        look-ahead beat (right neighbour of lane 3), window register, exclusions    2
k+6 to k+11     rank order of eight neighbours, one sorting level a stage, and the select   6
                of v[1], v[n-2] and the median
k+12            detect                                                                      1
k+13 to k+15    correction and alignment                                                    3
k+16            output register                                                             1
Total                                                                                       16
==============  ==========================================================================  ======

The output of centre row r is paced by the arrival of row r+1. Beat b of output row r appears on
``m_axis`` in cycle k+16, where k is the port cycle of beat b of row r+1. The latency from input
to output is therefore one line period plus 16 cycles for every pixel of a row without gaps.

The last row of a frame has no following row. After row H-1 ends, ``dpc_input`` issues a virtual
row with the same beat count, beat b at cycle start(H-1) + L + b, where L is the last measured
line period, or T + 1 + b if that is later, where T is the cycle of the TLAST of row H-1. The
later form applies when row H-1 is longer than L, which only a frame of one row with a period kept
from an earlier frame, or a gap in row H-1, can give. Row y lies outside the frame for the virtual
row. The output of row H-1 therefore leaves in vertical blanking, one line period plus 16 cycles
after row H-1 arrived, as if a further row had come, except row H-1 when it is longer than L, whose
pixels leave B + 16 cycles after they arrived (B its beat count). L is measured between the first beats of consecutive rows among rows 0 to H-1 of a
frame. It saturates at 65,535, and it is 1,080 after reset, so a frame of one row uses the period
of an earlier frame.

Line store
----------

The new SRAM release has no 1024x32 macro, so the line store is built from six
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, three wide and two banks deep.

==========  ==============================  ====================================================
Store       Address                         Word
==========  ==============================  ====================================================
Line store  bank beat[0], word beat[9:1]    lane k in [24k+23:24k] as {row y-1, row y-2}, 96
                                            bits, with [31:0] in m0, [63:32] in m1 and [95:64]
                                            in m2
Flag store  beat[9:0]                       {flags of row y-1 [3:0], flags of row y-2 [3:0]}
==========  ==============================  ====================================================

The line-store macros use port 0 alone, and their port 1 is tied off in ``dpc_linestore``.
Each lane's two rows lie side by side in the word, so lane 0 comes from column m0, lane 3 from
m2, and lanes 1 and 2 from two neighbouring columns. A lane's registers can then be placed near
its own macros in band 1, which keeps the lanes' gated clock nets short.
Consecutive beats alternate banks. In a continuous row a beat is read at one edge and written back,
as {row y, row y-1}, three edges later. The read of that edge is for beat b+3, in the other bank,
so no bank sees a read and a write in the same cycle. A gap inside a row breaks the alternation,
so write-backs wait in a two-entry queue and issue only in a cycle whose read, if any, goes to the
other bank. The flag-store write goes with the same queue entry. The virtual row is read but not
written back. There is no bypass from a pending write-back to a read. The 56 cycles of horizontal
blanking keep the write-back of beat b of row y ahead of the read of beat b of row y+1, so reads
and writes never meet on one address.

Read data appears after the falling edge of the clock that took the address. It passes the bank
select and is captured at the next rising edge, together with the flag-store read. Only the bank
select and repeaters may sit in this half-cycle path.

The line-store and flag-store control pins follow the asynchronous pclk reset. Their contents need
not survive a reset, because row 0 of the next frame rewrites every word that a later row reads and
rows above row 0 are excluded from the window. Only the static map needs the synchronous reset.

Window, detection and correction
--------------------------------

These rules are bit-exact and the same for every lane.

The window of centre (x, r) holds its eight neighbours (x±1, r±1). A neighbour is excluded if it
lies outside the frame (row -1, row H, column -1, or a column at or beyond four times the beat
count of the pacing row) or if its merge flag is set. The merge flag of a pixel is the OR of its
static-map flag and its confirmed-list flag. Excluding outside neighbours, rather than mirroring
the border, keeps one outlier from being counted twice at an edge or four times at a corner. A
corner pixel thus has at most three neighbours and an edge pixel at most five.

Let n be the number of unexcluded neighbours and v[0] to v[n-1] their values in ascending order.

- Detection runs on every centre, flagged or not, while DETECT_ENABLE is set and n is at least 2.
  The centre c is hot if c > v[n-2] + thresh_hot, compared on 13 bits. Otherwise it is cold if
  c < v[1] - thresh_cold, compared signed. For n of 3 or more the two tests exclude each other.
  With n = 2 both can hold when the two neighbours lie far apart, and the centre then counts as
  hot. With n below 2 nothing is detected.
- Correction runs while CORRECT_ENABLE is set. A centre whose merge flag is set is replaced by
  v[(n-1)/2], the lower median, if n is at least 1, and counts as corrected. With n = 0 it passes
  unchanged and counts as uncorrectable. Unflagged centres pass unchanged. While CORRECT_ENABLE is
  clear every pixel passes unchanged and neither count moves.

Framing
-------

The frame height H comes from FRAME_HEIGHT, where 0 means 4,096. A row ends only at TLAST, and the
beat after a TLAST is the first beat of the next row. After ``prst_n`` the block ignores every beat,
without counting it, until a beat with TUSER set, which starts frame 0 whatever came before. From
then on a start of frame is TUSER on the first beat of a row, and TUSER on any other beat is
ignored. The row whose TLAST arrives with a row index of H-1 or more is the last row of the frame.

- Rows 0 to H-1 are processed and output. Every row after the last row and before the next start
  of frame is dropped. It is neither stored nor output, counts one EXTRA_ROWS and nothing else, and
  its gaps and length are not checked. It changes neither the measured line period nor the virtual
  row, which is issued beside it, so row H-1 is output in full at latency 16 whenever the extra row
  comes.
- Rows are 1 to 1,024 beats long, and all rows of a frame must have one length. A row other than
  row 0 whose length differs from the previous row counts one FRAMING_ERRORS. The pixel values of
  the output rows that it paces or centres are then not specified, although the number of output
  beats still follows the pacing row.
- TVALID stays high from the first beat of a row to its TLAST. Each gap inside a row counts one
  FRAMING_ERRORS. The row is still processed. A beat's window fires when the next beat of its row
  arrives, so the output of the last beat before a gap, and of every later beat, is delayed by the
  length of the gap. The last beat of a row fires one cycle after it arrives, whatever follows.
- A start of frame before the virtual row has completed, whether in the middle of the frame or
  after its last row, makes the frame short. It is the only beat that ends the wait for the virtual
  row or the virtual row itself, and it counts no FRAMING_ERRORS. The last received row is not
  output, or only the beats paced by the virtual beats issued before the start of frame, the last
  of them with TLAST. The frame-end step runs without the swap, so the old list is kept and the new
  list is discarded.
- A start of frame after the virtual row but before the frame-end step has completed lets the step
  complete with its swap.
- After either kind of early start of frame, row 0 of the new frame carries no merge flags on any
  lane, because the old frame's pipeline is drained while it arrives. The list entries of row 0 are
  retired when row 1 arrives, without being counted missed. Both kinds count one SHORT_FRAMES, in
  the counts captured next.

The limits on horizontal and vertical blanking are derived under Sizes and margins and listed in
the Cuckoo-DPC interface, section Pixel stream.

Ordered merge
-------------

The merge compares the four lane positions of each valid beat of a real row y against two lists,
both in strictly increasing raster order (row times 4,096 plus column).

==============  ===================================================  ===========================
List            Entries                                              Read from
==============  ===================================================  ===========================
Static map      map words 0 to MAP_COUNT-1, only while the pclk      ``u_map`` port 0, one word
                copy of MAP_ENABLE is set                            a cycle
Confirmed list  old-half entries whose counter has reached N, only   ``u_table`` port 1, shared
                while LIST_ENABLE is set                             with the old-list read
==============  ===================================================  ===========================

MAP_COUNT marks the end of the static map, since nothing in the map itself does. Values above 512
are taken as 512. A static-map word holds the column in bits 11 to 0 and the row in bits 23 to 12.
Bits 31 to 24 are written as 0 and ignored.

Each list has a 12-entry prefetch FIFO, whose first four entries form the head window. A FIFO is
refilled while its occupancy plus its reads in flight is below 12. The confirmed-list fetch reads
every entry of the old half and drops those whose counter is below N. For each valid beat, the
merge retires entries from the front of the head window. An entry whose position lies before the
beat's first pixel is retired as missed and counted in MISSED_ENTRIES. An entry within the beat
flags its lane and is retired. Retiring stops at the first entry beyond the beat, so at most four
entries of each list retire in one beat. Merge flags are computed only on valid beats in cycle k+2.

An entry out of raster order waits behind its predecessor, so software must load the map in
strictly increasing order. With the map out of order, MISSED_ENTRIES is not specified. The
candidate table is always in order.

The FIFO depth covers the macro's read latency and, for the candidate table, the round robin on
port 1. Within any run of k beats of one row, the static map may hold at most 8 + k entries that
fall in those beats, and the candidate table at most 8 + floor(k/2). The candidate-table limit
counts every entry of the old half in those beats, confirmed or not, because the confirmed-list
fetch reads and skips the unconfirmed ones and the old-list FIFO needs them all. An entry whose
column lies at or beyond the row's width is retired as missed at the start of the next row, at
most four a beat, and that row's first entries can then be missed too. Row 0's entries after an
early start of frame retire at row 1 in the same way.

- Within these burst limits every entry flags its pixel and every old entry reaches the
  confirmation in time.
- Beyond them entries may be missed, and which ones is not specified. Every static-map or
  confirmed-list entry that the frame reaches either flags its pixel or is counted in
  MISSED_ENTRIES. Row 0 after an early start of frame (section Framing) and the frame-end entries
  listed below are the exceptions.
- A missed old-list entry is dropped and counted in DROPS.

The last row has no next row, so the merge counts the entries that a frame leaves behind itself.
After a real beat it retires up to four entries of each list in every cycle without a beat,
against that beat, and counts in MISSED_ENTRIES every entry at or before the beat's last pixel,
as the next beat would; after the last real beat of a frame this drains the frame's tail. At the
first virtual beat the static map's fetch stops, and the number of static-map entries from the
oldest one not yet retired up to the frame's last pixel, whether in the FIFO, in flight or not yet
read, is found at once by a binary search of the map, which is in raster order: each probe reads
port 0 and takes four cycles, and ten probes cover 512 entries. After an early start of frame a
second search, interleaved with the first, finds the end of row 0, whose entries are not counted.
Both end within 44 cycles of the virtual beat, one cycle later for each map word written
meanwhile. The confirmed list, whose entries the counters filter, is read on at one entry a cycle.
A drain that an early start of frame meets still counts the old frame's entries of row 0.

The frame-end step stops the count early enough for it to reach the capture: a normal step after
its 63rd cycle of waiting, in cycle V + 64 (section Vertical blanking), and a short step 21 cycles
after the start of frame that made the frame short. Every static-map and confirmed-list entry at
or before the frame's last pixel then has flagged its pixel or is counted, except these, which go
uncounted:

- confirmed-list entries that the merge has not read from the candidate table by the stop; within
  the burst limits there are none;
- static-map entries not yet retired when a short step stops the count, if its start of frame
  came before the virtual row (the map is then read on at one entry a cycle) or during the
  virtual row before both searches ended;
- static-map entries not yet retired when the searches of a normal step have not ended by the
  stop, which only map writes during the frame end can cause.

Entries beyond the last pixel, among them those of row H-1 at or beyond the row's width, are not
reached during the frame and are not counted.

At each frame-end step the three prefetch FIFOs (static map, confirmed list, old list) are refilled
from the head of their lists.

The static map is loaded over APB one word at a time. A word is written only while the pclk copy of
MAP_ENABLE is clear, so the merge never reads the map while it is being loaded. The pclk copy is
readable as STATUS.MAP_IN_USE. The pclk side acknowledges an accepted word only once the merge
holds it in its access registers, and the macro takes it from them at the next edge, before the
synchronous reset can act. An OKAY response therefore means that the word has been written. The
load sequence and its responses are in the Cuckoo-DPC interface.

Temporal confirmation
---------------------

The candidate table ``u_table`` holds two halves of 256 entries, words 0 to 255 and 256 to 511. One
half is the old list, written in the previous frame, and the other receives the new list. A
candidate word holds the column in bits 11 to 0, the row in bits 23 to 12, the polarity in bit 24
(1 for hot, 0 for cold) and the counter in bits 27 to 25. Bits 31 to 28 are 0. N comes from
CONFIRM_N, where 0 means 1. After ``prst_n`` the old list is empty.

The confirmation works on centre row y-1 together with the detector. For every valid centre beat of
rows 0 to H-1, in raster order, it takes the four lanes' detections d and each centre's merge flag
f, and applies these rules.

1. Old entries whose position lies before the beat's first pixel are dropped and counted in DROPS.
2. Lane by lane, from 0 to 3, let e be the old entry at the lane's position, if any.

   - If e and d have equal polarity, and either e's counter has reached N or f is clear, e is
     carried with its counter raised by one, saturating at 7.
   - If e and d have equal polarity, f is set and e's counter is below N, the flag can only have
     come from the static map. e is dropped (DROPS) and d is not entered.
   - If e has no matching d, because nothing or the opposite polarity was detected, e is dropped
     (DROPS). A detection of the opposite polarity is then treated as unmatched.
   - An unmatched d with f set is a static defect and is not entered.
   - An unmatched d with f clear is lost and counted in TABLE_FULL_DROPS if the committed count has
     reached 256. Otherwise it goes to the insert buffer as a new entry with counter 1.

3. Carried and new entries go to the insert buffer in lane order.
4. At a normal frame end, old entries never retired are dropped (DROPS). After the insert buffer
   has drained, the halves swap, and the old count becomes the number of entries written.

The merge writes one flag per pixel, which cannot tell a static defect from a promoted candidate.
The rule for f in step 2 settles it. A promoted entry keeps itself alive under its own flag,
whereas an entry below N under a flag must be a static defect, which the table does not track.

The committed count is the number of entries accepted into the insert buffer this frame plus the
old entries not yet retired. Counting the old entries still ahead keeps room for them. A new
detection high in the frame therefore never takes the place of a candidate or promoted defect
lower down, and the new half never needs more than 256 entries.

PROMOTIONS counts each accepted entry whose counter becomes equal to N from below, including a new
entry when N is 1. NEW_CANDIDATES counts the accepted new entries.

The insert buffer holds ``INSERT_DEPTH`` entries, a parameter of ``dpc_confirm`` and of the top,
planned at 40 and set between 32 and 48 after the first synthesis to come nearest 35,000 placed
cells. The first synthesis gave about 50,000 cells at 40 entries, so the depth is 32, the
smallest accepted value. In each cycle it first writes its oldest entry accepted in an earlier cycle into the new
half, through port 0 of ``u_table``, which nothing else uses. It then accepts the beat's entries in
lane order while it holds fewer than ``INSERT_DEPTH``. An entry that finds it full is lost and
counted in INSERT_OVERFLOWS, and a later entry of the row is accepted if there is room by then. A
new entry is checked against the committed count first, so one that meets both limits counts only
in TABLE_FULL_DROPS. Detection beats of a continuous row reach the buffer one a cycle.

The buffer's store is four interleaved banks of ceil((``INSERT_DEPTH`` + 1)/4) words, 36 entries at
a depth of 32. Entry j lies in bank j mod 4, so the entries accepted in one cycle go to different
banks and each bank takes at most one word a cycle, through a single select of the four lanes. The
drain reads one bank. The accounting above stays on ``INSERT_DEPTH``, and the extra words only
cover the cycle between acceptance and the store write.

The two read streams of the old half, the old-list FIFO of the confirmation and the
confirmed-list FIFO of the merge, share port 1 of ``u_table`` in round robin.

Frame-end step and configuration
--------------------------------

A normal frame-end step starts when the last beat of the virtual row leaves the input register. It
waits at least 16 cycles, until the insert buffer is empty and until the merge has drained its
lists or 63 cycles have passed, and then runs these steps in order.

1. Drop the old entries never retired, counted in DROPS.
2. Three cycles later, once the drops have reached the counters, capture the per-frame counts
   into the pclk snapshot and clear them.
3. Hold the three prefetch FIFOs (static map, confirmed list, old list) empty, with their read
   pointers at the head of their lists and their reads in flight discarded.
4. Swap the candidate halves. The old count becomes the number of entries written.
5. Transfer the configuration.
6. Release the FIFOs four cycles later and give them 32 cycles to refill.

A short step starts 24 cycles after the start of frame that made the frame short, once the old
frame's last detections have passed. It
captures the counts and holds the FIFOs, discards the new list and the insert buffer in place of
the swap, and then transfers the configuration and refills as above. A start of frame that comes while a normal step is under way starts no second step,
even in the step's last busy cycle. It is counted in SHORT_FRAMES of the frame that ends with the
step if it comes before the count capture, and of the next frame otherwise.

A step is busy from its start to the end of the refill. With the insert buffer empty, a step
whose transfer times out ends its refill 124 cycles after the last virtual beat, so a start of
frame 125 cycles or more after that beat is an ordinary start. A row that arrives during a refill can lose
merge flags, and the entries that it passes are counted missed. Only an early start of frame with a
line period below about 170 cycles lets row 1 arrive that soon.

``dpc_regs`` holds the configuration in the apb_clk domain. For the transfer the pclk side raises a
request. The APB side copies CTRL, THRESH, CONFIRM_N, FRAME_HEIGHT and MAP_COUNT into a shadow that
neither APB writes nor ``apb_rst_n`` change, and acknowledges. The pclk side loads the shadow on the
synchronized acknowledge and drops the request. This takes about ten pclk cycles. No register is
sampled while it changes, and the configuration in use changes at no other time.

Two rules keep an APB reset from changing the configuration in mid-frame.

- If the pclk side sees the APB domain in reset, the transfer is skipped and the configuration in
  use is kept.
- A transfer waits for the previous acknowledge to fall before it raises its request. If no
  acknowledge has arrived 64 pclk cycles after the transfer started, the request is withdrawn, the
  configuration in use is kept, and a later acknowledge is ignored. The next frame then runs on
  exactly the previous frame's configuration.

After ``prst_n`` the pclk domain is idle, as in vertical blanking. Until the first start of frame it
transfers the configuration every 256 cycles, so configuration written after reset takes effect in
frame 0. An idle transfer holds and refills the FIFOs only when MAP_ENABLE, LIST_ENABLE, MAP_COUNT
or CONFIRM_N has changed, so a start of frame that meets the transfer of an unchanged configuration
is not disturbed.

After the capture the pclk side sends the snapshot, with FRAME_COUNT, LINE_PERIOD and CANDIDATES,
through the count crossing, and the APB side copies it at one edge. FRAME_COUNT is the number of
captures since ``prst_n``, so the first frame reads 1, and CANDIDATES is the old count after the
step. A capture sends its snapshot whenever the previous handshake has completed, that is, with the
request and the synchronized acknowledge both low. It does so also while the APB side is in reset.
Otherwise that frame's counts are not sent, and the APB copies keep the previous ones. The request
has no time-out. A request that is up while the APB side is in reset stays up and is taken after
the reset ends, so the APB copies then show that frame. The counts of a frame cover the events
from the previous frame-end step to its own.

Limitations
-----------

- The interior pixel of a 3x3 cluster listed in the static map has no unflagged neighbour, so it
  passes uncorrected and is counted in UNCORRECTABLE. An unlisted 3x3 hot cluster is never detected
  at its centre, because all eight neighbours are hot or flagged.
- A list entry beyond the burst limit, or out of raster order, may be missed, and its pixel is not
  flagged in that frame. It is counted, except at a frame end as listed in section Ordered merge,
  and with a static map out of raster order MISSED_ENTRIES is not specified.
- Rows of one frame must have one length. A change of length is counted, and the pixels of the
  output rows around it are not specified.
- A row with a gap is output late by the gap, so the latency figure holds only for rows without
  gaps.
- Row 0 after an early start of frame carries no merge flags.
- A new list holds at most 256 entries, and a row raises without loss only what the insert buffer
  absorbs, as derived below.
- A start of frame in the first two cycles after the last beat of the virtual row is taken as an
  ordinary start and not counted in SHORT_FRAMES, because the frame-end step has not yet raised
  its busy flag. Its row 0 carries no merge flags all the same, and row 0's list entries are
  counted missed, since the step holds and refills the prefetch FIFOs only after row 0 has passed.
  Such a start lies inside the least vertical blanking given below, which the sender must keep.

Sizes and margins
-----------------

Pixel bandwidth
~~~~~~~~~~~~~~~

The sensor delivers 4,096 x 3,125 x 24 = 307.2 Mpixel/s averaged over frame time. The block
accepts 4 pixels per clock at 81 MHz, 324 Mpixel/s. The ratio is 1,080/1,024, so the 5.5% margin
is exactly the horizontal blanking of a full-width line. Within a line the block takes one beat
every clock with no stall, since the sensor cannot wait.

Insert buffer and horizontal blanking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 4,096-pixel row is 1,024 beats, so a 1,080-cycle line leaves 56 cycles of horizontal blanking.
A full buffer empties in ``INSERT_DEPTH`` cycles plus its write latency, so the buffer is empty at
the start of every row while that sum is at most 56. At 48 entries this leaves 8 cycles less the
write latency, at the planned 40 it leaves 16, and at the chosen 32 it leaves 24.

Starting each row empty, the buffer loses no entry as long as every run of k consecutive beats of
the row raises at most ``INSERT_DEPTH`` + k - 1 entries. At 32 entries a row can thus raise four
entries a beat for 10 beats in a row (13 beats at 40).

Vertical blanking
~~~~~~~~~~~~~~~~~

Let T be the port cycle of the TLAST of row H-1, B the beat count of that row, L the line period
that paces the virtual row, and V the cycle of the last virtual beat, counted as at the port. V is
T + L, or T + B when row H-1 is longer than L (section Pipeline and latency). The frame-end step
must be complete before the next start of frame, or that frame is short. We take the worst case, a
full insert buffer of 48 entries at the end of the row and a configuration acknowledge in the last
cycle before the time-out.

=============================================================  ===================
Event                                                          Cycles after V
=============================================================  ===================
last virtual beat, counted as at the port                      0
last virtual beat leaves the input register, step starts       2
last detections written into the insert buffer                 16
insert buffer empty after 48 writes, end of the wait           65
end drops                                                      66
count capture                                                  69
FIFO hold, then the swap and the start of the transfer         70, 71
configuration loaded in the 64th cycle of the transfer         134
configuration applied                                          135
four hold cycles                                               136 to 139
32 refill cycles, step complete                                140 to 171
=============================================================  ===================

A start of frame in cycle V + 172 or later finds the step complete. With V = T + L, L + 172 is at
most 2L for every line period of 172 cycles or more, and below 512 for every shorter period. With
V = T + B it is B + 172 cycles after T. The next start of frame must therefore come at least two
line periods, at least 512 cycles and at least B + 172 cycles after T. The last bound binds only a
frame whose row H-1 is longer than L, so the pixel timing is unchanged.

The merge's drain ends within the wait for every content of either list: it stops in cycle
V + 64 at the latest, and the entries it has not counted by then are those listed in section
Ordered merge.

Configuration before the first frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write that reaches the APB registers just after an idle transfer has copied them
waits for the next one, which starts at most 256 cycles later. An idle step loads the shadow within
65 cycles of its start and applies the new values in the next cycle, and the hold and refill take
36 more. The write is thus in use, with its FIFOs refilled, at most 358 cycles after it completes.
After a reset the first idle transfer comes before the pclk side sees the APB domain alive and is
skipped, so the registers are in use only after the next one, which starts 256 cycles later. We require 1,024 pclk
cycles between the end of either reset, and the last configuration write, and the first start of
frame. That leaves almost three times the need, and the idle transfers that the start of frame can meet
then carry an unchanged configuration.

Traffic that breaks the blanking rules can end a frame, or cut it short with a start of frame,
while an idle transfer runs. The frame end is then held, and its frame-end step starts once the
transfer has ended, time-out included. The step follows the rules above, so it skips
its own transfer while the APB side is in reset.

Port budgets
~~~~~~~~~~~~

The outside delays below are those of the neighbours. Port budgets count from the mean clock
arrival at the registers, with a setup uncertainty of 3% of the period (0.37 ns for pclk, 0.75 ns
for apb_clk).

===============================  ===========  ============  ===================================
Path                             Period (ns)  Outside (ns)  Left inside (ns)
===============================  ===========  ============  ===================================
``s_axis`` to input register     12.35        4.9           7.08, route from the corner pins
output register to ``m_axis``    12.35        5.6           6.38, clock to output and route
APB inputs and outputs           25.0         10.0          14.25
===============================  ===========  ============  ===================================

The input registers sit beside the west pins at the corner, and the output registers at the east
end of band 1 beside the east pins, so both pixel budgets hold mostly slack. The clock tree
balances the corner input registers to the rest, so they are not clocked early.

Half-cycle line-store read
~~~~~~~~~~~~~~~~~~~~~~~~~~

The line-store and flag-store reads have half a period, 6.175 ns, from the falling edge to the
capture edge, less the clock skew between the macro and its capture register. We clock the
line-store macros within 0.2 ns of their capture registers, which leaves 5.98 ns, or 5.60 ns after
the setup uncertainty. That covers the macro's clock to output, the 2:1 select on 96 bits, the
route and the setup of the capture flop. The candidate table's and the flag store's port 1
reads have the same half period. Their pins lie on the macros' top edges, facing the port 1
channel, so their capture registers stand in a strip of rows at the foot of that channel right
over the pins; the paths onwards to band 1 and band 2 then have a whole period. Captured in band
2 instead, the table's read ran about 1.2 mm round the table and missed setup by 2.168 ns at the
slow corner (run rel-6b).

The installed release has one Liberty view of each SRAM shape, typical at 1.8 V and 25 C. The
flow takes it for the slow and the fast corner, and the constraints derate the macros by 10%.
Setup at ss and hold at ff on every path through a macro pin are therefore estimates, and so is
the slack below. On run rel-34 (flow/sram_margin.tcl, on the routed extraction at ss_100C_1v60)
the worst half-cycle reads come out as follows. The last two columns give the macro's clock to
output after the falling edge at which that slack reaches zero, as timed with the derate and as
the view would have to give it. Sign-off times these paths on the same view and passes them.

========================  ===========  ===================  ==================  ==================
Read                      Worst slack  Clock to output,     Zero-slack clock    Zero-slack clock
                                       as timed             to output, timed    to output, view
========================  ===========  ===================  ==================  ==================
line store, port 0        +2.960 ns    0.466 ns             3.426 ns            3.115 ns
flag store, port 1        +4.597 ns    0.414 ns             5.011 ns            4.555 ns
static map, port 0        +3.715 ns    0.529 ns             4.244 ns            3.858 ns
candidate table, port 1   +3.658 ns    0.453 ns             4.111 ns            3.737 ns
========================  ===========  ===================  ==================  ==================

IR drop
~~~~~~~

3% of 1.60 V is 48 mV on each rail. Each SRAM macro is taken at 8 mW, 5 mA at 1.60 V, so the nine
macros draw 45 mA. The block is fed at the ends of its met5 straps on the west and east edges, so
the worst point is the middle of the die, 1,135 um from either feed, where the middle column of
macros sits. We give a third of the budget, 16 mV, to the met5 straps and the rest to met4, the vias
and the met1 rails. A met5 strap of width w across the die, fed at both ends and loaded evenly with
a current I, drops I x 0.0285 ohm x 2,270 um / (8 w) at its middle. The straps of one net together
must then be at least 0.51 um wide for each milliampere of the block's current, macros and logic
together, with the logic's power taken from the sustained workload. The grid has a met5 strap of
3.2 um every 40.8 um for each net, about 39 straps or 125 um over the height, which covers about
245 mA. The 3% is measured from the block's feed points, so the drop in the chip grid up to them is
outside this budget.

Floorplan
---------

The die is a rectangle of 1.4:1 with its long side east-west. Pixels enter at the lower-left corner
and leave on the east edge, so the data flows from west to east. The macros form three columns and
three rows, and two bands of standard cells run east-west between them.

::

                      north strip: port 1 tie-offs and taps of bank 0
    +------+-------------+----+-------------+----+-------------+-------+
    | west | LS b0 m0 R0 | ch | LS b0 m1 R0 | ch | LS b0 m2 R0 | east  |
    | ch   |             |    |             |    |             | strip |
    +------+-------------+----+-------------+----+-------------+-------+
    | band 1: line-store control, bank select, window, lanes, output   |-> m_axis
    +------+-------------+----+-------------+----+-------------+-------+
    | west | LS b1 m0 MX | ch | LS b1 m1 MX | ch | LS b1 m2 MX | east  |
    | ch   +-------------+----+-------------+----+-------------+ strip |
    |      | channel: port 1 pins of bank 1, flag store, table   |       |
    |      +-------------+----+-------------+----+-------------+       |
    |      | static map  | ch | cand. table | ch | flag store  |       |
    +------+-------------+----+-------------+----+-------------+-------+
    | band 2: input, merge, confirmation, insert buffer, frame, regs   |
    +------------------------------------------------------------------+
      pclk, prst_n, s_axis: west edge, bottom     APB, scan: south edge

- The two line-store banks face each other across band 1. Bank 1 is mirrored, so the port 0 pins
  of both banks face band 1, and the bank select sits between their read pins.
- The bottom row faces band 2 with its port 0 pins. The merge sits at the west end of band 2,
  beside the static map and the candidate table. The input unit is left to the placer, which
  puts it beside the frame sequencer that it exchanges most of its signals with. Held at the
  corner, it packed into a cluster that the corner's tracks could not serve.
- The SRAMs block met1 to met4 over their whole outline, so a net runs east-west only inside a
  band, and crosses between the bands only in the west channel, the channels between columns
  and the east strip. The macros' own views leave gaps in their met3 and met4 obstructions, so
  the floorplan covers every macro with routing obstructions on met1 to met4, with windows at its
  signal pins. A strip of 10 um along each macro face of a band is kept free of logic, which
  gives the macro pins free met1 and met3 tracks.
- Keep-outs of two rows each lower the cell density where the global route overflows: across
  band 1 from x = 400 um to the east strip, and in band 2 west of the candidate table, below it
  and below the flag store. The static map and candidate table stand with their tops level with
  the flag store's, so band 2 is 30 um higher below them.
- Every macro's port 1 pins lie on its north and east faces. The line-store instances tie
  them off, clock included; the static map holds its port 1 deselected (chip select high)
  with its clock on pclk. Tie cells need strips and taps. The flag store and the
  candidate table use them, through the channel above the bottom row. Six rows at the foot of
  that channel, over the table and the flag store, hold the registers that capture their port 1
  reads, each set over its pin; a soft blockage keeps other logic out of them.
- The global placement starts from the register and clock-gate locations of rel-26's placement,
  which met every timing target, for every such cell of the same name
  (flow/place_seed_rel26.txt), and places and spreads every cell from there in the placer's
  incremental mode. Only registers and clock gates keep their RTL names through synthesis.
  Placed from scratch, the netlist with the merge's tail search (about 1,300 cells more) put
  the confirmation unit's old-list FIFO and compare in the east strip (run rel-28).
- The registers set by rule (the port 1 capture registers, the registers at the table's and
  the map's input pins, and the pulled det_valid) are set before that placement and held
  through it, and so are the table's port 1 arbiter registers (the old-list and
  confirmed-list pointers, last_old, old_slots) at their seeded places beside the table's
  address registers. In run rel-33 the rule set the address registers only after the
  placement, which had moved them and the pointers 560 um east into the strip; the arbiter
  logic stayed there, and the confirmed list's request from the merge crossed band 2 to it
  and back to the table's pins (setup -1.04 ns at ss).
- The registers that drive the candidate table's and the static map's inputs straight (address,
  data, chip select, write enable) stand beside those pins: below the macro for a pin on its
  lower half, in the capture strip for one on its upper half. They would otherwise follow the
  APB registers and the pointers that feed them into the east strip, up to 2.1 mm from the pins
  (run rel-11), which cost the table's read arbiter its timing and the SRAM pins their slew.
- The west-face pins of the first column (addr0, csb0, web0, clk0) need the west channel, which also
  carries the clock trunk and the nets between the bands.

Macros sit at least 14 um from the core edge, or flush with it where no pin faces it, and at least
60 um apart where logic routes between them.

Die size
~~~~~~~~

The line-store, static-map and candidate-table macros are 683.1 x 416.54 um, and the flag store is
455.3 x 446.46 um.

==================================  ===============  ===============
East-west                           Each (um)        Total (um)
==================================  ===============  ===============
west channel                        60               60
macro columns                       3 x 683.1        2,049.3
channels between columns            2 x 60           120
east strip, at least                14               14
least width                                          2,243.3
==================================  ===============  ===============

==================================  ===============  ===============
North-south                         Each (um)        Total (um)
==================================  ===============  ===============
north strip                         14               14
line-store banks                    2 x 416.54       833.08
channel above the bottom row        60               60
bottom row, set by the flag store   446.46           446.46
bands 1 and 2                       b                b
height                                               1,353.54 + b
==================================  ===============  ===============

We choose b so that 0.34 mm2 of cells fill 45% of the placeable area with the width at 1.4 times the
height. That gives b of about 266 um and the first estimate of 2,270 x 1,620 um (3.68 mm2), with
b = 266.46 um. The width is 26.7 um above the least, and that goes to the east strip, which is then
40.7 um wide. The macros take 2.48 mm2 of the die.

The first synthesis gave 44,888 cells and 0.39 mm2 after scan, and the first global routes
overflowed in both bands. The outline as built is 2,422 x 1,730 um, a limit since the RTL freeze.
Inside it the reserve for routing was moved to where the global route asked for it (runs
routing_reserve and rel-3):

==================================  ==================
East-west, as built                 Width (um)
==================================  ==================
core margins                        2 x 10.88
west channel                        70.38
macro columns                       3 x 683.1
channels between columns            2 x 80.04
east strip                          120.06
die                                 2,422
==================================  ==================

==================================  ==================
North-south, as built               Height (um)
==================================  ==================
core margins                        2 x 10.88
north strip                         20.84
line-store banks                    2 x 416.54
band 1, with two 10 um pin strips   190.66
channel above the bottom row        66.46 (96.38 above map and table before)
bottom row, set by the flag store   446.46
band 2 below the flag store         150.66 (180.58 below map and table)
die                                 1,730
==================================  ==================

Each channel is sized for the nets that the global route of probe h10 takes across it, at about
2.2 vertical tracks per um (met2 at 0.65 of its tracks, met4 at 0.9 less the straps): the west
channel carries 148 nets in 154 tracks and the busiest channel between columns 167 in 176. The
channel above the bottom row is held at 66.46 um by the 60 um macro spacing. Band 1 takes 58% of
the height left to the bands, since the window's neighbour bus to the four lanes runs along it.

Placeable area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the placed standard-cell area after scan insertion over the placeable area. The
placeable area is the core less the macros, their halos and the routing channels. The channels
between macros, and between a macro and the core edge, are kept for routing, tie cells, taps and
clock repeaters. The bands run the full width.

As built (runs rel-6 and rel-11, floorplan; rows counted by their centre line; the capture strip's
rows lie under the port 1 channel's blockage and count as channel):

======================================================  ==========  ==========  ==========
Region                                                  Rows (mm2)  Channels    Placeable
======================================================  ==========  ==========  ==========
band 1, x 11 to 2,291 um                                0.319       0.034       0.285
band 2 below the flag store's bottom                    0.258       0.002       0.256
pockets above it, beside the flag store and in the      0.230       0.039       0.191
east strip at its height, with the channels there
east strip beside the line-store banks and band 1       0.120       0           0.120
west channel and north strip                            0.094       0.094       0
placeable area                                                                  0.852
======================================================  ==========  ==========  ==========

The rows column is after the keep-outs, which remove about 0.10 mm2 of rows from band 1 and
0.10 mm2 from band 2, and after the channels between the macros (the column gaps and the port 1
channel), which hold no rows: a repair buffer there had to be reached round a macro (run rel-5).
Channels are the pin strips and the routing channels that keep their rows, the west channel and
the north strip. With 0.385 mm2 of cells after scan (36,513 cells at global placement) this gives
a starting utilization of 45.1%.

The first estimate took 35,000 cells at about 9.7 um2 a cell after scan replacement, 0.34 mm2,
which is 45% of 0.748 mm2. The outline was derived again from the cell area of the first
synthesis (0.39 mm2 after scan) and became a limit at RTL freeze.

Clock tree
~~~~~~~~~~

The pclk root is at the pclk pin at the lower-left corner. Band 2 branches off at the root. A trunk
runs up the west channel to band 1 and along it, with branches into the channels to the macro clock
pins. Insertion delay stays at most 3.5 ns and skew at most 0.6 ns at the slow corner, measured by
our own script over all registers and macro clock pins. The line-store macros are clocked within
0.2 ns of their capture registers, because the read path has half a cycle. apb_clk enters on the
south edge and drives only the register bank in band 2.

The trees are built by our own script rather than by the tree builder, whose levels below each
gate cost 0.3 to 0.45 ns apiece at the slow corner and spanned the die.

- The free core is cut at the macro edges into regions of at most 250 um.
- The trunk is a chain of clkinv_16 stages, one every 1,000 um along band 2, the west channel,
  band 1 and the east strip. Each region is fed from the nearest trunk stage through branch
  inverters.
- Ungated registers hang on a tap with clkbuf_16 leaves of at most 24 registers. Each clock gate
  is copied by region, about one copy for 32 registers, on the same enable nets. A leaf that
  would stand over 120 um from its copy gets a copy of its own: the sdlclkp_4 has no larger
  size, and a copy that drove one leaf about 200 um away came 0.12 ns after every other tap
  without a chain and set the balance's target late (run rel-26).
- Taps, gate copies and macro clock feeds are balanced by delay-cell chains measured at the slow
  corner, first on placement estimates and again on the global routes
  (flow/clock_balance.tcl), where the tree's own nets run on met3 and met4.
- The pclk root is a clkinv_8, which drives the two trunk heads about 0.1 ns sooner than a
  clkbuf_16 behind the port's driver.
- A macro clock pin hangs beside the tap of the capture registers of its own port's read data;
  one with none (the flag store's write port, the static map's unused port 1) hangs at the tap
  cell nearest the pin. The port 1 capture registers of the table and the flag store get taps of
  their own in the capture strip.
- On the global routes a tap whose error changes sign between passes halves its correction.
- The global router leaves some of the tree's inner nets on met1 and met2 after the repair, so
  their guides are lifted to met3 and met4 before the detailed route, and those nets get twice
  the minimum spacing on met3 and met4 (flow/clock_guides.py): coupling made 40 to 65% of their
  wires' capacitance.
- The first ECO round measures every tap again on the routed extraction and rebuilds the
  chains, or resizes the tap cells, of the taps off the target by more than 0.08 ns
  (flow/clock_eco.tcl). No tap is planned to end past 3.45 ns at its latest sink, and each
  rebuilt tap is measured again: one that then ends past 3.45 ns, later than before, gets
  its old chain back. A rebuilt chain keeps the cells that the new one begins with, so the
  branch net keeps its pins and its wires.
- The second ECO round measures every tap on the first round's rerouted extraction and
  shortens the chain of each tap past 3.45 ns, trying candidate chains in turn and
  measuring each, until the tap ends within 0.30 ns below 3.45 ns. The delay table is
  measured on cells that drive another chain cell and misjudges a chain's last cell, which
  drives the tap cell, by up to a factor of three (run rel-33). The two repair rounds of the
  last-violation stage that follows the ECO (flow/backend.mk) take the same step.

As built on the layout of the present RTL (run rel-34), insertion is 3.004 to 3.459 ns and skew
0.455 ns on extracted wires, against 3.5 ns and 0.6 ns, and every line-store macro is within
0.2 ns of its capture registers (worst 0.199 ns). The routed balance's target, set by the taps that
no chain delays, was 3.298 ns on rel-34's routed wires; the latest tap at the end is a lane 1 gate
copy that has no chain.

Power grid
~~~~~~~~~~

met1 rails run along the cell rows, met4 straps run north-south in the bands and channels, and met5
straps run east-west across the whole die for power only. The met4 straps stand in VDD and VSS pairs
of 1.6 um every 81.42 um. The first grid had them every 27.14 um and dropped 0.29% of the 3% allowed
(run rel-4), while each pair with its via stacks to the rails closed met2 to met4 tracks under it;
at three times the pitch every row still meets a strap of each net, and the global route of the
same placement overflowed 1,092 tracks in place of 2,050 (runs/routing_capacity.rst). The SRAM supply pins on met4 join the met5
straps. The chip grid feeds the block at the ends of its met5 straps on the west and east edges.

Verification figures
--------------------

The testbench's sustained workload streams whole frames of full 4,096-pixel rows at a 1,080-cycle
line period, with at least two line periods of vertical blanking, over at least N + 2 frames with a
static map, so candidates are promoted and dropped. After the last row of the last frame has been
output it prints these figures.

========================  ============================================================  ===========
Figure                    Definition                                                    Limit
========================  ============================================================  ===========
``pixels_per_clock``      output pixels over input beats with TVALID high               at least 4
``latency_clocks``        largest output cycle minus input cycle minus line period,     exactly 16
                          over all pixels
========================  ============================================================  ===========

Status
------

The RTL is frozen at commit cf34491. The changes that led there came from reports of the
first placements and global routes: the insert buffer at its smallest accepted depth of 32, each
lane's rows side by side in the line-store word, and the insert-buffer store split into four
banks. From here on an RTL change needs a reason from a report, a review or a failing test.

The synthesis changed once after the freeze, with no RTL change: registers with a load enable
map to the kit's enable flop (``edfxtp``, ``sedfxtp`` after scan replacement) since commit
96c3cb5, because a census of the most congested corner of run rel-4 found the insert-buffer
store's 1,008 registers and their hold multiplexers there (runs/routing_capacity.rst).

One change followed, at commit f24c36e, from a failing test. The frame_end run starts a frame in
the last busy cycle of a frame-end step, and ``dpc_frame`` started a second, short step for it
(Verification, section Known misses). ``dpc_frame`` now ignores a short-frame event registered in
that cycle. It adds one flop and does not change the pixel path, the latency or the insert-buffer
drain.

A later change tied off the static map's unused port 1 clock (76f305e), with the
floorplan section as its reason; its netlist placed worse (run rel-9, setup -1.058 ns on the
global routes against -0.105 ns), and it was reverted at 949b76a. The release keeps the frozen
RTL, and the static map's port 1 stays deselected with its clock on pclk.

Release 1.0 (run rel-11) was not signed off: setup at the slow corner (-0.555 ns on 7
endpoints into the merge's list_slots), 436 slew and 16 capacitance misses, and the clock
targets above (insertion 3.633 ns, two line-store macros off by more than 0.2 ns) were open.

Release 1.1 (run rel-18) meets setup and hold at every corner in both modes with the frozen RTL:
the registers that drive the candidate table's and the static map's inputs stand at those pins
(section Floorplan), and the ECO's repair and repeater rounds mended the rest. It is not signed
off: sign-off ends SIGNOFF OPEN with one capacitance pin over its limit (u_bank1_m2 dout0[15],
28.1 fF against 27.56 fF at ss), and the clock tree misses its insertion and skew targets
(Clock tree).

Release 1.2 (run rel-19) is signed off: sign-off passes on its layout with the release's
configuration. The flow's list of violators had left out that read pin, 0.54 fF over its limit,
and the ECO's repeater rounds now also buffer every macro output loaded above 90% of its limit.
Its clock tree missed the insertion and skew targets (3.830 ns, 0.950 ns).

Release 1.3 (run rel-23) is signed off too. Its first ECO round balances the taps on the routed
wires, the repeater rounds also cut routes that the diodes leave over an antenna ratio and run
up to a sixth round, and the global-route guides of the tree's inner nets are lifted to met3 and
met4. The skew
target is met (0.325 ns) and insertion is missed by 0.136 ns (3.636 ns) (Clock tree).

Release 1.4 (run rel-24) is signed off, and its clock tree meets the insertion and skew targets
(3.475 ns, 0.265 ns): the tree's inner nets get twice the minimum spacing on met3 and met4.

Faults found against the interface and this specification changed the RTL after release 1.4:
MAP_ADDR advanced on a map write that ended in PSLVERR (421f059), entries of the last row that
the merge had not retired were not counted in MISSED_ENTRIES (d89856b, d9b4b47), and the drain
that counts them held the frame-end step past the vertical-blanking table (c6190ff; section
Ordered merge). None changes the pixel path, the latency or the throughput. Release 1.5 (run
rel-34) is the signed-off layout of the present RTL, and its clock tree meets the insertion and
skew targets (3.459 ns, 0.455 ns) with every line-store macro within 0.2 ns of its capture
registers (Clock tree).
