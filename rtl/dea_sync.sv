// Two-flop synchroniser
module dea_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Plain flops without reset, so a level from the other domain is still
  // tracked while this domain is in reset. Instances are named u_sync_* to
  // keep them out of the scan chains.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
