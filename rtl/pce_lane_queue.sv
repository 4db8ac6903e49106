module pce_lane_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [1:0]   write_items,
  input  logic [97:0]  write_first,
  input  logic [97:0]  write_second,
  input  logic [30:0]  first_high,
  input  logic [30:0]  second_high,
  input  logic         first_checked,
  input  logic         second_checked,

  input  logic         pop,
  output logic [2:0]   count,
  output logic [97:0]  head,
  output logic [20:0]  head_slots,
  output logic [30:0]  head_high,
  output logic         head_checked
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0][97:0] slot_data;
  logic [SLOTS-1:0][30:0] slot_high;
  logic [SLOTS-1:0] slot_checked;
  logic [SLOTS-1:0] slot_first;
  logic [SLOTS-1:0] slot_second;
  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] read_mask;
  logic [1:0] write_slot;
  logic [1:0] added;

  assign added = write_enable ? write_items : 2'd0;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_load[s] = ((2'(s) == write_slot) && (added != 2'd0))
                   || ((2'(s) == write_slot + 2'd1) && (added == 2'd2));
    end
  end

  // entries, without reset since count covers them. the first item goes to
  // the write slot and the second to the next one, which always has the
  // other parity, so each parity has one input for its two slots
  logic [1:0][97:0] parity_data;
  logic [1:0][30:0] parity_high;
  logic last_parity;

  assign parity_data[0] = write_slot[0] ? write_second : write_first;
  assign parity_data[1] = write_slot[0] ? write_first : write_second;
  assign parity_high[0] = last_parity ? second_high : first_high;
  assign parity_high[1] = last_parity ? first_high : second_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_parity <= 1'b0;
    end else begin
      last_parity <= write_slot[0];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic data_clk;
    logic high_clk;
    logic [97:0] data;
    logic [30:0] high;

    pce_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (slot_load[s]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= parity_data[s % 2];
    end

    pce_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (slot_first[s] | slot_second[s]),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high <= parity_high[s % 2];
    end

    assign slot_data[s] = data;
    assign slot_high[s] = high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_checked <= '0;
      slot_first <= '0;
      slot_second <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_first[s]) begin
          slot_checked[s] <= first_checked;
        end else if (slot_second[s]) begin
          slot_checked[s] <= second_checked;
        end
        slot_first[s] <= slot_load[s] & (2'(s) == write_slot);
        slot_second[s] <= slot_load[s] & (2'(s) != write_slot);
      end
    end
  end

  // pointers
  logic [2:0] count_kept;
  logic [2:0] count_sent;

  assign count_kept = count + {1'b0, added};
  assign count_sent = count_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_mask <= 4'b0001;
      write_slot <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop) begin
        read_mask <= {read_mask[2:0], read_mask[3]};
      end
      write_slot <= write_slot + added;
      count <= pop ? count_sent : count_kept;
    end
  end

  // head, whose order data comes from the inputs in the cycle after its write
  logic head_fresh;

  assign head_fresh = |(read_mask & slot_first);
  assign head_slots = {head[70:64], head[38:32], head[6:0]};

  always_comb begin
    head = '0;
    head_high = '0;
    head_checked = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      head = head | ({98{read_mask[s]}} & slot_data[s]);
      head_high = head_high | ({31{read_mask[s]}} & slot_high[s]);
      head_checked = head_checked | (read_mask[s] & slot_checked[s]);
    end
    if (head_fresh) begin
      head_high = first_high;
      head_checked = first_checked;
    end
  end

endmodule
