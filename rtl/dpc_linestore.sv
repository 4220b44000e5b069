// Line store of the two previous rows and their flags, banked by beat.
module dpc_linestore (
  input  logic        pclk,
  input  logic        prst_sync_n,
  input  logic        s1_valid,
  input  logic [47:0] s1_pix,
  input  logic [11:0] s1_row,
  input  logic [9:0]  s1_beat,
  input  logic        s1_first,
  input  logic        s1_last,
  input  logic        s1_virtual,
  input  logic        s1_cut,
  input  logic [3:0]  s3_flags,        // merge flags of row y, cycle k+3
  output logic        s3_valid,
  output logic [11:0] s3_row,
  output logic [9:0]  s3_beat,
  output logic        s3_first,
  output logic        s3_last,
  output logic        s3_virtual,
  output logic        s3_cut,
  output logic [47:0] s3_pix0,         // row y
  output logic [47:0] s3_pix1,         // row y-1
  output logic [47:0] s3_pix2,         // row y-2
  output logic [3:0]  s3_flag1,
  output logic [3:0]  s3_flag2
);

  // S2 PIPELINE
  logic        s2_valid;
  logic        s2_cut;
  logic [11:0] s2_row;
  logic [9:0]  s2_beat;
  logic        s2_first;
  logic        s2_last;
  logic        s2_virtual;
  logic [47:0] s2_pix;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      s2_valid <= 1'b0;
      s2_cut <= 1'b0;
      s3_valid <= 1'b0;
      s3_cut <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_cut <= s1_cut;
      s3_valid <= s2_valid;
      s3_cut <= s2_cut;
    end
  end

  always_ff @(posedge pclk) begin
    s2_row <= s1_row;
    s2_beat <= s1_beat;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_virtual <= s1_virtual;
    s2_pix <= s1_pix;
  end

  // WRITE-BACK QUEUE
  // A write-back waits while the read of the same cycle uses its bank. The
  // next read then goes to the other bank, so two entries never overflow.
  logic        head_valid;
  logic [9:0]  head_beat;
  logic [95:0] head_data;
  logic [7:0]  head_flags;
  logic        second_valid;
  logic [9:0]  second_beat;
  logic [95:0] second_data;
  logic [7:0]  second_flags;
  logic        push;
  logic        issue;
  logic [95:0] push_data;
  logic [7:0]  push_flags;

  // Each lane's two rows lie side by side in the word, so lane 0 reads from column 0 and
  // lane 3 from column 2, and each lane's registers can stay near its own macros.
  assign push = s3_valid & ~s3_virtual;
  for (genvar lane = 0; lane < 4; lane++) begin : g_push
    assign push_data[24 * lane +: 12] = s3_pix1[12 * lane +: 12];
    assign push_data[24 * lane + 12 +: 12] = s3_pix0[12 * lane +: 12];
  end
  assign push_flags = {s3_flags, s3_flag1};
  assign issue = head_valid & ~(s1_valid & (s1_beat[0] == head_beat[0]));

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (!head_valid | issue) begin
        head_valid <= second_valid | push;
        second_valid <= second_valid & push;
      end else begin
        second_valid <= second_valid | push;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!head_valid | issue) begin
      if (second_valid) begin
        head_beat <= second_beat;
        head_data <= second_data;
        head_flags <= second_flags;
      end else begin
        head_beat <= s3_beat;
        head_data <= push_data;
        head_flags <= push_flags;
      end
    end
    if (push) begin
      second_beat <= s3_beat;
      second_data <= push_data;
      second_flags <= push_flags;
    end
  end

  // MACRO PORTS
  logic        read_bank0;
  logic        read_bank1;
  logic        write_bank0;
  logic        write_bank1;
  logic        select_bank0_csb;
  logic        select_bank1_csb;
  logic [8:0]  bank0_address;
  logic [8:0]  bank1_address;
  logic [95:0] bank0_dout;
  logic [95:0] bank1_dout;
  logic [31:0] unused_bank0_m0_dout1;
  logic [31:0] unused_bank0_m1_dout1;
  logic [31:0] unused_bank0_m2_dout1;
  logic [31:0] unused_bank1_m0_dout1;
  logic [31:0] unused_bank1_m1_dout1;
  logic [31:0] unused_bank1_m2_dout1;
  logic [7:0]  unused_flags_dout0;
  logic [7:0]  flags_dout;

  assign read_bank0 = s1_valid & ~s1_beat[0];
  assign read_bank1 = s1_valid & s1_beat[0];
  assign write_bank0 = issue & ~head_beat[0];
  assign write_bank1 = issue & head_beat[0];
  assign select_bank0_csb = ~(read_bank0 | write_bank0);
  assign select_bank1_csb = ~(read_bank1 | write_bank1);
  assign bank0_address = write_bank0 ? head_beat[9:1] : s1_beat[9:1];
  assign bank1_address = write_bank1 ? head_beat[9:1] : s1_beat[9:1];

  // bank 0
  dpc_sram_512x32 u_bank0_m0 (
    .clk0   (pclk),
    .csb0   (select_bank0_csb),
    .web0   (~write_bank0),
    .wmask0 (4'hF),
    .addr0  (bank0_address),
    .din0   (head_data[31:0]),
    .dout0  (bank0_dout[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_bank0_m0_dout1)
  );

  dpc_sram_512x32 u_bank0_m1 (
    .clk0   (pclk),
    .csb0   (select_bank0_csb),
    .web0   (~write_bank0),
    .wmask0 (4'hF),
    .addr0  (bank0_address),
    .din0   (head_data[63:32]),
    .dout0  (bank0_dout[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_bank0_m1_dout1)
  );

  dpc_sram_512x32 u_bank0_m2 (
    .clk0   (pclk),
    .csb0   (select_bank0_csb),
    .web0   (~write_bank0),
    .wmask0 (4'hF),
    .addr0  (bank0_address),
    .din0   (head_data[95:64]),
    .dout0  (bank0_dout[95:64]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_bank0_m2_dout1)
  );

  // bank 1
  dpc_sram_512x32 u_bank1_m0 (
    .clk0   (pclk),
    .csb0   (select_bank1_csb),
    .web0   (~write_bank1),
    .wmask0 (4'hF),
    .addr0  (bank1_address),
    .din0   (head_data[31:0]),
    .dout0  (bank1_dout[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_bank1_m0_dout1)
  );

  dpc_sram_512x32 u_bank1_m1 (
    .clk0   (pclk),
    .csb0   (select_bank1_csb),
    .web0   (~write_bank1),
    .wmask0 (4'hF),
    .addr0  (bank1_address),
    .din0   (head_data[63:32]),
    .dout0  (bank1_dout[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_bank1_m1_dout1)
  );

  dpc_sram_512x32 u_bank1_m2 (
    .clk0   (pclk),
    .csb0   (select_bank1_csb),
    .web0   (~write_bank1),
    .wmask0 (4'hF),
    .addr0  (bank1_address),
    .din0   (head_data[95:64]),
    .dout0  (bank1_dout[95:64]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_bank1_m2_dout1)
  );

  // flag store: written on port 0, read on port 1
  dpc_sram_1024x8 u_flags (
    .clk0   (pclk),
    .csb0   (~issue),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (head_beat),
    .din0   (head_flags),
    .dout0  (unused_flags_dout0),
    .clk1   (pclk),
    .csb1   (~s1_valid),
    .addr1  (s1_beat),
    .dout1  (flags_dout)
  );

  // S3 CAPTURE
  // Read data arrives half a cycle before this edge; only the bank select may
  // sit in front of these registers.
  logic [95:0] read_word;

  assign read_word = s2_beat[0] ? bank1_dout : bank0_dout;

  logic [47:0] read_row1;
  logic [47:0] read_row2;

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    assign read_row1[12 * lane +: 12] = read_word[24 * lane + 12 +: 12];
    assign read_row2[12 * lane +: 12] = read_word[24 * lane +: 12];
  end

  always_ff @(posedge pclk) begin
    s3_row <= s2_row;
    s3_beat <= s2_beat;
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_virtual <= s2_virtual;
    s3_pix0 <= s2_pix;
    s3_pix1 <= read_row1;
    s3_pix2 <= read_row2;
    s3_flag1 <= flags_dout[7:4];
    s3_flag2 <= flags_dout[3:0];
  end

endmodule
