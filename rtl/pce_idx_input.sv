module pce_idx_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         ready_en,
  input  logic         scan_en,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [255:0] idx_data,
  input  logic         idx_cfg,
  input  logic         idx_last,
  input  logic [4:0]   idx_count,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_cfg,
  output logic         beat_last,
  output logic [4:0]   beat_count,
  input  logic         beat_take,

  input  logic         room_if_empty,
  input  logic         room_if_held
);

  logic port_take;
  logic beat_clk;
  logic held_next;
  logic config_next;
  logic ready_next;

  assign port_take = idx_valid & idx_ready;

  // port register
  // The gate opens on every cycle with idx_ready high rather than on
  // port_take, because idx_valid arrives with the port's input delay and the
  // gate sits early in the clock tree, ahead of the registers it drives. A
  // held beat leaves on every such cycle, and a cycle without idx_valid
  // loads a payload that beat_valid marks empty.
  pce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (idx_ready | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      beat_cfg <= 1'b0;
      beat_last <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_cfg <= idx_cfg;
      beat_last <= idx_last;
      beat_count <= idx_count;
    end
  end

  // payload, read only behind beat_valid
  always_ff @(posedge beat_clk) begin
    beat_data <= idx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (port_take) begin
      beat_valid <= 1'b1;
    end else if (beat_take) begin
      beat_valid <= 1'b0;
    end
  end

  // ready for the next cycle
  assign held_next = port_take | (beat_valid & ~beat_take);
  assign config_next = port_take ? idx_cfg : beat_cfg;

  // nothing is taken behind a configuration packet, which may be held
  always_comb begin
    if (held_next) begin
      ready_next = room_if_held & ~config_next;
    end else begin
      ready_next = room_if_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= ready_en & ready_next;
    end
  end

endmodule
