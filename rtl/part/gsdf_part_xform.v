module gsdf_part_xform #(
    parameter W_ROT = 12
) (
    input  wire                   clk,
    input  wire                   scan_mode,
    input  wire [191:0]           pose_s0,
    input  wire                   pose_load_s1,
    input  wire [47:0]            centre_s0,
    input  wire                   valid_3,
    output wire [56:0]            scaled_s4
);

    localparam SHIFT = 16 - W_ROT;
    localparam WIDTH_PRODUCT = W_ROT + 16;
    localparam WIDTH_SUM = W_ROT + 17;

    // coefficient rounding
    wire [9*W_ROT-1:0] coef_rounded;

    genvar k;
    generate
        for (k = 0; k < 9; k = k + 1) begin : coef_round
            wire [16:0] biased = {pose_s0[16*k+15], pose_s0[16*k +: 16]} + (17'd1 << (SHIFT - 1));
            wire [W_ROT:0] shifted = biased[16:SHIFT];

            // only the positive limit can be passed, so the sign bit stands
            wire overflow = ~shifted[W_ROT] & shifted[W_ROT-1];

            assign coef_rounded[W_ROT*k +: W_ROT] = {shifted[W_ROT], shifted[W_ROT-2:0] | {(W_ROT-1){overflow}}};
        end
    endgenerate

    // pose register, loaded once per group
    wire pose_clk;

    gsdf_icg u_pose_icg (
        .clk         (clk),
        .enable      (pose_load_s1),
        .test_enable (scan_mode),
        .clk_gated   (pose_clk)
    );

    reg [9*W_ROT-1:0] coef_s1;
    reg [47:0]        trans_s1;

    always @(posedge pose_clk) begin
        coef_s1 <= coef_rounded;
        trans_s1 <= pose_s0[191:144];
    end

    wire signed [W_ROT-1:0] r00 = coef_s1[W_ROT*0 +: W_ROT];
    wire signed [W_ROT-1:0] r01 = coef_s1[W_ROT*1 +: W_ROT];
    wire signed [W_ROT-1:0] r02 = coef_s1[W_ROT*2 +: W_ROT];
    wire signed [W_ROT-1:0] r10 = coef_s1[W_ROT*3 +: W_ROT];
    wire signed [W_ROT-1:0] r11 = coef_s1[W_ROT*4 +: W_ROT];
    wire signed [W_ROT-1:0] r12 = coef_s1[W_ROT*5 +: W_ROT];
    wire signed [W_ROT-1:0] r20 = coef_s1[W_ROT*6 +: W_ROT];
    wire signed [W_ROT-1:0] r21 = coef_s1[W_ROT*7 +: W_ROT];
    wire signed [W_ROT-1:0] r22 = coef_s1[W_ROT*8 +: W_ROT];

    // centre y and z for the second cycle
    reg [31:0] centre_yz_s2;

    always @(posedge clk)
        centre_yz_s2 <= centre_s0[47:16];

    wire signed [15:0] cx = centre_s0[15:0];
    wire signed [15:0] cy = centre_s0[31:16];
    wire signed [15:0] cy_s2 = centre_yz_s2[15:0];
    wire signed [15:0] cz_s2 = centre_yz_s2[31:16];

    // nine products on five multipliers: stage 2 first, stage 3 second
    wire [WIDTH_PRODUCT-1:0] product_0;
    wire [WIDTH_PRODUCT-1:0] product_1;
    wire [WIDTH_PRODUCT-1:0] product_2;
    wire [WIDTH_PRODUCT-1:0] product_3;
    wire [WIDTH_PRODUCT-1:0] product_4;

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_0 (
        .clk     (clk),
        .a       (valid_3 ? r02 : r00),
        .b       (valid_3 ? cz_s2 : cx),
        .product (product_0)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_1 (
        .clk     (clk),
        .a       (valid_3 ? r12 : r01),
        .b       (valid_3 ? cz_s2 : cy),
        .product (product_1)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_2 (
        .clk     (clk),
        .a       (valid_3 ? r21 : r10),
        .b       (valid_3 ? cy_s2 : cx),
        .product (product_2)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_3 (
        .clk     (clk),
        .a       (valid_3 ? r22 : r11),
        .b       (valid_3 ? cz_s2 : cy),
        .product (product_3)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_4 (
        .clk     (clk),
        .a       (r20),
        .b       (cx),
        .product (product_4)
    );

    wire signed [WIDTH_PRODUCT-1:0] p0 = product_0;
    wire signed [WIDTH_PRODUCT-1:0] p1 = product_1;
    wire signed [WIDTH_PRODUCT-1:0] p2 = product_2;
    wire signed [WIDTH_PRODUCT-1:0] p3 = product_3;
    wire signed [WIDTH_PRODUCT-1:0] p4 = product_4;

    // translation with the rounding half, in product units
    wire signed [W_ROT+13:0] bias_x = {trans_s1[15:0], 1'b1, {(W_ROT-3){1'b0}}};
    wire signed [W_ROT+13:0] bias_y = {trans_s1[31:16], 1'b1, {(W_ROT-3){1'b0}}};
    wire signed [W_ROT+13:0] bias_z = {trans_s1[47:32], 1'b1, {(W_ROT-3){1'b0}}};

    // stage 3: first products and translation
    reg signed [WIDTH_SUM-1:0] partial_x_s3;
    reg signed [WIDTH_SUM-1:0] partial_y_s3;
    reg signed [WIDTH_SUM-1:0] partial_z_s3;

    always @(posedge clk) begin
        partial_x_s3 <= p0 + p1 + bias_x;
        partial_y_s3 <= p2 + p3 + bias_y;
        partial_z_s3 <= p4 + bias_z;
    end

    // stage 4: second products, kept from the Q10.8 point up
    wire signed [WIDTH_SUM-1:0] sum_x = partial_x_s3 + p0;
    wire signed [WIDTH_SUM-1:0] sum_y = partial_y_s3 + p1;
    wire signed [WIDTH_SUM-1:0] sum_z = partial_z_s3 + p2 + p3;

    reg [18:0] scaled_x_s4;
    reg [18:0] scaled_y_s4;
    reg [18:0] scaled_z_s4;

    always @(posedge clk) begin
        scaled_x_s4 <= sum_x[WIDTH_SUM-1:W_ROT-2];
        scaled_y_s4 <= sum_y[WIDTH_SUM-1:W_ROT-2];
        scaled_z_s4 <= sum_z[WIDTH_SUM-1:W_ROT-2];
    end

    assign scaled_s4 = {scaled_z_s4, scaled_y_s4, scaled_x_s4};

endmodule
