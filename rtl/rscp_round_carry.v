// ------------------------------------------------------------------
// rscp_round_carry.v : carry-in of the residual subtractor
// ------------------------------------------------------------------
module rscp_round_carry (
    input  wire b,
    input  wire l,
    output wire cin
);

    // Truncation: the carry is set only when every fraction bit is zero.
    assign cin = ~(b | l);

endmodule
