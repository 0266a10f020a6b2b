module zbs_sync2 #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg sync_meta;
  reg sync_out;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      sync_out <= sync_meta;
    end
  end

  assign q = sync_out;

endmodule
