// Reset synchronizer with a scan bypass, asynchronous or fully synchronous assertion.
module dpc_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_port_n) begin
      if (!rst_port_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage1 <= rst_port_n;
      stage2 <= stage1;
    end
  end

  // Scan drives the reset from the port in test mode
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_port_n),
    .S (test_mode),
    .X (rst_out_n)
  );

endmodule
