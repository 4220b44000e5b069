// MAP_ADDR of the register bank, moved only by its own write and by a MAP_DATA write that completes OKAY.
module map_addr_check (
  input logic              apb_clk,
  input logic              apb_rst_sync_n,
  input logic              test_enable,
  input logic              apb_psel,
  input logic              apb_penable,
  input logic              apb_pwrite,
  input logic [11:0]       apb_paddr,
  input logic [31:0]       apb_pwdata,
  input logic              pclk_alive,
  input logic              map_in_use,
  input logic              cfg_req,
  input logic              count_req,
  input logic [11:0][23:0] count_snapshot,
  input logic [15:0]       frame_count_snapshot,
  input logic [15:0]       line_period_snapshot,
  input logic [8:0]        candidates_snapshot,
  input logic              map_ack,
  input logic              map_ok
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  dpc_regs u_regs (
    .apb_clk             (apb_clk),
    .apb_rst_sync_n      (apb_rst_sync_n),
    .test_enable         (test_enable),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .apb_alive           (),
    .pclk_alive          (pclk_alive),
    .map_in_use          (map_in_use),
    .cfg_req             (cfg_req),
    .cfg_ack             (),
    .shadow_ctrl         (),
    .shadow_thresh_hot   (),
    .shadow_thresh_cold  (),
    .shadow_confirm_n    (),
    .shadow_frame_height (),
    .shadow_map_count    (),
    .count_req           (count_req),
    .count_ack           (),
    .count_snapshot      (count_snapshot),
    .frame_count_snapshot(frame_count_snapshot),
    .line_period_snapshot(line_period_snapshot),
    .candidates_snapshot (candidates_snapshot),
    .map_req             (),
    .map_ack             (map_ack),
    .map_ok              (map_ok),
    .map_addr_held       (),
    .map_data_held       ()
  );

  // LAST CLOCK EDGE
  // The values before the latest apb_clk edge. The master is not reset with the bank.
  logic        started = 1'b0;
  logic        last_psel;
  logic        last_penable;
  logic        last_pwrite;
  logic [11:0] last_paddr;
  logic [31:0] last_pwdata;
  logic        last_pready;
  logic        last_pslverr;
  logic [8:0]  last_map_addr;

  always_ff @(posedge apb_clk) begin
    started <= 1'b1;
    last_psel <= apb_psel;
    last_penable <= apb_penable;
    last_pwrite <= apb_pwrite;
    last_paddr <= apb_paddr;
    last_pwdata <= apb_pwdata;
    last_pready <= apb_pready;
    last_pslverr <= apb_pslverr;
    last_map_addr <= u_regs.map_addr;
  end

  // An edge taken out of reset, with no reset since. The reset may rise with an edge, and then the
  // bank's flops keep their reset values through that edge, as this one does.
  logic checked;

  always_ff @(posedge apb_clk or negedge apb_rst_sync_n) begin
    if (!apb_rst_sync_n) begin
      checked <= 1'b0;
    end else begin
      checked <= 1'b1;
    end
  end

  // APB3 MASTER
  // A setup phase is followed by the access phase, which holds the transfer until PREADY. The
  // pclk-side inputs stay free in every step, in any phase of apb_clk.
  logic transfer_open;                    // setup phase or wait state at the last edge

  assign transfer_open = last_psel && !(last_penable && last_pready);

  always_comb begin
    if (!started) assume (!apb_rst_sync_n);
    if (started && transfer_open) begin
      assume (apb_psel && apb_penable);
      assume (apb_pwrite == last_pwrite && apb_paddr == last_paddr && apb_pwdata == last_pwdata);
    end
    if (started && !transfer_open) assume (!apb_penable);
  end

  // MAP_ADDR MOVES
  // A MAP_ADDR write lands at the edge that completes it. The response comes from flops, so a
  // MAP_DATA write increments at the edge that raises PREADY, one edge before it completes.
  logic address_write;
  logic map_okay;

  assign address_write = last_psel && last_penable && last_pready && !last_pslverr && last_pwrite
                         && last_paddr[11:2] == 10'h006;
  assign map_okay = last_psel && last_pwrite && last_paddr[11:2] == 10'h007
                    && !last_pready && apb_pready && !apb_pslverr;

  always_comb begin
    if (!apb_rst_sync_n) assert (u_regs.map_addr == 9'd0);
    if (checked) begin
      if (address_write) begin
        assert (u_regs.map_addr == last_pwdata[8:0]);
      end else if (map_okay) begin
        assert (u_regs.map_addr == last_map_addr + 9'd1);
      end else begin
        assert (u_regs.map_addr == last_map_addr);
      end
    end
  end

  // an OKAY map write, the split sample of a pclk reset in a map write, and an address write
  always_comb begin
    if (checked) cover (map_okay);
    // state 3 is ACCESS_MAP_WAIT
    if (checked) cover (u_regs.state == 2'd3 && u_regs.map_ack_sync && !u_regs.pclk_alive_sync && map_ok);
    if (checked) cover (address_write && last_pwdata[8:0] == 9'h1FF);
  end

endmodule
