module pce_tb_idx_source
  import pce_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         idx_valid,
  input  logic         idx_ready,
  output logic [255:0] idx_data,
  output logic         idx_cfg,
  output logic         idx_last,
  output logic [4:0]   idx_count
);

  idx_beat_t    queue[$];
  random_source random;
  int           gap_percent;
  int           hold;
  bit           armed;
  bit           presenting;

  initial begin
    random = new(64'h1d);
    gap_percent = 0;
    hold = 0;
    armed = 1'b0;
    presenting = 1'b0;
    idx_data = '0;
    idx_cfg = 1'b0;
    idx_last = 1'b0;
    idx_count = '0;
  end

  // valid is cut by rst_n, so a beat queued during reset is offered in the first cycle after it.
  assign idx_valid = presenting && rst_n;

  function automatic void push(idx_beat_t beat);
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

    if (idx_valid && idx_ready) begin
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
        idx_data <= queue[0].data;
        idx_cfg <= queue[0].cfg;
        idx_last <= queue[0].last;
        idx_count <= queue[0].count;
      end
    end

    presenting <= offer;
  end

endmodule
