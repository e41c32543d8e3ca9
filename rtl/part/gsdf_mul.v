module gsdf_mul #(
    parameter WIDTH_A = 16,
    parameter WIDTH_B = 16,
    parameter LSB     = 0,
    parameter MSB     = 31
) (
    input  wire                      clk,
    input  wire signed [WIDTH_A-1:0] a,
    input  wire signed [WIDTH_B-1:0] b,
    output reg         [MSB-LSB:0]   product
);

    // bits MSB to LSB of the exact product
    wire signed [WIDTH_A+WIDTH_B-1:0] full = a * b;

    always @(posedge clk)
        product <= full[MSB:LSB];

endmodule
