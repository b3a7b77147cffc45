`timescale 1ps/1ps

module status_reset_tb;

  localparam int HISTORY = 64;
  localparam int REPORT_LIMIT = 8;
  localparam logic [2:0] PART = 3'd3;

  int          clk_period;
  int          hclk_period;
  int          resets;
  int unsigned rng;
  int          wire_delay [36];

  initial begin
    int seed;
    clk_period = 889;
    hclk_period = 2000;
    resets = 3000;
    seed = 1;
    void'($value$plusargs("clk_period=%d", clk_period));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    rng = 32'h6c07_8965 ^ seed;
    for (int b = 0; b < 36; b++) begin
      wire_delay[b] = random_range(40, 390);
    end
  end

  function automatic int unsigned random_next();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // clocks
  logic clk;
  logic hclk;

  initial begin
    clk = 1'b0;
    #53;
    forever begin
      #(clk_period / 2) clk = 1'b1;
      #(clk_period - clk_period / 2) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #719;
    forever begin
      #(hclk_period / 2) hclk = 1'b1;
      #(hclk_period - hclk_period / 2) hclk = 1'b0;
    end
  end

  // design
  logic        rst_n;
  logic        hrst_n;
  logic        rst;
  logic        hrst;
  logic        ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        set_req;
  logic [3:0]  set_data;
  logic        set_ack;
  logic        stat_req;
  logic [35:0] stat_data;
  logic [35:0] stat_data_far;
  logic        stat_ack;
  logic        idle;
  logic [31:0] conflicts;
  logic        conflicts_clear;
  logic [2:0]  part;
  logic        part_valid;

  interp_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  interp_reset_sync u_hreset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .rst   (hrst)
  );

  interp_ahb u_ahb (
    .hclk         (hclk),
    .hrst         (hrst),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .lanes        (4'd2),
    .set_req      (set_req),
    .set_data     (set_data),
    .set_ack      (set_ack),
    .stat_req     (stat_req),
    .stat_data    (stat_data_far),
    .stat_ack     (stat_ack)
  );

  interp_settings u_settings (
    .clk             (clk),
    .rst             (rst),
    .idle            (idle),
    .conflicts       (conflicts),
    .part            (part),
    .conflicts_clear (conflicts_clear),
    .part_valid      (part_valid),
    .set_req         (set_req),
    .set_data        (set_data),
    .set_ack         (set_ack),
    .stat_req        (stat_req),
    .stat_data       (stat_data),
    .stat_ack        (stat_ack)
  );

  // status wires
  // each bit gets its own transport delay, so that a word changing near a
  // capture edge arrives partly old and partly new, as on the routed wires.
  for (genvar b = 0; b < 36; b++) begin : g_wire
    always @(stat_data[b]) begin
      stat_data_far[b] <= #(wire_delay[b]) stat_data[b];
    end
  end

  // conflict counter stand-in
  initial begin
    idle = 1'b1;
    conflicts = 32'h0246_8ace;
  end

  always @(posedge clk) begin
    conflicts <= conflicts + 32'h0001_0101;
  end

  // counts
  int reset_count;
  int load_count;
  int capture_count;
  int torn_count;
  int loop_fault_count;
  int error_count;
  int restart_max;
  int restart_min;
  time ready_max;
  time invalid_max;
  time reset_fall;
  logic timing_invalid;
  logic invalid_pending;

  initial begin
    reset_count = 0;
    load_count = 0;
    capture_count = 0;
    torn_count = 0;
    loop_fault_count = 0;
    error_count = 0;
    restart_max = 0;
    restart_min = 0;
    ready_max = 0;
    invalid_max = 0;
    timing_invalid = 1'b0;
    invalid_pending = 1'b0;
  end

  // STATUS bit 1 (no applied setting) after a compute reset starts
  always @(negedge rst_n) begin
    if (timing_invalid) begin
      reset_fall = $time;
      invalid_pending = 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (invalid_pending && u_ahb.copy_valid === 1'b0) begin
      invalid_max = $time - reset_fall > invalid_max ? $time - reset_fall : invalid_max;
      invalid_pending = 1'b0;
    end
  end

  task automatic loop_fault(input string message);
    loop_fault_count = loop_fault_count + 1;
    if (loop_fault_count <= REPORT_LIMIT) begin
      $display("ERROR %0t ps: loop fault, %s", $time, message);
    end
  endtask

  task automatic error(input string message);
    error_count = error_count + 1;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // loaded words
  logic [35:0] history [HISTORY];
  time         history_time [HISTORY];
  int          history_count;
  time         copy_load_time;

  initial begin
    history_count = 0;
  end

  always @(stat_data) begin
    history[history_count % HISTORY] = stat_data;
    history_time[history_count % HISTORY] = $time;
    history_count = history_count + 1;
  end

  function automatic bit loaded(input logic [35:0] word);
    int depth;
    depth = history_count < HISTORY ? history_count : HISTORY;
    for (int i = 1; i <= depth; i++) begin
      if (history[(history_count - i) % HISTORY] === word) begin
        copy_load_time = history_time[(history_count - i) % HISTORY];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fabric captures
  // the capture enable is stable between hclk edges, so it is sampled at the
  // falling edge and the copy is judged at the next falling edge.
  logic        watching;
  logic        capture_seen;
  logic [35:0] copy;
  time         held_load_time;
  time         reset_time;
  time         age_max;

  initial begin
    held_load_time = 0;
    reset_time = 0;
    age_max = 0;
  end

  always @(negedge rst_n or posedge rst) begin
    reset_time = $time;
  end

  // age of the copy just before each capture, where no compute reset came
  // between the load of the word held and this capture
  always @(posedge hclk) begin
    if (watching && hrst === 1'b0 && u_ahb.capture === 1'b1 && held_load_time > reset_time && rst === 1'b0) begin
      age_max = $time - held_load_time > age_max ? $time - held_load_time : age_max;
    end
  end

  initial begin
    watching = 1'b0;
    capture_seen = 1'b0;
  end

  always @(negedge hclk) begin
    if (capture_seen) begin
      capture_count = capture_count + 1;
      copy = {u_ahb.copy_valid, u_ahb.copy_part, u_ahb.copy_conflicts};
      if ((^copy) === 1'bx || !loaded(copy)) begin
        held_load_time = 0;
        torn_count = torn_count + 1;
        if (torn_count <= REPORT_LIMIT) begin
          $display("ERROR %0t ps: torn capture %09h, compute side holds %09h, %0d loads", $time, copy, stat_data,
                   load_count);
        end
      end else begin
        held_load_time = copy_load_time;
      end
    end
    capture_seen = watching && hrst === 1'b0 && u_ahb.capture === 1'b1;
  end

  // handshake phases
  // outside a reset the loop steps through (req, ack) = 00, 10, 11, 01. A
  // compute reset may drop a request that the fabric has not acknowledged
  // yet, and the fabric may then acknowledge it once with stat_req low. A new
  // request must find both synchronizers and stat_ack low, or two requests
  // share the loop.
  logic req_seen;
  logic ack_seen;
  logic stale;
  logic restart_open;
  int   restart_cycles;

  initial begin
    stale = 1'b0;
    restart_open = 1'b0;
    restart_cycles = 0;
  end

  always @(stat_req or stat_ack) begin
    if (!watching) begin
      req_seen = stat_req;
      ack_seen = stat_ack;
    end else begin
      if (stat_req !== req_seen) begin
        if (stat_req === 1'b1) begin
          load_count = load_count + 1;
          if (ack_seen !== 1'b0) begin
            loop_fault("stat_req rose with stat_ack high");
          end else if ({u_ahb.u_stat_req_sync.meta, u_ahb.u_stat_req_sync.q, stat_ack,
                        u_settings.u_stat_ack_sync.meta, u_settings.u_stat_ack_sync.q} !== 5'b00000) begin
            loop_fault("stat_req rose while the last request was still in the loop");
          end
          stale = 1'b0;
          if (restart_open) begin
            restart_max = restart_cycles > restart_max ? restart_cycles : restart_max;
            restart_min = restart_min == 0 || restart_cycles < restart_min ? restart_cycles : restart_min;
            restart_open = 1'b0;
          end
        end else if (stat_req === 1'b0) begin
          if (ack_seen === 1'b0 && rst === 1'b1) begin
            stale = 1'b1;
          end else if (ack_seen !== 1'b1) begin
            loop_fault("stat_req fell before stat_ack rose");
          end
        end else begin
          loop_fault("stat_req unknown");
        end
        req_seen = stat_req;
      end

      if (stat_ack !== ack_seen) begin
        if (stat_ack === 1'b1) begin
          if (req_seen === 1'b0 && stale) begin
            stale = 1'b0;
          end else if (req_seen !== 1'b1) begin
            loop_fault("stat_ack rose with no request");
          end
        end else if (stat_ack === 1'b0) begin
          if (req_seen !== 1'b0) begin
            loop_fault("stat_ack fell with stat_req high");
          end
        end else begin
          loop_fault("stat_ack unknown");
        end
        ack_seen = stat_ack;
      end
    end
  end

  // restart time, in clk edges from the release of rst_n to the edge that
  // raises stat_req
  always @(posedge clk) begin
    if (restart_open) begin
      restart_cycles = restart_cycles + 1;
    end
  end

  // AHB write
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk);
    #(hclk_period / 4);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_size = 3'b010;
    ahb_addr = address;
    @(posedge hclk);
    #(hclk_period / 4);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_wdata = value;
    @(posedge hclk);
    if (ahb_readyout !== 1'b1) begin
      error("write took a wait state");
    end
  endtask

  task automatic wait_applied(input string when);
    int cycles;
    cycles = 0;
    while (!(part_valid === 1'b1 && part === PART) && cycles < 400) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= 400) begin
      error($sformatf("setting %0d not applied %s", PART, when));
    end
  endtask

  // stimulus
  initial begin
    int gap;
    int low;
    int captures_before;

    rst_n = 1'b0;
    hrst_n = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_wdata = '0;

    // power-up, both resets low
    #(12 * hclk_period + 317);
    hrst_n = 1'b1;
    #(6 * hclk_period + 271);
    watching = 1'b1;
    req_seen = stat_req;
    ack_seen = stat_ack;
    #(3 * clk_period + 97);
    rst_n = 1'b1;

    write_register(12'h000, 32'(PART));
    wait_applied("after power-up");

    // compute resets at random times
    for (int n = 0; n < resets; n++) begin
      gap = random_range(4, 90) * clk_period + random_range(0, clk_period - 1);
      low = random_range(3, 12);
      #(gap);
      rst_n = 1'b0;
      restart_open = 1'b0;
      reset_count = reset_count + 1;
      #(low * clk_period);
      rst_n = 1'b1;
      restart_open = 1'b1;
      restart_cycles = 0;
    end

    // the loop must still run and the setting come back
    wait_applied("after the last reset");
    captures_before = capture_count;
    #(200 * clk_period);
    if (capture_count - captures_before < 5) begin
      error($sformatf("only %0d captures in the last 200 clk cycles", capture_count - captures_before));
    end
    if (u_ahb.copy_valid !== 1'b1 || u_ahb.copy_part !== PART) begin
      error($sformatf("copy holds part %0d valid %b", u_ahb.copy_part, u_ahb.copy_valid));
    end
    if (capture_count > load_count) begin
      error($sformatf("%0d captures for %0d loads", capture_count, load_count));
    end
    if (load_count == 0 || capture_count == 0) begin
      error("no status transfer");
    end

    // ready rise after a compute reset, with a setting change sent shortly
    // before it, so that a transfer is often in flight at the reset
    timing_invalid = 1'b1;
    for (int n = 0; n < 200; n++) begin
      logic [2:0] value;
      time        release_time;

      value = n[0] ? 3'd1 : PART;
      write_register(12'h000, 32'(value));
      #(random_range(0, 30 * hclk_period));
      rst_n = 1'b0;
      reset_count = reset_count + 1;
      #(random_range(3, 12) * clk_period);
      rst_n = 1'b1;
      release_time = $time;
      while (!(part_valid === 1'b1 && part === value) && $time - release_time < 100 * hclk_period) begin
        @(posedge clk);
      end
      @(posedge clk);
      ready_max = $time - release_time > ready_max ? $time - release_time : ready_max;
      #(random_range(20, 60) * clk_period);
    end
    timing_invalid = 1'b0;
    if (invalid_pending) begin
      error("STATUS bit 1 did not rise after the last compute reset");
    end
    if (invalid_max > 20 * hclk_period) begin
      error($sformatf("STATUS bit 1 rose %0d ps after a compute reset started, over 20 hclk cycles", invalid_max));
    end
    if (age_max > 16 * hclk_period) begin
      error($sformatf("the status copy was %0d ps old, over 16 hclk cycles", age_max));
    end
    if (ready_max > 40 * hclk_period) begin
      error($sformatf("ready outputs rose %0d ps after the release, over 40 hclk cycles", ready_max));
    end

    $display("status_reset: clk %0d ps, resets %0d, loads %0d, captures %0d, torn %0d, loop faults %0d, restart max %0d min %0d clk, ready max %0.1f hclk, copy age max %0.1f hclk, status invalid max %0.1f hclk",
             clk_period, reset_count, load_count, capture_count, torn_count, loop_fault_count, restart_max,
             restart_min, real'(ready_max) / hclk_period, real'(age_max) / hclk_period,
             real'(invalid_max) / hclk_period);
    if (torn_count == 0 && loop_fault_count == 0 && error_count == 0) begin
      $display("STATUS_RESET PASS");
    end else begin
      $display("STATUS_RESET FAIL");
    end
    $finish;
  end

endmodule
