module gsdf_part_xform #(
    parameter W_ROT = 12
) (
    input  wire                   clk,
    input  wire                   scan_mode,
    input  wire [191:0]           pose_s0,
    input  wire                   pose_load_s1,
    input  wire [47:0]            centre_s0,
    input  wire                   valid_2,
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

    // translation register, loaded once per group
    wire pose_clk;

    gsdf_icg u_pose_icg (
        .clk         (clk),
        .enable      (pose_load_s1),
        .test_enable (scan_mode),
        .clk_gated   (pose_clk)
    );

    reg [47:0] trans_s1;

    always @(posedge pose_clk)
        trans_s1 <= pose_s0[191:144];

    wire [W_ROT-1:0] r00 = coef_rounded[W_ROT*0 +: W_ROT];
    wire [W_ROT-1:0] r01 = coef_rounded[W_ROT*1 +: W_ROT];
    wire [W_ROT-1:0] r02 = coef_rounded[W_ROT*2 +: W_ROT];
    wire [W_ROT-1:0] r10 = coef_rounded[W_ROT*3 +: W_ROT];
    wire [W_ROT-1:0] r11 = coef_rounded[W_ROT*4 +: W_ROT];
    wire [W_ROT-1:0] r12 = coef_rounded[W_ROT*5 +: W_ROT];
    wire [W_ROT-1:0] r20 = coef_rounded[W_ROT*6 +: W_ROT];
    wire [W_ROT-1:0] r21 = coef_rounded[W_ROT*7 +: W_ROT];
    wire [W_ROT-1:0] r22 = coef_rounded[W_ROT*8 +: W_ROT];

    wire [15:0] cx = centre_s0[15:0];
    wire [15:0] cy = centre_s0[31:16];
    wire [15:0] cz = centre_s0[47:32];

    // multiplier operands: the first product's in cycle 1, the second's in
    // cycle 2, while the pose and the sphere are held. No two multipliers take
    // the same pair of centre fields, so that synthesis keeps every register.
    reg [W_ROT-1:0] coef_0;
    reg [W_ROT-1:0] coef_1;
    reg [W_ROT-1:0] coef_2;
    reg [W_ROT-1:0] coef_3;
    reg [W_ROT-1:0] coef_4;
    reg [15:0]      centre_0;
    reg [15:0]      centre_1;
    reg [15:0]      centre_2;
    reg [15:0]      centre_3;
    reg [15:0]      centre_4;

    always @(posedge clk) begin
        coef_0 <= valid_2 ? r21 : r00;
        coef_1 <= valid_2 ? r02 : r10;
        coef_2 <= valid_2 ? r20 : r01;
        coef_3 <= valid_2 ? r12 : r11;
        coef_4 <= r22;
        centre_0 <= valid_2 ? cy : cx;
        centre_1 <= valid_2 ? cz : cx;
        centre_2 <= valid_2 ? cx : cy;
        centre_3 <= valid_2 ? cz : cy;
        centre_4 <= cz;
    end

    // nine products on five multipliers: cycle 2 first, cycle 3 second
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
        .a       (coef_0),
        .b       (centre_0),
        .product (product_0)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_1 (
        .clk     (clk),
        .a       (coef_1),
        .b       (centre_1),
        .product (product_1)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_2 (
        .clk     (clk),
        .a       (coef_2),
        .b       (centre_2),
        .product (product_2)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_3 (
        .clk     (clk),
        .a       (coef_3),
        .b       (centre_3),
        .product (product_3)
    );

    gsdf_mul #(
        .WIDTH_A (W_ROT),
        .WIDTH_B (16),
        .LSB     (0),
        .MSB     (WIDTH_PRODUCT - 1)
    ) u_mul_4 (
        .clk     (clk),
        .a       (coef_4),
        .b       (centre_4),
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
        partial_x_s3 <= p0 + p2 + bias_x;
        partial_y_s3 <= p1 + p3 + bias_y;
        partial_z_s3 <= p4 + bias_z;
    end

    // stage 4: second products, kept from the Q10.8 point up
    wire signed [WIDTH_SUM-1:0] sum_x = partial_x_s3 + p1;
    wire signed [WIDTH_SUM-1:0] sum_y = partial_y_s3 + p3;
    wire signed [WIDTH_SUM-1:0] sum_z = partial_z_s3 + p0 + p2;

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
