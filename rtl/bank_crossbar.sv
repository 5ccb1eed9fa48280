// Word routing between the two word slots, the mapper and the four PAPR banks
module bank_crossbar (
  // planned reads and writes, one entry per bank
  input  logic [3:0]           read_hit,
  input  logic [3:0][8:0]      read_address,
  input  logic [3:0]           write_hit,
  input  logic [3:0][3:0]      write_second,
  input  logic [3:0][8:0]      write_address,
  input  logic [1:0][63:0]     write_data,

  // mapper writes
  input  logic                 map_write,
  input  logic [1:0]           map_bank,
  input  logic [8:0]           map_address,
  input  logic [63:0]          map_data,

  // bank requests
  output logic [3:0]           bank_request,
  output logic [3:0]           bank_write,
  output logic [3:0][8:0]      bank_address,
  output logic [3:0][63:0]     bank_write_data,

  // read data back to the word slots
  input  logic [3:0][63:0]     bank_read_data,
  input  logic [1:0][1:0]      slot_bank,
  output logic [1:0][63:0]     slot_data
);

  // request routing
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic map_hit;

    assign map_hit = map_write && map_bank == 2'(bank);
    assign bank_request[bank] = read_hit[bank] || write_hit[bank] || map_hit;
    assign bank_write[bank] = write_hit[bank] || map_hit;

    always_comb begin
      if (read_hit[bank]) begin
        bank_address[bank] = read_address[bank];
      end else if (write_hit[bank]) begin
        bank_address[bank] = write_address[bank];
      end else begin
        bank_address[bank] = map_address;
      end
    end

    // one copy of the word select per 16 data bits
    always_comb begin
      for (int part = 0; part < 4; part++) begin
        if (!write_hit[bank]) begin
          bank_write_data[bank][16*part +: 16] = map_data[16*part +: 16];
        end else if (write_second[bank][part]) begin
          bank_write_data[bank][16*part +: 16] = write_data[1][16*part +: 16];
        end else begin
          bank_write_data[bank][16*part +: 16] = write_data[0][16*part +: 16];
        end
      end
    end
  end

  // read data select
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_comb begin
      case (slot_bank[slot])
        2'd0: slot_data[slot] = bank_read_data[0];
        2'd1: slot_data[slot] = bank_read_data[1];
        2'd2: slot_data[slot] = bank_read_data[2];
        default: slot_data[slot] = bank_read_data[3];
      endcase
    end
  end

endmodule
