// Regressor reduction

module dcg_reduction
  import dcg_pkg::*;
#(
  localparam int SUM_BITS = $clog2(PHASES) + 2,
  localparam int DELTA_BITS = SUM_BITS + 7
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PHASES-1:0][ENTRIES-1:0]      regr_pos,
  input  logic [PHASES-1:0][ENTRIES-1:0]      regr_neg,
  input  logic [PHASES-1:0]                   regr_valid,
  input  logic                                adapt_sum,
  input  logic [2:0]                          cfg_step_next,
  output logic [ENTRIES-1:0][DELTA_BITS-1:0]  increment
);

  logic [PHASES-1:0][ENTRIES-1:0]  in_pos;
  logic [PHASES-1:0][ENTRIES-1:0]  in_neg;
  logic                            in_valid;
  logic                            sum_valid;
  logic                            keep;
  logic [7:0]                      step_select;
  logic [7:0]                      shift_by;

  // Count the +1 and the absent -1 terms as one multi-operand sum, so that
  // synthesis builds a single carry-save tree, and remove the offset of 16.
  function automatic logic [SUM_BITS-1:0] tally(
    input logic [PHASES-1:0] pos,
    input logic [PHASES-1:0] neg
  );
    logic [SUM_BITS-1:0] count;
    count = '0;
    for (int q = 0; q < PHASES; q++) begin
      count = count + SUM_BITS'(pos[q]) + SUM_BITS'(!neg[q]);
    end
    return count - SUM_BITS'(PHASES);
  endfunction

  // Regressor input register
  always_ff @(posedge clk) begin
    in_pos <= regr_pos;
    in_neg <= regr_neg;
    in_valid <= &regr_valid;
  end

  always_ff @(posedge clk) begin
    sum_valid <= in_valid;
  end

  // Pass only sums of valid regressors from vectors with A = 1. The tag also
  // drops what the tiles still send in the edge after the top enters reset,
  // because the tiles take the reset one edge later.
  assign keep = rst_n && adapt_sum && sum_valid;

  // Decode STEP once for all entries
  // The copy loads the clk end's next STEP at every edge of the gated clock,
  // so it equals STEP in every cycle in which keep is high: adapt_sum high
  // in a cycle means adapt_stage[5] was high two cycles before, which kept
  // the gate open for that cycle's edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      step_select[s] <= cfg_step_next == 3'(s);
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_step
    assign shift_by[s] = keep && step_select[s];
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [PHASES-1:0]     entry_pos;
    logic [PHASES-1:0]     entry_neg;
    logic [SUM_BITS-1:0]   sum;
    logic [DELTA_BITS-1:0] widened;
    logic [DELTA_BITS-1:0] shifted;

    // Gather the entry's regressors from the 16 tiles
    for (genvar q = 0; q < PHASES; q++) begin : g_phase
      assign entry_pos[q] = in_pos[q][i];
      assign entry_neg[q] = in_neg[q][i];
    end

    // Sum of the 16 tiles
    always_ff @(posedge clk) begin
      sum <= tally(entry_pos, entry_neg);
    end

    // Shift by STEP
    assign widened = DELTA_BITS'(signed'(sum));
    always_comb begin
      shifted = '0;
      for (int s = 0; s < 8; s++) begin
        shifted = shifted | ({DELTA_BITS{shift_by[s]}} & (widened << s));
      end
    end

    always_ff @(posedge clk) begin
      increment[i] <= shifted;
    end
  end

endmodule
