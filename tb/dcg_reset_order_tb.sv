// Reset order of the APB handshake: a one-edge presetn pulse after an
// accumulator write, with the request toggle and the clk end's reset each
// delayed on their way into the clk end

`timescale 1ns/1ps

module dcg_reset_order_tb;

  localparam int ACC_INDEX = 5;
  localparam logic [11:0] ACC_ADDR = 12'h400 + 12'(4 * ACC_INDEX);
  localparam logic [19:0] ACC_WRITTEN = 20'h00100;
  localparam int ADAPT_CYCLES = 60;
  localparam int IDLE_CYCLES = 40;
  localparam int SETTLE_PCLK = 12;
  localparam int PREADY_LIMIT = 64;
  // Delays of the request toggle (0 to 900 ps) and of the synchronized reset
  // (0 or 600 ps) on their way into clk, in steps
  localparam int REQ_DELAYS = 4;
  localparam int REQ_STEP_PS = 300;
  localparam int RST_DELAYS = 2;
  localparam int RST_STEP_PS = 600;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         sample_valid = 1'b0;
  logic [255:0] sample_data = '0;
  logic         error_valid = 1'b0;
  logic [15:0]  error_sign = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  wire  [831:0] code;
  wire          code_valid;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [8:0]   scan_out;

  dcg dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(sample_valid),
    .sample_data (sample_data),
    .error_valid (error_valid),
    .error_sign  (error_sign),
    .code        (code),
    .code_valid  (code_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (3'b000),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_enable (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  // pclk edges at P m ns from 10 ns on, with P = 10 (the rated period) or
  // +pclk_ns=P (7, the shortest that the interface allows); clk edges 300 ps
  // after each pclk edge
  realtime pclk_ns = 10.0;

  initial begin
    if ($value$plusargs("pclk_ns=%f", pclk_ns))
      $display("PCLK %0.1f ns", pclk_ns);
    if (pclk_ns < 7.0 || pclk_ns != $floor(pclk_ns)) begin
      $display("FAIL pclk period %0.3f ns: whole ns of at least 7 ns", pclk_ns);
      $display("RESET ORDER FAIL");
      $finish;
    end
    #10.0;
    forever begin
      pclk = 1'b1;
      #(pclk_ns / 2.0);
      pclk = 1'b0;
      #(pclk_ns / 2.0);
    end
  end

  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
      #0.5;
    end
  end

  // Delay the two pclk-to-clk crossings that reach the clk end, as wires of
  // different lengths would: the request toggle into u_clk_end/u_req_sync and
  // the synchronized presetn into u_reset/u_cfg_sync. Each delayed copy
  // follows the pclk register that drives it, keeping every change (transport
  // delay), and a bench flop takes the place of the synchronizer's first
  // stage, sampling that copy at each clk edge.
  realtime req_delay = 0.0;
  realtime rst_delay = 0.0;
  logic    req_late;
  logic    rst_late;
  logic    req_meta;
  logic    rst_meta;

  always @(dut.u_regfile.req) req_late <= #(req_delay) dut.u_regfile.req;
  always @(dut.u_reset.u_pclk_sync.q) rst_late <= #(rst_delay) dut.u_reset.u_pclk_sync.q;
  always @(posedge clk) begin
    req_meta <= req_late;
    rst_meta <= rst_late;
  end

  initial begin
    force dut.u_clk_end.u_req_sync.meta = req_meta;
    force dut.u_reset.u_cfg_sync.meta = rst_meta;
  end

  // Count the clk end's actions
  int actions = 0;
  always @(negedge clk) if (dut.u_clk_end.access === 1'b1) actions++;

  int failures = 0;
  int runs = 0;

  task automatic fail(input string reason);
    failures++;
    $display("FAIL pclk %0.0f ns, req delay %0.0f ps, reset delay %0.0f ps: %s", pclk_ns, req_delay * 1000.0,
             rst_delay * 1000.0, reason);
  endtask

  // One APB transfer, driven 200 ps after a pclk edge and sampled 300 ps
  // before the next one
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge pclk);
    #0.2;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    pstrb = 4'b1111;
    @(posedge pclk);
    #0.2;
    penable = 1'b1;
    waited = 0;
    forever begin
      #(pclk_ns - 0.5);
      if (pready === 1'b1) break;
      waited++;
      if (waited >= PREADY_LIMIT) begin
        $display("FAIL pclk %0.0f ns, req delay %0.0f ps, reset delay %0.0f ps: pready timeout at 0x%03h", pclk_ns,
                 req_delay * 1000.0, rst_delay * 1000.0, addr);
        $display("RESET ORDER FAIL");
        $finish;
      end
      #0.5;
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #0.2;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // One case: three transfers, adaptation, idle, a one-edge presetn pulse,
  // and a read of the accumulator
  task automatic run_case(input int req_ps, input int rst_ps);
    logic [31:0] rdata;
    logic        error;
    logic [19:0] learned;
    int          start_actions;

    req_delay = req_ps / 1000.0;
    rst_delay = rst_ps / 1000.0;
    runs++;

    // MIX = 0, CONTROL = ADAPT 1 and STEP 7, then the accumulator write
    transfer(1'b1, 12'h004, 32'h0, rdata, error);
    transfer(1'b1, 12'h000, 32'h71, rdata, error);
    transfer(1'b1, ACC_ADDR, {12'd0, ACC_WRITTEN}, rdata, error);
    if (dut.u_regfile.req !== 1'b1) fail("the request toggle is not 1 after the three transfers");

    // Valid random samples and error signs, then idle
    repeat (ADAPT_CYCLES) begin
      @(posedge clk);
      #0.2;
      sample_valid = 1'b1;
      error_valid = 1'b1;
      for (int w = 0; w < 8; w++) sample_data[32 * w +: 32] = $urandom;
      error_sign = 16'($urandom);
    end
    @(posedge clk);
    #0.2;
    sample_valid = 1'b0;
    error_valid = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);
    learned = dut.acc[ACC_INDEX];
    if (learned == ACC_WRITTEN) fail("adaptation left the accumulator at the written value");

    // presetn low at one pclk edge only
    start_actions = actions;
    @(posedge pclk);
    #0.2;
    presetn = 1'b0;
    @(posedge pclk);
    #0.2;
    presetn = 1'b1;
    repeat (SETTLE_PCLK) @(posedge pclk);
    if (actions != start_actions)
      fail($sformatf("the clk end acted %0d times after the pulse with no new request", actions - start_actions));
    if (dut.acc[ACC_INDEX] !== learned)
      fail($sformatf("ACC[%0d] changed from 0x%05h to 0x%05h after the pulse", ACC_INDEX, learned,
                     dut.acc[ACC_INDEX]));

    // The read returns what adaptation learned, through one action
    transfer(1'b0, ACC_ADDR, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata !== {{12{learned[19]}}, learned})
      fail($sformatf("ACC[%0d] read 0x%08h, pslverr %b; expected 0x%08h, pslverr 0", ACC_INDEX, rdata, error,
                     {{12{learned[19]}}, learned}));
    if (actions != start_actions + 1)
      fail($sformatf("the read took %0d actions of the clk end, expected 1", actions - start_actions));

    // Leave the next case a request toggle of 0, as after a reset
    @(posedge pclk);
    #0.2;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #0.2;
    presetn = 1'b1;
    repeat (SETTLE_PCLK) @(posedge pclk);
  endtask

  initial begin
    // Power-up: both resets low for three pclk edges and three more clk edges
    repeat (3) @(posedge pclk);
    repeat (3) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    for (int r = 0; r < RST_DELAYS; r++)
      for (int q = 0; q < REQ_DELAYS; q++)
        run_case(q * REQ_STEP_PS, r * RST_STEP_PS);

    $display("CASES %0d FAILURES %0d", runs, failures);
    if (failures == 0 && runs == REQ_DELAYS * RST_DELAYS)
      $display("RESET ORDER PASS");
    else
      $display("RESET ORDER FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("FAIL watchdog: the run did not end in time");
    $display("RESET ORDER FAIL");
    $finish;
  end

endmodule
