// Core reset synchroniser and distribution register
module prs_core_reset (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic core_reset
);

  logic rst_n_synced;
  logic reset_q;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    reset_q <= !rst_n_synced;
  end

  // Scan test drives reset from the pin
  test_mux u_bypass (
    .functional (reset_q),
    .test       (!rst_n_pin),
    .test_mode  (test_mode),
    .y          (core_reset)
  );

endmodule
