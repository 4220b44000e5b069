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

  // static map: isolated entries, a 2x2 block and a vertical pair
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
  // row 7: four entries in each of 8 beats, more than a 12-entry FIFO can serve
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
  for (int x = 2200; x < 2452; x++) take(7, x);
  random_positions(512 - statics.items.size(), 0, height - 1, 4 * beats, fill);
  foreach (fill.items[i]) statics.items.push_back(fill.items[i]);
  words_of(statics, words);
  foreach (words[i]) if ((words[i] >> 12) < 5) count_a++;
  foreach (words[i]) if ((words[i] >> 12) < 6) count_b++;

  load_map(0, words);
  configure(CTRL_MAP | CTRL_DETECT | CTRL_CORRECT, 128, 128, 2, height, count_a);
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
  int words[$];
  longint start;

  // row 3: ten alternating pixels in beats 200 to 203 (1, 4, 4, 1): 8 + floor(k/2) in every run
  alternating_group(group_a, 3, 803, 10);
  // row 0: eleven in beats 50 to 53 (2, 4, 4, 1): one beyond the limit
  alternating_group(group_b, 0, 202, 11);
  random_positions(10, 5, 5, 4 * beats, singles);
  add_fixed(statics, 4, 2500, 1);
  // row 1: two detections in each of 120 beats fill the insert buffer
  for (int b = 400; b < 520; b++) begin
    add_fixed(dense, 1, 4 * b, 1);
    add_fixed(dense, 1, 4 * b + 2, 1);
  end
  // row 0: 32 alternating pixels in beats 100 to 107, more than a 12-entry FIFO can serve
  alternating_group(burst, 0, 400, 32);
  random_positions(300, 0, 2, 4 * beats, room);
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
        write_at(start + 1000, REG_CTRL, CTRL_MAP | CTRL_LIST | CTRL_CORRECT);
        write_at(start + 1100, REG_CONFIRM_N, 1);
        label = "group at the limit flagged, table full";
      end
      5: begin
        plant(tf, room);
        plant(tf, group_b);
        plant(tf, burst);
        label = "confirmed list beyond the limit";
      end
      default: ;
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

  // configuration written after reset, used by frame 0
  words_of(first_map, words);
  load_map(0, words);
  configure(CTRL_ALL, 200, 150, 2, height, 20);
  settle();
  start = cycle + 10;

  for (int f = 0; f < 12; f++) begin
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
    tf = new_frame(rows, beats);
    if (f == 10) begin
      // row H right after the blanking of row H-1, row H+1 twenty cycles into the virtual row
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
            load_map(0, words);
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
    run_frame(tf, start, line_period, label, -1, 0, 0, ends_short);
    if (f == 4) begin
      // load at the frame boundary: the writes straddle the frame-end step
      words_of(third_map, words);
      load_map(8, words);
      write_ok(REG_MAP_COUNT, 14);
      write_ok(REG_CTRL, CTRL_ALL);
    end
    if (f == 7) start = last_tlast + 3 * line_period;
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

  random_positions(3 * offsets + 2, 0, height - 1, 4 * beats, statics);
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
  for (int f = 0; f < sweep_write + sweep_reset + 4; f++) begin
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
  int gap_row[4] = '{2, 1, 4, -1};
  int gap_beat[4] = '{100, 0, 200, 0};
  int gap_length[4] = '{5, 1, 3, 0};

  random_positions(6, 0, height - 1, 4 * beats, statics);
  add_fixed(persistent, 1, 401, 1);
  add_fixed(persistent, 1, 405, 0);
  add_fixed(persistent, 2, 399, 1);
  add_fixed(persistent, 3, 2, 1);
  random_positions(6, 0, height - 1, 4 * beats, persistent);
  words_of(statics, words);
  load_map(0, words);
  configure(CTRL_ALL, 128, 128, 2, height, words.size());
  settle();
  start = cycle + 10;
  for (int f = 0; f < 4; f++) begin
    tb_frame tf = new_frame(height, beats);
    plant(tf, statics);
    plant(tf, persistent);
    run_frame(tf, start, line_period, $sformatf("gap frame %0d", f), gap_row[f], gap_beat[f], gap_length[f]);
    start = next_start(line_period);
  end
endtask
