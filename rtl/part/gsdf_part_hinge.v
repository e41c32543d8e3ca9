module gsdf_part_hinge (
    input  wire        clk,
    input  wire        valid_19,
    input  wire [7:0]  radius,
    input  wire [7:0]  weight,
    input  wire [15:0] margin,
    input  wire [15:0] distance_s18,
    input  wire [16:0] gx_s17,
    input  wire [16:0] gy_s17,
    input  wire [16:0] gz_s16,
    output reg         positive_s19,
    output wire [25:0] product_0,
    output wire [25:0] product_1
);

    // stage 19: excess e = radius * 16 + margin - D
    wire signed [17:0] excess = $signed({1'b0, radius, 4'b0000}) + $signed(margin) - $signed(distance_s18);

    always @(posedge clk)
        if (valid_19)
            positive_s19 <= (excess > 18'sd0);

    // operands: Gx and Gz in cycle 18, e and Gy in cycle 19
    reg signed [17:0] operand_0;
    reg signed [17:0] operand_1;

    always @(posedge clk) begin
        operand_0 <= valid_19 ? excess : $signed(gx_s17);
        operand_1 <= valid_19 ? $signed(gy_s17) : $signed(gz_s16);
    end

    // stage 19: weight * Gx and weight * Gz; stage 20: weight * e and weight * Gy
    wire signed [8:0] weight_signed = {1'b0, weight};

    gsdf_mul #(
        .WIDTH_A (18),
        .WIDTH_B (9),
        .LSB     (0),
        .MSB     (25)
    ) u_mul_0 (
        .clk     (clk),
        .a       (operand_0),
        .b       (weight_signed),
        .product (product_0)
    );

    gsdf_mul #(
        .WIDTH_A (18),
        .WIDTH_B (9),
        .LSB     (0),
        .MSB     (25)
    ) u_mul_1 (
        .clk     (clk),
        .a       (operand_1),
        .b       (weight_signed),
        .product (product_1)
    );

endmodule
