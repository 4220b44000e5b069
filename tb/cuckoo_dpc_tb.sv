`timescale 1ns/1ps

module cuckoo_dpc_tb;
  import dpc_model_pkg::*;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_THRESH = 12'h004;
  localparam logic [11:0] REG_CONFIRM_N = 12'h008;
  localparam logic [11:0] REG_FRAME_HEIGHT = 12'h00C;
  localparam logic [11:0] REG_MAP_COUNT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_MAP_ADDR = 12'h018;
  localparam logic [11:0] REG_MAP_DATA = 12'h01C;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h020;
  localparam logic [11:0] REG_LINE_PERIOD = 12'h024;
  localparam logic [11:0] REG_CANDIDATES = 12'h028;
  localparam logic [11:0] REG_ID = 12'h02C;
  localparam logic [11:0] REG_COUNTS = 12'h040;

  localparam int CTRL_MAP = 1;
  localparam int CTRL_LIST = 2;
  localparam int CTRL_DETECT = 4;
  localparam int CTRL_CORRECT = 8;
  localparam int CTRL_ALL = 15;

  localparam int KIND_FRAME = 0;
  localparam int KIND_ABORTED = 1;
  localparam int KIND_RESET = 2;

  // PORTS
  logic pclk = 0;
  logic prst_n = 0;
  logic [47:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tuser = 0;
  logic s_axis_tlast = 0;
  wire [47:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tuser;
  wire m_axis_tlast;
  logic apb_clk = 0;
  logic apb_rst_n = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cuckoo_dpc dut (
    .pclk(pclk),
    .prst_n(prst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real pclk_period = 12.35;
  real apb_period = 25.0;
  string test_name = "workload";
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($test$plusargs("debug")) debug = 1;
    if (!$value$plusargs("period_ns=%f", pclk_period)) pclk_period = 12.35;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // apb_clk starts at an offset that is no multiple of the pclk period
  initial begin
    #(3.7183);
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  always @(posedge pclk) cycle = cycle + 1;

  // ERRORS
  int errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 60) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // RESET TRACKING
  int prst_events = 0;
  longint prst_cycles[$];
  int apb_reset_events = 0;
  longint apb_reset_cycles[$];
  longint prst_release_cycle = 0;

  always @(negedge prst_n) begin
    prst_events++;
    prst_cycles.push_back(cycle);
  end

  always @(posedge prst_n) prst_release_cycle = cycle;

  // REGISTER AND MAP MODEL
  int reg_ctrl = 0;
  int reg_thresh = 'h0080_0080;
  int reg_n = 3;
  int reg_height = 'hc00;
  int reg_map_count = 0;
  int reg_map_addr = 0;
  int map_word[512];
  bit map_written[512];
  longint snapshot_cycle[$];
  dpc_config snapshot_config[$];
  bit apb_in_reset = 1;
  int insert_depth = 40;

  function automatic dpc_config current_config();
    return config_from_registers(reg_ctrl, reg_thresh, reg_n, reg_height, reg_map_count);
  endfunction

  function automatic void push_snapshot();
    snapshot_cycle.push_back(cycle);
    snapshot_config.push_back(current_config());
  endfunction

  always @(negedge apb_rst_n) begin
    apb_reset_events++;
    apb_reset_cycles.push_back(cycle);
    apb_in_reset = 1;
    reg_ctrl = 0;
    reg_thresh = 'h0080_0080;
    reg_n = 3;
    reg_height = 'hc00;
    reg_map_count = 0;
    reg_map_addr = 0;
  end

  always @(posedge apb_rst_n) begin
    apb_in_reset = 0;
    push_snapshot();
  end

  // APB MASTER
  bit apb_lock = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
    int reset_mark;
    int waits;
    while (apb_lock) @(negedge apb_clk);
    apb_lock = 1;
    // the master is held in reset with the slave
    do @(negedge apb_clk); while (apb_rst_n !== 1'b1);
    reset_mark = apb_reset_events;
    waits = 0;
    aborted = 0;
    rdata = '0;
    slverr = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_clk);
    apb_penable = 1;
    forever begin
      #1;
      if (apb_reset_events != reset_mark) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        if (write && rdata !== '0) error($sformatf("PRDATA %h during a write to 0x%03h", rdata, address));
        @(posedge apb_clk);
        if (apb_reset_events != reset_mark || !apb_rst_n) aborted = 1;
        else if (write && !slverr) apply_write(address, wdata);
        break;
      end
      waits++;
      if (waits > 3000) begin
        error($sformatf("APB access to 0x%03h: PREADY stayed low", address));
        aborted = 1;
        break;
      end
      @(negedge apb_clk);
    end
    if (!aborted) begin
      if (^rdata === 1'bx && !write) error($sformatf("APB read of 0x%03h returned X", address));
      if (apb_pslverr === 1'bx) error("PSLVERR is X at the end of an access");
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_lock = 0;
  endtask

  // A write that completed OKAY updates the bench's register and map model at its completing edge
  function automatic void apply_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CTRL: reg_ctrl = data & 'hf;
      REG_THRESH: reg_thresh = data & 'h0fff_0fff;
      REG_CONFIRM_N: reg_n = data & 7;
      REG_FRAME_HEIGHT: reg_height = data & 'hfff;
      REG_MAP_COUNT: reg_map_count = data & 'h3ff;
      REG_MAP_ADDR: reg_map_addr = data & 'h1ff;
      REG_MAP_DATA: begin
        map_word[reg_map_addr] = data & 'hff_ffff;
        map_written[reg_map_addr] = 1;
        reg_map_addr = (reg_map_addr + 1) & 'h1ff;
      end
      default: ;
    endcase
    if (address <= REG_MAP_COUNT) push_snapshot();
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output bit slverr, output bit aborted);
    logic [31:0] unused;
    apb_transfer(1, address, data, unused, slverr, aborted);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit slverr;
    bit aborted;
    reg_write(address, data, slverr, aborted);
    if (slverr || aborted) error($sformatf("APB write 0x%03h <= 0x%08h: slverr %0d aborted %0d", address, data, slverr, aborted));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output bit slverr, output bit aborted);
    apb_transfer(0, address, 0, data, slverr, aborted);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit slverr;
    bit aborted;
    read_reg(address, data, slverr, aborted);
    if (aborted || slverr || data !== expected)
      error($sformatf("%s: read 0x%03h expected 0x%08h got 0x%08h slverr %0d aborted %0d", what, address, expected, data, slverr, aborted));
  endtask

  task automatic configure(int ctrl, int thresh_hot, int thresh_cold, int confirm_n, int height, int map_count);
    write_ok(REG_FRAME_HEIGHT, height);
    write_ok(REG_THRESH, (thresh_cold << 16) | thresh_hot);
    write_ok(REG_CONFIRM_N, confirm_n);
    write_ok(REG_MAP_COUNT, map_count);
    write_ok(REG_CTRL, ctrl);
  endtask

  // Waits until the pclk copy of MAP_ENABLE reads as given
  task automatic wait_map_in_use(bit value);
    logic [31:0] data;
    bit slverr;
    bit aborted;
    longint deadline = cycle + 40000;
    do begin
      read_reg(REG_STATUS, data, slverr, aborted);
      if (cycle > deadline) begin
        error($sformatf("STATUS.MAP_IN_USE never became %0d", value));
        return;
      end
    end while (aborted || slverr || data[0] !== value);
  endtask

  // Loads words from a start address; every write must complete OKAY
  task automatic load_map(int start, int words[$]);
    write_ok(REG_MAP_ADDR, start);
    foreach (words[i]) write_ok(REG_MAP_DATA, words[i]);
  endtask

  // FRAME RECORDS
  class tb_frame;
    dpc_frame frame;
    int kind;
    dpc_beat observed[$];
    longint sof_cycle;
    longint window_start;
    longint window_end;
    longint reset_cycle;
    longint done_cycle;
    int map_word[512];
    bit map_written[512];
    bit first_after_reset;
    bit figures;
    int line_period;
    int row_shift[int];   // cycles added to a row's start
    bit keep_config;      // the step before this frame kept the configuration in use
    int short_counted;    // SHORT_FRAMES counted here for a start of frame inside a frame-end step
    int framing_moved;    // FRAMING_ERRORS that a late frame-end step moves into this frame's counts
    string label;
    function new();
      frame = new();
      kind = KIND_FRAME;
    endfunction
  endclass

  tb_frame pending[$];
  dpc_beat observed[$];

  // OUTPUT MONITOR
  // between beats TUSER and TLAST are low and TDATA holds the last beat, or 0 after the pclk reset
  logic [47:0] held_tdata = '0;

  always @(negedge prst_n) held_tdata = '0;

  always @(negedge pclk) begin
    if (m_axis_tvalid === 1'b0 && prst_n === 1'b1 && cycle > 20) begin
      if (m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0) error($sformatf("TUSER %b TLAST %b while TVALID is low", m_axis_tuser, m_axis_tlast));
      if (m_axis_tdata !== held_tdata) error($sformatf("TDATA %h while TVALID is low, last beat %h", m_axis_tdata, held_tdata));
    end
    if (m_axis_tvalid === 1'b1) held_tdata = m_axis_tdata;
    if (m_axis_tvalid === 1'b1) begin
      dpc_beat ob;
      ob.cycle = cycle;
      ob.data = m_axis_tdata;
      ob.user = m_axis_tuser;
      ob.last = m_axis_tlast;
      ob.data_known = 1;
      ob.row = -1;
      ob.beat = -1;
      observed.push_back(ob);
    end else if (m_axis_tvalid !== 1'b0 && prst_n === 1'b1 && cycle > 20) begin
      error("m_axis_tvalid is X or Z");
    end
  end

  // PIXEL DRIVER
  longint last_tlast = 0;
  longint step_floor = 0;
  bit frame_after_reset = 1;
  bit next_follows_short = 0;
  int driver_line_period = 1080;
  longint input_beats = 0;

  task automatic drive_idle();
    s_axis_tvalid = 0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    s_axis_tdata = {$urandom, $urandom};
  endtask

  task automatic at_cycle(longint target);
    do @(negedge pclk); while (cycle < target);
    if (cycle > target) error($sformatf("driver late for cycle %0d", target));
  endtask

  // Drives one frame from cycle start with the given line period. A gap of gap_length idle cycles
  // follows beat gap_beat of row gap_row. Returns once the frame's last output is due.
  task automatic run_frame(tb_frame frame_record, longint start, int line_period, string label,
                           int gap_row = -1, int gap_beat = 0, int gap_length = 0, bit ends_short = 0);
    int prst_mark = prst_events;
    int rows = frame_record.frame.rows.size();
    longint done;
    longint last_start;
    frame_record.label = label;
    frame_record.sof_cycle = start;
    frame_record.first_after_reset = frame_after_reset;
    frame_record.window_start = frame_after_reset ? start - 1024 : step_floor;
    frame_record.window_end = next_follows_short ? start + line_period : start;
    frame_record.frame.follows_short = next_follows_short;
    frame_record.line_period = line_period;
    frame_record.map_word = map_word;
    frame_record.map_written = map_written;
    for (int r = 0; r < rows; r++) begin
      dpc_row row = frame_record.frame.rows[r];
      longint next = start + longint'(r) * line_period;
      if (frame_record.row_shift.exists(r)) next += frame_record.row_shift[r];
      for (int b = 0; b < row.beats; b++) begin
        at_cycle(next);
        s_axis_tvalid = 1;
        for (int k = 0; k < 4; k++) s_axis_tdata[12 * k +: 12] = row.pixel[4 * b + k][11:0];
        s_axis_tuser = (r == 0) && (b == 0);
        s_axis_tlast = (b == row.beats - 1);
        row.cycle[b] = cycle;
        input_beats++;
        next = cycle + 1;
        if (r == gap_row && b == gap_beat) begin
          @(negedge pclk);
          drive_idle();
          next = cycle + gap_length;
        end
      end
      @(negedge pclk);
      drive_idle();
      last_tlast = row.cycle[row.beats - 1];
    end
    last_start = frame_record.frame.rows[rows - 1].cycle[0];
    if (rows > 1) driver_line_period = line_period;
    if (ends_short) done = last_tlast + 24;
    else done = last_start + driver_line_period + frame_record.frame.rows[rows - 1].beats + 24;
    // the frame-end step cannot start before the last row's output
    step_floor = ends_short ? last_tlast : last_start + driver_line_period + frame_record.frame.rows[rows - 1].beats + 8;
    frame_after_reset = 0;
    next_follows_short = ends_short;
    if (frame_record.frame.cut_cycle > 0) begin
      // the next start of frame comes before the last virtual beat: return in time to drive it, and
      // collect this frame's last outputs, which leave up to 17 cycles after it, in the background
      step_floor = frame_record.frame.cut_cycle;
      next_follows_short = 1;
      at_cycle(frame_record.frame.cut_cycle - 1);
      fork
        begin
          at_cycle(frame_record.frame.cut_cycle + 20);
          finish_frame(frame_record, prst_mark);
        end
      join_none
      return;
    end
    at_cycle(done);
    finish_frame(frame_record, prst_mark);
  endtask

  task automatic finish_frame(tb_frame frame_record, int prst_mark);
    frame_record.done_cycle = cycle;
    frame_record.observed = observed;
    observed.delete();
    if (prst_events != prst_mark) begin
      frame_record.kind = KIND_ABORTED;
      frame_record.reset_cycle = prst_cycles[prst_cycles.size() - 1];
    end
    pending.push_back(frame_record);
  endtask

  // Next start of frame after the last one: two line periods and 512 cycles after its TLAST at least
  function automatic longint next_start(int line_period, int extra = 0);
    longint gap = 2 * longint'(line_period);
    if (gap < 512) gap = 512;
    return last_tlast + gap + 8 + extra;
  endfunction

  // RESETS
  task automatic pclk_reset_pulse(real length_ns);
    tb_frame mark = new();
    mark.kind = KIND_RESET;
    prst_n = 0;
    pending.push_back(mark);
    frame_after_reset = 1;
    next_follows_short = 0;
    driver_line_period = 1080;
    #(length_ns);
    prst_n = 1;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_rst_n = 0;
    #(length_ns);
    apb_rst_n = 1;
  endtask

  // CHECKER
  dpc_model model;
  dpc_model states[$];
  bit checker_busy = 0;
  int frames_checked = 0;
  longint figure_out_pixels = 0;
  longint figure_in_beats = 0;
  longint figure_latency = -1000000;
  int verbose_beats = 6;
  int count_read_delay = 0;
  bit debug = 0;

  function automatic bit reset_since(longint from_cycle);
    foreach (prst_cycles[i]) if (prst_cycles[i] >= from_cycle) return 1;
    foreach (apb_reset_cycles[i]) if (apb_reset_cycles[i] >= from_cycle) return 1;
    return 0;
  endfunction

  function automatic bit apb_reset_between(longint from_cycle, longint to_cycle);
    foreach (apb_reset_cycles[i]) if (apb_reset_cycles[i] <= to_cycle && apb_reset_cycles[i] >= from_cycle - 400) return 1;
    return 0;
  endfunction

  function automatic bit same_config(dpc_config a, dpc_config b);
    return a.map_enable == b.map_enable && a.list_enable == b.list_enable && a.detect_enable == b.detect_enable
        && a.correct_enable == b.correct_enable && a.thresh_hot == b.thresh_hot && a.thresh_cold == b.thresh_cold
        && a.confirm_n == b.confirm_n && a.frame_height == b.frame_height && a.map_count == b.map_count;
  endfunction

  // Every register state that the frame-end step before this frame may have copied
  function automatic void candidate_configs(tb_frame tf, ref dpc_config list[$]);
    int active = -1;
    list.delete();
    // a skipped or timed-out transfer leaves exactly the configuration of the frame before
    if (tf.keep_config) begin
      foreach (states[k]) begin
        bit seen = 0;
        if (!states[k].has_last) continue;
        foreach (list[j]) if (same_config(list[j], states[k].last_config)) seen = 1;
        if (!seen) list.push_back(states[k].last_config);
      end
      return;
    end
    foreach (snapshot_cycle[i]) begin
      if (snapshot_cycle[i] <= tf.window_start) active = i;
    end
    if (active >= 0) list.push_back(snapshot_config[active]);
    foreach (snapshot_cycle[i]) begin
      if (snapshot_cycle[i] > tf.window_start && snapshot_cycle[i] <= tf.window_end) begin
        bit seen = 0;
        foreach (list[j]) if (same_config(list[j], snapshot_config[i])) seen = 1;
        if (!seen) list.push_back(snapshot_config[i]);
      end
    end
    if (!tf.first_after_reset && apb_reset_between(tf.window_start, tf.window_end)) begin
      foreach (states[k]) begin
        bit seen = 0;
        if (!states[k].has_last) continue;
        foreach (list[j]) if (same_config(list[j], states[k].last_config)) seen = 1;
        if (!seen) list.push_back(states[k].last_config);
      end
    end
  endfunction

  function automatic int compare_beats(dpc_result res, tb_frame tf, bit verbose);
    int mismatches = 0;
    int total = 0;
    int shown = 0;
    total = res.beats.size();
    if (tf.observed.size() > total) total = tf.observed.size();
    for (int i = 0; i < total; i++) begin
      string text = "";
      if (i >= res.beats.size()) begin
        text = $sformatf("unexpected beat cycle %0d data %h user %0d last %0d", tf.observed[i].cycle, tf.observed[i].data,
                         tf.observed[i].user, tf.observed[i].last);
      end else if (i >= tf.observed.size()) begin
        text = $sformatf("missing beat row %0d beat %0d: expected cycle %0d data %h", res.beats[i].row, res.beats[i].beat,
                         res.beats[i].cycle, res.beats[i].data);
      end else begin
        dpc_beat e = res.beats[i];
        dpc_beat g = tf.observed[i];
        if (e.cycle != g.cycle || e.user != g.user || e.last != g.last || (e.data_known && e.data !== g.data)) begin
          text = $sformatf("row %0d beat %0d: expected cycle %0d data %h user %0d last %0d, got cycle %0d data %h user %0d last %0d",
                           e.row, e.beat, e.cycle, e.data, e.user, e.last, g.cycle, g.data, g.user, g.last);
        end
      end
      if (text != "") begin
        mismatches++;
        if (verbose && shown < verbose_beats) begin
          error($sformatf("frame '%s' %s", tf.label, text));
          shown++;
        end
      end
    end
    if (verbose && mismatches > shown) error($sformatf("frame '%s': %0d mismatching beats in all", tf.label, mismatches));
    return mismatches;
  endfunction

  string count_name[15] = '{"DETECTIONS", "NEW_CANDIDATES", "PROMOTIONS", "DROPS", "INSERT_OVERFLOWS",
                            "TABLE_FULL_DROPS", "MISSED_ENTRIES", "CORRECTED", "UNCORRECTABLE", "FRAMING_ERRORS",
                            "SHORT_FRAMES", "EXTRA_ROWS", "FRAME_COUNT", "LINE_PERIOD", "CANDIDATES"};

  function automatic void expected_counts(dpc_result res, ref longint value[15]);
    for (int i = 0; i < COUNT_NUMBER; i++) value[i] = res.counts[i] & 'hff_ffff;
    value[12] = res.frame_count & 'hffff;
    value[13] = res.line_period & 'hffff;
    value[14] = res.candidates;
  endfunction

  function automatic int compare_counts(dpc_result res, longint got[15], tb_frame tf, bit verbose);
    longint want[15];
    int mismatches = 0;
    expected_counts(res, want);
    for (int i = 0; i < 15; i++) begin
      bit sum_rule = !res.counts_exact && (i == MISSED_ENTRIES || i == CORRECTED || i == UNCORRECTABLE);
      if (!sum_rule && got[i] != want[i]) begin
        mismatches++;
        if (verbose) error($sformatf("frame '%s' %s: expected %0d got %0d", tf.label, count_name[i], want[i], got[i]));
      end
    end
    if (!res.counts_exact) begin
      longint sum = got[MISSED_ENTRIES] + got[CORRECTED] + got[UNCORRECTABLE];
      if (got[MISSED_ENTRIES] < res.miss_least || sum != res.list_entries_reached) begin
        mismatches++;
        if (verbose) error($sformatf("frame '%s' beyond the burst limit: MISSED %0d (at least %0d), MISSED+CORRECTED+UNCORRECTABLE %0d expected %0d",
                                     tf.label, got[MISSED_ENTRIES], res.miss_least, sum, res.list_entries_reached));
      end else if (verbose) begin
        $display("frame '%s' beyond the burst limit: MISSED %0d, CORRECTED %0d, UNCORRECTABLE %0d, %0d entries reached",
                 tf.label, got[MISSED_ENTRIES], got[CORRECTED], got[UNCORRECTABLE], res.list_entries_reached);
      end
    end
    return mismatches;
  endfunction

  // Reads the counts of one frame once its frame-end step has copied them; available = 0 when a reset
  // took them and the bench could not read them whole
  task automatic read_counts(tb_frame tf, int expected_frame, ref longint got[15], output bit available);
    logic [31:0] data;
    bit slverr;
    bit aborted;
    longint deadline;
    available = 0;
    while (cycle < tf.done_cycle + count_read_delay) @(negedge pclk);
    deadline = cycle + (reset_since(tf.sof_cycle - 2000) ? 1500 : 30000);
    forever begin
      read_reg(REG_FRAME_COUNT, data, slverr, aborted);
      if (debug) $display("DEBUG cycle %0d frame '%s': FRAME_COUNT %0d, expected %0d, aborted %0d", cycle, tf.label, data, expected_frame, aborted);
      if (!aborted && !slverr && (data & 'hffff) == expected_frame) break;
      if (!aborted && !slverr && (data & 'hffff) == ((expected_frame + 1) & 'hffff) && reset_since(tf.sof_cycle - 2000)) return;
      if (cycle > deadline) begin
        if (!reset_since(tf.sof_cycle - 2000))
          error($sformatf("frame '%s': FRAME_COUNT stayed at %0d, expected %0d", tf.label, data, expected_frame));
        return;
      end
      repeat (8) @(negedge apb_clk);
    end
    for (int i = 0; i < 15; i++) begin
      logic [11:0] address = (i < 12) ? REG_COUNTS + 4 * i : REG_FRAME_COUNT + 4 * (i - 12);
      read_reg(address, data, slverr, aborted);
      if (aborted) begin
        if (!reset_since(tf.sof_cycle - 2000)) error("count read aborted without a reset");
        return;
      end
      if (slverr) error($sformatf("count read 0x%03h ended in PSLVERR", address));
      got[i] = data;
    end
    read_reg(REG_FRAME_COUNT, data, slverr, aborted);
    if (aborted || (data & 'hffff) != expected_frame) begin
      if (!reset_since(tf.sof_cycle - 2000)) error($sformatf("frame '%s': FRAME_COUNT changed while the counts were read", tf.label));
      return;
    end
    available = 1;
  endtask

  task automatic check_frame(tb_frame tf);
    dpc_config candidates[$] = {};
    dpc_model next_states[$] = {};
    dpc_result chosen = null;
    dpc_result first = null;
    longint got[15];
    bit available = 0;
    int expected_frame = (states[0].frame_count + 1) & 'hffff;
    candidate_configs(tf, candidates);
    if (candidates.size() == 0) begin
      error($sformatf("frame '%s': no configuration candidate", tf.label));
      return;
    end
    read_counts(tf, expected_frame, got, available);
    if (debug) foreach (candidates[c]) $display("DEBUG frame '%s' window %0d..%0d candidate %s", tf.label, tf.window_start, tf.window_end, config_text(candidates[c]));
    foreach (states[k]) begin
      states[k].map_word = tf.map_word;
      foreach (candidates[c]) begin
        dpc_result res = null;
        int mismatches = 0;
        res = states[k].predict(tf.frame, candidates[c]);
        res.counts[SHORT_FRAMES] += tf.short_counted;
        res.counts[FRAMING_ERRORS] += tf.framing_moved;
        if (first == null) first = res;
        mismatches = compare_beats(res, tf, 0);
        if (available) mismatches += compare_counts(res, got, tf, 0);
        if (mismatches == 0) begin
          dpc_model branch = states[k].copy();
          bit seen = 0;
          branch.commit(res);
          foreach (next_states[j]) if (next_states[j].same_state(branch)) seen = 1;
          if (!seen && next_states.size() < 16) next_states.push_back(branch);
          if (chosen == null) chosen = res;
        end
      end
    end
    if (chosen == null) begin
      dpc_model branch = states[0].copy();
      error($sformatf("frame '%s': no configuration of %0d candidates explains the output; first is %s", tf.label,
                      candidates.size(), config_text(candidates[0])));
      void'(compare_beats(first, tf, 1));
      if (available) void'(compare_counts(first, got, tf, 1));
      chosen = first;
      branch.commit(first);
      next_states.push_back(branch);
    end else begin
      if (!chosen.counts_exact && available) void'(compare_counts(chosen, got, tf, 1));
    end
    if (chosen.cfg.map_enable) begin
      for (int i = 0; i < effective_map_count(chosen.cfg); i++)
        if (!tf.map_written[i]) begin
          error($sformatf("frame '%s': map word %0d used but never written", tf.label, i));
          break;
        end
    end
    if (candidates.size() > 1)
      $display("frame '%s' (cycle %0d): %0d configuration candidates, output matches %s; %0d list states", tf.label, tf.sof_cycle,
               candidates.size(), config_text(chosen.cfg), next_states.size());
    if (!available) $display("frame '%s': counts not read (reset)", tf.label);
    begin
      string text = "";
      for (int i = 0; i < COUNT_NUMBER; i++) if (chosen.counts[i] != 0) text = {text, $sformatf(" %s=%0d", count_name[i], chosen.counts[i])};
      $display("frame '%s': %0d beats, %0d candidates after;%s", tf.label, tf.observed.size(), chosen.candidates, text);
    end
    if (tf.figures) begin
      figure_out_pixels += 4 * tf.observed.size();
      for (int i = 0; i < tf.observed.size() && i < chosen.beats.size(); i++) begin
        dpc_beat e = chosen.beats[i];
        longint latency = tf.observed[i].cycle - tf.frame.rows[e.row].cycle[e.beat] - tf.line_period;
        if (latency > figure_latency) figure_latency = latency;
      end
    end
    states = next_states;
    frames_checked++;
  endtask

  task automatic check_aborted(tb_frame tf);
    $display("frame '%s': cut by the pclk reset at cycle %0d, %0d beats before it", tf.label, tf.reset_cycle, tf.observed.size());
    foreach (tf.observed[i]) begin
      if (tf.observed[i].cycle > tf.reset_cycle + 1)
        error($sformatf("frame '%s': output beat at cycle %0d after the pclk reset at cycle %0d", tf.label,
                        tf.observed[i].cycle, tf.reset_cycle));
    end
  endtask

  initial begin
    forever begin
      tb_frame tf;
      wait (pending.size() > 0);
      checker_busy = 1;
      tf = pending.pop_front();
      if (tf.kind == KIND_RESET) begin
        states.delete();
        model.pclk_reset();
        states.push_back(model.copy());
      end else if (tf.kind == KIND_ABORTED) begin
        check_aborted(tf);
      end else begin
        check_frame(tf);
      end
      checker_busy = 0;
    end
  end

  task automatic wait_checker();
    wait (pending.size() == 0 && !checker_busy);
  endtask

  // IMAGE HELPERS
  int background_base = 1500;
  int background_noise = 8;

  function automatic int clamp(int v);
    if (v < 0) return 0;
    if (v > 4095) return 4095;
    return v;
  endfunction

  function automatic tb_frame new_frame(int rows, int beats);
    tb_frame tf = new();
    for (int r = 0; r < rows; r++) begin
      dpc_row row;
      row = new(beats);
      foreach (row.pixel[x]) begin
        int noise = int'($urandom_range(2 * background_noise)) - background_noise;
        row.pixel[x] = clamp(background_base + ((x * 5 + r * 11) % 64) + noise);
      end
      tf.frame.rows.push_back(row);
    end
    return tf;
  endfunction

  function automatic void set_pixel(tb_frame tf, int r, int x, int value);
    if (r < tf.frame.rows.size() && x < 4 * tf.frame.rows[r].beats) tf.frame.rows[r].pixel[x] = clamp(value);
  endfunction

  // Defect list shared by frames: position and polarity
  typedef struct {
    int row;
    int column;
    bit hot;
  } defect;

  class defect_set;
    defect items[$];
  endclass

  function automatic void plant(tb_frame tf, defect_set list, int amplitude = 900);
    foreach (list.items[i]) set_pixel(tf, list.items[i].row, list.items[i].column, list.items[i].hot ? background_base + amplitude : background_base - amplitude);
  endfunction

  // Positions at least two pixels from any taken one
  int taken[int];

  function automatic bit is_free(int r, int x);
    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++)
        if (taken.exists((r + dy) * 8192 + x + dx)) return 0;
    return 1;
  endfunction

  function automatic void take(int r, int x);
    taken[r * 8192 + x] = 1;
  endfunction

  function automatic void random_positions(int count, int row_low, int row_high, int width, defect_set list);
    int tries = 0;
    while (count > 0 && tries < 100000) begin
      int r = $urandom_range(row_high, row_low);
      int x = $urandom_range(width - 1, 0);
      tries++;
      if (!is_free(r, x)) continue;
      take(r, x);
      list.items.push_back('{r, x, $urandom_range(1, 0)});
      count--;
    end
  endfunction

  function automatic int map_entry(int r, int x);
    return (r << 12) | x;
  endfunction

  function automatic void sort_words(ref int words[$]);
    words.sort();
  endfunction

  // START-UP
  task automatic start_up();
    logic [31:0] data;
    bit slverr;
    bit aborted;
    prst_n = 0;
    apb_rst_n = 0;
    #(137.3);
    apb_rst_n = 1;
    #(61.9);
    prst_n = 1;
    repeat (10) @(negedge apb_clk);
    read_reg(REG_ID, data, slverr, aborted);
    if (slverr || aborted || data[7:0] < 32 || data[7:0] > 48) error($sformatf("ID register reads 0x%08h", data));
    else insert_depth = data[7:0];
    model = new(insert_depth);
    states.push_back(model.copy());
    read_expect(REG_CTRL, 0, "CTRL reset value");
    read_expect(REG_THRESH, 'h0080_0080, "THRESH reset value");
    read_expect(REG_CONFIRM_N, 3, "CONFIRM_N reset value");
    read_expect(REG_FRAME_HEIGHT, 'hc00, "FRAME_HEIGHT reset value");
    read_expect(REG_MAP_COUNT, 0, "MAP_COUNT reset value");
    read_expect(REG_STATUS, 0, "STATUS after reset");
  endtask

  // Waits long enough after the last configuration write for frame 0 to use it
  task automatic settle(int cycles = 1200);
    longint target = cycle + cycles;
    at_cycle(target);
  endtask

  `include "cuckoo_dpc_tests.svh"

  // WATCHDOG
  initial begin
    #(5_000_000);
    $display("ERROR watchdog: the run did not finish");
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // MAIN
  initial begin
    start_up();
    case (test_name)
      "workload": test_workload();
      "limits_map": test_limits_map();
      "limits_table": test_limits_table();
      "borders": test_borders();
      "config": test_config();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "frame_end": test_frame_end();
      "gap": test_gap();
      "insert": test_insert();
      "idle_frame_end": test_idle_frame_end();
      "tail_missed": begin
        test_tail_missed();
        test_drain_bound(13);
      end
      default: error($sformatf("unknown test %s", test_name));
    endcase
    wait_checker();
    if (observed.size() > 0) error($sformatf("%0d output beats outside any frame, first at cycle %0d", observed.size(), observed[0].cycle));
    $display("%s: %0d frames checked, %0d cycles", test_name, frames_checked, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (frames_checked == 0) error("no frame was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
