// ------------------------------------------------------------------
// rscp_twiddle.v : 128-point twiddle table from a quarter wave
// ------------------------------------------------------------------
module rscp_twiddle (
    input  wire [5:0]  index,
    input  wire        conj,
    output wire [11:0] w_re,
    output wire [11:0] w_im
);

    // ------------------------------------------------------------------
    // Quarter wave
    // ------------------------------------------------------------------

    // round(cos(2*pi*m/128) * 1024), half away from zero, m = 0 to 32
    function [10:0] quarter;
        input [5:0] m;
        begin
            case (m)
                6'd0:    quarter = 11'd1024;
                6'd1:    quarter = 11'd1023;
                6'd2:    quarter = 11'd1019;
                6'd3:    quarter = 11'd1013;
                6'd4:    quarter = 11'd1004;
                6'd5:    quarter = 11'd993;
                6'd6:    quarter = 11'd980;
                6'd7:    quarter = 11'd964;
                6'd8:    quarter = 11'd946;
                6'd9:    quarter = 11'd926;
                6'd10:   quarter = 11'd903;
                6'd11:   quarter = 11'd878;
                6'd12:   quarter = 11'd851;
                6'd13:   quarter = 11'd822;
                6'd14:   quarter = 11'd792;
                6'd15:   quarter = 11'd759;
                6'd16:   quarter = 11'd724;
                6'd17:   quarter = 11'd688;
                6'd18:   quarter = 11'd650;
                6'd19:   quarter = 11'd610;
                6'd20:   quarter = 11'd569;
                6'd21:   quarter = 11'd526;
                6'd22:   quarter = 11'd483;
                6'd23:   quarter = 11'd438;
                6'd24:   quarter = 11'd392;
                6'd25:   quarter = 11'd345;
                6'd26:   quarter = 11'd297;
                6'd27:   quarter = 11'd249;
                6'd28:   quarter = 11'd200;
                6'd29:   quarter = 11'd150;
                6'd30:   quarter = 11'd100;
                6'd31:   quarter = 11'd50;
                default: quarter = 11'd0;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // Symmetry
    // ------------------------------------------------------------------

    // Real part is +Q(e) up to e = 32 and -Q(64 - e) beyond. The imaginary
    // part -sin is never positive here, -Q(|e - 32|), and conj flips it.
    wire [5:0]  cos_step;
    wire [5:0]  sin_step;
    wire [10:0] cos_size;
    wire [10:0] sin_size;
    wire [11:0] cos_plus;
    wire [11:0] sin_plus;

    assign cos_step = index[5] ? (6'd0 - index) : index;
    assign sin_step = index[5] ? {1'b0, index[4:0]} : (6'd32 - {1'b0, index[4:0]});

    assign cos_size = quarter(cos_step);
    assign sin_size = quarter(sin_step);

    assign cos_plus = {1'b0, cos_size};
    assign sin_plus = {1'b0, sin_size};

    assign w_re = index[5] ? (12'd0 - cos_plus) : cos_plus;
    assign w_im = conj ? sin_plus : (12'd0 - sin_plus);

endmodule
