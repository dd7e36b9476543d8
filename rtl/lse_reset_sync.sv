module lse_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic rst_request_n,
  input  logic rst_test_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // rst_async_n clears both stages at once, rst_request_n takes effect at the second edge
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= rst_request_n;
      stage2 <= stage1;
    end
  end

  // scan needs the reset under tester control
  assign rst_sync_n = test_mode ? rst_test_n : stage2;

endmodule
