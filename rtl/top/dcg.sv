// Narcissus-DCG top level

module dcg
  import dcg_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [255:0] sample_data,
  input  logic         error_valid,
  input  logic [15:0]  error_sign,
  output logic [831:0] code,
  output logic         code_valid,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  // The protection type is accepted and ignored
  input  logic [2:0]   pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_enable,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chain 8 holds only the top's pclk flops, which are stitched after synthesis
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam int DELTA_BITS = $clog2(PHASES) + 9;

  // Resets
  logic clk_rst_n;
  logic pclk_rst_n;
  logic cfg_rst_n;

  // Register file and clk end
  logic                   req;
  logic                   req_acc;
  logic                   req_write;
  logic [INDEX_BITS-1:0]  req_index;
  logic [ACC_BITS-1:0]    req_data;
  logic [2:0]             req_strb;
  logic                   reg_adapt;
  logic [2:0]             reg_step;
  logic [4:0]             reg_delay;
  logic [PHASES-1:0]      reg_mix;
  logic [PHASES-1:0]      reg_rtz;
  logic                   ack;
  logic [ACC_BITS-1:0]    ack_data;
  logic                   ack_error;
  logic                   access;
  logic                   acc_write;
  logic                   cfg_adapt;
  logic [2:0]             cfg_step_next;
  logic [4:0]             cfg_delay;
  logic [PHASES-1:0]      cfg_mix;
  logic [PHASES-1:0]      cfg_rtz;

  // Windows
  logic [PHASES-1:0][TAPS*SAMPLE_BITS-1:0]  win_data;
  logic [PHASES-1:0][TAPS-1:0]              win_valid;
  logic [PHASES-1:0][TAPS-1:0]              win_mix;
  logic [PHASES-1:0][TAPS-1:0]              win_rtz;
  logic [PHASES-1:0][TAPS-1:0]              err_rtz;
  logic [PHASES-1:0][TAPS-1:0]              err_sign;
  logic [PHASES-1:0][TAPS-1:0]              err_valid;
  logic                                     vector_valid;
  logic                                     win_adapt;
  logic                                     next_valid;
  logic                                     next_adapt;

  // Tile outputs
  logic [PHASES-1:0][2*CELLS-1:0]  tile_code;
  /* verilator lint_off UNUSEDSIGNAL */
  // The code bank takes code_valid from tile 0 only
  logic [PHASES-1:0]               tile_code_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PHASES-1:0]               regr_valid;
  logic [PHASES-1:0][ENTRIES-1:0]  regr_pos;
  logic [PHASES-1:0][ENTRIES-1:0]  regr_neg;

  // Hub
  logic                                hub_clk;
  logic                                adapt_sum;
  logic                                adapt_land;
  logic [ENTRIES-1:0][DELTA_BITS-1:0]  increment;
  logic [ENTRIES-1:0][ACC_BITS-1:0]    acc;
  logic                                tab_early;
  logic                                tab_valid;
  logic [INDEX_BITS-1:0]               tab_index;
  logic [COEF_BITS-1:0]                tab_coef;

  // Scan chains through the tiles
  logic [PHASES-1:0]  chain0_in;
  logic [PHASES-1:0]  chain0_out;
  logic [PHASES-1:0]  chain1_out;

  dcg_reset u_reset (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .presetn   (presetn),
    .clk_rst_n (clk_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .cfg_rst_n (cfg_rst_n)
  );

  dcg_regfile u_regfile (
    .pclk     (pclk),
    .rst_n    (pclk_rst_n),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .pstrb    (pstrb),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .req      (req),
    .req_acc  (req_acc),
    .req_write(req_write),
    .req_index(req_index),
    .req_data (req_data),
    .req_strb (req_strb),
    .reg_adapt(reg_adapt),
    .reg_step (reg_step),
    .reg_delay(reg_delay),
    .reg_mix  (reg_mix),
    .reg_rtz  (reg_rtz),
    .ack      (ack),
    .ack_data (ack_data),
    .ack_error(ack_error)
  );

  dcg_clk_end u_clk_end (
    .clk      (clk),
    .rst_n    (cfg_rst_n),
    .clk_rst_n(clk_rst_n),
    .req      (req),
    .req_acc  (req_acc),
    .req_write(req_write),
    .req_index(req_index),
    .reg_adapt(reg_adapt),
    .reg_step (reg_step),
    .reg_delay(reg_delay),
    .reg_mix  (reg_mix),
    .reg_rtz  (reg_rtz),
    .acc      (acc),
    .access   (access),
    .acc_write(acc_write),
    .ack      (ack),
    .ack_data (ack_data),
    .ack_error(ack_error),
    .cfg_adapt(cfg_adapt),
    .cfg_step_next(cfg_step_next),
    .cfg_delay(cfg_delay),
    .cfg_mix  (cfg_mix),
    .cfg_rtz  (cfg_rtz)
  );

  dcg_sample_bank u_sample_bank (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .sample_valid(sample_valid),
    .sample_data (sample_data),
    .cfg_adapt   (cfg_adapt),
    .cfg_mix     (cfg_mix),
    .cfg_rtz     (cfg_rtz),
    .win_data    (win_data),
    .win_valid   (win_valid),
    .win_mix     (win_mix),
    .win_rtz     (win_rtz),
    .err_rtz     (err_rtz),
    .vector_valid(vector_valid),
    .win_adapt   (win_adapt),
    .next_valid  (next_valid),
    .next_adapt  (next_adapt)
  );

  dcg_error_bank u_error_bank (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .error_valid(error_valid),
    .error_sign (error_sign),
    .err_sign   (err_sign),
    .err_valid  (err_valid)
  );

  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    // Chain p/2 enters the even tile and leaves through the odd one
    if (p % 2 == 0) begin : g_first
      assign chain0_in[p] = scan_in[p/2];
    end else begin : g_second
      assign chain0_in[p] = chain1_out[p-1];
      assign scan_out[p/2] = chain1_out[p];
    end

    dcg_tile u_tile (
      .clk        (clk),
      .rst_n      (clk_rst_n),
      .win_data   (win_data[p]),
      .win_valid  (win_valid[p]),
      .win_mix    (win_mix[p]),
      .win_rtz    (win_rtz[p]),
      .next_valid (next_valid),
      .code       (tile_code[p]),
      .code_valid (tile_code_valid[p]),
      .win_adapt  (win_adapt),
      .next_adapt (next_adapt),
      .err_sign   (err_sign[p]),
      .err_valid  (err_valid[p]),
      .err_rtz    (err_rtz[p]),
      .cfg_delay  (cfg_delay),
      .tab_early  (tab_early),
      .tab_valid  (tab_valid),
      .tab_index  (tab_index),
      .tab_coef   (tab_coef),
      .regr_valid (regr_valid[p]),
      .regr_pos   (regr_pos[p]),
      .regr_neg   (regr_neg[p]),
      .scan_enable(scan_enable),
      .test_mode  (test_mode),
      .scan_in    ({chain0_out[p], chain0_in[p]}),
      .scan_out   ({chain1_out[p], chain0_out[p]})
    );
  end

  assign scan_out[8] = 1'b0;

  // Check that the tiles flag their regressors alike
  // The reduction adds a sum only when all 16 tiles flag it valid, so a tile
  // whose history kept a sample through a freeze or a reset flags valid alone
  // and changes no output. This assertion is the only check that sees it.
  // It starts once rst_n has been low at two edges in a row, which flushes
  // the reset synchronizer: before that, the synchronizer and the tiles hold
  // their power-up values, and clk_rst_n can read high. The two flags serve
  // only the assertion, which synthesis removes with them.
  logic rst_low;
  logic regr_check;
  initial begin
    rst_low = 1'b0;
    regr_check = 1'b0;
  end
  always @(posedge clk) begin
    rst_low <= !rst_n;
    if (rst_low && !rst_n) begin
      regr_check <= 1'b1;
    end
    if (clk_rst_n && regr_check) begin
      assert (regr_valid == '0 || regr_valid == '1);
    end
  end

  dcg_code_bank u_code_bank (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_enable    (scan_enable),
    .vector_valid   (vector_valid),
    .tile_code      (tile_code),
    .tile_code_valid(tile_code_valid[0]),
    .code           (code),
    .code_valid     (code_valid)
  );

  dcg_hub_gate u_hub_gate (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_enable(scan_enable),
    .win_adapt  (win_adapt),
    .access     (access),
    .adapt_sum  (adapt_sum),
    .adapt_land (adapt_land),
    .gated_clk  (hub_clk)
  );

  dcg_reduction u_reduction (
    .clk       (hub_clk),
    .rst_n     (clk_rst_n),
    .regr_pos  (regr_pos),
    .regr_neg  (regr_neg),
    .regr_valid(regr_valid),
    .adapt_sum (adapt_sum),
    .cfg_step_next(cfg_step_next),
    .increment (increment)
  );

  dcg_accumulators u_accumulators (
    .clk        (hub_clk),
    .rst_n      (clk_rst_n),
    .increment  (increment),
    .write      (acc_write),
    .write_index(req_index),
    .write_data (req_data),
    .write_strb (req_strb),
    .acc        (acc)
  );

  dcg_refresh u_refresh (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .adapt_land(adapt_land),
    .acc_write (acc_write),
    .acc       (acc),
    .tab_early (tab_early),
    .tab_valid (tab_valid),
    .tab_index (tab_index),
    .tab_coef  (tab_coef)
  );

endmodule
