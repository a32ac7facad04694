// Reset to known outputs

`timescale 1ns/1ps

module dcg_reset_tb;

  localparam int IDLE_CYCLES = 64;
  // The first vector after the release is taken at the third clk edge and
  // shows its code 8 cycles later.
  localparam int CODE_LATENCY = 3 + 8;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  wire  [831:0]  code;
  wire           code_valid;
  wire  [31:0]   prdata;
  wire           pready;
  wire           pslverr;
  wire  [8:0]    scan_out;

  int clk_edges = 0;
  int pclk_edges = 0;
  int unknown = 0;
  int checks = 0;
  logic released = 1'b0;
  int released_clk = 0;
  int released_pclk = 0;
  logic prdata_noted = 1'b0;

  dcg dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sample_valid(1'b0),
    .sample_data ('0),
    .error_valid (1'b0),
    .error_sign  ('0),
    .code        (code),
    .code_valid  (code_valid),
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .paddr       ('0),
    .pwdata      ('0),
    .pstrb       ('0),
    .pprot       ('0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_enable (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Run clk at 1 GHz and pclk at 100 MHz, off every clk edge
  always #0.5 clk = !clk;

  initial begin
    #0.37;
    forever #5 pclk = !pclk;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // Report a control output that is not 0 or 1
  // Control outputs are those that a neighbor acts on without a qualifier:
  // code_valid and the code behind it, pready, pslverr and scan_out. prdata
  // counts only in the last cycle of a read, so an unknown value there is noted.
  task automatic control(input string name, input logic [831:0] value, input int width, input string phase);
    checks++;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        unknown++;
        if (unknown <= 20)
          $display("UNKNOWN %s[%0d] = %b %s, clk edge %0d, pclk edge %0d, at %0t",
                   name, i, value[i], phase, clk_edges, pclk_edges, $realtime);
      end
    end
  endtask

  // Check the clk outputs at every clk fall after the release
  always @(negedge clk) begin
    if (released) begin
      control("code_valid", code_valid, 1, "after reset");
      control("scan_out", scan_out, 9, "after reset");
      if (clk_edges - released_clk >= CODE_LATENCY)
        control("code", code, 832, "after reset");
    end
  end

  // Check the pclk outputs at every pclk fall once the pclk registers are out of reset
  always @(negedge pclk) begin
    if (released && pclk_edges - released_pclk >= 2) begin
      control("pready", pready, 1, "after reset");
      control("pslverr", pslverr, 1, "after reset");
      if (^prdata === 1'bx && !prdata_noted) begin
        $display("NOTE prdata = %b after reset, pclk edge %0d", prdata, pclk_edges);
        prdata_noted = 1'b1;
      end
    end
  end

  initial begin
    // Hold rst_n low until presetn has been low for three pclk edges and clk has made three more
    $display("RESET both resets low");
    repeat (3) @(posedge pclk);
    repeat (3) @(posedge clk);

    // Check in reset, where the code is all zero
    @(negedge clk);
    control("code_valid", code_valid, 1, "in reset");
    control("code", code, 832, "in reset");
    control("scan_out", scan_out, 9, "in reset");
    control("pready", pready, 1, "in reset");
    control("pslverr", pslverr, 1, "in reset");
    if (^prdata === 1'bx)
      $display("NOTE prdata = %b in reset", prdata);

    // Release both resets between clk edges
    rst_n = 1'b1;
    presetn = 1'b1;
    released_clk = clk_edges;
    released_pclk = pclk_edges;
    released = 1'b1;
    $display("RESET released after clk edge %0d and pclk edge %0d", clk_edges, pclk_edges);

    // Idle
    repeat (IDLE_CYCLES + CODE_LATENCY) @(posedge clk);
    @(negedge pclk);
    #0.1;
    $display("CHECKS %0d UNKNOWN %0d CLK %0d PCLK %0d", checks, unknown, clk_edges, pclk_edges);
    $display("DONE");
    $finish;
  end

endmodule
