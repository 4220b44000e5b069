// APB3 register bank and the APB side of the clock-domain crossings.
module dpc_regs #(
  parameter int INSERT_DEPTH = 40
) (
  input  logic              apb_clk,
  input  logic              apb_rst_sync_n,
  input  logic              test_enable,

  // APB3
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,

  // Crossings with the pclk side
  output logic              apb_alive,
  input  logic              pclk_alive,
  input  logic              map_in_use,
  input  logic              cfg_req,
  output logic              cfg_ack,
  output logic [3:0]        shadow_ctrl,
  output logic [11:0]       shadow_thresh_hot,
  output logic [11:0]       shadow_thresh_cold,
  output logic [2:0]        shadow_confirm_n,
  output logic [11:0]       shadow_frame_height,
  output logic [9:0]        shadow_map_count,
  input  logic              count_req,
  output logic              count_ack,
  input  logic [11:0][23:0] count_snapshot,
  input  logic [15:0]       frame_count_snapshot,
  input  logic [15:0]       line_period_snapshot,
  input  logic [8:0]        candidates_snapshot,
  output logic              map_req,
  input  logic              map_ack,
  input  logic              map_ok,
  output logic [8:0]        map_addr_held,
  output logic [23:0]       map_data_held
);

  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_THRESH = 10'h001;
  localparam logic [9:0] ADDR_CONFIRM_N = 10'h002;
  localparam logic [9:0] ADDR_FRAME_HEIGHT = 10'h003;
  localparam logic [9:0] ADDR_MAP_COUNT = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_MAP_ADDR = 10'h006;
  localparam logic [9:0] ADDR_MAP_DATA = 10'h007;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h008;
  localparam logic [9:0] ADDR_LINE_PERIOD = 10'h009;
  localparam logic [9:0] ADDR_CANDIDATES = 10'h00A;
  localparam logic [9:0] ADDR_ID = 10'h00B;
  localparam logic [9:0] ADDR_COUNT_FIRST = 10'h010;
  localparam logic [9:0] ADDR_COUNT_LAST = 10'h01B;

  // SYNCHRONIZERS
  logic pclk_alive_sync;
  logic map_in_use_sync;
  logic cfg_req_sync;
  logic count_req_sync;
  logic map_ack_sync;

  dpc_sync #(.WIDTH(5)) u_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_sync_n),
    .in   ({pclk_alive, map_in_use, cfg_req, count_req, map_ack}),
    .out  ({pclk_alive_sync, map_in_use_sync, cfg_req_sync, count_req_sync, map_ack_sync})
  );

  always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
    if (!apb_rst_sync_n) begin
      apb_alive <= 1'b0;
    end else begin
      apb_alive <= 1'b1;
    end
  end

  // REGISTERS
  logic [3:0]        ctrl;
  logic [11:0]       thresh_hot;
  logic [11:0]       thresh_cold;
  logic [2:0]        confirm_n;
  logic [11:0]       frame_height;
  logic [9:0]        map_count;
  logic [8:0]        map_addr;
  logic [11:0][23:0] count_copy;
  logic [15:0]       frame_count_copy;
  logic [15:0]       line_period_copy;
  logic [8:0]        candidates_copy;

  // ACCESS DECODE
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_RESPOND,
    ACCESS_MAP_ACK_LOW,
    ACCESS_MAP_WAIT
  } access_state_t;

  access_state_t state;
  logic [9:0]    word;
  logic          known;
  logic          writable;
  logic [31:0]   read_value;
  logic          register_write;
  logic          map_done_ok;
  logic          map_start;

  assign word = apb_paddr[11:2];

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (word)
      ADDR_CTRL: begin
        writable = 1'b1;
        read_value[3:0] = ctrl;
      end
      ADDR_THRESH: begin
        writable = 1'b1;
        read_value[11:0] = thresh_hot;
        read_value[27:16] = thresh_cold;
      end
      ADDR_CONFIRM_N: begin
        writable = 1'b1;
        read_value[2:0] = confirm_n;
      end
      ADDR_FRAME_HEIGHT: begin
        writable = 1'b1;
        read_value[11:0] = frame_height;
      end
      ADDR_MAP_COUNT: begin
        writable = 1'b1;
        read_value[9:0] = map_count;
      end
      ADDR_STATUS: begin
        read_value[0] = map_in_use_sync;
        read_value[1] = !pclk_alive_sync;
      end
      ADDR_MAP_ADDR: begin
        writable = 1'b1;
        read_value[8:0] = map_addr;
      end
      ADDR_MAP_DATA: begin
        writable = 1'b1;
      end
      ADDR_FRAME_COUNT: begin
        read_value[15:0] = frame_count_copy;
      end
      ADDR_LINE_PERIOD: begin
        read_value[15:0] = line_period_copy;
      end
      ADDR_CANDIDATES: begin
        read_value[8:0] = candidates_copy;
      end
      ADDR_ID: begin
        read_value[7:0] = 8'(INSERT_DEPTH);
      end
      default: begin
        if (word >= ADDR_COUNT_FIRST && word <= ADDR_COUNT_LAST) begin
          read_value[23:0] = count_copy[4'(word - ADDR_COUNT_FIRST)];
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  // An access is decoded in its setup phase, or in its first access-phase cycle when the
  // setup phase fell inside the reset.
  assign map_start = state == ACCESS_IDLE && apb_psel && apb_pwrite && word == ADDR_MAP_DATA
                     && pclk_alive_sync;
  assign register_write = state == ACCESS_RESPOND && apb_psel && apb_penable && apb_pwrite
                          && !apb_pslverr && word != ADDR_MAP_DATA;
  // The increment follows the response. A pclk reset clears map_ack and pclk_alive together, but
  // their synchronizers can sample the fall one edge apart.
  assign map_done_ok = state == ACCESS_MAP_WAIT && map_ack_sync && pclk_alive_sync && map_ok;

  always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
    if (!apb_rst_sync_n) begin
      state <= ACCESS_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      map_req <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (apb_psel) begin
            apb_prdata <= apb_pwrite ? 32'h0 : read_value;
            if (map_start) begin
              apb_pslverr <= 1'b0;
              state <= ACCESS_MAP_ACK_LOW;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= !known || (apb_pwrite && !writable)
                             || (apb_pwrite && word == ADDR_MAP_DATA);
              state <= ACCESS_RESPOND;
            end
          end
        end
        ACCESS_RESPOND: begin
          if (apb_psel && apb_penable) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
        // The previous transfer's acknowledge must fall before a new request
        ACCESS_MAP_ACK_LOW: begin
          if (!pclk_alive_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= ACCESS_RESPOND;
          end else if (!map_ack_sync) begin
            map_req <= 1'b1;
            state <= ACCESS_MAP_WAIT;
          end
        end
        ACCESS_MAP_WAIT: begin
          if (!pclk_alive_sync || map_ack_sync) begin
            map_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= !(pclk_alive_sync && map_ok);
            state <= ACCESS_RESPOND;
          end
        end
        default: begin
          state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Held map word, no reset
  always_ff @(posedge apb_clk) begin
    if (state == ACCESS_MAP_ACK_LOW && !map_ack_sync) begin
      map_addr_held <= map_addr;
      map_data_held <= apb_pwdata[23:0];
    end
  end

  // CROSSING RECEIVERS
  logic cfg_req_seen;
  logic count_req_seen;
  logic cfg_copy;
  logic count_copy_load;

  assign cfg_copy = cfg_req_sync && !cfg_req_seen;
  assign count_copy_load = count_req_sync && !count_req_seen;

  always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
    if (!apb_rst_sync_n) begin
      cfg_req_seen <= 1'b0;
      count_req_seen <= 1'b0;
      cfg_ack <= 1'b0;
      count_ack <= 1'b0;
    end else begin
      cfg_req_seen <= cfg_req_sync;
      count_req_seen <= count_req_sync;
      if (cfg_copy) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
      if (count_copy_load) begin
        count_ack <= 1'b1;
      end else if (!count_req_sync) begin
        count_ack <= 1'b0;
      end
    end
  end

  // REGISTER BANK on a gated clock
  logic bank_clock;
  logic bank_enable;

  // The clock also runs in reset, so the reset values load even where the reset has no falling edge
  assign bank_enable = register_write || map_done_ok || count_copy_load || cfg_copy || !apb_rst_sync_n;

  dpc_clock_gate u_bank_gate (
    .clk        (apb_clk),
    .enable     (bank_enable),
    .test_enable(test_enable),
    .gated_clk  (bank_clock)
  );

  always_ff @(posedge bank_clock or negedge apb_rst_sync_n) begin
    if (!apb_rst_sync_n) begin
      ctrl <= '0;
      thresh_hot <= 12'h080;
      thresh_cold <= 12'h080;
      confirm_n <= 3'd3;
      frame_height <= 12'hC00;
      map_count <= '0;
      map_addr <= '0;
      count_copy <= '0;
      frame_count_copy <= '0;
      line_period_copy <= '0;
      candidates_copy <= '0;
    end else begin
      if (register_write) begin
        case (word)
          ADDR_CTRL: ctrl <= apb_pwdata[3:0];
          ADDR_THRESH: begin
            thresh_hot <= apb_pwdata[11:0];
            thresh_cold <= apb_pwdata[27:16];
          end
          ADDR_CONFIRM_N: confirm_n <= apb_pwdata[2:0];
          ADDR_FRAME_HEIGHT: frame_height <= apb_pwdata[11:0];
          ADDR_MAP_COUNT: map_count <= apb_pwdata[9:0];
          ADDR_MAP_ADDR: map_addr <= apb_pwdata[8:0];
          default: begin
          end
        endcase
      end
      if (map_done_ok) begin
        map_addr <= map_addr + 9'd1;
      end
      if (count_copy_load) begin
        count_copy <= count_snapshot;
        frame_count_copy <= frame_count_snapshot;
        line_period_copy <= line_period_snapshot;
        candidates_copy <= candidates_snapshot;
      end
    end
  end

  // Shadow of the configuration, neither written by APB nor reset
  always_ff @(posedge bank_clock) begin
    if (cfg_copy) begin
      shadow_ctrl <= ctrl;
      shadow_thresh_hot <= thresh_hot;
      shadow_thresh_cold <= thresh_cold;
      shadow_confirm_n <= confirm_n;
      shadow_frame_height <= frame_height;
      shadow_map_count <= map_count;
    end
  end

endmodule
