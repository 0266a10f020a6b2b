module zbs_rst_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  // no asynchronous reset: assertion and release are both taken on clk edges
  reg sync_meta;
  reg sync_out;

  always @(posedge clk) begin
    sync_meta <= rst_in_n;
    sync_out <= sync_meta;
  end

  assign rst_out_n = test_mode ? rst_in_n : sync_out;

endmodule
