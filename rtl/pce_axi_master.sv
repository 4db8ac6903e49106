module pce_axi_master #(
  parameter int DRAWS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          scan_en,

  input  logic [7:0]    closed_sequence,
  output logic [7:0]    freed_sequence,

  input  logic          summary_push,
  input  logic [31:0]   summary_read,
  input  logic [31:0]   summary_kept,
  input  logic [31:0]   summary_untested,
  input  logic [31:0]   summary_dropped,
  input  logic [7:0]    summary_end_sequence,
  input  logic [3:0]    summary_end_words,

  output logic          read_request,
  output logic          read_bank,
  output logic [5:0]    read_address,
  input  logic          read_grant,
  input  logic [1023:0] read_data,

  output logic          draw_pop,
  input  logic          head_valid,
  input  logic [31:0]   head_id,
  input  logic [41:0]   head_base,
  input  logic          next_valid,
  input  logic [41:0]   next_base,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [47:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [511:0]  axi_wdata,
  output logic [63:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,

  output logic          done_valid,
  output logic [31:0]   done_draw_id,
  output logic          done_error
);

  localparam int DRAW_BITS = $clog2(DRAWS);

  logic port_reset;

  logic [31:0] read_store [DRAWS];
  logic [31:0] kept_store [DRAWS];
  logic [31:0] untested_store [DRAWS];
  logic [31:0] dropped_store [DRAWS];
  logic [7:0] end_sequence_store [DRAWS];
  logic [3:0] end_words_store [DRAWS];
  logic [DRAW_BITS:0] summary_write;
  logic [DRAW_BITS:0] summary_issue;
  logic [DRAW_BITS:0] summary_read_pointer;

  logic started;
  logic [35:0] line_page;
  logic [5:0] line_offset;
  logic [41:0] start_base;
  logic [35:0] start_page_next;
  logic [35:0] page_next;
  logic [6:0] offset_sum;
  logic [7:0] issue_sequence;
  logic [7:0] outstanding;
  logic line_error;
  logic record_wait;
  logic record_line_error;
  logic [41:0] address_q;
  logic [3:0] length_q;

  logic burst_record [2];
  logic [3:0] burst_last_beat [2];
  logic burst_ends_draw [2];
  logic [3:0] burst_end_words [2];
  logic [1:0] burst_write;
  logic [1:0] burst_read;
  logic [3:0] beat;

  logic [7:0] read_sequence;
  logic [7:0] fetch_sequence;
  logic [3:0] fetch_beat;
  logic [1:0] fetch_burst;
  logic fetch_valid;
  logic fetch_record;
  logic fetch_bank;
  logic fetch_last;
  logic [3:0] fetch_words;
  logic ready_before;
  logic w_line;

  logic draw_closed;
  logic [7:0] end_sequence;
  logic [3:0] end_words;
  logic [7:0] available;
  logic [7:0] remaining;
  logic [7:0] to_boundary;
  logic [7:0] length;
  logic [4:0] plan_length;
  logic plan_ends_draw;
  logic plan_record;
  logic plan_valid;
  logic issue_free;
  logic issue_lines;
  logic issue_record;
  logic start_draw;

  logic burst_valid;
  logic head_record;
  logic head_last;
  logic w_fire;
  logic w_free;
  logic drop;
  logic fetch_allowed;
  logic fetch;
  logic fetch_line;

  logic b_fire;
  logic b_error;
  logic record_done;
  logic line_done;

  logic [511:0] record_data;
  logic [511:0] arrival_data;
  logic [63:0] arrival_strobe;

  assign port_reset = !rst_n || !port_rst_n;

  // draw summaries from the packer
  for (genvar draw = 0; draw < DRAWS; draw++) begin : g_summary
    logic summary_clk;
    logic [31:0] read_value;
    logic [31:0] kept_value;
    logic [31:0] untested_value;
    logic [31:0] dropped_value;
    logic [7:0] end_sequence_value;
    logic [3:0] end_words_value;

    // entries without reset, since summary_write and summary_issue cover them
    pce_clock_gate u_gate (
      .clk       (clk),
      .enable    (summary_push && summary_write[DRAW_BITS-1:0] == DRAW_BITS'(draw)),
      .scan_en   (scan_en),
      .gated_clk (summary_clk)
    );

    always_ff @(posedge summary_clk) begin
      read_value <= summary_read;
      kept_value <= summary_kept;
      untested_value <= summary_untested;
      dropped_value <= summary_dropped;
      end_sequence_value <= summary_end_sequence;
      end_words_value <= summary_end_words;
    end

    assign read_store[draw] = read_value;
    assign kept_store[draw] = kept_value;
    assign untested_store[draw] = untested_value;
    assign dropped_store[draw] = dropped_value;
    assign end_sequence_store[draw] = end_sequence_value;
    assign end_words_store[draw] = end_words_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_write <= '0;
    end else if (summary_push) begin
      summary_write <= summary_write + 1'b1;
    end
  end

  // burst formation
  assign draw_closed = summary_issue != summary_write;
  assign end_sequence = end_sequence_store[summary_issue[DRAW_BITS-1:0]];
  assign end_words = end_words_store[summary_issue[DRAW_BITS-1:0]];
  assign available = closed_sequence - issue_sequence;
  assign remaining = end_sequence - issue_sequence;
  assign to_boundary = 8'd64 - {2'b00, line_offset};

  always_comb begin
    length = 8'd16;
    if (available < length) begin
      length = available;
    end
    if (draw_closed && remaining < length) begin
      length = remaining;
    end
    if (to_boundary < length) begin
      length = to_boundary;
    end
  end

  // the burst is planned a cycle ahead. a plan is used only when nothing it
  // depends on has moved since, and lines that close meanwhile only make it
  // shorter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_length <= '0;
      plan_ends_draw <= 1'b0;
      plan_record <= 1'b0;
      plan_valid <= 1'b0;
    end else begin
      plan_length <= 5'(length);
      plan_ends_draw <= draw_closed && length == remaining;
      plan_record <= draw_closed && remaining == '0;
      plan_valid <= !(start_draw || issue_lines || issue_record);
    end
  end

  assign issue_free = started && plan_valid && !axi_awvalid && burst_write != (burst_read ^ 2'b10);
  assign issue_lines = issue_free && plan_length != '0 && outstanding != 8'hff;

  // a record waits for the responses of its own lines and of the previous
  // record, so the draw being issued is the draw FIFO head or the one after it
  assign issue_record = issue_free && plan_record && outstanding == '0 && !record_wait;
  assign start_draw = !started && (record_wait ? next_valid : head_valid);

  // line address as a 4 KB page and a line in it. a burst never crosses a
  // page, so only a burst that ends on the boundary moves the page
  assign start_base = record_wait ? next_base : head_base;
  assign offset_sum = {1'b0, line_offset} + 7'(plan_length);

  always_comb begin
    logic page_carry;
    logic start_carry;
    page_carry = 1'b1;
    start_carry = 1'b1;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      page_next[bit_index] = line_page[bit_index] ^ page_carry;
      page_carry = page_carry && line_page[bit_index];
      start_page_next[bit_index] = start_base[bit_index+6] ^ start_carry;
      start_carry = start_carry && start_base[bit_index+6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      line_page <= '0;
      line_offset <= '0;
    end else if (start_draw) begin
      started <= 1'b1;
      line_page <= (start_base[5:0] == 6'd63) ? start_page_next : start_base[41:6];
      line_offset <= start_base[5:0] + 1'b1;
    end else if (issue_record) begin
      started <= 1'b0;
    end else if (issue_lines) begin
      line_offset <= offset_sum[5:0];
      if (offset_sum[6]) begin
        line_page <= page_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_sequence <= '0;
      summary_issue <= '0;
    end else begin
      if (issue_lines) begin
        issue_sequence <= issue_sequence + 8'(plan_length);
      end
      if (issue_record) begin
        summary_issue <= summary_issue + 1'b1;
      end
    end
  end

  // write address channel
  always_ff @(posedge clk) begin
    if (port_reset) begin
      axi_awvalid <= 1'b0;
    end else if (issue_lines || issue_record) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= '0;
      length_q <= '0;
    end else if (issue_lines) begin
      address_q <= {line_page, line_offset};
      length_q <= 4'(plan_length - 1'b1);
    end else if (issue_record) begin
      address_q <= head_base;
      length_q <= '0;
    end
  end

  assign axi_awid = 4'd0;
  assign axi_awaddr = {address_q, 6'b000000};
  assign axi_awlen = {4'b0000, length_q};
  assign axi_awsize = 3'd6;
  assign axi_awburst = 2'd1;

  // bursts waiting for their W beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 2; entry++) begin
        burst_record[entry] <= 1'b0;
        burst_last_beat[entry] <= '0;
        burst_ends_draw[entry] <= 1'b0;
        burst_end_words[entry] <= '0;
      end
    end else if (issue_lines || issue_record) begin
      burst_record[burst_write[0]] <= issue_record;
      burst_last_beat[burst_write[0]] <= issue_record ? 4'd0 : 4'(plan_length - 1'b1);
      burst_ends_draw[burst_write[0]] <= issue_lines && plan_ends_draw;
      burst_end_words[burst_write[0]] <= end_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write <= '0;
    end else if (issue_lines || issue_record) begin
      burst_write <= burst_write + 1'b1;
    end
  end

  // write responses
  assign b_fire = axi_bvalid && axi_bready;
  assign b_error = axi_bresp != 2'd0 || axi_bid != 4'd0;
  assign record_done = b_fire && record_wait;
  assign line_done = b_fire && !record_wait;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (issue_lines && !line_done) begin
      outstanding <= outstanding + 1'b1;
    end else if (line_done && !issue_lines) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_error <= 1'b0;
      record_line_error <= 1'b0;
      record_wait <= 1'b0;
    end else begin
      if (issue_record) begin
        line_error <= 1'b0;
        record_line_error <= line_error;
        record_wait <= 1'b1;
      end else begin
        if (line_done && b_error) begin
          line_error <= 1'b1;
        end
        if (record_done) begin
          record_wait <= 1'b0;
        end
      end
    end
  end

  // draw completion
  assign draw_pop = record_done;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= record_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_draw_id <= '0;
      done_error <= 1'b0;
    end else if (record_done) begin
      done_draw_id <= head_id;
      done_error <= record_line_error || b_error;
    end
  end

  // beat fetch: a staging read, or the record built from the summary
  assign burst_valid = fetch_burst != burst_write;
  assign head_record = burst_record[fetch_burst[0]];
  assign head_last = head_record || fetch_beat == burst_last_beat[fetch_burst[0]];

  // a beat that finds the W register still full is dropped and fetched
  // again, since its line stays in staging until the beat is sent. this keeps
  // axi_wready off the macro pins. after a stall one fetch is kept in flight
  assign w_fire = axi_wvalid && axi_wready;
  assign w_free = !axi_wvalid || axi_wready;
  assign drop = fetch_valid && !w_free;
  assign fetch_allowed = burst_valid && !(axi_wvalid && fetch_valid && !ready_before);

  assign read_request = fetch_allowed && !head_record;
  assign read_bank = fetch_sequence[0];
  assign read_address = fetch_sequence[6:1];
  assign fetch_line = read_request && read_grant;
  assign fetch = fetch_line || (fetch_allowed && head_record);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= axi_wready;
    end
  end

  // fetch position, rewound to the committed one on a drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_sequence <= '0;
      fetch_beat <= '0;
      fetch_burst <= '0;
    end else if (drop) begin
      fetch_sequence <= read_sequence;
      fetch_beat <= beat;
      fetch_burst <= burst_read;
    end else if (fetch) begin
      if (fetch_line) begin
        fetch_sequence <= fetch_sequence + 1'b1;
      end
      if (head_last) begin
        fetch_burst <= fetch_burst + 1'b1;
        fetch_beat <= '0;
      end else begin
        fetch_beat <= fetch_beat + 1'b1;
      end
    end
  end

  // committed position, moved by every beat that reaches the W register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sequence <= '0;
      beat <= '0;
      burst_read <= '0;
    end else if (fetch_valid && w_free) begin
      if (!fetch_record) begin
        read_sequence <= read_sequence + 1'b1;
      end
      if (fetch_last) begin
        burst_read <= burst_read + 1'b1;
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_record <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_last <= 1'b0;
      fetch_words <= '0;
    end else begin
      fetch_valid <= fetch && !drop;
      fetch_record <= head_record;
      fetch_bank <= fetch_sequence[0];
      fetch_last <= head_last;
      fetch_words <= (burst_ends_draw[fetch_burst[0]] && head_last) ? burst_end_words[fetch_burst[0]] : 4'd0;
    end
  end

  // argument record
  always_comb begin
    logic [31:0] kept;
    kept = kept_store[summary_read_pointer[DRAW_BITS-1:0]];
    record_data = '0;
    record_data[31:0] = kept + {kept[30:0], 1'b0};
    record_data[63:32] = 32'd1;
    record_data[95:64] = 32'd16;
    record_data[191:160] = head_id;
    record_data[223:192] = kept;
    record_data[255:224] = read_store[summary_read_pointer[DRAW_BITS-1:0]];
    record_data[287:256] = untested_store[summary_read_pointer[DRAW_BITS-1:0]];
    record_data[319:288] = dropped_store[summary_read_pointer[DRAW_BITS-1:0]];
    record_data[320] = record_line_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_read_pointer <= '0;
    end else if (fetch_valid && fetch_record && w_free) begin
      summary_read_pointer <= summary_read_pointer + 1'b1;
    end
  end

  // W register
  always_comb begin
    if (fetch_record) begin
      arrival_data = record_data;
    end else if (fetch_bank) begin
      arrival_data = read_data[1023:512];
    end else begin
      arrival_data = read_data[511:0];
    end
    for (int word = 0; word < 16; word++) begin
      arrival_strobe[word*4 +: 4] = (fetch_words == '0 || 4'(word) < fetch_words) ? 4'hf : 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      axi_wvalid <= 1'b0;
    end else if (w_free) begin
      axi_wvalid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wstrb <= '0;
      axi_wlast <= 1'b0;
      w_line <= 1'b0;
    end else if (w_free) begin
      axi_wstrb <= arrival_strobe;
      axi_wlast <= fetch_last;
      w_line <= !fetch_record;
    end
  end

  // data, valid only behind axi_wvalid. it is held inverted, so that the
  // QN output of the kit's flops drives the port without an inverter
  logic w_clk;
  logic [511:0] w_data_inverted;

  pce_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_free),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data_inverted <= ~arrival_data;
  end

  assign axi_wdata = ~w_data_inverted;

  // a staging line is free once its W beat has gone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_sequence <= '0;
    end else if (w_fire && w_line) begin
      freed_sequence <= freed_sequence + 1'b1;
    end
  end

endmodule
