// Lane eligibility gate

module rc_eligibility #(
    parameter int LANES = 8
) (
    input  logic [128/LANES-1:0]         free_input,
    input  logic [$clog2(128/LANES)-1:0] slot,
    output logic                         eligible
);

  // Pick the source's free-input bit for the lane's middle at this slot
  assign eligible = free_input[slot];

endmodule
