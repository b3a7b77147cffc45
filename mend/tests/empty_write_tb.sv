`timescale 1ns / 100fs

module empty_write_tb;

  localparam int LANES = 2;
  localparam int PIXELS = 64;
  localparam int GROUPS = (PIXELS + LANES - 1) / LANES;
  localparam int COMPONENTS = 4;
  localparam int BUNDLES = GROUPS * COMPONENTS;
  localparam int MAX_WAVES = 2;
  localparam int EMPTY_AFTER = 10;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int DRAIN_CYCLES = 40;
  localparam int MAX_ERRORS = 8;

  // slots in banks 0 and 1 under part 0, so no group conflicts
  localparam logic [4:0] PRIM_S = 5'd4;
  localparam logic [4:0] PRIM_T = 5'd7;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  logic                  seq_clause_valid = 1'b0;
  logic                  seq_clause_ready;
  logic [47:0]           seq_clause = '0;
  logic                  seq_grant = 1'b1;
  logic                  seq_stall = 1'b0;
  logic                  seq_busy;
  logic                  pix_valid = 1'b0;
  logic                  pix_ready;
  logic [107:0]          pix_data = '0;
  logic                  cw_valid = 1'b0;
  logic                  cw_ready;
  logic [139:0]          cw_data = '0;
  logic                  res_x_valid;
  logic [LANES-1:0]      res_x_mask;
  logic [7:0]            res_x_reg;
  logic [5:0]            res_x_group;
  logic [32*LANES-1:0]   res_x_data;
  logic                  res_y_valid;
  logic [LANES-1:0]      res_y_mask;
  logic [7:0]            res_y_reg;
  logic [5:0]            res_y_group;
  logic [32*LANES-1:0]   res_y_data;
  logic                  ahb_sel = 1'b0;
  logic [11:0]           ahb_addr = '0;
  logic [1:0]            ahb_trans = '0;
  logic                  ahb_write = 1'b0;
  logic [2:0]            ahb_size = 3'd2;
  logic [31:0]           ahb_wdata = '0;
  logic                  ahb_ready;
  logic [31:0]           ahb_rdata;
  logic                  ahb_readyout;
  logic                  ahb_resp;
  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in = '0;
  logic [7:0]            scan_out;

  interp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hrst_n           (hrst_n),
    .seq_clause_valid (seq_clause_valid),
    .seq_clause_ready (seq_clause_ready),
    .seq_clause       (seq_clause),
    .seq_grant        (seq_grant),
    .seq_stall        (seq_stall),
    .seq_busy         (seq_busy),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_data          (cw_data),
    .res_x_valid      (res_x_valid),
    .res_x_mask       (res_x_mask),
    .res_x_reg        (res_x_reg),
    .res_x_group      (res_x_group),
    .res_x_data       (res_x_data),
    .res_y_valid      (res_y_valid),
    .res_y_mask       (res_y_mask),
    .res_y_reg        (res_y_reg),
    .res_y_group      (res_y_group),
    .res_y_data       (res_y_data),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_rdata        (ahb_rdata),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #0.4445 clk = ~clk;

  initial begin
    #0.1233;
    forever #1.0 hclk = ~hclk;
  end

  assign ahb_ready = (ahb_readyout === 1'b0) ? 1'b0 : 1'b1;

  // run selection
  string run_case = "main";
  int waves = 1;
  int expected_writes = BUNDLES;
  int empty_wave = 0;
  bit empty_on = 1'b1;
  bit hold_first_clause = 1'b0;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("FAIL %s: %s", run_case, what);
    end
  endtask

  // exact binary32 of a small non-negative integer
  function automatic logic [31:0] float_of(int value);
    int top;
    logic [31:0] bits;
    if (value == 0) begin
      return 32'd0;
    end
    top = 0;
    while ((value >> (top + 1)) != 0) begin
      top++;
    end
    bits = 32'(value) << (23 - top);
    return {1'b0, 8'(127 + top), bits[22:0]};
  endfunction

  // coefficients of attribute 0, slot 0 being s and 1 being t
  function automatic int p0_of(int slot, int comp);
    return 1000 * (slot + 1) + 10 * comp;
  endfunction

  function automatic int dp1_of(int slot, int comp);
    return comp + 1 + 4 * slot;
  endfunction

  function automatic int dp2_of(int slot, int comp);
    return 2 * comp + 3 + slot;
  endfunction

  function automatic int slot_of(int pixel);
    return (pixel < PIXELS / 2) ? 0 : 1;
  endfunction

  function automatic logic [4:0] prim_of(int pixel);
    return (slot_of(pixel) == 0) ? PRIM_S : PRIM_T;
  endfunction

  function automatic logic [139:0] write_word(logic [2:0] mask, logic [4:0] prim, logic [127:0] value);
    return {mask, 4'd0, prim, value};
  endfunction

  function automatic logic [127:0] coefficient_value(int slot, int which);
    logic [127:0] value;
    for (int comp = 0; comp < COMPONENTS; comp++) begin
      case (which)
        0: value[32*comp +: 32] = float_of(p0_of(slot, comp));
        1: value[32*comp +: 32] = float_of(dp1_of(slot, comp));
        default: value[32*comp +: 32] = float_of(dp2_of(slot, comp));
      endcase
    end
    return value;
  endfunction

  // a full-mask write of P0 first, then dP1 and dP2 over it
  function automatic logic [139:0] setup_word(int index);
    int slot;
    int step;
    slot = index / 3;
    step = index % 3;
    case (step)
      0: return write_word(3'b111, (slot == 0) ? PRIM_S : PRIM_T, coefficient_value(slot, 0));
      1: return write_word(3'b010, (slot == 0) ? PRIM_S : PRIM_T, coefficient_value(slot, 1));
      default: return write_word(3'b100, (slot == 0) ? PRIM_S : PRIM_T, coefficient_value(slot, 2));
    endcase
  endfunction

  // empty mask, attribute 5 and a value far from any loaded one
  function automatic logic [139:0] empty_word();
    logic [127:0] value;
    for (int comp = 0; comp < COMPONENTS; comp++) begin
      value[32*comp +: 32] = float_of(700000 + comp);
    end
    return {3'b000, 4'd5, PRIM_S, value};
  endfunction

  // q is a power of two, so r = 1/q is exact and i, j come out as integers
  function automatic int i_of(int pixel);
    return pixel;
  endfunction

  function automatic int j_of(int pixel);
    return PIXELS - pixel;
  endfunction

  function automatic logic [107:0] pixel_word(int wave, int pixel);
    int shift;
    logic [31:0] q;
    shift = pixel % 3;
    q = {1'b0, 8'(127 + shift), 23'd0};
    return {1'(wave), 6'(pixel), prim_of(pixel), q, float_of(j_of(pixel) << shift), float_of(i_of(pixel) << shift)};
  endfunction

  function automatic logic [7:0] dest_of(int wave);
    return 8'h20 + 8'(wave * 8'h40);
  endfunction

  function automatic logic [47:0] clause_word(int wave);
    return {25'd0, 6'(wave), 1'b1, 4'd0, 4'hF, dest_of(wave)};
  endfunction

  // expected write of bundle index n over all waves
  function automatic logic [LANES-1:0] expected_mask(int n);
    int group;
    logic [LANES-1:0] mask;
    group = (n % BUNDLES) / COMPONENTS;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = group * LANES + lane < PIXELS;
    end
    return mask;
  endfunction

  function automatic logic [7:0] expected_reg(int n);
    return dest_of(n / BUNDLES) + 8'(n % COMPONENTS);
  endfunction

  function automatic logic [5:0] expected_group(int n);
    return 6'((n % BUNDLES) / COMPONENTS);
  endfunction

  function automatic logic [32*LANES-1:0] expected_data(int n, bit y_port);
    int group;
    int comp;
    int pixel;
    int slot;
    int p1;
    logic [32*LANES-1:0] data;
    group = (n % BUNDLES) / COMPONENTS;
    comp = n % COMPONENTS;
    data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel = group * LANES + lane;
      if (pixel < PIXELS) begin
        slot = slot_of(pixel);
        p1 = i_of(pixel) * dp1_of(slot, comp) + p0_of(slot, comp);
        if (y_port) begin
          data[32*lane +: 32] = float_of(j_of(pixel) * dp2_of(slot, comp) + p1);
        end else begin
          data[32*lane +: 32] = float_of(p1);
        end
      end
    end
    return data;
  endfunction

  // resets, with both clocks running
  bit armed = 1'b0;
  int cycle = 0;

  initial begin
    repeat (6) @(posedge hclk);
    #0.1;
    hrst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    armed = 1'b1;
  end

  always @(posedge clk) begin
    if (armed) begin
      cycle++;
    end
  end

  // result ports
  int x_count = 0;
  int y_count = 0;
  int x_cycle [MAX_WAVES * BUNDLES];

  always @(negedge clk) begin
    if (armed) begin
      // reduce rather than call $isunknown, which Icarus gets wrong on a concatenation
      if ((^{res_x_valid, res_y_valid, seq_clause_ready, pix_ready, cw_ready, seq_busy}) === 1'bx) begin
        fail($sformatf("unknown control output at cycle %0d", cycle));
      end

      if (res_x_valid === 1'b1) begin
        if (x_count >= expected_writes) begin
          fail($sformatf("X write beyond the %0d expected at cycle %0d: reg %0d group %0d", expected_writes,
                         cycle, res_x_reg, res_x_group));
        end else begin
          if (res_x_reg !== expected_reg(x_count) || res_x_group !== expected_group(x_count) ||
              res_x_mask !== expected_mask(x_count) || res_x_data !== expected_data(x_count, 1'b0)) begin
            fail($sformatf("X write %0d: reg %0d group %0d mask %b data %h, expected reg %0d group %0d mask %b data %h",
                           x_count, res_x_reg, res_x_group, res_x_mask, res_x_data, expected_reg(x_count),
                           expected_group(x_count), expected_mask(x_count), expected_data(x_count, 1'b0)));
          end
          x_cycle[x_count] = cycle;
        end
        x_count++;
      end

      if (res_y_valid === 1'b1) begin
        if (y_count >= expected_writes || y_count >= x_count) begin
          fail($sformatf("Y write %0d at cycle %0d has no X write before it", y_count, cycle));
        end else begin
          if (res_y_reg !== expected_reg(y_count) || res_y_group !== expected_group(y_count) ||
              res_y_mask !== expected_mask(y_count) || res_y_data !== expected_data(y_count, 1'b1)) begin
            fail($sformatf("Y write %0d: reg %0d group %0d mask %b data %h, expected reg %0d group %0d mask %b data %h",
                           y_count, res_y_reg, res_y_group, res_y_mask, res_y_data, expected_reg(y_count),
                           expected_group(y_count), expected_mask(y_count), expected_data(y_count, 1'b1)));
          end
          if (cycle != x_cycle[y_count] + 3) begin
            fail($sformatf("Y write %0d at cycle %0d, its X write at cycle %0d", y_count, cycle, x_cycle[y_count]));
          end
        end
        y_count++;
      end
    end
  end

  // fabric side: the ID register names the lanes built
  logic [31:0] id_value = 'x;
  bit id_done = 1'b0;

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] value);
    @(posedge hclk);
    #0.1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    @(negedge hclk);
    while (ahb_readyout !== 1'b1) begin
      @(negedge hclk);
    end
    @(posedge hclk);
    #0.1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    @(negedge hclk);
    while (ahb_readyout !== 1'b1) begin
      @(negedge hclk);
    end
    value = ahb_rdata;
  endtask

  initial begin
    wait (hrst_n);
    repeat (4) @(posedge hclk);
    ahb_read(12'h00C, id_value);
    id_done = 1'b1;
  end

  // compute-side sources: inputs change just after a rising edge, and a
  // transfer is decided from valid and ready at the falling edge before it
  int setup_taken = 0;
  int pixels_taken = 0;
  int clauses_taken = 0;
  int empty_cycle = -1;
  int ready_cycle = -1;
  int setup_done_cycle = -1;
  bit empty_sent = 1'b0;
  bit finished = 1'b0;

  initial begin
    bit clause_fire;
    bit pixel_fire;
    bit write_fire;
    int total_pixels;
    int end_cycle;
    string empty_note;
    string end_note;

    if ($value$plusargs("case=%s", run_case)) begin
    end
    if (run_case == "main") begin
      waves = 1;
      empty_wave = 0;
    end else if (run_case == "other_half") begin
      // wave 0's clause waits for the empty write, so s is still busy in half 0
      waves = 2;
      empty_wave = 1;
      hold_first_clause = 1'b1;
    end else if (run_case == "plain") begin
      waves = 1;
      empty_on = 1'b0;
    end else begin
      $display("FAIL unknown case %s", run_case);
      $display("EMPTY_WRITE FAIL");
      $finish;
    end
    total_pixels = waves * PIXELS;
    expected_writes = waves * BUNDLES;
    end_cycle = -1;

    wait (armed);
    while (!finished && cycle < TIMEOUT_CYCLES) begin
      @(negedge clk);
      clause_fire = seq_clause_valid && seq_clause_ready === 1'b1;
      pixel_fire = pix_valid && pix_ready === 1'b1;
      write_fire = cw_valid && cw_ready === 1'b1;
      @(posedge clk);
      #0.1;

      if (ready_cycle < 0 && seq_clause_ready === 1'b1 && pix_ready === 1'b1 && cw_ready === 1'b1) begin
        ready_cycle = cycle;
      end

      // coefficients of s and t, each write held until taken
      if (write_fire) begin
        if (cw_data[139:137] == 3'b000) begin
          empty_cycle = cycle;
        end else begin
          setup_taken++;
          if (setup_taken == 6) begin
            setup_done_cycle = cycle;
          end
        end
      end

      // the empty write is offered in the cycle after pixel EMPTY_AFTER of its wave is taken
      if (empty_on && !empty_sent && pixel_fire && pixels_taken == empty_wave * PIXELS + EMPTY_AFTER) begin
        empty_sent = 1'b1;
        cw_valid = 1'b1;
        cw_data = empty_word();
      end else if (empty_sent && empty_cycle >= 0) begin
        cw_valid = 1'b0;
      end else if (!empty_sent) begin
        cw_valid = setup_taken < 6;
        cw_data = setup_word(setup_taken);
      end

      if (pixel_fire) begin
        pixels_taken++;
      end

      // clauses and pixels start once the writes have had time to land
      if (clause_fire) begin
        clauses_taken++;
      end
      if (setup_done_cycle >= 0 && cycle >= setup_done_cycle + 20) begin
        seq_clause_valid = clauses_taken < waves && !(hold_first_clause && clauses_taken == 0 && empty_cycle < 0);
        seq_clause = clause_word(clauses_taken);
        pix_valid = pixels_taken < total_pixels;
        pix_data = pixel_word(pixels_taken / PIXELS, pixels_taken % PIXELS);
      end

      if (end_cycle < 0 && x_count >= expected_writes && y_count >= expected_writes) begin
        end_cycle = cycle;
      end
      finished = end_cycle >= 0 && cycle >= end_cycle + DRAIN_CYCLES;
    end

    if (!finished) begin
      fail($sformatf("time-out after %0d cycles: %0d of %0d pixels, %0d of %0d X and %0d of %0d Y writes, clauses taken %0d, empty write %0s",
                     TIMEOUT_CYCLES, pixels_taken, total_pixels, x_count, expected_writes, y_count, expected_writes,
                     clauses_taken, (empty_cycle >= 0) ? "taken" : "not taken"));
    end
    if (pixels_taken != total_pixels) begin
      fail($sformatf("%0d of %0d pixels taken", pixels_taken, total_pixels));
    end
    if (x_count != expected_writes || y_count != expected_writes) begin
      fail($sformatf("%0d X and %0d Y writes, %0d expected", x_count, y_count, expected_writes));
    end
    if (empty_on && empty_cycle < 0) begin
      fail("the empty write was not taken");
    end
    if (!id_done || id_value[3:0] !== 4'(LANES)) begin
      fail($sformatf("ID reads %h, LANES of the bench is %0d", id_value, LANES));
    end

    if (!empty_on) begin
      empty_note = "none";
    end else if (empty_cycle < 0) begin
      empty_note = "not taken";
    end else begin
      empty_note = $sformatf("taken at cycle %0d", empty_cycle);
    end
    if (end_cycle < 0) begin
      end_note = "writes incomplete";
    end else begin
      end_note = $sformatf("last write at cycle %0d", end_cycle);
    end
    $display("RESULT case %s lanes %0d: pixels %0d of %0d, X writes %0d of %0d, Y writes %0d of %0d, ready at cycle %0d, empty write %0s, %0s, errors %0d",
             run_case, LANES, pixels_taken, total_pixels, x_count, expected_writes, y_count, expected_writes,
             ready_cycle, empty_note, end_note, errors);
    if (errors == 0) begin
      $display("EMPTY_WRITE PASS");
    end else begin
      $display("EMPTY_WRITE FAIL");
    end
    $finish;
  end

endmodule
