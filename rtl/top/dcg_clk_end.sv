// Handshake clk end and configuration copies

module dcg_clk_end
  import dcg_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clk_rst_n,
  input  logic                              req,
  input  logic                              req_acc,
  input  logic                              req_write,
  input  logic [INDEX_BITS-1:0]             req_index,
  input  logic                              reg_adapt,
  input  logic [2:0]                        reg_step,
  input  logic [4:0]                        reg_delay,
  input  logic [PHASES-1:0]                 reg_mix,
  input  logic [PHASES-1:0]                 reg_rtz,
  input  logic [ENTRIES-1:0][ACC_BITS-1:0]  acc,
  output logic                              access,
  output logic                              acc_write,
  output logic                              ack,
  output logic [ACC_BITS-1:0]               ack_data,
  output logic                              ack_error,
  output logic                              cfg_adapt,
  output logic [2:0]                        cfg_step_next,
  output logic [4:0]                        cfg_delay,
  output logic [PHASES-1:0]                 cfg_mix,
  output logic [PHASES-1:0]                 cfg_rtz
);

  logic                 req_sync;
  logic                 req_clear;
  logic                 req_seen;
  logic [ENTRIES-1:0]   chosen;
  logic [ACC_BITS-1:0]  value;
  logic [2:0]           cfg_step;

  // Synchronize the request toggle
  dcg_sync u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // The APB reset reaches this end through u_reset/u_cfg_sync and the request
  // toggle through u_req_sync, and nothing orders the two here: after a reset
  // that clears a request toggle of 1, rst_n can rise while req_sync still
  // shows the 1, which req_seen's reset value would take as a new request.
  // The handshake therefore stays in reset until req_sync has shown the
  // register file's reset value, 0. A pclk period within the interface's
  // limit (Transfers to the clk side) makes that 0 arrive before any new
  // request can.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_clear <= 1'b0;
    end else if (!req_sync) begin
      req_clear <= 1'b1;
    end
  end

  // Detect the toggle, then act and acknowledge at the next edge. The request
  // fields and the pclk registers have been stable since the request toggled,
  // so they are used here without a second register.
  always_ff @(posedge clk) begin
    if (!rst_n || !req_clear) begin
      req_seen <= 1'b0;
      access <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_seen <= req_sync;
      access <= req_sync != req_seen;
      ack <= req_seen;
    end
  end

  assign acc_write = access && req_acc && req_write;

  // Load all three copies on a configuration write
  // The reduction keeps a decoded copy of STEP on the hub's clock, loaded from
  // the same next value, so that the decode leaves the path to the increments.
  assign cfg_step_next = !rst_n ? '0 : access && !req_acc ? reg_step : cfg_step;

  always_ff @(posedge clk) begin
    cfg_step <= cfg_step_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_adapt <= 1'b0;
      cfg_delay <= '0;
      cfg_mix <= '0;
      cfg_rtz <= '0;
    end else if (access && !req_acc) begin
      cfg_adapt <= reg_adapt;
      cfg_delay <= reg_delay;
      cfg_mix <= reg_mix;
      cfg_rtz <= reg_rtz;
    end
  end

  // Select the accumulator at the request index
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign chosen[i] = req_index == INDEX_BITS'(i);
  end

  always_comb begin
    value = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      value = value | ({ACC_BITS{chosen[i]}} & acc[i]);
    end
  end

  // Hold the accumulator as it was before the edge, and flag an access that
  // finds the compute logic in reset
  always_ff @(posedge clk) begin
    if (access) begin
      ack_data <= value;
      ack_error <= req_acc && !clk_rst_n;
    end
  end

endmodule
