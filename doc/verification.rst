Verification
============

The block is verified by one self-checking top-level testbench (``tb/cuckoo_dpc_tb.sv``),
written from the specification and the interface, with a bit-exact reference model
(``model/dpc_model.sv``) as its scoreboard. Every run checks every output beat (cycle, TUSER,
TLAST and data) against the model, checks that TUSER, TLAST and TDATA hold between beats, and
reads all count and status registers after each frame-end step. The ``signoff`` command builds
the bench with Verilator and runs it, and draws the mutants and measures coverage.

Runs
----

================  ============================================================================
Run               What it covers
================  ============================================================================
workload          five frames of six full 4,096-pixel rows at a 1,080-cycle line, N = 2, a static
                  map of 50 words, random and clustered defects, promotions and drops; prints the
                  throughput and latency figures
limits_map        512 map words, bursts at 8 + k including the 4, 4, 3 case, one beyond and well
                  beyond, 3x3 and corner 2x2 static blocks, an unlisted hot 3x3 block
limits_table      candidate table full with the room rule, the confirmed list at 8 + floor(k/2),
                  one beyond and well beyond, a promoted candidate under its own flag
insert            insert buffer full and its drain in horizontal blanking, the buffer one place
                  short of a beat after a beat of three (four free counts), and the last three
                  frames with ``test_mode`` high and ``scan_en`` low
borders           1-beat and 2-beat lines, a 1-row frame, corners, hot pairs at the top row
config            configuration before frame 0, refused map load, stale words beyond MAP_COUNT,
                  loads at and away from the frame boundary, short and long frames
resets            each reset alone and both in mid-traffic, accesses in the first cycle after
                  release, pclk resets during map reads, the last row and the refill
reset_sweep       26 offsets of each reset and both across a map-load transfer, and a pclk reset
                  0 to 75 ns after the first of two back-to-back MAP_DATA writes
frame_end         configuration writes and APB resets swept around frame ends, then starts of frame
                  inside the frame-end step (5 and 45 cycles after the last virtual beat, in the
                  last refill cycle of a timed-out step and in the first cycle after it), a lost
                  acknowledge, a skipped copy and a late acknowledge after the time-out
gap               TVALID gaps of 5, 1 and 3 cycles
idle_frame_end    before the first start of frame, an idle transfer stretched to its time-out by an
                  APB reset, with a frame of two 1-beat rows at an 8-cycle line that ends inside it,
                  and after a pclk reset one that a start of frame cuts short inside it; then frames
                  on the kept and on the rewritten configuration
tail_missed       lists beyond the burst limit at the end of the last row (16 entries over its last
                  four beats from the static map and from the confirmed list, all 40 pixels of a
                  10-beat row), the same in an earlier row, 510 entries left after the last beat
                  with the next start of frame at the least blanking and later, and a short frame;
                  then the drain_bound frames: static maps whose last rows leave hundreds of
                  entries after the last real beat, at the least vertical blanking (two rows of
                  128 beats with 508 entries in the last row, three rows of 16 beats with 500
                  entries of row 1 beyond the width), every start of frame ordinary, row 0
                  corrected in each frame, and the first case's 512 entries all counted
================  ============================================================================

Sign-off takes twelve bench runs at most, so the drain_bound frames run inside tail_missed, after
filler frames that bring their maps and heights into use. tail_missed gives 30 errors on the RTL
of d9b4b47 (SHORT_FRAMES 1 and uncounted tails) and passes on c6190ff. Run ``func2``, the command
of run ``measure`` below with ``--out`` of its own on commit ce65a49 (the RTL of c6190ff), passed
lock, design, bench, mutants and coverage: 28 of 30 and 18 of 20 mutants with the four survivors
below, 99.7% of lines and 98.8% of branches, 13.9 s of simulation for the twelve runs, 28 minutes
of wall time at four jobs beside two layout runs.

The eleven runs before tail_missed simulate in 6.6 s together (run ``idle1`` below), and
tail_missed in 0.5 s (run ``tail1``, a Verilator build of d9b4b47 at -O1). idle_frame_end takes
0.03 s for 5,245 pclk cycles. The four-state reset check (``tests/fourstate/run.sh``, Icarus) holds
every control output known after reset; it was seen to fail on a copy of the RTL with the reset of
``m_axis_tvalid`` removed.

Figures
-------

Run ``measure`` is ``signoff run signoff/cuckoo_dpc.toml --only lock,design,bench,mutants,coverage
-j 4 --out build/tests/measure`` on the working tree with 32 insert-buffer entries and with the one
failing check of the frame_end run (the FRAME_COUNT check after the blanking frames, see Known
misses) switched off, since a failing run stops the mutant and coverage checks. Run ``baseline``
is the same command before the tests of this round.

================================  ==========  ===========  ===========  ===========  ===========
Figure                            Bar         baseline     measure      fix1         idle1
================================  ==========  ===========  ===========  ===========  ===========
Pixels per clock                  at least 4  4.0000       4.0000       4.0000       4.0000
Latency beyond one line period    16          16           16           16           16
Mutants, all modules              26 of 30    26 of 30     28 of 30     28 of 30     28 of 30
Mutants, control logic            14 of 20    17 of 20     18 of 20     18 of 20     18 of 20
Line coverage                     90%         98.9%        99.3%        99.3%        99.7%
Branch coverage                   90%         98.2%        98.4%        98.4%        98.9%
Simulation of all runs                        6.5 s        6.6 s                     6.6 s
Wall time of the group                        7 min 5 s    6 min 54 s   7 min 7 s    11 min 37 s
================================  ==========  ===========  ===========  ===========  ===========

Run ``fix1`` is the same command on the RTL with the fix described under Known misses and every
check switched on. Run ``idle1`` is the same command with 3 jobs in place of 4, with the
idle_frame_end run added, on a machine shared with other work (load average about 15). It ended
SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passing, and the same four
survivors as run ``fix1``. Runs ``baseline``, ``measure`` and ``fix1`` had ten bench runs and 4
jobs.

Most of the wall time is the Verilator build of the bench and of the mutated design. The bench
check took 263 s and 318 s, the mutant check 424 s and 413 s, in the two runs. In run ``idle1`` the
bench check took 552 s, coverage 553 s and mutants 696 s, which run side by side.

Proofs
------

``tests/formal/run.sh`` runs SymbiYosys on single units. Each proof has a task that must fail,
which shows that the check can fail. Run ``formal2`` is that script on commit d89856b, all
thirteen tasks in 30 s. CI runs it too (``make ci``, step formal).

=========================  =================================================================  ========
Task                       What it shows                                                      formal2
=========================  =================================================================  ========
linestore_queue prove      ``dpc_linestore`` never holds a second write-back entry through a  pass
                           cycle in which its head waits and nothing is pushed, under the
                           beat order below (abc pdr, unbounded)
linestore_queue reach      under the same beat order a head does wait for its bank, and the   pass
                           queue does hold two entries (cover, 12 cycles)
linestore_queue gaps       with rows allowed to start one idle cycle after the previous row,  fails as
                           the property fails in 6 cycles                                     it must
old_fifo_push prove        the old-list FIFO and its head compare give the same valid flags,  pass
                           retire masks and matched entries whether or not the hold gates
                           the push, with all twelve places strengthened (smtbmc z3,
                           k-induction, depth 4)
old_fifo_push unqualified  the same with every entry compared, valid or not, fails in 2       fails as
                           cycles                                                             it must
store_gate prove           bank 0 of the insert-buffer store holds the same words as a copy   pass
                           whose clock gate takes ``~scan_en | test_mode``, with both pins
                           free (smtbmc yices, k-induction, depth 8)
store_gate reach           the mutated gate passes a pclk edge that the RTL gate stops, and   pass
                           the bank's write enable is high before an edge in functional mode
                           and in capture (cover, 20 steps)
store_gate unloaded        the copy without its load enable differs from the RTL bank at the  fails as
                           first edge                                                         it must
store_gate shift           both banks as mux-D scan flops on the same free chain inputs hold  pass
                           the same words in functional, shift and capture modes (smtbmc
                           yices, k-induction, depth 8)
store_gate undefined       the same with ``scan_en`` high and ``test_mode`` low allowed       fails as
                           fails at the first edge                                            it must
map_addr prove             in ``dpc_regs`` alone, with the pclk-side bits free, MAP_ADDR      pass
                           changes only at a MAP_ADDR write, and by one exactly when a
                           MAP_DATA access completes OKAY (abc pdr, unbounded)
map_addr reach             an OKAY map write, map_ack_sync high with pclk_alive_sync low in   pass
                           the wait state, and a MAP_ADDR write (cover, 16 steps)
map_addr unqualified       the same property on a copy whose increment leaves out             fails as
                           pclk_alive_sync, the bank before the fix, fails at step 11 with    it must
                           PSLVERR and MAP_ADDR moved
=========================  =================================================================  ========

The beat order assumed at the line store's input follows from the Cuckoo-DPC interface, section
Pixel stream: a row, real or virtual, starts at beat 0 and its beats come in consecutive cycles;
a real row starts at least 56 cycles after the previous real beat; the virtual row comes once,
after the last row; and a real beat right after a virtual one is a start of frame, which comes at
least 512 cycles after the last real beat. These are assumed at the unit and not proved from
``dpc_input``. The read data of the macros is free in every cycle. The macro stubs declare it as
nets, because the frontend drives a variable that has no driver with x, and the optimizer may
fold x. Before this round the line store's model had x there, and the three linestore_queue tasks
give the same results with the nets.

The old_fifo_push property on its own is not inductive. An invalid place may hold a stale entry
that differs between the two FIFOs, and nothing bounds how long it waits. On the head compare
checks alone, abc pdr did not finish within 300 s, and k-induction on smtbmc yices failed its
induction step at depth 20. The proof now also asserts that every place has the same valid flag in
both FIFOs and that a valid place holds the same entry. The hold clears both FIFOs in the cycle of
the extra push, so this holds by induction at depth 2 and above. The task runs at depth 4 on z3 in
about 2 s, and yices gives the same result. abc pdr with the strengthening still did not finish
within 300 s. The strengthening was seen to fail, at step 2, with the valid condition taken off the
entry check. The RTL FIFO's own check that no push finds it full is assumed, and the mutated
FIFO's copy of that check is dropped.

The store_gate proof binds a check into ``dpc_confirm`` (32 insert-buffer entries), which is the
top of the proof with every input and the initial state free. The clock gate cell is modelled as
in the kit's functional model, a latch that is open while CLK is low, followed by an AND. The
proof runs on the global clock of SymbiYosys, so pclk, the reset and both test pins may change in
any step. The RTL bank with its own gate (``scan_en | test_mode``) is compared with a copy of the
bank's write loop clocked through a second gate that takes ``~scan_en | test_mode``. The unit's own
assertions are removed, since they need the rest of the block. The RTL has no scan multiplexers,
which the flow inserts, so the prove task holds for every value of the two pins. The shift and
undefined tasks model the scan-inserted bank instead, and are a model rather than the netlist.
There the mutant differs only with ``scan_en`` high and ``test_mode`` low, where the RTL gate is
open and the bank shifts while the mutated gate stays closed. That pair is none of the modes in
the Cuckoo-DPC interface, section Resets and modes.

Known misses
------------

The frame_end run found a fault in the RTL, which is fixed at its cause. It starts a frame in the
last busy cycle of a frame-end step whose transfer timed out (cycle p + 124 after the last virtual
beat p). The input unit sees the busy flag and counts the frame short, as the Cuckoo-DPC
specification, section Framing, asks. ``dpc_frame`` received the registered ``ev_short_frame``
one cycle later, when REFILL had already cleared ``frame_end_busy`` and returned to RUN, and RUN
started a second, short step for it. That step captured the counts again, discarded the insert
buffer and new list, and transferred the configuration once more while the new frame ran, so
FRAME_COUNT read 165 after the blanking frames against 164 steps (run ``after1``, the same
command with ``--out build/tests/after1`` and 3 jobs, on the frozen RTL). ``dpc_frame`` now keeps
``frame_end_busy`` of the previous cycle in ``frame_end_was_busy``, and RUN takes
``ev_short_frame`` only when it is low. With that change the check passes, and so do the bench,
coverage and mutant checks (run ``fix1``: the same command with ``--out build/tests/fix1``).

Two drawn mutants survive in each draw in runs ``measure`` and ``fix1``.

- ``u_confirm.g_bank[0].u_store_gate.test_enable`` with ``scan_en`` inverted (``~scan_en |
  test_mode``). The store flops only load while their write enable is high, so the gate's test
  enable changes when the clock runs, never what the flops hold. No output can change, in either
  mode. The insert run drives ``test_mode`` high for its last three frames, and they pass. The
  store_gate proof shows it for bank 0 at RTL with both test pins free, and in a model of the
  scan-inserted bank for the functional, shift and capture modes. With ``scan_en`` high and
  ``test_mode`` low, which is no mode of the interface, the mutated bank would not shift.
- ``dpc_confirm`` old-list FIFO push without its hold term. The hold also clears the FIFO, so the
  extra push lands only in entries that are not valid, and the head compare passes valid entries
  alone. The old_fifo_push proof decides this, with every place of the FIFO strengthened
  (run ``formal1``).
- ``dpc_linestore`` second write-back entry's flags loaded in every cycle. The line-store proof
  above shows that a loaded second entry is always pushed behind or taken into the head in the
  next cycle, so this mutant writes the same words as the RTL under legal traffic.
- ``dpc_frame`` map write valid without reset. It differs only when a pclk reset falls in the one
  cycle after a map word is accepted. The mutant then writes that word, whose access completes
  with PSLVERR, and the RTL does not. The Cuckoo-DPC interface, section Configuration and map
  load, lets such a word be written or not, so no test written from it can catch this mutant.

The three other survivors of run ``baseline`` are caught in run ``measure``. The insert-buffer
room term (``room_after[3]``, the drain of the next cycle counted after a beat of three) had
survived because the insert run's refill frame offers two further beats of four, so the place
lost in one cycle was taken again in the next, and the counts came out equal. The list that
frame leaves is dropped by the next frame with detection off, so its contents were never seen.
The limits_table run does not reach the insert buffer's room at all, because its room rule is the
table's committed count. The new frame empties the buffer after each case, so the lost place is
lost for good. The wait-timer compare shortens the hold after a timed-out transfer by three
cycles, and the start of frame in the last refill cycle catches it. The configuration load stuck at
1 takes the shadow's height at every count capture, which shows only when the shadow holds a copy
that was never loaded, and the frame after two steps that kept the configuration catches it.

Uncovered code, not excluded (run ``idle1``):

- the ``default`` branches of the frame-end state machine and of the register write decode, which
  no input reaches, and the APB respond state without PSEL and PENABLE, which an APB3 master never
  produces;
- a transfer that finds the previous acknowledge still high (``rtl/dpc_frame.sv``, line 275). An
  acknowledge falls within about eight pclk cycles of its request, and the next transfer starts
  at least a frame later, or after a pclk reset of at least 100 ns, which the acknowledge does not
  outlive. The late acknowledge after a time-out is tested in the frame_end run and is ignored, as
  specified, but it has fallen long before the next transfer.

The pclk reset between two back-to-back map writes (``rtl/dpc_regs.sv``, line 212) is now reached
by the reset_sweep run. A start of frame after the last virtual beat and before the frame-end step
completes is tested in the frame_end run.

Frame ends during an idle transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``dpc_frame`` holds a frame end or a short start of frame that arrives during an idle transfer
until the transfer ends (``rtl/dpc_frame.sv``, lines 202 and 205). An idle transfer lasts at most
102 cycles, including a time-out stretched by an APB reset, and it runs only before the first start
of frame after ``prst_n``. The shortest legal frame that starts in the transfer and ends in it, two
1-beat rows 57 cycles apart, needs 116 cycles, so only traffic that breaks the blanking rules
reaches these lines. Run ``fix1`` left both uncovered.

The idle_frame_end run breaks the rules on purpose. It starts an APB reset three cycles into an
idle transfer, which keeps the acknowledge away until the time-out, and drives two 1-beat rows at
an 8-cycle line from cycle 20 of the transfer. After a pclk reset it does the same with a start of
frame that cuts the frame short 12 cycles after its first beat. The APB reset lasts 197 cycles. The
run checks these points.

- The step is not lost. FRAME_COUNT reads 1 once the APB reset has ended, with the frame's counts,
  LINE_PERIOD of 8 and CANDIDATES of 1.
- The step finds the APB side in reset and skips its transfer. The APB registers read their reset
  values, STATUS.MAP_IN_USE stays set, and the next frame runs on exactly the configuration in use
  before, with the candidate that the swap confirmed corrected.
- The frame after that runs on the configuration written after the APB reset, and every frame
  matches the reference model.

The step waits for the transfer's time-out, as the specification's rule for frames that end
during an idle transfer requires (Configuration before the first frame). A copy of the bench with a
probe on the state of ``dpc_frame`` showed the normal step starting 27 cycles and the short step 32
cycles later than they would have outside a transfer. The counts show it. An extra row 70 cycles
into the transfer counts in the frame that ended there, and a gap 73 cycles into it in the frame
that was cut short. A step started at once would have captured the counts about 59 cycles into the
transfer, before either, and the steps that waited captured them 86 and 91 cycles into it. No
traffic within the blanking rules can tell the two apart.

The run relies on the phase of the idle transfers, which start two cycles after ``prst_n`` is
released and then every 256 cycles. The specification gives the period, not the phase. With the
phase set to 60 in a copy of the bench the transfers are not stretched, the steps run at once, and
the run fails on the marked counts. It also fails on two copies of the RTL, each with one latch
disabled. Without the frame-end latch FRAME_COUNT stays 0 and the frame's counts move into the next
frame, and without the short-frame latch the cut frame has no step of its own. The coverage data of
run ``idle1`` for this run alone, annotated with ``verilator_coverage``, counts each latch once,
and the data of the other ten runs count neither.

Not tested: a frame end and a short start of frame held in the same transfer. Reading
``dpc_frame``, the step taken for the frame end also clears the held short frame, so that frame
gets no step of its own. It needs traffic that breaks the blanking rules twice within about 100
cycles.
