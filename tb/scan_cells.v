// Cell models for the scan shift bench

// The kit's primitive for this flop updates at once in a compiled two-state simulator, so the two flops of the
// shift-phase counter race and the counter skips a state. This model updates with a nonblocking assignment.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule
