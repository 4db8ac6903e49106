module pce_staging (
  input  logic          clk,

  input  logic [1:0]    write_request,
  input  logic [11:0]   write_address,
  input  logic [1023:0] write_data,

  input  logic          read_request,
  input  logic          read_bank,
  input  logic [5:0]    read_address,
  output logic          read_grant,
  output logic [1023:0] read_data
);

  logic [1:0] chip_enable;
  logic [5:0] address [2];

  // closed- and open-line writes of a bank come from its own line register,
  // which holds one line at a time, so they never meet. a write always wins
  // over the AXI read
  assign read_grant = read_request && !write_request[read_bank];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      chip_enable[bank] = write_request[bank] || (read_grant && read_bank == 1'(bank));
      address[bank] = write_request[bank] ? write_address[bank*6 +: 6] : read_address;
    end
  end

  fakeram7_64x256 u_ram_bank0_lo (
    .clk     (clk),
    .ce_in   (chip_enable[0]),
    .we_in   (write_request[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  fakeram7_64x256 u_ram_bank0_hi (
    .clk     (clk),
    .ce_in   (chip_enable[0]),
    .we_in   (write_request[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

  fakeram7_64x256 u_ram_bank1_lo (
    .clk     (clk),
    .ce_in   (chip_enable[1]),
    .we_in   (write_request[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[767:512]),
    .rd_out  (read_data[767:512])
  );

  fakeram7_64x256 u_ram_bank1_hi (
    .clk     (clk),
    .ce_in   (chip_enable[1]),
    .we_in   (write_request[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1023:768]),
    .rd_out  (read_data[1023:768])
  );

endmodule
