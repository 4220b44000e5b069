// TEST HELPERS

// Starts a register write at a later pclk cycle without holding up the caller
task automatic write_at(longint at_cycle_number, logic [11:0] address, logic [31:0] data);
  fork
    begin
      while (cycle < at_cycle_number) @(negedge pclk);
      write_ok(address, data);
    end
  join_none
endtask

// Unmapped offsets, read-only registers, MAP_DATA reads and unused bits, before the first frame
task automatic check_register_map();
  logic [11:0] unmapped[6] = '{12'h030, 12'h03C, 12'h070, 12'h100, 12'h800, 12'hFFC};
  logic [11:0] read_only[16] = '{REG_STATUS, REG_FRAME_COUNT, REG_LINE_PERIOD, REG_CANDIDATES, REG_ID,
                                 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C,
                                 12'h060, 12'h064, 12'h068};
  logic [11:0] read_write[6] = '{REG_CTRL, REG_THRESH, REG_CONFIRM_N, REG_FRAME_HEIGHT, REG_MAP_COUNT, REG_MAP_ADDR};
  logic [31:0] fields[6] = '{32'h0000_000F, 32'h0FFF_0FFF, 32'h0000_0007, 32'h0000_0FFF, 32'h0000_03FF, 32'h0000_01FF};
  logic [31:0] data;
  bit slverr;
  bit aborted;
  foreach (unmapped[i]) begin
    read_reg(unmapped[i], data, slverr, aborted);
    if (!slverr || data !== '0) error($sformatf("read of unmapped 0x%03h: slverr %0d data %h", unmapped[i], slverr, data));
    reg_write(unmapped[i], 32'hFFFF_FFFF, slverr, aborted);
    if (!slverr) error($sformatf("write to unmapped 0x%03h completed OKAY", unmapped[i]));
  end
  foreach (read_only[i]) begin
    logic [31:0] old_value;
    read_reg(read_only[i], old_value, slverr, aborted);
    reg_write(read_only[i], 32'hFFFF_FFFF, slverr, aborted);
    if (!slverr) error($sformatf("write to read-only 0x%03h completed OKAY", read_only[i]));
    read_expect(read_only[i], old_value, "read-only register after a write");
  end
  read_expect(REG_LINE_PERIOD, 0, "LINE_PERIOD before the first frame");
  read_expect(12'h06C, 0, "EXTRA_ROWS before the first frame");
  read_expect(REG_MAP_DATA, 0, "MAP_DATA read");
  foreach (read_write[i]) begin
    write_ok(read_write[i], 32'hFFFF_FFFF);
    read_expect(read_write[i], fields[i], "register written with ones");
  end
  write_ok(REG_CTRL, 0);
  write_ok(REG_MAP_ADDR, 0);
  wait_map_in_use(0);
endtask

// MAP_DATA writes with no idle cycle between them, so each waits for the previous acknowledge to fall
task automatic load_map_back_to_back(int first, int words[$]);
  write_ok(REG_MAP_ADDR, first);
  while (apb_lock) @(negedge apb_clk);
  apb_lock = 1;
  @(negedge apb_clk);
  foreach (words[i]) begin
    int waits = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = REG_MAP_DATA;
    apb_pwdata = words[i];
    @(negedge apb_clk);
    apb_penable = 1;
    #1;
    while (apb_pready !== 1'b1 && waits < 3000) begin
      @(negedge apb_clk);
      #1;
      waits++;
    end
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) error($sformatf("back-to-back MAP_DATA write %0d: pready %b pslverr %b", i, apb_pready, apb_pslverr));
    @(posedge apb_clk);
    if (apb_pslverr === 1'b0) apply_write(REG_MAP_DATA, words[i]);
    @(negedge apb_clk);
  end
  apb_psel = 0;
  apb_penable = 0;
  apb_lock = 0;
endtask

// Two MAP_DATA writes with no idle cycle between them and a pclk reset after the first completes. A word
// that ends in PSLVERR is written again until it completes OKAY.
task automatic map_pair_with_reset(int index, int first_word, int second_word, real delay);
  bit slverr[2];
  int pair[2] = '{first_word, second_word};
  int tries = 0;
  write_ok(REG_MAP_ADDR, index);
  while (apb_lock) @(negedge apb_clk);
  apb_lock = 1;
  @(negedge apb_clk);
  for (int i = 0; i < 2; i++) begin
    int waits = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = REG_MAP_DATA;
    apb_pwdata = pair[i];
    @(negedge apb_clk);
    apb_penable = 1;
    #1;
    while (apb_pready !== 1'b1 && waits < 3000) begin
      @(negedge apb_clk);
      #1;
      waits++;
    end
    slverr[i] = apb_pslverr;
    @(posedge apb_clk);
    if (i == 0) begin
      fork
        begin
          #(delay);
          pclk_reset_pulse(100.0);
        end
      join_none
    end
    if (slverr[i] === 1'b0) apply_write(REG_MAP_DATA, pair[i]);
    @(negedge apb_clk);
  end
  apb_psel = 0;
  apb_penable = 0;
  apb_lock = 0;
  if (slverr[0] !== 1'b0) error($sformatf("map pair %0d: the first write ended in PSLVERR before the reset", index));
  if (debug) $display("DEBUG map pair %0d, reset %0.3f ns after the first: second slverr %0d", index, delay, slverr[1]);
  if (slverr[1] === 1'b1) read_expect(REG_MAP_ADDR, index + 1, "MAP_ADDR after a write cut by the pclk reset");
  while (prst_n !== 1'b1) @(negedge apb_clk);
  while (slverr[1] !== 1'b0 && tries < 20) begin
    bit aborted;
    repeat (4) @(negedge apb_clk);
    write_ok(REG_MAP_ADDR, index + 1);
    reg_write(REG_MAP_DATA, second_word, slverr[1], aborted);
    if (aborted) slverr[1] = 1;
    tries++;
  end
  if (slverr[1] !== 1'b0) error($sformatf("map word %0d never written after the reset", index + 1));
endtask

function automatic void words_of(defect_set list, ref int words[$]);
  words.delete();
  foreach (list.items[i]) words.push_back(map_entry(list.items[i].row, list.items[i].column));
  words.sort();
endfunction

function automatic void add_fixed(defect_set list, int r, int x, bit hot);
  take(r, x);
  list.items.push_back('{r, x, hot});
endfunction

// Pixels from x alternate hot and cold, so that every one of them is detected
function automatic void alternating_group(defect_set list, int r, int x, int length);
  for (int i = 0; i < length; i++) add_fixed(list, r, x + i, (i % 2) == 0);
endfunction

// SUSTAINED WORKLOAD
task automatic test_workload();
  int height = 6;
  int beats = 1024;
  int line_period = 1080;
  int frames = 5;
  defect_set statics = new();
  defect_set persistent = new();
  int words[$];
  longint start;

  // static map: isolated entries, a 2x2 block and a vertical pair, and blocks across beat boundaries:
  // a 2x2 block over lanes 3 and 0, 3x3 blocks centred on lane 0 and on lane 3
  for (int r = 4; r < 6; r++)
    for (int x = 1503; x < 1505; x++) add_fixed(statics, r, x, (r + x) % 2);
  for (int r = 1; r < 4; r++)
    for (int x = 2503; x < 2506; x++) add_fixed(statics, r, x, 1);
  for (int r = 2; r < 5; r++)
    for (int x = 2602; x < 2605; x++) add_fixed(statics, r, x, 0);
  random_positions(44, 0, height - 1, 4 * beats, statics);
  add_fixed(statics, 2, 1000, 1);
  add_fixed(statics, 2, 1001, 1);
  add_fixed(statics, 3, 1000, 1);
  add_fixed(statics, 3, 1001, 0);
  add_fixed(statics, 4, 3500, 0);
  add_fixed(statics, 5, 3500, 0);
  words_of(statics, words);

  // unlisted defects present in every frame: singles, a hot pair, a hot triplet, a cold pair
  random_positions(40, 0, height - 1, 4 * beats, persistent);
  add_fixed(persistent, 1, 2000, 1);
  add_fixed(persistent, 1, 2001, 1);
  add_fixed(persistent, 4, 600, 1);
  add_fixed(persistent, 4, 601, 1);
  add_fixed(persistent, 4, 602, 1);
  add_fixed(persistent, 0, 3000, 0);
  add_fixed(persistent, 1, 3000, 0);
  add_fixed(persistent, 5, 4095, 1);

  load_map(0, words);
  configure(CTRL_ALL, 128, 128, 2, height, words.size());
  settle();
  start = cycle + 10;
  for (int f = 0; f < frames; f++) begin
    tb_frame tf = new_frame(height, beats);
    defect_set transient = new();
    random_positions(8, 0, height - 1, 4 * beats, transient);
    plant(tf, statics);
    plant(tf, persistent);
    plant(tf, transient, 700);
    tf.figures = 1;
    run_frame(tf, start, line_period, $sformatf("workload frame %0d", f));
    start = tf.frame.rows[height - 1].cycle[0] + 3 * line_period;
    foreach (transient.items[i]) taken.delete(transient.items[i].row * 8192 + transient.items[i].column);
  end
  wait_checker();
  figure_in_beats = input_beats;
  $display("FIGURE pixels_per_clock %0.4f", real'(figure_out_pixels) / real'(figure_in_beats));
  $display("FIGURE latency_clocks %0d", figure_latency);
  if (figure_out_pixels != 4 * figure_in_beats) error("output pixels differ from input pixels");
  if (figure_latency != LATENCY) error($sformatf("latency %0d, frozen value %0d", figure_latency, LATENCY));
endtask

// STATIC MAP LIMITS
task automatic test_limits_map();
  int height = 8;
  int beats = 1024;
  int line_period = 1080;
  defect_set statics = new();
  defect_set unlisted = new();
  defect_set fill = new();
  int words[$];
  int count_a = 0;
  int count_b = 0;
  longint start;

  // corner 2x2 block: the corner pixel has no unflagged neighbour
  add_fixed(statics, 0, 0, 1);
  add_fixed(statics, 0, 1, 1);
  add_fixed(statics, 1, 0, 1);
  add_fixed(statics, 1, 1, 0);
  // row 2: 3, 4, 4 entries in beats 100 to 102, then one per beat: 8 + k in every run
  for (int x = 401; x < 412; x++) add_fixed(statics, 2, x, x % 2);
  for (int b = 103; b < 123; b++) add_fixed(statics, 2, 4 * b, 1);
  // row 3: 4, 4 and 3 entries in beats 600 to 602, the failing case of an 8-entry FIFO
  for (int x = 2400; x < 2411; x++) add_fixed(statics, 3, x, 1);
  // 3x3 block: its centre has eight flagged neighbours
  for (int r = 2; r < 5; r++)
    for (int x = 2000; x < 2003; x++) add_fixed(statics, r, x, 1);
  // row 5: 2, 4, 4 and 3 entries in beats 300 to 303, one beyond over four beats and within it over three
  for (int x = 1202; x < 1215; x++) add_fixed(statics, 5, x, 1);
  // row 6: 12 entries in beats 300 to 302, which a full FIFO holds, and 3, 4, 16 x 1, 4, 2 in beats 600
  // to 619, one beyond over 20 beats
  for (int x = 1200; x < 1212; x++) add_fixed(statics, 6, x, 1);
  for (int x = 2401; x < 2408; x++) add_fixed(statics, 6, x, 1);
  for (int b = 602; b < 618; b++) add_fixed(statics, 6, 4 * b + 1, 1);
  for (int x = 2472; x < 2478; x++) add_fixed(statics, 6, x, 1);
  // rows 6 and 7: four entries in each of 8 beats, more than a 12-entry FIFO can serve, at the end of row 6
  // so that the next row's first beat retires several at once, and in row 7
  for (int x = 4064; x < 4096; x++) add_fixed(statics, 6, x, 1);
  for (int x = 2400; x < 2432; x++) add_fixed(statics, 7, x, 1);
  // unlisted 3x3 hot block: never detected
  for (int r = 1; r < 4; r++)
    for (int x = 3000; x < 3003; x++) begin
      take(r, x);
      unlisted.items.push_back('{r, x, 1});
    end
  // keep the random fill clear of the bursts, so their runs stay as planned
  for (int x = 380; x < 512; x++) take(2, x);
  for (int x = 2380; x < 2432; x++) take(3, x);
  // and long enough before them that every burst starts from a full FIFO
  for (int x = 1000; x < 1300; x++) take(5, x);
  for (int x = 1000; x < 1300; x++) take(6, x);
  for (int x = 2200; x < 2600; x++) take(6, x);
  for (int x = 3900; x < 4096; x++) take(6, x);
  for (int x = 2200; x < 2452; x++) take(7, x);
  random_positions(512 - statics.items.size(), 0, height - 1, 4 * beats, fill);
  foreach (fill.items[i]) statics.items.push_back(fill.items[i]);
  words_of(statics, words);
  foreach (words[i]) if ((words[i] >> 12) < 5) count_a++;
  foreach (words[i]) if ((words[i] >> 12) < 6) count_b++;

  // the count alone changes at an idle transfer, which must refill the static FIFO
  load_map(0, words);
  configure(CTRL_MAP | CTRL_DETECT | CTRL_CORRECT, 128, 128, 2, height, 0);
  settle(700);
  write_ok(REG_MAP_COUNT, count_a);
  settle();
  start = cycle + 10;
  for (int f = 0; f < 3; f++) begin
    tb_frame tf = new_frame(height, beats);
    plant(tf, statics);
    plant(tf, unlisted);
    if (f == 0) begin
      write_at(start + 2000, REG_MAP_COUNT, count_b);
      write_at(start + 2100, REG_CTRL, CTRL_MAP | CTRL_CORRECT);
    end
    // values above 512 are taken as 512
    if (f == 1) write_at(start + 2000, REG_MAP_COUNT, 1023);
    run_frame(tf, start, line_period, (f == 0) ? "map at the burst limit" : (f == 1) ? "map one beyond the limit" : "map of 512, beyond the limit");
    start = next_start(line_period);
  end
endtask

// CANDIDATE TABLE LIMITS
task automatic test_limits_table();
  int height = 6;
  int beats = 1024;
  int line_period = 1080;
  defect_set group_a = new();
  defect_set group_b = new();
  defect_set singles = new();
  defect_set statics = new();
  defect_set dense = new();
  defect_set room = new();
  defect_set burst = new();
  defect_set tail = new();
  int words[$];
  longint start;

  // row 3: ten alternating pixels in beats 200 to 203 (1, 4, 4, 1): 8 + floor(k/2) in every run
  alternating_group(group_a, 3, 803, 10);
  // row 0: eleven in beats 50 to 53 (2, 4, 4, 1): one beyond the limit
  alternating_group(group_b, 0, 202, 11);
  add_fixed(statics, 4, 2500, 1);
  // row 1: two detections in each of 120 beats fill the insert buffer
  for (int b = 400; b < 520; b++) begin
    add_fixed(dense, 1, 4 * b, 1);
    add_fixed(dense, 1, 4 * b + 2, 1);
  end
  // row 0: 32 alternating pixels in beats 100 to 107 and in its last 8 beats, more than a 12-entry FIFO
  // can serve; the late entries of the second burst are retired together at the first beat of row 1
  alternating_group(burst, 0, 400, 32);
  alternating_group(tail, 0, 4064, 32);
  random_positions(10, 5, 5, 4 * beats, singles);
  // rows 1 and 2 only, so that the bursts of row 0 enter the new list before it is full
  random_positions(300, 1, 2, 4 * beats, room);
  words_of(statics, words);

  load_map(0, words);
  configure(CTRL_ALL, 128, 128, 2, height, words.size());
  settle();
  start = cycle + 10;
  for (int f = 0; f < 6; f++) begin
    tb_frame tf = new_frame(height, beats);
    string label;
    plant(tf, statics);
    plant(tf, group_a);
    plant(tf, singles);
    case (f)
      0: begin
        plant(tf, dense);
        write_at(start + 1000, REG_CTRL, CTRL_MAP | CTRL_CORRECT);
        label = "insert buffer full";
      end
      1: begin
        write_at(start + 1000, REG_CTRL, CTRL_ALL);
        label = "detection off, list dropped";
      end
      2: label = "candidates counter 1";
      3: label = "candidates promoted";
      4: begin
        plant(tf, room);
        plant(tf, group_b);
        plant(tf, burst);
        plant(tf, tail);
        write_at(start + 1000, REG_CTRL, CTRL_MAP | CTRL_LIST | CTRL_CORRECT);
        write_at(start + 1100, REG_CONFIRM_N, 1);
        label = "group at the limit flagged, table full";
      end
      5: begin
        plant(tf, room);
        plant(tf, group_b);
        plant(tf, burst);
        plant(tf, tail);
        label = "confirmed list beyond the limit";
      end
      default: ;
    endcase
    run_frame(tf, start, line_period, label);
    start = next_start(line_period);
  end
endtask

// INSERT BUFFER
task automatic test_insert();
  int height = 4;
  int beats = 1024;
  int line_period = 1080;
  defect_set refill = new();
  defect_set room = new();
  defect_set phases = new();
  int words[$];
  int beat = 20;
  longint start;

  // row 1: four detections a beat fill the buffer, then for every free count from 0 to 4 every number
  // of offered entries from 0 to 4, each followed by two beats of four that fill it again
  for (int b = 0; b < 14; b++) for (int k = 0; k < 4; k++) add_fixed(refill, 1, 4 * (beat + b) + k, (k % 2) == 0);
  beat += 14;
  for (int idle = 0; idle < 5; idle++)
    for (int offered = 0; offered < 5; offered++) begin
      beat += idle;
      for (int k = 0; k < offered; k++) add_fixed(refill, 1, 4 * beat + k, (k % 2) == 0);
      beat++;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 4; k++) add_fixed(refill, 1, 4 * beat + k, (k % 2) == 0);
        beat++;
      end
    end
  // row 2 of the next frame, after the old list has passed: the room rule one place short. After k idle beats a full buffer has k free
  // places and one leaves in each cycle. A beat of three takes three of them, and the next beat offers
  // exactly the k - 1 places left after the next drain, which the buffer takes only if it counts that
  // drain. The buffer then empties, so a place lost here is not made up later in the row.
  beat = 20;
  for (int k = 2; k < 6; k++) begin
    for (int b = 0; b < 14; b++) for (int lane = 0; lane < 4; lane++) add_fixed(room, 2, 4 * (beat + b) + lane, (lane % 2) == 0);
    beat += 14 + k;
    for (int lane = 0; lane < 3; lane++) add_fixed(room, 2, 4 * beat + lane, (lane % 2) == 0);
    beat++;
    for (int lane = 0; lane < k - 1; lane++) add_fixed(room, 2, 4 * beat + lane, (lane % 2) == 0);
    beat += 48;
  end
  // row 2: four entries in one beat and one more three beats later, eight times, then a single entry,
  // five times over: the four-entry beats meet the buffer's write place at every position
  beat = 20;
  for (int phase = 0; phase < 5; phase++) begin
    for (int g = 0; g < 8; g++) begin
      for (int k = 0; k < 4; k++) add_fixed(phases, 2, 4 * beat + k, (k % 2) == 0);
      add_fixed(phases, 2, 4 * (beat + 3), 1);
      beat += 12;
    end
    add_fixed(phases, 2, 4 * beat + 2, 1);
    beat += 6;
  end

  load_map(0, words);
  configure(CTRL_ALL, 128, 128, 2, height, 0);
  settle();
  start = cycle + 10;
  for (int f = 0; f < 6; f++) begin
    tb_frame tf = new_frame(height, beats);
    string label;
    // the last three frames run with test_mode high and scan_en low: every clock gate is open, and the
    // block must behave as in functional mode
    if (f == 3) test_mode = 1;
    case (f)
      0: begin
        plant(tf, refill);
        label = "insert buffer refilled at every free count";
      end
      1: begin
        plant(tf, room);
        write_at(start + 1000, REG_CTRL, CTRL_MAP | CTRL_LIST | CTRL_CORRECT);
        label = "room rule one place short";
      end
      2: begin
        write_at(start + 1000, REG_CTRL, CTRL_ALL);
        label = "detection off, list dropped";
      end
      3: begin
        plant(tf, phases);
        label = "four entries at every buffer position, test mode";
      end
      4: begin
        plant(tf, phases);
        label = "those entries carried and promoted, test mode";
      end
      default: begin
        plant(tf, phases);
        label = "those entries flagged, test mode";
      end
    endcase
    run_frame(tf, start, line_period, label);
    start = next_start(line_period);
  end
endtask

// BORDERS AND SHORT LINES
task automatic test_borders();
  int shapes[5][3] = '{'{1, 4, 64}, '{2, 3, 64}, '{2, 1, 64}, '{1024, 3, 1080}, '{1, 2, 57}};
  int words[$];
  longint start;

  words.push_back(map_entry(0, 3));
  words.push_back(map_entry(1, 0));
  words.push_back(map_entry(2, 7));
  load_map(0, words);
  configure(CTRL_ALL, 128, 128, 1, shapes[0][1], words.size());
  settle();
  start = cycle + 10;
  for (int f = 0; f < 5; f++) begin
    int beats = shapes[f][0];
    int height = shapes[f][1];
    int line_period = shapes[f][2];
    int width = 4 * beats;
    tb_frame tf = new_frame(height, beats);
    // hot pair on the top row, hot pair at the bottom-right corner, cold pixel at the bottom-left corner
    set_pixel(tf, 0, 1, 2600);
    set_pixel(tf, 0, 2, 2500);
    set_pixel(tf, height - 1, width - 1, 2700);
    set_pixel(tf, height - 1, width - 2, 2650);
    set_pixel(tf, height - 1, 0, 300);
    set_pixel(tf, 0, 3, 2900);
    set_pixel(tf, 1, 0, 3100);
    if (f < 4) write_at(start + 1, REG_FRAME_HEIGHT, shapes[f + 1][1]);
    run_frame(tf, start, line_period, $sformatf("border frame %0d: %0d beats, %0d rows", f, beats, height));
    start = next_start(line_period);
  end
  // corner pair of a wide frame
  begin
    tb_frame tf = new_frame(2, 1024);
    set_pixel(tf, 0, 0, 2600);
    set_pixel(tf, 1, 1, 2600);
    set_pixel(tf, 0, 4095, 400);
    set_pixel(tf, 1, 4094, 400);
    run_frame(tf, start, 1080, "corner pairs, 2 rows");
    start = next_start(1080);
  end
  // rows 66,000 cycles apart: the measured line period saturates at 65,535 and times the virtual row
  begin
    tb_frame tf = new_frame(2, 1);
    set_pixel(tf, 1, 2, 2900);
    run_frame(tf, start, 66000, "line period saturated, 2 rows of 1 beat");
  end
endtask

// CONFIGURATION AND MAP LOAD
task automatic test_config();
  int height = 5;
  int beats = 64;
  int line_period = 300;
  defect_set first_map = new();
  defect_set second_map = new();
  defect_set third_map = new();
  defect_set persistent = new();
  int words[$];
  longint start;
  bit slverr;
  bit aborted;

  // first map: 20 entries, rows 1 to 3; second: 8 entries in row 1, before every stale word
  for (int i = 0; i < 4; i++) add_fixed(first_map, 1, 20 + 10 * i, 1);
  for (int i = 0; i < 8; i++) add_fixed(first_map, 2, 15 + 29 * i, 1);
  for (int i = 0; i < 8; i++) add_fixed(first_map, 3, 12 + 30 * i, 0);
  for (int i = 0; i < 8; i++) add_fixed(second_map, 1, 100 + 17 * i, 1);
  for (int i = 0; i < 6; i++) add_fixed(third_map, 2, 30 + 33 * i, 1);
  add_fixed(persistent, height - 1, 2 * beats + 1, 1);
  random_positions(6, 1, 3, 4 * beats, persistent);

  check_register_map();

  // configuration written after reset, used by frame 0; the map enable comes alone, at a later idle
  // transfer, which must refill the static FIFO
  words_of(first_map, words);
  load_map(0, words);
  configure(CTRL_LIST | CTRL_DETECT | CTRL_CORRECT, 200, 150, 2, height, 20);
  settle(700);
  write_ok(REG_CTRL, CTRL_ALL);
  settle();
  start = cycle + 10;

  for (int f = 0; f < 14; f++) begin
    tb_frame tf;
    int rows = height;
    bit ends_short = 0;
    string label = $sformatf("config frame %0d", f);
    if (f == 7) begin
      rows = height - 1;
      ends_short = 1;
      label = "one row short";
    end
    if (f == 8) begin
      rows = height + 1;
      label = "one row long after a short frame";
    end
    if (f == 10) begin
      rows = height + 2;
      label = "further rows in the wait and during the virtual row";
    end
    if (f == 12) label = "start of frame during the virtual row";
    if (f == 13) label = "after a start of frame during the virtual row";
    tf = new_frame(rows, beats);
    // rows beyond the height are neither stored nor checked, whatever their length and gaps
    if (f == 8) tf.frame.rows[height] = new_frame(1, 40).frame.rows[0];
    if (f == 10) begin
      // row H right after the blanking of row H-1, with a gap, row H+1 twenty cycles into the virtual row
      tf.frame.rows[height] = new_frame(1, 30).frame.rows[0];
      tf.frame.rows[height + 1] = new_frame(1, 100).frame.rows[0];
      tf.row_shift[height] = beats + 56 - line_period;
      tf.row_shift[height + 1] = 20 - line_period;
    end
    plant(tf, first_map);
    plant(tf, second_map);
    plant(tf, third_map);
    plant(tf, persistent);
    case (f)
      1: begin
        // map in use: the load is refused and nothing changes
        fork
          begin
            while (cycle < start + 100) @(negedge pclk);
            write_ok(REG_MAP_ADDR, 5);
            reg_write(REG_MAP_DATA, map_entry(2, 1), slverr, aborted);
            if (!slverr || aborted) error("MAP_DATA write while MAP_IN_USE did not end in PSLVERR");
            read_expect(REG_MAP_ADDR, 5, "MAP_ADDR after a refused write");
            read_expect(REG_STATUS, 1, "STATUS while the map is in use");
            write_ok(REG_CTRL, CTRL_LIST | CTRL_DETECT | CTRL_CORRECT);
          end
        join_none
      end
      2: begin
        // load away from a frame boundary, shorter count: stale words beyond it never flag
        fork
          begin
            while (cycle < start + 50) @(negedge pclk);
            wait_map_in_use(0);
            words_of(second_map, words);
            load_map_back_to_back(0, words);
            write_ok(REG_MAP_COUNT, 8);
            write_ok(REG_CTRL, CTRL_ALL);
          end
        join_none
        label = "map off, loading";
      end
      3: begin
        fork
          begin
            while (cycle < start + 50) @(negedge pclk);
            write_ok(REG_CTRL, CTRL_LIST | CTRL_DETECT | CTRL_CORRECT);
          end
        join_none
        label = "second map, 8 of 20 words";
      end
      default: ;
    endcase
    // the next start of frame 20 cycles into the virtual row: 20 beats of row H-1 are output
    if (f == 12) tf.frame.cut_cycle = start + height * line_period + 20;
    if (f == 10) run_frame(tf, start, line_period, label, height, 10, 4);
    else run_frame(tf, start, line_period, label, -1, 0, 0, ends_short);
    if (f == 4) begin
      // load at the frame boundary: the writes straddle the frame-end step
      words_of(third_map, words);
      load_map(8, words);
      write_ok(REG_MAP_COUNT, 14);
      write_ok(REG_CTRL, CTRL_ALL);
    end
    if (f == 7) start = last_tlast + 3 * line_period;
    else if (f == 12) start = tf.frame.cut_cycle;
    else start = next_start(line_period);
  end
endtask

// RESETS IN MID-TRAFFIC
task automatic test_resets();
  int height = 4;
  int beats = 64;
  int line_period = 200;
  defect_set statics = new();
  defect_set persistent = new();
  int words[$];
  longint start;

  random_positions(10, 0, height - 1, 4 * beats, statics);
  random_positions(8, 0, height - 1, 4 * beats, persistent);
  words_of(statics, words);
  load_map(0, words);
  configure(CTRL_ALL, 128, 128, 2, height, words.size());
  settle();
  start = cycle + 10;
  for (int f = 0; f < 14; f++) begin
    tb_frame tf = new_frame(height, beats);
    int kind = 0;
    int reset_mark = prst_events;
    plant(tf, statics);
    plant(tf, persistent);
    case (f)
      2: kind = 1;    // pclk reset in row 2
      4: kind = 2;    // APB reset in row 1
      6: kind = 3;    // both in row 2
      8: kind = 4;    // pclk reset in row 1 while the merge reads the map
      9: kind = 5;    // pclk reset during the last row's output
      10: kind = 6;   // pclk reset around the frame-end refill
      default: ;
    endcase
    fork
      begin
        longint at;
        case (kind)
          1, 3: at = start + 2 * line_period + 20;
          2: at = start + line_period + 10;
          4: at = start + line_period + $urandom_range(beats - 12, 2);
          5: at = start + height * line_period + $urandom_range(beats - 12, 2);
          6: at = start + height * line_period + beats + 16 + $urandom_range(120, 0);
          default: at = 0;
        endcase
        if (kind != 0) begin
          while (cycle < at) @(negedge pclk);
          #($urandom_range(11000, 100) / 1000.0);
          if (kind == 3) begin
            fork
              apb_reset_pulse(100.0);
              pclk_reset_pulse(100.0);
            join
          end else if (kind == 2) begin
            apb_reset_pulse(100.0);
          end else begin
            pclk_reset_pulse(100.0);
          end
          if (kind == 2 || kind == 3) begin
            // first access right after the release: the register must take it
            write_ok(REG_FRAME_HEIGHT, height);
            read_expect(REG_FRAME_HEIGHT, height, "FRAME_HEIGHT written in the first cycle after the APB reset");
            write_ok(REG_THRESH, (128 << 16) | 128);
            write_ok(REG_CONFIRM_N, 2);
            write_ok(REG_MAP_COUNT, words.size());
            write_ok(REG_CTRL, CTRL_ALL);
          end else begin
            logic [31:0] data;
            bit slverr;
            bit aborted;
            read_reg(REG_THRESH, data, slverr, aborted);
            if (slverr || aborted || data != ((128 << 16) | 128)) error("APB access in the first cycle after the pclk reset failed");
          end
        end
      end
    join_none
    if (f == 12) begin
      // a long pclk reset before this frame: STATUS shows it, and a map write is refused at once
      fork
        pclk_reset_pulse(3000.0);
        begin
          logic [31:0] data;
          bit slverr;
          bit aborted;
          repeat (10) @(negedge apb_clk);
          read_expect(REG_STATUS, 2, "STATUS while the pclk domain is in reset");
          write_ok(REG_MAP_ADDR, 3);
          reg_write(REG_MAP_DATA, map_entry(1, 1), slverr, aborted);
          if (!slverr) error("MAP_DATA write while the pclk domain is in reset completed OKAY");
          read_expect(REG_MAP_ADDR, 3, "MAP_ADDR after a write refused in the pclk reset");
        end
      join
      start = cycle + 1300;
    end
    run_frame(tf, start, line_period, $sformatf("reset frame %0d kind %0d", f, kind));
    if (kind == 1 || kind == 3 || kind >= 4) begin
      // the next frame starts 1,300 cycles after this frame's pclk reset has ended
      while (prst_events == reset_mark || prst_n !== 1'b1) @(negedge pclk);
      start = cycle + 1300;
    end else begin
      start = next_start(line_period);
    end
  end
endtask

// RESETS IN EVERY CYCLE OF A MAP-LOAD TRANSFER
task automatic test_reset_sweep();
  int height = 3;
  int beats = 256;
  defect_set statics = new();
  int words[$];
  int offsets = 26;
  int index = 0;
  longint start;

  random_positions(3 * offsets + 2 + 2 * 7, 0, height - 1, 4 * beats, statics);
  words_of(statics, words);
  configure(CTRL_DETECT | CTRL_CORRECT, 128, 128, 2, height, 0);
  repeat (20) @(negedge apb_clk);
  for (int kind = 0; kind < 3; kind++) begin
    for (int d = 0; d < offsets; d++) begin
      bit slverr;
      bit aborted;
      int tries = 0;
      real delay = d * 12.5 + $urandom_range(9000, 0) / 1000.0;
      write_ok(REG_MAP_ADDR, index);
      fork
        reg_write(REG_MAP_DATA, words[index], slverr, aborted);
        begin
          @(posedge apb_psel);
          #(delay);
          case (kind)
            0: pclk_reset_pulse(100.0);
            1: apb_reset_pulse(100.0);
            default: fork
              pclk_reset_pulse(100.0);
              apb_reset_pulse(100.0);
            join
          endcase
        end
      join
      if (debug) $display("DEBUG sweep kind %0d offset %0d delay %0.3f: word %0d = %h first try slverr %0d aborted %0d", kind, d, delay, index, words[index], slverr, aborted);
      if (kind != 0) begin
        write_ok(REG_FRAME_HEIGHT, height);
        write_ok(REG_CTRL, CTRL_DETECT | CTRL_CORRECT);
      end
      // repeat release_cycle it completes OKAY: the same word at the same address
      while ((slverr || aborted) && tries < 20) begin
        repeat (4) @(negedge apb_clk);
        write_ok(REG_MAP_ADDR, index);
        reg_write(REG_MAP_DATA, words[index], slverr, aborted);
        tries++;
      end
      if (slverr || aborted) error($sformatf("map word %0d never written after the reset", index));
      if (debug && tries > 0) $display("DEBUG sweep word %0d written after %0d more tries", index, tries);
      if (kind == 0) read_expect(REG_MAP_ADDR, index + 1, "MAP_ADDR after a map write");
      index++;
    end
  end
  // two MAP_DATA writes back to back, and a pclk reset 0 to 75 ns after the first completes, while the
  // second waits for the first acknowledge to fall: the second completes with PSLVERR and MAP_ADDR stays
  for (int d = 0; d < 7; d++) begin
    map_pair_with_reset(index, words[index], words[index + 1], d * 12.5 + $urandom_range(2000, 0) / 1000.0);
    index += 2;
  end
  // last words without resets
  while (index < words.size()) begin
    write_ok(REG_MAP_ADDR, index);
    write_ok(REG_MAP_DATA, words[index]);
    index++;
  end
  foreach (words[i]) if (map_word[i] != words[i] || !map_written[i]) error($sformatf("bench map word %0d is %h, loaded %h", i, map_word[i], words[i]));
  configure(CTRL_ALL, 128, 128, 2, height, words.size());
  settle();
  start = cycle + 10;
  for (int f = 0; f < 2; f++) begin
    tb_frame tf = new_frame(height, beats);
    plant(tf, statics);
    run_frame(tf, start, 400, $sformatf("map after the reset sweep %0d", f));
    start = next_start(400);
  end
endtask

// CONFIGURATION AND APB RESET AROUND FRAME ENDS
int frame_end_ctrl[2] = '{CTRL_ALL, CTRL_MAP | CTRL_DETECT};
int frame_end_thresh[2] = '{(100 << 16) | 'h7ff, (60 << 16) | 'h800};
int frame_end_n[2] = '{2, 3};
int frame_end_count[2] = '{4, 2};

task automatic write_frame_end_config(int which, int height);
  write_ok(REG_FRAME_HEIGHT, height);
  write_ok(REG_CTRL, frame_end_ctrl[which]);
  write_ok(REG_THRESH, frame_end_thresh[which]);
  write_ok(REG_CONFIRM_N, frame_end_n[which]);
  write_ok(REG_MAP_COUNT, frame_end_count[which]);
endtask

task automatic test_frame_end();
  int height = 3;
  int beats = 8;
  int line_period = 80;
  int words[$];
  longint start;
  int sweep_write = 36;
  int sweep_reset = 30;
  int sweep_long = 80;

  // map entries in rows 1 and 2; the detection threshold pixels sit in row 1
  words.push_back(map_entry(1, 4));
  words.push_back(map_entry(1, 20));
  words.push_back(map_entry(2, 9));
  words.push_back(map_entry(2, 27));
  load_map(0, words);
  write_frame_end_config(0, height);
  settle();
  count_read_delay = 360;
  start = cycle + 10;
  for (int f = 0; f < sweep_write + sweep_reset + 4 + sweep_long; f++) begin
    tb_frame tf = new_frame(height, beats);
    longint tlast = start + (height - 1) * line_period + beats - 1;
    set_pixel(tf, 1, 4, 2800);
    set_pixel(tf, 1, 20, 2900);
    set_pixel(tf, 2, 9, 300);
    set_pixel(tf, 2, 27, 3000);
    // centre exactly 2,048 above equal neighbours: detected with 0x7ff, not with 0x800
    for (int dy = 0; dy < 3; dy++)
      for (int dx = 0; dx < 3; dx++) set_pixel(tf, dy, 12 + dx, 1000);
    set_pixel(tf, 1, 13, 3048);
    // centre 80 below equal neighbours: detected with a cold threshold of 60, not 100
    for (int dy = 0; dy < 3; dy++)
      for (int dx = 0; dx < 3; dx++) set_pixel(tf, dy, 24 + dx, 1500);
    set_pixel(tf, 1, 25, 1420);
    if (f < sweep_write) begin
      longint at = tlast - 40 + 10 * f;
      int which = (f + 1) % 2;
      fork
        begin
          while (cycle < at) @(negedge pclk);
          write_frame_end_config(which, height);
        end
      join_none
    end else if (f < sweep_write + sweep_reset) begin
      longint at = tlast - 40 + 12 * (f - sweep_write);
      int which = f % 2;
      fork
        begin
          while (cycle < at) @(negedge pclk);
          #($urandom_range(12000, 0) / 1000.0);
          apb_reset_pulse(100.0);
          write_frame_end_config(which, height);
        end
      join_none
    end else if (f >= sweep_write + sweep_reset + 4 && (f - sweep_write - sweep_reset) % 2 == 0) begin
      // APB resets of 44 to 60 pclk cycles from 104 to 118 cycles after the last TLAST, so that some catch
      // the configuration request before its acknowledge and the transfer times out, or is acknowledged
      // just after the time-out. The frame after next has no reset near its step and must run on the
      // configuration written after the reset.
      int i = (f - sweep_write - sweep_reset - 4) / 2;
      longint at = tlast + 104 + 2 * (i % 8);
      int which = f % 2;
      real length = (44 + 4 * (i / 8)) * 12.35;
      fork
        begin
          while (cycle < at) @(negedge pclk);
          #($urandom_range(12000, 0) / 1000.0);
          apb_reset_pulse(length);
          write_frame_end_config(which, height);
        end
      join_none
    end else if (f == sweep_write + sweep_reset + 1) begin
      // an APB reset from before the last row release_cycle after the next start of frame: the frame-end step
      // finds the APB side in reset, so the next frame keeps the configuration
      fork
        begin
          longint release_cycle = tlast + 2 * line_period + 8 + 100;
          if (release_cycle < tlast + 512 + 8 + 100) release_cycle = tlast + 512 + 8 + 100;
          while (cycle < tlast - 10) @(negedge pclk);
          apb_rst_n = 0;
          while (cycle < release_cycle) @(negedge pclk);
          apb_rst_n = 1;
          write_frame_end_config((f + 1) % 2, height);
        end
      join_none
    end
    run_frame(tf, start, line_period, $sformatf("frame end %0d", f));
    start = next_start(line_period);
  end

  // Old-list reads in flight when the frame-end step holds the FIFOs: a frame of four rows leaves
  // candidates in the last two beats of row 2 and all over row 3. With the height then 3, row 2 retires
  // its entries during the virtual row while the old-list FIFO refills from row 3, just before the hold.
  // The next frame must start from the new list alone.
  for (int f = 0; f < 4; f++) begin
    tb_frame tf = new_frame((f == 1) ? 4 : 3, beats);
    if (f == 0) begin
      write_at(start + 10, REG_FRAME_HEIGHT, 4);
      write_at(start + 20, REG_THRESH, (100 << 16) | 128);
      write_at(start + 30, REG_CONFIRM_N, 2);
      write_at(start + 40, REG_MAP_COUNT, 0);
      write_at(start + 50, REG_CTRL, CTRL_LIST | CTRL_DETECT | CTRL_CORRECT);
    end
    if (f == 1) begin
      for (int x = 24; x < 32; x++) set_pixel(tf, 2, x, (x % 2) ? 300 : 3000);
      for (int x = 0; x < 32; x++) set_pixel(tf, 3, x, (x % 2) ? 300 : 3000);
      write_at(start + 10, REG_FRAME_HEIGHT, 3);
    end
    if (f >= 2) begin
      set_pixel(tf, 0, 5, 3000);
      set_pixel(tf, 1, 17, 300);
      set_pixel(tf, 1, 22, 3000);
      set_pixel(tf, 0, 28, 300);
    end
    run_frame(tf, start, line_period, $sformatf("old-list hold %0d", f));
    start = next_start(line_period);
  end
  frame_end_in_blanking(start);
endtask

// STARTS OF FRAME AND TIME-OUTS INSIDE THE FRAME-END STEP
// Edge times of the bench's own clocks, so that an APB reset can be placed against a crossing
function automatic real pclk_edge(longint n);
  return pclk_period / 2.0 + pclk_period * real'(n - 1);
endfunction

function automatic real apb_edge_after(real t);
  real first = 3.7183 + apb_period / 2.0;
  real k = $ceil((t - first) / apb_period + 1.0e-6);
  if (k < 0) k = 0;
  return first + k * apb_period;
endfunction

function automatic real pclk_edge_after(real t);
  real k = $ceil((t - pclk_period / 2.0) / pclk_period + 1.0e-6);
  return pclk_period / 2.0 + k * pclk_period;
endfunction

task automatic apb_reset_window(real assert_ns, real release_ns);
  #(assert_ns - $realtime);
  apb_rst_n = 0;
  #(release_ns - assert_ns);
  apb_rst_n = 1;
endtask

task automatic write_blanking_config(int height, int threshold);
  write_ok(REG_FRAME_HEIGHT, height);
  write_ok(REG_THRESH, (threshold << 16) | threshold);
  write_ok(REG_CONFIRM_N, 2);
  write_ok(REG_MAP_COUNT, 4);
  write_ok(REG_CTRL, CTRL_MAP | CTRL_DETECT | CTRL_CORRECT);
endtask

// Frames of three 8-beat rows at an 80-cycle line. With no detection near the end of the frame, the last
// virtual beat falls in cycle p = start + 247, the step's busy flag is set from p + 3, its count capture
// takes the events of cycles up to p + 22, and the configuration request is raised for cycle p + 26.
// A transfer that times out withdraws the request after cycle p + 88, holds the FIFOs in cycles p + 89 to
// p + 92 and refills them in cycles p + 93 to p + 124, so a start of frame in cycle p + 125 finds the step
// complete.
task automatic frame_end_in_blanking(ref longint start);
  int height = 3;
  int beats = 8;
  int line_period = 80;
  int words[$];

  // the counts of every frame are read before the next capture
  count_read_delay = 0;
  wait_map_in_use(0);
  words.push_back(map_entry(0, 3));
  words.push_back(map_entry(0, 17));
  words.push_back(map_entry(1, 9));
  words.push_back(map_entry(2, 21));
  load_map(0, words);
  write_blanking_config(height, 128);
  for (int f = 0; f < 10; f++) begin
    tb_frame tf = new_frame(height, beats);
    longint p = start + height * line_period + beats - 1;
    string label = $sformatf("blanking %0d", f);
    set_pixel(tf, 0, 3, 3000);
    set_pixel(tf, 0, 17, 3000);
    set_pixel(tf, 1, 9, 3000);
    set_pixel(tf, 2, 21, 3000);
    set_pixel(tf, 1, 26, 2900);
    if (debug) $display("DEBUG blanking frame %0d: start %0d, last virtual beat %0d", f, start, p);
    case (f)
      1: begin
        // start of frame in the step before its count capture: SHORT_FRAMES in this frame's counts
        tf.frame.cut_cycle = p + 5;
        tf.short_counted = 1;
        label = "start of frame 5 cycles after the last virtual beat";
      end
      2: begin
        // after the capture: SHORT_FRAMES in the next frame's counts
        tf.frame.cut_cycle = p + 45;
        label = "start of frame 45 cycles after the last virtual beat";
      end
      3: begin
        tf.short_counted = 1;
        label = "after a start of frame 45 cycles into the step";
      end
      4: begin
        // the APB side copies a new height, and an APB reset clears its acknowledge before the pclk side
        // sees it: the transfer times out, and a start of frame in the last cycle of the refill is short
        write_at(start + 10, REG_FRAME_HEIGHT, 4);
        write_at(start + 20, REG_THRESH, (90 << 16) | 90);
        fork
          begin
            real request = pclk_edge(p + 26);
            real acknowledge = apb_edge_after(request) + 2.0 * apb_period;
            real seen = pclk_edge_after(acknowledge);
            while (cycle < p + 26) @(negedge pclk);
            apb_reset_window((acknowledge + seen) / 2.0, acknowledge + 1600.0);
          end
        join_none
        tf.frame.cut_cycle = p + 124;
        label = "acknowledge lost in an APB reset, start of frame in the last refill cycle";
      end
      5: begin
        // the previous step kept the configuration; this step's request meets an APB reset before the copy
        // and times out, and the next start of frame comes in the first cycle after the refill
        tf.keep_config = 1;
        tf.short_counted = 1;
        // the reset falls in cycle p + 24, late enough for the request to be raised and early enough to
        // hold off the count copy until it ends
        fork
          begin
            while (cycle < p + 24) @(negedge pclk);
            #($urandom_range(4000, 500) / 1000.0);
            apb_reset_pulse(1600.0);
            write_blanking_config(height, 128);
          end
        join_none
        label = "time-out, start of frame in the first cycle after the refill";
      end
      6: begin
        tf.keep_config = 1;
        label = "after two steps that kept the configuration";
      end
      7: begin
        // the APB side leaves reset just in time to copy the request, and its acknowledge reaches the pclk
        // side after the time-out, which ignores it
        fork
          begin
            real copy = apb_edge_after(pclk_edge(p + 87) - 37.0);
            while (cycle < p + 25) @(negedge pclk);
            apb_reset_window($realtime + 2.0, copy - 2.0 * apb_period - 3.0);
            write_blanking_config(height, 128);
          end
        join_none
        label = "late acknowledge after the time-out";
      end
      8: begin
        tf.keep_config = 1;
        label = "after a late acknowledge";
      end
      default: ;
    endcase
    run_frame(tf, start, line_period, label);
    if (f == 1 || f == 2 || f == 4) start = tf.frame.cut_cycle;
    else if (f == 5) start = p + 125;
    else start = next_start(line_period);
  end
  // every step captured once: a start of frame inside a step starts no second step
  wait_checker();
  begin
    logic [31:0] data;
    bit slverr;
    bit aborted;
    read_reg(REG_FRAME_COUNT, data, slverr, aborted);
    if (aborted || slverr || data[15:0] != states[0].frame_count[15:0])
      error($sformatf("FRAME_COUNT %0d after the blanking frames, %0d frame-end steps expected", data[15:0], states[0].frame_count));
  end
endtask

// FRAME ENDS INSIDE AN IDLE TRANSFER
// Until the first start of frame after prst_n, an idle transfer starts IDLE_PHASE cycles after the release
// and every 256 cycles after that. An APB reset from its third cycle, after the request is raised and before
// the APB side can copy the registers, keeps the acknowledge away, so the transfer runs to its time-out,
// 64 cycles after it started.
localparam int IDLE_PHASE = 2;

function automatic longint idle_transfer_after(longint earliest);
  longint transfer = prst_release_cycle + IDLE_PHASE;
  while (transfer < earliest) transfer += 256;
  return transfer;
endfunction

task automatic write_idle_config(int threshold);
  write_ok(REG_FRAME_HEIGHT, 2);
  write_ok(REG_THRESH, (threshold << 16) | threshold);
  write_ok(REG_CONFIRM_N, 1);
  write_ok(REG_MAP_COUNT, 2);
  write_ok(REG_CTRL, CTRL_ALL);
endtask

// The APB reset lasts until the frame-end step that follows the transfer has skipped its own transfer.
// A threshold of 0 or more writes the configuration again once it ends.
task automatic stretch_idle_transfer(longint transfer, int threshold);
  fork
    begin
      while (cycle < transfer + 3) @(negedge pclk);
      apb_rst_n = 0;
      while (cycle < transfer + 200) @(negedge pclk);
      apb_rst_n = 1;
      if (threshold >= 0) write_idle_config(threshold);
    end
  join_none
endtask

task automatic expect_frame_count(int expected, string what);
  logic [31:0] data;
  bit slverr;
  bit aborted;
  longint deadline = cycle + 400;
  do begin
    read_reg(REG_FRAME_COUNT, data, slverr, aborted);
    if (!aborted && !slverr && data[15:0] == expected) return;
  end while (cycle < deadline);
  error($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, data[15:0], expected));
endtask

// Two rows with the static-map pixels (0, 2) and (1, 20) and a hot pixel at (1, 1)
function automatic tb_frame idle_frame(int beats, int hot);
  tb_frame tf = new_frame(2, beats);
  set_pixel(tf, 0, 2, 3000);
  set_pixel(tf, 1, 1, hot);
  set_pixel(tf, 1, 20, 300);
  return tf;
endfunction

// Frames of two 1-beat rows at an 8-cycle line start 20 cycles into a stretched idle transfer, which breaks
// both blanking rules. A frame end or a short start of frame in the transfer waits for its time-out, and
// the step then finds the APB side still in reset and keeps the configuration. An extra row 70 cycles into
// the transfer, or a gap 73 cycles into it, comes after the count capture of a step started at once and
// before that of a step that waited, so the counts show the wait.
task automatic test_idle_frame_end();
  int words[$];
  longint transfer;
  longint start;
  tb_frame tf;

  words.push_back(map_entry(0, 2));
  words.push_back(map_entry(1, 20));
  load_map(0, words);
  write_idle_config(128);

  // whole frame inside the transfer
  transfer = idle_transfer_after(cycle + 1100);
  stretch_idle_transfer(transfer, -1);
  start = transfer + 20;
  tf = idle_frame(1, 2600);
  tf.frame.rows.push_back(new_frame(1, 1).frame.rows[0]);
  tf.row_shift[2] = 34;
  run_frame(tf, start, 8, "whole frame inside an idle transfer");
  read_expect(REG_CTRL, 0, "CTRL after the APB reset");
  read_expect(REG_THRESH, 'h0080_0080, "THRESH after the APB reset");
  read_expect(REG_CONFIRM_N, 3, "CONFIRM_N after the APB reset");
  read_expect(REG_FRAME_HEIGHT, 'hc00, "FRAME_HEIGHT after the APB reset");
  read_expect(REG_MAP_COUNT, 0, "MAP_COUNT after the APB reset");
  read_expect(REG_STATUS, 1, "STATUS after the APB reset, map in use kept");
  expect_frame_count(1, "frame end inside an idle transfer");
  read_expect(REG_LINE_PERIOD, 8, "LINE_PERIOD of the frame inside the transfer");
  read_expect(REG_CANDIDATES, 1, "CANDIDATES after the frame inside the transfer");
  read_expect(REG_COUNTS + 4 * EXTRA_ROWS, 1, "EXTRA_ROWS before the step that waited for the time-out");
  write_idle_config(1000);

  // candidate (1, 1) confirmed, configuration kept
  start = next_start(8);
  tf = idle_frame(8, 2400);
  tf.keep_config = 1;
  run_frame(tf, start, 80, "after the frame inside the transfer");
  start = next_start(80);
  tf = idle_frame(8, 2400);
  run_frame(tf, start, 80, "configuration written after the APB reset");
  wait_checker();
  expect_frame_count(states[0].frame_count, "after the frame inside the transfer");

  // frame cut short inside the transfer
  pclk_reset_pulse(100.0);
  @(negedge pclk);
  transfer = idle_transfer_after(cycle + 1100);
  stretch_idle_transfer(transfer, 128);
  start = transfer + 20;
  tf = idle_frame(1, 2600);
  tf.frame.cut_cycle = start + 12;
  tf.framing_moved = 1;
  run_frame(tf, start, 8, "frame cut short inside an idle transfer");
  start = tf.frame.cut_cycle;
  tf = idle_frame(64, 2600);
  tf.keep_config = 1;
  tf.framing_moved = -1;
  run_frame(tf, start, 200, "start of frame inside an idle transfer", 0, 40, 2);
  start = next_start(200);
  tf = idle_frame(8, 2600);
  run_frame(tf, start, 80, "after the start of frame inside the transfer");
  wait_checker();
  expect_frame_count(states[0].frame_count, "after the start of frame inside the transfer");
endtask

// TVALID GAPS INSIDE A LINE
task automatic test_gap();
  int height = 5;
  int beats = 256;
  int line_period = 400;
  defect_set statics = new();
  defect_set persistent = new();
  int words[$];
  longint start;
  int gap_row[6] = '{2, 1, 4, 3, 2, -1};
  int gap_beat[6] = '{100, 0, 200, 51, 254, 0};
  int gap_length[6] = '{5, 1, 3, 2, 1, 0};

  // map entries on the beats around every gap, whose flags pass the write-back queue
  for (int g = 0; g < 5; g++)
    for (int b = gap_beat[g] - 3; b <= gap_beat[g] + 3; b++)
      if (b >= 0 && b < beats) add_fixed(statics, gap_row[g], 4 * b + (b + 1) % 4, b % 2);
  add_fixed(persistent, 1, 401, 1);
  add_fixed(persistent, 1, 405, 0);
  add_fixed(persistent, 2, 399, 1);
  add_fixed(persistent, 3, 2, 1);
  random_positions(6, 0, height - 1, 4 * beats, statics);
  random_positions(6, 0, height - 1, 4 * beats, persistent);
  words_of(statics, words);
  load_map(0, words);
  configure(CTRL_ALL, 128, 128, 2, height, words.size());
  settle();
  start = cycle + 10;
  for (int f = 0; f < 6; f++) begin
    tb_frame tf = new_frame(height, beats);
    plant(tf, statics);
    plant(tf, persistent);
    run_frame(tf, start, line_period, $sformatf("gap frame %0d", f), gap_row[f], gap_beat[f], gap_length[f]);
    start = next_start(line_period);
  end
endtask

// LIST ENTRIES LEFT AT THE END OF A FRAME
// Pixel (x, r) is (37x + 101r) mod 4000, so a corrected pixel always changes
function automatic tb_frame ramp_frame(int rows, int beats);
  tb_frame tf = new_frame(rows, beats);
  foreach (tf.frame.rows[r])
    foreach (tf.frame.rows[r].pixel[x]) tf.frame.rows[r].pixel[x] = (37 * x + 101 * r) % 4000;
  return tf;
endfunction

// Next start of frame at the least vertical blanking
function automatic longint least_start(int line_period, int beats);
  longint gap = 2 * longint'(line_period);
  if (gap < 512) gap = 512;
  if (gap < beats + 172) gap = beats + 172;
  return last_tlast + gap;
endfunction

int sum_checks = 0;
int sum_checks_done = 0;

// Once the counts of frame frame_number are out, MISSED_ENTRIES, CORRECTED and UNCORRECTABLE must add up to the
// list entries that the frame reached
task automatic expect_reached(int frame_number, int reached, string label);
  sum_checks++;
  fork
    begin
      logic [31:0] data;
      logic [31:0] value[3];
      bit slverr;
      bit aborted;
      longint deadline = cycle + 20000;
      do begin
        repeat (4) @(negedge apb_clk);
        read_reg(REG_FRAME_COUNT, data, slverr, aborted);
      end while (data[15:0] < frame_number && cycle < deadline);
      read_reg(REG_COUNTS + 4 * MISSED_ENTRIES, value[0], slverr, aborted);
      read_reg(REG_COUNTS + 4 * CORRECTED, value[1], slverr, aborted);
      read_reg(REG_COUNTS + 4 * UNCORRECTABLE, value[2], slverr, aborted);
      read_reg(REG_FRAME_COUNT, data, slverr, aborted);
      if (data[15:0] != frame_number) begin
        error($sformatf("frame '%s': counts of frame %0d not read, FRAME_COUNT %0d", label, frame_number, data[15:0]));
      end else if (value[0] + value[1] + value[2] != reached) begin
        error($sformatf("frame '%s': MISSED_ENTRIES %0d + CORRECTED %0d + UNCORRECTABLE %0d = %0d, but the frame reached %0d list entries",
                        label, value[0], value[1], value[2], value[0] + value[1] + value[2], reached));
      end else begin
        $display("frame '%s': MISSED_ENTRIES %0d + CORRECTED %0d + UNCORRECTABLE %0d = %0d list entries reached", label,
                 value[0], value[1], value[2], reached);
      end
      sum_checks_done++;
    end
  join_none
endtask

// Frames of 10-beat rows at a 70-cycle line whose lists hold more entries near the end of the frame than the
// prefetch FIFOs can serve. After the last real beat the merge goes on retiring them, and every one up to the
// last pixel is counted. The next start of frame comes at the least vertical blanking.
task automatic test_tail_missed();
  int height = 2;
  int beats = 10;
  int line_period = 70;
  int tail[$];
  int full[$];
  int beyond[$];
  int load_period = 12000;
  string label;
  longint start;
  tb_frame tf;

  // row 1 columns 24 to 39, four entries in each of the last four beats
  for (int x = 24; x < 40; x++) tail.push_back(map_entry(1, x));
  // row 0 column 17 and the whole of row 1
  full.push_back(map_entry(0, 17));
  for (int x = 0; x < 40; x++) full.push_back(map_entry(1, x));
  // 510 entries of row 0 beyond its last column, never flagged and counted missed at row 1 or after it, and
  // two of the last row beyond its last column, which the frame never reaches
  for (int x = 40; x < 550; x++) beyond.push_back(map_entry(0, x));
  beyond.push_back(map_entry(1, 40));
  beyond.push_back(map_entry(1, 41));

  load_map(0, tail);
  configure(CTRL_MAP | CTRL_CORRECT, 128, 128, 1, 3, tail.size());
  settle();

  // with a further row the entries left at the end of row 1 are missed in row 2, as before
  start = cycle + 10;
  tf = ramp_frame(3, beats);
  label = "static map, 16 entries at the end of row 1 of three";
  write_at(start + 10, REG_FRAME_HEIGHT, height);
  run_frame(tf, start, line_period, label);
  expect_reached(1, 16, label);

  // case A: the same entries at the end of the last row
  start = least_start(line_period, beats);
  tf = ramp_frame(height, beats);
  label = "static map, 16 entries in the last four beats";
  write_at(start + 10, REG_CTRL, CTRL_DETECT | CTRL_CORRECT);
  run_frame(tf, start, line_period, label);
  expect_reached(2, 16, label);

  // 16 candidates at the same places, confirmed at once with N = 1
  start = least_start(line_period, beats);
  tf = new_frame(height, beats);
  for (int x = 24; x < 40; x++) set_pixel(tf, 1, x, (x % 2) ? 300 : 3000);
  write_at(start + 10, REG_CTRL, CTRL_LIST | CTRL_CORRECT);
  run_frame(tf, start, line_period, "16 candidates in the last four beats");
  wait_map_in_use(0);
  load_map(0, full);

  // the confirmed list at the end of the last row
  start = least_start(line_period, beats);
  if (start < cycle + 10) start = cycle + 10;
  tf = ramp_frame(height, beats);
  label = "confirmed list, 16 entries in the last four beats";
  write_at(start + 10, REG_MAP_COUNT, full.size());
  write_at(start + 20, REG_CTRL, CTRL_MAP | CTRL_CORRECT);
  run_frame(tf, start, line_period, label);
  expect_reached(4, 16, label);

  // case B: one entry in row 0 and every pixel of the last row
  start = least_start(line_period, beats);
  tf = ramp_frame(height, beats);
  label = "static map, row 0 column 17 and all of row 1";
  write_at(start + 10, REG_FRAME_HEIGHT, 3);
  run_frame(tf, start, line_period, label);
  expect_reached(5, 41, label);

  // the same rows and a third: row 2 cannot retire all that row 1 left, and the rest is counted after it
  start = least_start(line_period, beats);
  tf = ramp_frame(3, beats);
  label = "static map, all of row 1 of three rows";
  write_at(start + 10, REG_FRAME_HEIGHT, height);
  write_at(start + 20, REG_CTRL, CTRL_CORRECT);
  run_frame(tf, start, line_period, label);
  expect_reached(6, 41, label);

  // the next map is loaded during a frame with a long line, and is in use from the frame after it
  start = least_start(line_period, beats);
  tf = ramp_frame(height, beats);
  fork
    begin
      wait_map_in_use(0);
      load_map(0, beyond);
      write_ok(REG_MAP_COUNT, beyond.size());
      write_ok(REG_CTRL, CTRL_MAP | CTRL_CORRECT);
      if (cycle > start + load_period) error($sformatf("map load ended in cycle %0d, after row 1 of its frame", cycle));
    end
  join_none
  run_frame(tf, start, load_period, "map off during a load of 512 words");

  // the longest tail, 510 entries still to be read after the last real beat: the search of the static map
  // counts them at the first virtual beat, so a start of frame at the least blanking is an ordinary start
  start = least_start(load_period, beats);
  tf = ramp_frame(height, beats);
  label = "510 entries beyond row 0, start of frame at the least blanking";
  run_frame(tf, start, line_period, label);
  expect_reached(8, 510, label);
  start = least_start(line_period, beats);
  tf = ramp_frame(height, beats);
  label = "510 entries beyond row 0, a longer line, start of frame at the least blanking";
  run_frame(tf, start, 200, label);
  expect_reached(9, 510, label);

  // with more blanking, and the next frames' height and map count changed meanwhile
  start = last_tlast + 200 + 172 + beyond.size();
  tf = ramp_frame(height, beats);
  label = "510 entries beyond row 0";
  write_at(start + 10, REG_FRAME_HEIGHT, 3);
  write_at(start + 20, REG_MAP_COUNT, 40);
  run_frame(tf, start, line_period, label);
  expect_reached(10, 510, label);

  // two rows of three: the start of frame makes the frame short, and row 1 is its last real row
  start = last_tlast + line_period + 172 + beyond.size();
  tf = ramp_frame(height, beats);
  label = "short frame, 40 entries beyond row 0";
  write_at(start + 10, REG_FRAME_HEIGHT, height);
  run_frame(tf, start, line_period, label, -1, 0, 0, 1);
  expect_reached(11, 40, label);

  // after the early start of frame the entries of row 0 are not counted, also after the last real beat;
  // the frame after it counts them again
  for (int f = 0; f < 2; f++) begin
    start = least_start(line_period, beats);
    tf = ramp_frame(height, beats);
    label = (f == 0) ? "after the short frame, 40 entries beyond row 0" : "40 entries beyond row 0";
    run_frame(tf, start, line_period, label);
    expect_reached(12 + f, (f == 0) ? 0 : 40, label);
  end
  wait (sum_checks_done == sum_checks);
endtask

// THE FRAME-END STEP WITH A LONG TAIL
// Two maps whose last rows leave hundreds of entries for the merge after the last real beat, at the least
// vertical blanking of the interface. Every start of frame is an ordinary one: the step completes by the
// vertical-blanking table's V + 172, SHORT_FRAMES stays 0, row 0's listed pixels are corrected in every frame,
// and the first map's tail is counted in full. It follows the tail_missed frames in the same run (the bench
// has twelve runs at most), so each configuration comes into use at the end of a frame without the map;
// frames_before is the number of frames run before it.
task automatic test_drain_bound(int frames_before);
  int words_a[$];
  int words_b[$];
  int frames = 3;
  int frame = frames_before;
  longint start;
  tb_frame tf;
  string label;

  // case A: two rows of 128 beats, row 0 columns 5, 9, 13, 17 and row 1 columns 0 to 507
  for (int k = 0; k < 4; k++) words_a.push_back(map_entry(0, 5 + 4 * k));
  for (int x = 0; x < 508; x++) words_a.push_back(map_entry(1, x));
  // case B: three rows of 16 beats, row 1 columns 64 to 563 (beyond the width) and row 2 columns 30 and 50
  for (int k = 0; k < 4; k++) words_b.push_back(map_entry(0, 5 + 4 * k));
  for (int x = 64; x < 564; x++) words_b.push_back(map_entry(1, x));
  words_b.push_back(map_entry(2, 30));
  words_b.push_back(map_entry(2, 50));

  // the map goes off at the end of a frame, case A's map is loaded, and it comes into use with its count
  // and height at the end of the next frame
  start = least_start(driver_line_period, 10);
  tf = ramp_frame(2, 10);
  write_at(start + 10, REG_CTRL, CTRL_CORRECT);
  run_frame(tf, start, 70, "map off before case A");
  frame++;
  wait_map_in_use(0);
  load_map(0, words_a);
  start = least_start(70, 10);
  if (start < cycle + 10) start = cycle + 10;
  tf = ramp_frame(2, 10);
  write_at(start + 10, REG_MAP_COUNT, words_a.size());
  write_at(start + 20, REG_FRAME_HEIGHT, 2);
  write_at(start + 30, REG_CTRL, CTRL_MAP | CTRL_CORRECT);
  run_frame(tf, start, 70, "map off while case A's map is set up");
  frame++;
  start = least_start(70, 10);
  for (int f = 0; f < frames; f++) begin
    tf = ramp_frame(2, 128);
    label = $sformatf("case A frame %0d, 512 entries, 508 of them in the last row", f);
    // the map goes off at the last frame's end, so that the next one can be loaded
    if (f == frames - 1) write_at(start + 10, REG_CTRL, CTRL_CORRECT);
    run_frame(tf, start, 248, label);
    frame++;
    expect_reached(frame, words_a.size(), label);
    start = least_start(248, 128);
  end

  // case B's map and height come into use at the end of a frame without the map
  wait_map_in_use(0);
  load_map(0, words_b);
  if (start < cycle + 10) start = cycle + 10;
  tf = ramp_frame(2, 128);
  write_at(start + 10, REG_MAP_COUNT, words_b.size());
  write_at(start + 20, REG_FRAME_HEIGHT, 3);
  write_at(start + 30, REG_CTRL, CTRL_MAP | CTRL_CORRECT);
  run_frame(tf, start, 248, "map off while case B's map is set up");
  frame++;
  start = least_start(248, 128);
  for (int f = 0; f < frames; f++) begin
    tf = ramp_frame(3, 16);
    label = $sformatf("case B frame %0d, 500 entries of row 1 beyond the width", f);
    run_frame(tf, start, 136, label);
    frame++;
    expect_reached(frame, words_b.size(), label);
    start = least_start(136, 16);
  end
  wait (sum_checks_done == sum_checks);
endtask
