// One PAPR bank: request register, SRAM and read data register
module bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [63:0] data_q;
  logic [63:0] ram_data;

  // request register, which drives the SRAM pins directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request & write;
    end
  end

  // Address and data load every cycle, because an enable on 73 flip-flops
  // would put the request decode behind a wide buffer tree. The SRAM looks at
  // them only while enable_q is set.
  always_ff @(posedge clk) begin
    address_q <= address;
    data_q <= write_data;
  end

  sram_512x64 u_ram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .address    (address_q),
    .write_data (data_q),
    .bit_mask   ({64{1'b1}}),
    .read_data  (ram_data)
  );

  // The read data register loads every cycle without an enable, because the
  // SRAM access leaves no time for a mux ahead of it. The SRAM holds its
  // output between reads, so the register does too.
  always_ff @(posedge clk) begin
    read_data <= ram_data;
  end

endmodule
