module pce_position_cache (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  write_addr,
  input  logic        write_even,
  input  logic        write_odd,
  input  logic [54:0] write_even_data,
  input  logic [54:0] write_odd_data,

  input  logic        read,
  input  logic [6:0]  read_slot0,
  input  logic [6:0]  read_slot1,
  input  logic [6:0]  read_slot2,

  output logic [54:0] position0,
  output logic [54:0] position1,
  output logic [54:0] position2
);

  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [63:0] full_mask;

  assign even_data = {9'b0, write_even_data};
  assign odd_data = {9'b0, write_odd_data};
  assign full_mask = '1;

  // read enables by slot parity
  logic [2:0] read_even;
  logic [2:0] read_odd;

  assign read_even[0] = read && !read_slot0[0];
  assign read_odd[0] = read && read_slot0[0];
  assign read_even[1] = read && !read_slot1[0];
  assign read_odd[1] = read && read_slot1[0];
  assign read_even[2] = read && !read_slot2[0];
  assign read_odd[2] = read && read_slot2[0];

  logic [63:0] corner0_even_data;
  logic [63:0] corner0_odd_data;
  logic [63:0] corner1_even_data;
  logic [63:0] corner1_odd_data;
  logic [63:0] corner2_even_data;
  logic [63:0] corner2_odd_data;

  // corner 0 copy
  fakeregfile_64x64 u_corner0_even (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_even),
    .ren_in    (read_even[0]),
    .waddr_in  (write_addr),
    .raddr_in  (read_slot0[6:1]),
    .wdata_in  (even_data),
    .wmask_in  (full_mask),
    .rdata_out (corner0_even_data)
  );

  fakeregfile_64x64 u_corner0_odd (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_odd),
    .ren_in    (read_odd[0]),
    .waddr_in  (write_addr),
    .raddr_in  (read_slot0[6:1]),
    .wdata_in  (odd_data),
    .wmask_in  (full_mask),
    .rdata_out (corner0_odd_data)
  );

  // corner 1 copy
  fakeregfile_64x64 u_corner1_even (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_even),
    .ren_in    (read_even[1]),
    .waddr_in  (write_addr),
    .raddr_in  (read_slot1[6:1]),
    .wdata_in  (even_data),
    .wmask_in  (full_mask),
    .rdata_out (corner1_even_data)
  );

  fakeregfile_64x64 u_corner1_odd (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_odd),
    .ren_in    (read_odd[1]),
    .waddr_in  (write_addr),
    .raddr_in  (read_slot1[6:1]),
    .wdata_in  (odd_data),
    .wmask_in  (full_mask),
    .rdata_out (corner1_odd_data)
  );

  // corner 2 copy
  fakeregfile_64x64 u_corner2_even (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_even),
    .ren_in    (read_even[2]),
    .waddr_in  (write_addr),
    .raddr_in  (read_slot2[6:1]),
    .wdata_in  (even_data),
    .wmask_in  (full_mask),
    .rdata_out (corner2_even_data)
  );

  fakeregfile_64x64 u_corner2_odd (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_odd),
    .ren_in    (read_odd[2]),
    .waddr_in  (write_addr),
    .raddr_in  (read_slot2[6:1]),
    .wdata_in  (odd_data),
    .wmask_in  (full_mask),
    .rdata_out (corner2_odd_data)
  );

  // bank select and read-data registers
  logic [2:0] odd_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_bank <= '0;
    end else begin
      odd_bank <= {read_slot2[0], read_slot1[0], read_slot0[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position0 <= '0;
      position1 <= '0;
      position2 <= '0;
    end else begin
      position0 <= odd_bank[0] ? corner0_odd_data[54:0] : corner0_even_data[54:0];
      position1 <= odd_bank[1] ? corner1_odd_data[54:0] : corner1_even_data[54:0];
      position2 <= odd_bank[2] ? corner2_odd_data[54:0] : corner2_even_data[54:0];
    end
  end

  // A register file's read of the word written at the same edge has no
  // defined result, so a read never meets a write of its word. The check
  // is armed as in pce_tri_queue, once rst_n has been low for 8 edges in a
  // row.
`ifndef SYNTHESIS
  int unsigned reset_edges = 0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 7) begin
        reset_seen <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset_seen) begin
      assert (!(((write_even && read_even[0]) || (write_odd && read_odd[0])) && write_addr == read_slot0[6:1]))
        else $error("pce_position_cache: read and write of word %0d at one edge, corner 0", write_addr);
      assert (!(((write_even && read_even[1]) || (write_odd && read_odd[1])) && write_addr == read_slot1[6:1]))
        else $error("pce_position_cache: read and write of word %0d at one edge, corner 1", write_addr);
      assert (!(((write_even && read_even[2]) || (write_odd && read_odd[2])) && write_addr == read_slot2[6:1]))
        else $error("pce_position_cache: read and write of word %0d at one edge, corner 2", write_addr);
    end
  end
`endif

endmodule
