module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [0:63];

  // the collision check starts once the first reset has had time to reach the ports,
  // since a simulation that starts from random state drives them at random before
  int unsigned read_edges = 0;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read of the word written at the same edge has no defined result
  always_ff @(posedge rclk) begin
    read_edges <= read_edges + 1;
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      assert (read_edges < 16 || !(wen_in && waddr_in == raddr_in))
        else $error("fakeregfile_64x64: read and write of word %0d at one edge", raddr_in);
    end
  end

endmodule
