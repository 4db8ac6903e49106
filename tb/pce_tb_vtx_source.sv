module pce_tb_vtx_source
  import pce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [143:0] vtx_data
);

  vtx_beat_t    queue[$];
  random_source random;
  int           gap_percent;
  int           hold;
  bit           armed;
  bit           presenting;

  initial begin
    random = new(64'h2b);
    gap_percent = 0;
    hold = 0;
    armed = 1'b0;
    presenting = 1'b0;
    vtx_data = '0;
  end

  assign vtx_valid = presenting && rst_n;

  function automatic void push(vtx_beat_t beat);
    queue.push_back(beat);
  endfunction

  function automatic void setup(int percent, bit [63:0] seed);
    gap_percent = percent;
    random = new(seed);
  endfunction

  function automatic void flush();
    queue.delete();
    presenting = 1'b0;
    armed = 1'b0;
  endfunction

  function automatic bit idle();
    return queue.size() == 0;
  endfunction

  always @(posedge clk) begin
    bit offer;
    offer = presenting;

    if (vtx_valid && vtx_ready) begin
      void'(queue.pop_front());
      armed = 1'b0;
      offer = 1'b0;
    end

    if (!offer && queue.size() > 0) begin
      if (!armed) begin
        hold = queue[0].delay;
        armed = 1'b1;
      end
      if (hold > 0) begin
        hold--;
      end else if (!random.chance(gap_percent)) begin
        offer = 1'b1;
        vtx_data <= queue[0].data;
      end
    end

    presenting <= offer;
  end

endmodule
