package dpc_model_pkg;

  // COUNT INDICES (register order from offset 0x040)
  localparam int DETECTIONS = 0;
  localparam int NEW_CANDIDATES = 1;
  localparam int PROMOTIONS = 2;
  localparam int DROPS = 3;
  localparam int INSERT_OVERFLOWS = 4;
  localparam int TABLE_FULL_DROPS = 5;
  localparam int MISSED_ENTRIES = 6;
  localparam int CORRECTED = 7;
  localparam int UNCORRECTABLE = 8;
  localparam int FRAMING_ERRORS = 9;
  localparam int SHORT_FRAMES = 10;
  localparam int EXTRA_ROWS = 11;
  localparam int COUNT_NUMBER = 12;

  localparam int LATENCY = 16;
  localparam int TABLE_HALF = 256;

  // Register values as written over APB
  typedef struct {
    bit map_enable;
    bit list_enable;
    bit detect_enable;
    bit correct_enable;
    int thresh_hot;
    int thresh_cold;
    int confirm_n;
    int frame_height;
    int map_count;
  } dpc_config;

  typedef struct {
    int row;
    int column;
    bit polarity;
    int counter;
  } dpc_entry;

  typedef struct {
    longint cycle;
    logic [47:0] data;
    bit user;
    bit last;
    bit data_known;
    int row;
    int beat;
  } dpc_beat;

  function automatic dpc_config config_from_registers(int ctrl, int thresh, int confirm_n, int height, int map_count);
    dpc_config c;
    c.map_enable = ctrl[0];
    c.list_enable = ctrl[1];
    c.detect_enable = ctrl[2];
    c.correct_enable = ctrl[3];
    c.thresh_hot = thresh & 'hfff;
    c.thresh_cold = (thresh >> 16) & 'hfff;
    c.confirm_n = confirm_n & 7;
    c.frame_height = height & 'hfff;
    c.map_count = map_count & 'h3ff;
    return c;
  endfunction

  function automatic string config_text(dpc_config c);
    return $sformatf("ctrl=%0d%0d%0d%0d hot=%0d cold=%0d n=%0d h=%0d mc=%0d", c.correct_enable, c.detect_enable,
                     c.list_enable, c.map_enable, c.thresh_hot, c.thresh_cold, c.confirm_n, c.frame_height, c.map_count);
  endfunction

  function automatic int effective_n(dpc_config c);
    return (c.confirm_n == 0) ? 1 : c.confirm_n;
  endfunction

  function automatic int effective_height(dpc_config c);
    return (c.frame_height == 0) ? 4096 : c.frame_height;
  endfunction

  function automatic int effective_map_count(dpc_config c);
    return (c.map_count > 512) ? 512 : c.map_count;
  endfunction

  function automatic int entry_position(dpc_entry e);
    return e.row * 4096 + e.column;
  endfunction

  // One row as driven: pixels and the port cycle of every beat
  class dpc_row;
    int beats;
    int pixel[];
    longint cycle[];

    function new(int beat_number);
      beats = beat_number;
      pixel = new[4 * beat_number];
      cycle = new[beat_number];
    endfunction

    function int gaps();
      int count = 0;
      for (int b = 1; b < beats; b++) begin
        if (cycle[b] != cycle[b - 1] + 1) count++;
      end
      return count;
    endfunction
  endclass

  // One frame as driven
  class dpc_frame;
    dpc_row rows[$];
    bit follows_short;   // previous frame ended by an early start of frame
    longint cut_cycle;   // start of the next frame when it comes before the last virtual beat, else 0
  endclass

  // Prediction of one frame under one configuration
  class dpc_result;
    dpc_config cfg;
    dpc_beat beats[$];
    longint counts[COUNT_NUMBER];
    bit counts_exact;
    longint miss_least;   // rows whose list breaks what the FIFO can serve: at least one miss each
    longint list_entries_reached;   // for the sum check beyond the burst limit
    int candidates;
    int line_period;
    int frame_count;
    dpc_entry old_list[$];
    longint last_output_cycle;
    bit short_frame;
  endclass

  class dpc_model;
    int insert_depth;
    int map_word[512];
    dpc_entry old_list[$];
    int line_period;
    int frame_count;
    bit has_last;
    dpc_config last_config;

    function new(int depth);
      insert_depth = depth;
      foreach (map_word[i]) map_word[i] = 0;
      pclk_reset();
    endfunction

    // pclk domain reset: list empty, measured period at its reset value
    function void pclk_reset();
      old_list.delete();
      line_period = 1080;
      frame_count = 0;
      has_last = 0;
    endfunction

    function void commit(dpc_result r);
      old_list = r.old_list;
      line_period = r.line_period;
      frame_count = r.frame_count;
      last_config = r.cfg;
      has_last = 1;
    endfunction

    function dpc_model copy();
      dpc_model other = new(insert_depth);
      other.map_word = map_word;
      other.old_list = old_list;
      other.line_period = line_period;
      other.frame_count = frame_count;
      other.has_last = has_last;
      other.last_config = last_config;
      return other;
    endfunction

    // Same list state and registers that the next frame depends on
    function bit same_state(dpc_model other);
      if (other.old_list.size() != old_list.size() || other.line_period != line_period || other.frame_count != frame_count) return 0;
      foreach (old_list[i]) begin
        if (old_list[i] != other.old_list[i]) return 0;
      end
      return 1;
    endfunction

    // LIST MERGE
    // Walks one list over the real beats of the frame. Returns the flagged pixels, the missed count,
    // and whether the list breaks the burst limit in some row. The walk retires every entry up to the
    // last pixel of the last merged beat, so it already counts what the merge drains after that beat.
    function automatic void merge_list(dpc_frame f, int rows_merged, dpc_entry list[$], bit candidate_table,
                                       ref bit flag[][], output longint missed, output longint flagged,
                                       output bit over_limit, output longint miss_rows, ref bit row_unknown[]);
      int i = 0;
      missed = 0;
      flagged = 0;
      over_limit = 0;
      miss_rows = 0;
      for (int y = 0; y < rows_merged; y++) begin
        dpc_row row = f.rows[y];
        int start_index;
        bit suppress = (y == 0) && f.follows_short;
        start_index = i;
        for (int b = 0; b < row.beats; b++) begin
          int first = y * 4096 + 4 * b;
          // row 0 entries after an early start of frame are never counted, also when a later row retires them
          while (i < list.size() && entry_position(list[i]) < first) begin
            if (!f.follows_short || list[i].row != 0) missed++;
            i++;
          end
          while (i < list.size() && entry_position(list[i]) < first + 4) begin
            if (!suppress) begin
              flag[y][entry_position(list[i]) - first + 4 * b] = 1;
              flagged++;
            end
            i++;
          end
        end
        // burst limit over every run of beats in this row
        begin
          int beat_of[$] = {};
          bit certain = 0;
          // an entry that an earlier row left, beyond its width or after an early start of frame, retires
          // behind this row's first beat and loads the FIFO there; row 0's entries after an early start are
          // never counted, so a row that retires them gives no certain miss
          bit exempt_here = 0;
          for (int j = start_index; j < i; j++) begin
            beat_of.push_back(list[j].row == y ? list[j].column / 4 : 0);
            if (f.follows_short && list[j].row == 0) exempt_here = 1;
          end
          for (int a = 0; a < beat_of.size(); a++) begin
            for (int z = a; z < beat_of.size(); z++) begin
              int k = beat_of[z] - beat_of[a] + 1;
              int limit = candidate_table ? 8 + k / 2 : 8 + k;
              // from a full FIFO the static map serves 8 + k entries in k beats, or the 12 it holds when k is 3; a
              // 12-entry FIFO refilled with at most one word a cycle cannot serve more than 12 + k
              if (!candidate_table && z - a + 1 > limit && z - a + 1 > 12) certain = 1;
              if (z - a + 1 > 12 + k) certain = 1;
              if (z - a + 1 > limit) begin
                over_limit = 1;
                for (int u = y - 1; u <= y + 1; u++) begin
                  if (u >= 0 && u < row_unknown.size()) row_unknown[u] = 1;
                end
              end
            end
          end
          if (certain && !suppress && !exempt_here) miss_rows++;
        end
      end
    endfunction

    // PIXEL FUNCTION
    function automatic void window_values(dpc_frame f, bit flag[][], int r, int x, int height, int rows_real, int width_pixels,
                                          output int n, output int v[8]);
      n = 0;
      for (int dy = -1; dy <= 1; dy++) begin
        for (int dx = -1; dx <= 1; dx++) begin
          int yy = r + dy;
          int xx = x + dx;
          if (dy == 0 && dx == 0) continue;
          if (yy < 0 || yy >= height || yy >= rows_real) continue;
          if (xx < 0 || xx >= width_pixels) continue;
          if (xx >= 4 * f.rows[yy].beats) continue;
          if (flag[yy][xx]) continue;
          v[n] = f.rows[yy].pixel[xx];
          n++;
        end
      end
      for (int a = 1; a < n; a++) begin
        int t = v[a];
        int j = a - 1;
        while (j >= 0 && v[j] > t) begin
          v[j + 1] = v[j];
          j--;
        end
        v[j + 1] = t;
      end
    endfunction

    // One output pixel: detection on the raw centre, correction of a flagged centre
    function automatic void pixel_lane(dpc_frame f, bit flag[][], int r, int x, int height, int rows_real, int width_pixels,
                                       dpc_config cfg, output int out_value, output bit hot, output bit cold,
                                       output bit corrected, output bit uncorrectable);
      int c;
      int n;
      int v[8];
      hot = 0;
      cold = 0;
      corrected = 0;
      uncorrectable = 0;
      c = (x < 4 * f.rows[r].beats) ? f.rows[r].pixel[x] : 0;
      window_values(f, flag, r, x, height, rows_real, width_pixels, n, v);
      out_value = c;
      if (cfg.detect_enable && n >= 2) begin
        if (c > v[n - 2] + cfg.thresh_hot) hot = 1;
        else if (c < v[1] - cfg.thresh_cold) cold = 1;
      end
      if (cfg.correct_enable && x < 4 * f.rows[r].beats && flag[r][x]) begin
        if (n >= 1) begin
          out_value = v[(n - 1) / 2];
          corrected = 1;
        end else begin
          uncorrectable = 1;
        end
      end
    endfunction

    // FRAME PREDICTION
    // Predicts every output beat, the counts and the next old list of one frame under one configuration
    function automatic dpc_result predict(dpc_frame f, dpc_config cfg);
      dpc_result res = new();
      int height = effective_height(cfg);
      int n_confirm = effective_n(cfg);
      int received = f.rows.size();
      int rows_real = (received < height) ? received : height;
      bit short_frame = (received < height);
      int rows_out = short_frame ? received - 1 : height;
      bit cut = 0;
      bit flag[][];
      bit row_unknown[];
      dpc_entry static_list[$] = {};
      dpc_entry confirmed_list[$] = {};
      longint missed;
      longint flagged;
      bit over_limit;
      longint certain;
      longint lane_hot[][];
      longint lane_cold[][];
      int lmeas = line_period;
      int virtual_beats = 0;

      res.cfg = cfg;
      res.counts_exact = 1;
      res.miss_least = 0;
      res.short_frame = short_frame;
      foreach (res.counts[i]) res.counts[i] = 0;
      if (rows_out < 0) rows_out = 0;

      // line period measurement, framing
      // rows after the last one are not rows of the frame
      for (int y = 1; y < rows_real; y++) begin
        longint d = f.rows[y].cycle[0] - f.rows[y - 1].cycle[0];
        lmeas = (d > 65535) ? 65535 : int'(d);
      end
      for (int y = 0; y < received; y++) begin
        if (y >= height) begin
          res.counts[EXTRA_ROWS]++;
          continue;
        end
        res.counts[FRAMING_ERRORS] += f.rows[y].gaps();
        if (y > 0 && f.rows[y].beats != f.rows[y - 1].beats) res.counts[FRAMING_ERRORS]++;
      end
      if (short_frame) res.counts[SHORT_FRAMES] = 1;
      // rows after the last one neither end the wait nor cut the virtual row; a start of frame before the
      // last virtual beat does, and only the virtual beats issued before it pace an output
      virtual_beats = (rows_real > 0) ? f.rows[rows_real - 1].beats : 0;
      if (!short_frame && f.cut_cycle > 0 && rows_real > 0) begin
        longint virtual_start = f.rows[rows_real - 1].cycle[0] + lmeas;
        if (f.cut_cycle < virtual_start + virtual_beats) begin
          cut = 1;
          virtual_beats = (f.cut_cycle > virtual_start) ? int'(f.cut_cycle - virtual_start) : 0;
          res.counts[SHORT_FRAMES] = 1;
        end
      end
      res.short_frame = short_frame || cut;

      // merge flags
      flag = new[rows_real];
      row_unknown = new[rows_real];
      for (int y = 0; y < rows_real; y++) begin
        flag[y] = new[4 * f.rows[y].beats];
        foreach (flag[y][x]) flag[y][x] = 0;
        row_unknown[y] = 0;
      end
      if (cfg.map_enable) begin
        for (int i = 0; i < effective_map_count(cfg); i++) begin
          dpc_entry e;
          e.row = (map_word[i] >> 12) & 'hfff;
          e.column = map_word[i] & 'hfff;
          e.polarity = 0;
          e.counter = 0;
          static_list.push_back(e);
        end
      end
      if (cfg.list_enable) begin
        foreach (old_list[i]) begin
          if (old_list[i].counter >= n_confirm) confirmed_list.push_back(old_list[i]);
        end
      end
      res.list_entries_reached = 0;
      merge_list(f, rows_real, static_list, 0, flag, missed, flagged, over_limit, certain, row_unknown);
      res.counts[MISSED_ENTRIES] += missed;
      res.list_entries_reached += missed + flagged;
      if (over_limit) res.counts_exact = 0;
      res.miss_least += certain;
      merge_list(f, rows_real, confirmed_list, 1, flag, missed, flagged, over_limit, certain, row_unknown);
      res.counts[MISSED_ENTRIES] += missed;
      res.list_entries_reached += missed + flagged;
      if (over_limit) res.counts_exact = 0;
      res.miss_least += certain;
      // old list read by the confirmation shares the same port and limit
      begin
        bit scratch[][];
        bit scratch_unknown[];
        longint m;
        longint g;
        bit o;
        longint sure;
        scratch = new[rows_real];
        scratch_unknown = new[rows_real];
        for (int y = 0; y < rows_real; y++) begin
          scratch[y] = new[4 * f.rows[y].beats];
        end
        merge_list(f, rows_real, old_list, 1, scratch, m, g, o, sure, scratch_unknown);
        // without detections every old entry is dropped, however late it is read
        if (o && cfg.detect_enable) res.counts_exact = 0;
      end

      // output rows and detections
      lane_hot = new[rows_out];
      lane_cold = new[rows_out];
      for (int r = 0; r < rows_out; r++) begin
        int pace_beats;
        longint arrival[];
        int width_pixels;
        bit pace_real = (r + 1 < rows_real);
        if (pace_real) begin
          pace_beats = f.rows[r + 1].beats;
          arrival = new[pace_beats];
          foreach (arrival[b]) arrival[b] = f.rows[r + 1].cycle[b];
        end else begin
          pace_beats = virtual_beats;
          arrival = new[pace_beats];
          foreach (arrival[b]) arrival[b] = f.rows[r].cycle[0] + lmeas + b;
        end
        width_pixels = 4 * pace_beats;
        lane_hot[r] = new[pace_beats];
        lane_cold[r] = new[pace_beats];
        for (int b = 0; b < pace_beats; b++) begin
          dpc_beat ob;
          bit known = !row_unknown[r] && (!pace_real || f.rows[r].beats == pace_beats);
          if (r > 0 && f.rows[r - 1].beats != f.rows[r].beats) known = 0;
          ob.cycle = (b < pace_beats - 1) ? arrival[b + 1] + LATENCY - 1 : arrival[b] + LATENCY;
          ob.user = (r == 0) && (b == 0);
          ob.last = (b == pace_beats - 1);
          ob.data = '0;
          lane_hot[r][b] = 0;
          lane_cold[r][b] = 0;
          for (int k = 0; k < 4; k++) begin
            int out_value;
            bit hot;
            bit cold;
            bit corrected;
            bit uncorrectable;
            pixel_lane(f, flag, r, 4 * b + k, height, rows_real, width_pixels, cfg, out_value, hot, cold, corrected, uncorrectable);
            if (hot) lane_hot[r][b] |= (1 << k);
            if (cold) lane_cold[r][b] |= (1 << k);
            if (corrected) res.counts[CORRECTED]++;
            if (uncorrectable) res.counts[UNCORRECTABLE]++;
            ob.data[12 * k +: 12] = out_value[11:0];
          end
          res.counts[DETECTIONS] += $countones(lane_hot[r][b][3:0]) + $countones(lane_cold[r][b][3:0]);
          ob.data_known = known;
          ob.row = r;
          ob.beat = b;
          res.beats.push_back(ob);
        end
      end
      if (res.beats.size() > 0) res.last_output_cycle = res.beats[res.beats.size() - 1].cycle;
      else res.last_output_cycle = 0;

      // TEMPORAL CONFIRMATION
      begin
        int head = 0;
        dpc_entry accepted[$] = {};
        int occupancy = 0;
        longint last_time = 0;
        bit started = 0;
        int beat_index = 0;
        for (int r = 0; r < rows_out; r++) begin
          for (int b = 0; b < lane_hot[r].size(); b++) begin
            int first = r * 4096 + 4 * b;
            longint t = res.beats[beat_index].cycle;
            beat_index++;
            // step 1: entries behind the beat
            while (head < old_list.size() && entry_position(old_list[head]) < first) begin
              res.counts[DROPS]++;
              head++;
            end
            // drain one entry per cycle, accepted in an earlier cycle
            if (started) begin
              longint drained = t - last_time;
              if (drained > occupancy) drained = occupancy;
              occupancy -= int'(drained);
            end
            started = 1;
            last_time = t;
            for (int k = 0; k < 4; k++) begin
              int p = first + k;
              bit hot = lane_hot[r][b][k];
              bit cold = lane_cold[r][b][k];
              bit detected = hot || cold;
              bit centre_flag = (4 * b + k < 4 * f.rows[r].beats) ? flag[r][4 * b + k] : 0;
              bit unmatched = detected;
              if (head < old_list.size() && entry_position(old_list[head]) == p) begin
                dpc_entry e = old_list[head];
                head++;
                if (detected && (e.polarity == hot)) begin
                  unmatched = 0;
                  if (e.counter >= n_confirm || !centre_flag) begin
                    dpc_entry carry = e;
                    carry.counter = (e.counter < 7) ? e.counter + 1 : 7;
                    if (occupancy < insert_depth) begin
                      occupancy++;
                      accepted.push_back(carry);
                      if (carry.counter == n_confirm && e.counter < n_confirm) res.counts[PROMOTIONS]++;
                    end else begin
                      res.counts[INSERT_OVERFLOWS]++;
                    end
                  end else begin
                    res.counts[DROPS]++;
                  end
                end else begin
                  res.counts[DROPS]++;
                end
              end
              if (unmatched && !centre_flag) begin
                int committed = accepted.size() + (old_list.size() - head);
                if (committed >= TABLE_HALF) begin
                  res.counts[TABLE_FULL_DROPS]++;
                end else if (occupancy < insert_depth) begin
                  dpc_entry fresh;
                  fresh.row = r;
                  fresh.column = 4 * b + k;
                  fresh.polarity = hot;
                  fresh.counter = 1;
                  occupancy++;
                  accepted.push_back(fresh);
                  res.counts[NEW_CANDIDATES]++;
                  if (n_confirm == 1) res.counts[PROMOTIONS]++;
                end else begin
                  res.counts[INSERT_OVERFLOWS]++;
                end
              end
            end
          end
        end
        if (short_frame || cut) begin
          res.old_list = old_list;
        end else begin
          res.counts[DROPS] += old_list.size() - head;
          res.old_list = accepted;
        end
      end
      res.candidates = res.old_list.size();
      res.line_period = lmeas;
      res.frame_count = (frame_count + 1) & 'hffff;
      return res;
    endfunction
  endclass

endpackage
