// Unit bench for ahb_registers behind a two-slave AHB-Lite interconnect
module ahb_registers_tb;

  logic clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic rst_n;

  always #10 clk = ~clk;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // bus
  logic [12:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hresp;
  logic [31:0] hrdata;

  logic        dut_hreadyout;
  logic        dut_hresp;
  logic [31:0] dut_hrdata;
  logic [15:0] reg_threshold;
  logic [5:0]  reg_iterations;
  logic [7:0]  reg_levels;
  logic        reg_write;

  // address bit 12 selects a second slave that inserts wait states
  ahb_registers dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bus_rst_n     (fabric_rst_n),
    .hsel          (!haddr[12]),
    .haddr         (haddr[11:0]),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (dut_hreadyout),
    .hresp         (dut_hresp),
    .hrdata        (dut_hrdata),
    .reg_threshold (reg_threshold),
    .reg_iterations(reg_iterations),
    .reg_levels    (reg_levels),
    .reg_write     (reg_write),
    .cfg_pending   (1'b1),
    .cfg_valid     (1'b0),
    .enc_drops     (16'h1111),
    .enc_pads      (16'h2222),
    .sym_misses    (16'h3333),
    .iq_drops      (16'h4444),
    .symbol_cycles (20'hABCDE)
  );

  // interconnect: data phase owner and response mux
  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_WAIT = 2;

  int   owner;
  bit   owner_read;
  int   wait_left;
  int   wait_states = 3;

  always @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      owner <= OWNER_NONE;
      owner_read <= 1'b0;
      wait_left <= 0;
    end else if (hready) begin
      owner <= !htrans[1] ? OWNER_NONE : haddr[12] ? OWNER_WAIT : OWNER_DUT;
      owner_read <= !hwrite;
      wait_left <= wait_states;
    end else if (owner == OWNER_WAIT && wait_left > 0) begin
      wait_left <= wait_left - 1;
    end
  end

  always_comb begin
    case (owner)
      OWNER_DUT: begin
        hready = dut_hreadyout;
        hresp = dut_hresp;
        hrdata = dut_hrdata;
      end
      OWNER_WAIT: begin
        hready = wait_left == 0;
        hresp = 1'b0;
        hrdata = 32'h5EED_0000;
      end
      default: begin
        hready = 1'b1;
        hresp = 1'b0;
        hrdata = 32'd0;
      end
    endcase
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // transfer program and results
  localparam int PROGRAM_SIZE = 256;

  bit          program_write [PROGRAM_SIZE];
  logic [12:0] program_address [PROGRAM_SIZE];
  logic [2:0]  program_size [PROGRAM_SIZE];
  logic [1:0]  program_trans [PROGRAM_SIZE];
  logic [31:0] program_data [PROGRAM_SIZE];
  bit          result_done [PROGRAM_SIZE];
  bit          result_error [PROGRAM_SIZE];
  bit          result_shape [PROGRAM_SIZE];
  logic [31:0] result_data [PROGRAM_SIZE];
  int          result_waits [PROGRAM_SIZE];
  int          program_count = 0;

  function automatic int add(input bit write, input int address, input logic [31:0] data,
                             input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    program_write[program_count] = write;
    program_address[program_count] = 13'(address);
    program_size[program_count] = size;
    program_trans[program_count] = trans;
    program_data[program_count] = data;
    result_done[program_count] = 1'b0;
    program_count++;
    return program_count - 1;
  endfunction

  // pipelined master
  bit   master_valid = 1'b0;
  int   master_index = 0;
  int   next_transfer = 0;
  bit   data_valid = 1'b0;
  int   data_index = 0;
  int   data_error_waits = 0;
  bit   data_last_error = 1'b0;
  int   data_waits = 0;
  logic [31:0] data_write_value = 32'd0;
  bit   preload = 1'b0;

  // the master shares the fabric reset, so it drives IDLE while in reset
  assign htrans = (fabric_rst_n && master_valid) ? program_trans[master_index] : 2'b00;
  assign haddr = program_address[master_index];
  assign hwrite = program_write[master_index];
  assign hsize = program_size[master_index];
  assign hwdata = data_write_value;

  always @(posedge clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      data_valid <= 1'b0;
      if (!preload) begin
        master_valid <= 1'b0;
      end else if (!master_valid && next_transfer < program_count) begin
        master_valid <= 1'b1;
        master_index <= next_transfer;
        next_transfer = next_transfer + 1;
      end
    end else begin
      preload = 1'b0;
      // an ERROR is exactly one wait cycle with hresp high, then completion
      if (data_valid && !hready) begin
        if (hresp) data_error_waits = data_error_waits + 1;
        data_last_error = hresp;
        data_waits = data_waits + 1;
      end
      if (hready) begin
        if (data_valid) begin
          result_done[data_index] = 1'b1;
          result_error[data_index] = hresp;
          result_data[data_index] = hrdata;
          result_waits[data_index] = data_waits;
          result_shape[data_index] = hresp ? data_error_waits == 1 && data_last_error : data_error_waits == 0;
        end
        data_valid <= master_valid && program_trans[master_index][1];
        data_index <= master_index;
        data_write_value <= program_data[master_index];
        data_error_waits = 0;
        data_last_error = 1'b0;
        data_waits = 0;
        if (next_transfer < program_count) begin
          master_valid <= 1'b1;
          master_index <= next_transfer;
          next_transfer = next_transfer + 1;
        end else begin
          master_valid <= 1'b0;
        end
      end
    end
  end

  task automatic run_program();
    int start;
    start = 0;
    while ((next_transfer < program_count || master_valid || data_valid) && start < 1000) begin
      @(posedge clk);
      start++;
    end
    @(posedge clk);
    check(start < 1000, "program finished");
  endtask

  // monitors
  int register_writes = 0;
  int dut_read_phase_violations = 0;

  always @(posedge clk) begin
    if (reg_write) register_writes++;
    if (!(owner == OWNER_DUT && owner_read) && dut_hrdata != 32'd0) dut_read_phase_violations++;
  end

  task automatic expect_okay(input int index, input int waits, input string what);
    check(result_done[index] && !result_error[index] && result_shape[index] && result_waits[index] == waits,
          $sformatf("%s: done %0d error %0d waits %0d", what, result_done[index], result_error[index],
                    result_waits[index]));
  endtask

  task automatic expect_read(input int index, input logic [31:0] value, input string what);
    expect_okay(index, 0, what);
    check(result_data[index] == value, $sformatf("%s: read %08x, expected %08x", what, result_data[index], value));
  endtask

  task automatic expect_error(input int index, input string what);
    check(result_done[index] && result_error[index] && result_shape[index] && result_waits[index] >= 1,
          $sformatf("%s: not a two-cycle ERROR (done %0d error %0d shape %0d)", what, result_done[index],
                    result_error[index], result_shape[index]));
  endtask

  initial begin
    int index [64];
    int writes_before;
    int low_cycles;

    repeat (3) @(negedge clk);
    fabric_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // reset values and status inputs
    index[0] = add(0, 'h000, 0);
    index[1] = add(0, 'h004, 0);
    index[2] = add(0, 'h008, 0);
    index[3] = add(0, 'h00C, 0);
    index[4] = add(0, 'h010, 0);
    index[5] = add(0, 'h020, 0);
    index[6] = add(0, 'h024, 0);
    index[7] = add(0, 'h028, 0);
    index[8] = add(0, 'h02C, 0);
    index[9] = add(0, 'h030, 0);
    run_program();
    expect_read(index[0], 32'h504F_4631, "ID");
    expect_read(index[1], 32'h0000_0C00, "THRESHOLD reset");
    expect_read(index[2], 32'h0000_0008, "ITERATIONS reset");
    expect_read(index[3], 32'h0000_0000, "LEVELS reset");
    expect_read(index[4], 32'h0000_0001, "STATUS");
    expect_read(index[5], 32'h0000_1111, "ENC_DROPS");
    expect_read(index[6], 32'h0000_2222, "ENC_PADS");
    expect_read(index[7], 32'h0000_3333, "SYM_MISSES");
    expect_read(index[8], 32'h0000_4444, "IQ_DROPS");
    expect_read(index[9], 32'h000A_BCDE, "SYMBOL_CYCLES");

    // writes and reads back to back
    writes_before = register_writes;
    index[0] = add(1, 'h004, 32'hFFFF_1234);
    index[1] = add(0, 'h004, 0);
    index[2] = add(1, 'h00C, 32'h0000_03A5);
    index[3] = add(0, 'h00C, 0);
    index[4] = add(1, 'h008, 32'd32);
    index[5] = add(0, 'h008, 0);
    index[6] = add(1, 'h008, 32'd0);
    index[7] = add(0, 'h008, 0);
    run_program();
    expect_okay(index[0], 0, "THRESHOLD write");
    expect_read(index[1], 32'h0000_1234, "THRESHOLD read after write");
    expect_okay(index[2], 0, "LEVELS write");
    expect_read(index[3], 32'h0000_00A5, "LEVELS read after write");
    expect_okay(index[4], 1, "ITERATIONS write of 32");
    expect_read(index[5], 32'd32, "ITERATIONS read after write");
    expect_okay(index[6], 1, "ITERATIONS write of 0");
    expect_read(index[7], 32'd0, "ITERATIONS read of 0");
    check(register_writes - writes_before == 4, "one reg_write pulse per register write");
    check(reg_threshold == 16'h1234 && reg_levels == 8'hA5 && reg_iterations == 6'd0, "register outputs");

    // ERROR responses change nothing
    writes_before = register_writes;
    index[0] = add(0, 'h014, 0);
    index[1] = add(0, 'h01C, 0);
    index[2] = add(0, 'h034, 0);
    index[3] = add(1, 'h040, 32'd1);
    index[4] = add(0, 'h804, 0);
    index[5] = add(1, 'h004, 32'h7777, 3'd0);
    index[6] = add(0, 'h004, 0, 3'd1);
    index[7] = add(1, 'h006, 32'h7777);
    index[8] = add(1, 'h000, 32'h7777);
    index[9] = add(1, 'h010, 32'h7777);
    index[10] = add(1, 'h020, 32'h7777);
    index[11] = add(1, 'h030, 32'h7777);
    index[12] = add(1, 'h008, 32'd33);
    index[13] = add(1, 'h008, 32'd64);
    index[14] = add(1, 'h008, 32'h8000_0000);
    index[15] = add(0, 'h008, 0);
    index[16] = add(0, 'h004, 0);
    index[17] = add(1, 'h008, 32'd5);
    index[18] = add(1, 'h008, 32'd40);
    index[19] = add(0, 'h008, 0);
    run_program();
    for (int k = 0; k <= 14; k++) begin
      expect_error(index[k], $sformatf("error case %0d", k));
      check(result_data[index[k]] == 32'd0, $sformatf("error case %0d returns zero data", k));
    end
    expect_read(index[15], 32'd0, "ITERATIONS unchanged after errors");
    expect_read(index[16], 32'h0000_1234, "THRESHOLD unchanged after errors");
    expect_okay(index[17], 1, "ITERATIONS write of 5");
    expect_error(index[18], "ITERATIONS write of 40");
    expect_read(index[19], 32'd5, "ITERATIONS keeps 5");
    check(register_writes - writes_before == 1, "no reg_write from an ERROR");

    // IDLE and BUSY get zero-wait OKAY and do nothing
    writes_before = register_writes;
    index[0] = add(1, 'h004, 32'h9999, 3'd2, 2'b00);
    index[1] = add(1, 'h004, 32'h9999, 3'd2, 2'b01);
    index[2] = add(0, 'h004, 0);
    run_program();
    expect_read(index[2], 32'h0000_1234, "IDLE and BUSY ignored");
    check(register_writes == writes_before, "no reg_write from IDLE or BUSY");

    // wait states from the other slave hold our address phase off
    writes_before = register_writes;
    wait_states = 4;
    index[0] = add(0, 'h1000, 0);
    index[1] = add(1, 'h004, 32'h0000_0BEE);
    index[2] = add(1, 'h1000, 32'd1);
    index[3] = add(1, 'h008, 32'd17);
    index[4] = add(1, 'h1004, 32'd1);
    index[5] = add(1, 'h008, 32'd99);
    index[6] = add(0, 'h1000, 0);
    index[7] = add(0, 'h004, 0);
    index[8] = add(0, 'h008, 0);
    run_program();
    expect_okay(index[0], 4, "other slave read");
    expect_okay(index[1], 0, "write behind wait states");
    expect_okay(index[3], 1, "ITERATIONS write behind wait states");
    expect_error(index[5], "ITERATIONS error behind wait states");
    expect_read(index[7], 32'h0000_0BEE, "THRESHOLD after wait states");
    expect_read(index[8], 32'd17, "ITERATIONS after wait states");
    check(register_writes - writes_before == 2, "each write taken once under wait states");
    check(dut_read_phase_violations == 0, "hrdata zero outside a read data phase");
    wait_states = 0;

    // fabric reset in mid-traffic
    for (int k = 0; k < 6; k++) index[k] = add(1, 'h004, 32'h0000_4000 + 32'(k));
    @(negedge clk);
    fork
      run_program();
      begin
        repeat (3) @(negedge clk);
        fabric_rst_n = 1'b0;
      end
    join_any
    #1;
    check(!dut_hreadyout, "hreadyout low in fabric reset");
    check(reg_threshold == 16'h0C00 && reg_iterations == 6'd8 && reg_levels == 8'h00, "defaults after fabric reset");
    repeat (3) @(negedge clk);
    next_transfer = program_count;

    // transfer in the first cycle after the reset pin rises
    writes_before = register_writes;
    index[0] = add(1, 'h00C, 32'h0000_005A);
    index[1] = add(0, 'h00C, 0);
    index[2] = add(0, 'h008, 0);
    preload = 1'b1;
    @(negedge clk);
    @(posedge clk);
    #1;
    fabric_rst_n = 1'b1;
    low_cycles = 0;
    while (!dut_hreadyout && low_cycles < 10) begin
      @(posedge clk);
      #1;
      low_cycles++;
    end
    check(low_cycles == 2, $sformatf("hreadyout low for %0d cycles after reset, expected 2", low_cycles));
    run_program();
    expect_okay(index[0], 1, "write in the first cycle after reset");
    expect_read(index[1], 32'h0000_005A, "read after the first write");
    expect_read(index[2], 32'd8, "ITERATIONS default after reset");
    check(register_writes - writes_before == 1, "first write after reset pulses reg_write once");

    // read in the first cycle after reset
    @(negedge clk);
    fabric_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    index[0] = add(0, 'h00C, 0);
    preload = 1'b1;
    @(posedge clk);
    #1;
    fabric_rst_n = 1'b1;
    run_program();
    expect_okay(index[0], 1, "read in the first cycle after reset");
    check(result_data[index[0]] == 32'd0, "LEVELS default read after reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
