// Symbol controller and transform engine driven from a command script
module engine_harness #(
  parameter int BUTTERFLIES = 2
);

  import pechora_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        sym_strobe = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [15:0] cfg_threshold = 16'd0;
  logic [5:0]  cfg_iterations = 6'd0;
  logic        map_write = 1'b0;
  logic [8:0]  map_word = 9'd0;
  logic [63:0] map_data = 64'd0;
  logic        map_done = 1'b0;

  logic        next_complete;
  logic        queue_valid;
  logic        queue_zero;
  logic        queue_buffer;
  logic        miss_event;
  logic [19:0] symbol_cycles;
  logic        engine_idle;
  logic        ob_write;
  logic        ob_buffer;
  logic [8:0]  ob_address;
  logic [63:0] ob_data;

  logic        symbol_active;
  logic        data_region;
  logic [15:0] symbol_threshold;
  logic        symbol_buffer;
  logic        cmd_valid;
  engine_op_t  cmd_operation;
  logic        cmd_zero_partner;
  logic        cmd_ready;
  logic        cmd_done;

  always #5 clk = !clk;

  symbol_controller u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .sym_strobe       (sym_strobe),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_iterations   (cfg_iterations),
    .map_done         (map_done),
    .next_complete    (next_complete),
    .queue_valid      (queue_valid),
    .queue_zero       (queue_zero),
    .queue_buffer     (queue_buffer),
    .miss_event       (miss_event),
    .symbol_cycles    (symbol_cycles),
    .symbol_active    (symbol_active),
    .data_region      (data_region),
    .symbol_threshold (symbol_threshold),
    .symbol_buffer    (symbol_buffer),
    .cmd_valid        (cmd_valid),
    .cmd_operation    (cmd_operation),
    .cmd_zero_partner (cmd_zero_partner),
    .cmd_ready        (cmd_ready),
    .cmd_done         (cmd_done)
  );

  transform_engine #(
    .BUTTERFLIES (BUTTERFLIES)
  ) u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .map_write        (map_write),
    .map_word         (map_word),
    .map_data         (map_data),
    .engine_idle      (engine_idle),
    .ob_write         (ob_write),
    .ob_buffer        (ob_buffer),
    .ob_address       (ob_address),
    .ob_data          (ob_data),
    .symbol_active    (symbol_active),
    .data_region      (data_region),
    .symbol_threshold (symbol_threshold),
    .symbol_buffer    (symbol_buffer),
    .cmd_valid        (cmd_valid),
    .cmd_operation    (cmd_operation),
    .cmd_zero_partner (cmd_zero_partner),
    .cmd_ready        (cmd_ready),
    .cmd_done         (cmd_done)
  );

  // bank contents, bank-major
  logic [63:0] image [2048];
  logic [63:0] symbol_words [512];
  int          cycle = 0;
  int          log_file;
  int          checks_passed = 0;
  int          checks_failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic load_banks();
    for (int word = 0; word < 512; word++) begin
      u_engine.u_bank0.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = image[word];
      u_engine.u_bank1.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = image[512 + word];
      u_engine.u_bank2.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = image[1024 + word];
      u_engine.u_bank3.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = image[1536 + word];
    end
  endtask

  task automatic dump_banks(input string label);
    $fdisplay(log_file, "BANKS %s %0d", label, cycle);
    for (int word = 0; word < 512; word++) begin
      $fdisplay(log_file, "%016x %016x %016x %016x",
                u_engine.u_bank0.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word],
                u_engine.u_bank1.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word],
                u_engine.u_bank2.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word],
                u_engine.u_bank3.u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word]);
    end
  endtask

  task automatic check(input string name, input logic condition);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("FAIL %s at cycle %0d", name, cycle);
    end
  endtask

  // queue entry and start of the strobe sampled at the last edge
  task automatic strobe_check(input logic expect_zero, input logic expect_buffer, input logic expect_start);
    logic started;
    started = u_control.start;
    @(posedge clk);
    #1;
    check("queue_valid", queue_valid);
    check("queue_zero", queue_zero == expect_zero);
    check("miss_event", miss_event == expect_zero);
    if (!expect_zero) begin
      check("queue_buffer", queue_buffer == expect_buffer);
    end
    check("start", started == expect_start);
    @(posedge clk);
    #1;
    check("queue_pulse", !queue_valid && !miss_event);
  endtask

  // mapper writes, one word a cycle while the engine is idle, and
  // optionally a strobe in the cycle of the last word
  task automatic map_symbol(input logic strobe_with_last, input logic expect_zero, input logic expect_buffer);
    while (!engine_idle || next_complete) begin
      @(posedge clk);
      #1;
    end
    for (int word = 0; word < 512; word++) begin
      map_write = 1'b1;
      map_word = 9'(word);
      map_data = symbol_words[word];
      if (word == 511 && strobe_with_last) begin
        sym_strobe = 1'b1;
        $fdisplay(log_file, "STROBE %0d", cycle);
      end
      @(posedge clk);
      #1;
    end
    map_write = 1'b0;
    sym_strobe = 1'b0;
    map_done = 1'b1;
    if (strobe_with_last) begin
      strobe_check(expect_zero, expect_buffer, 1'b0);
      map_done = 1'b0;
    end else begin
      @(posedge clk);
      #1;
      map_done = 1'b0;
    end
  endtask

  // one strobe and the queue entry and start it must give
  task automatic strobe(input logic expect_zero, input logic expect_buffer, input logic expect_start);
    sym_strobe = 1'b1;
    $fdisplay(log_file, "STROBE %0d", cycle);
    @(posedge clk);
    #1;
    sym_strobe = 1'b0;
    strobe_check(expect_zero, expect_buffer, expect_start);
  endtask

  // monitors
  always @(posedge clk) begin
    if (rst_n && cmd_valid && cmd_ready) begin
      $fdisplay(log_file, "OP %0d %0d %0d %0d", cmd_operation, cmd_zero_partner, data_region, cycle);
    end
    if (rst_n && ob_write) begin
      $fdisplay(log_file, "OB %0d %0d %016x %0d", ob_buffer, ob_address, ob_data, cycle);
    end
    if (rst_n && queue_valid) begin
      $fdisplay(log_file, "QUEUE %0d %0d %0d %0d", queue_zero, queue_buffer, miss_event, cycle);
    end
    if (rst_n && cmd_done) begin
      fork
        begin
          #1;
          dump_banks("done");
        end
      join_none
    end
    if (rst_n && u_control.final_done) begin
      fork
        begin
          #1;
          $fdisplay(log_file, "SYMBOL_CYCLES %0d", symbol_cycles);
        end
      join_none
    end
  end

  // bounded, so that a hung engine fails the case
  task automatic wait_idle();
    int waited;
    waited = 0;
    while (symbol_active && waited < 1000000) begin
      @(posedge clk);
      #1;
      waited++;
    end
    check("symbol_end", !symbol_active);
  endtask

  // command script
  initial begin
    string script_name;
    string log_name;
    string command;
    string file_name;
    int    script;
    int    status;
    int    value0;
    int    value1;
    int    value2;

    if (!$value$plusargs("script=%s", script_name) || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "need +script= and +log=");
    end
    script = $fopen(script_name, "r");
    log_file = $fopen(log_name, "w");
    if (script == 0 || log_file == 0) begin
      $fatal(1, "cannot open the script or the log");
    end

    if ($test$plusargs("counting_order")) begin
      force u_engine.gray_order = 1'b0;
    end

    while (!$feof(script)) begin
      status = $fscanf(script, "%s", command);
      if (status != 1) begin
        break;
      end
      if (command == "reset") begin
        // Flops behind a closed clock gate see the reset only on its falling edge.
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        $fdisplay(log_file, "RESET %0d", cycle);
        dump_banks("load");
      end else if (command == "load") begin
        status = $fscanf(script, "%s", file_name);
        $readmemh(file_name, image);
        load_banks();
        dump_banks("load");
      end else if (command == "config") begin
        status = $fscanf(script, "%d %d %d", value0, value1, value2);
        cfg_valid = value0[0];
        cfg_threshold = 16'(value1);
        cfg_iterations = 6'(value2);
      end else if (command == "map") begin
        status = $fscanf(script, "%s", file_name);
        $readmemh(file_name, symbol_words);
        $fdisplay(log_file, "MAP %s %0d", file_name, cycle);
        map_symbol(1'b0, 1'b0, 1'b0);
      end else if (command == "map_strobe") begin
        status = $fscanf(script, "%s %d %d", file_name, value0, value1);
        $readmemh(file_name, symbol_words);
        $fdisplay(log_file, "MAP %s %0d", file_name, cycle);
        map_symbol(1'b1, value0[0], value1[0]);
      end else if (command == "strobe") begin
        status = $fscanf(script, "%d %d %d", value0, value1, value2);
        strobe(value0[0], value1[0], value2[0]);
      end else if (command == "wait_idle") begin
        wait_idle();
      end else if (command == "wait") begin
        status = $fscanf(script, "%d", value0);
        repeat (value0) @(posedge clk);
        #1;
      end else begin
        $fatal(1, "unknown script command %s", command);
      end
    end

    repeat (4) @(posedge clk);
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $display("harness: %0d passed, %0d failed", checks_passed, checks_failed);
    $finish;
  end

endmodule
