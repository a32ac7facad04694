// Reset synchronizers

module dcg_reset (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic clk_rst_n,
  output logic pclk_rst_n,
  output logic cfg_rst_n
);

  // Synchronize the compute reset
  dcg_sync u_clk_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (clk_rst_n)
  );

  // Synchronize the APB reset
  dcg_sync u_pclk_sync (
    .clk(pclk),
    .d  (presetn),
    .q  (pclk_rst_n)
  );

  // The configuration copies and the clk end of the handshake take the APB
  // reset through a second synchronizer on clk, so they follow pclk_rst_n at
  // the third clk edge after it changes. Nothing orders that against the
  // request toggle, which crosses on its own synchronizer: the clk end holds
  // its handshake in reset until the synchronized toggle shows the register
  // file's reset value.
  dcg_sync u_cfg_sync (
    .clk(clk),
    .d  (pclk_rst_n),
    .q  (cfg_rst_n)
  );

endmodule
