module gsdf_part_interp (
    input  wire         clk,
    input  wire         valid_7,
    input  wire [17:9]  stage_valid,
    input  wire [127:0] corner_s9,
    input  wire [23:0]  fraction_s5,
    output reg  [16:0]  gx_s17,
    output reg  [16:0]  gy_s17,
    output reg  [16:0]  gz_s16,
    output reg  [15:0]  distance_s18
);

    // fractions, each kept for the two cycles of its products
    reg [23:0] fraction_s7;
    reg [23:0] fraction_s9;
    reg [7:0]  fx_s10;
    reg [15:0] fyz_s11;
    reg [7:0]  fy_s12;
    reg [7:0]  fz_s13;
    reg [7:0]  fz_s15;

    always @(posedge clk) begin
        fx_s10 <= fraction_s9[7:0];
        fy_s12 <= fyz_s11[7:0];
    end

    always @(posedge clk) begin
        if (valid_7)
            fraction_s7 <= fraction_s5;
        if (stage_valid[9])
            fraction_s9 <= fraction_s7;
        if (stage_valid[11])
            fyz_s11 <= fraction_s9[23:8];
        if (stage_valid[13])
            fz_s13 <= fyz_s11[15:8];
        if (stage_valid[15])
            fz_s15 <= fz_s13;
    end

    wire signed [8:0] fx = {1'b0, fx_s10};
    wire signed [8:0] fy = {1'b0, fy_s12};
    wire signed [8:0] fz = {1'b0, fz_s15};

    // corners v[dz][dy][dx]
    wire signed [15:0] v000 = corner_s9[16*0 +: 16];
    wire signed [15:0] v001 = corner_s9[16*1 +: 16];
    wire signed [15:0] v010 = corner_s9[16*2 +: 16];
    wire signed [15:0] v011 = corner_s9[16*3 +: 16];
    wire signed [15:0] v100 = corner_s9[16*4 +: 16];
    wire signed [15:0] v101 = corner_s9[16*5 +: 16];
    wire signed [15:0] v110 = corner_s9[16*6 +: 16];
    wire signed [15:0] v111 = corner_s9[16*7 +: 16];

    // stages 10 and 11: x differences d[dz][0], then d[dz][1], into the
    // operand registers of the first two multipliers
    reg signed [16:0] operand_0;
    reg signed [16:0] operand_1;

    always @(posedge clk) begin
        operand_0 <= stage_valid[11] ? v011 - v010 : v001 - v000;
        operand_1 <= stage_valid[11] ? v111 - v110 : v101 - v100;
    end

    // stage 11: low corners in x and d[dz][0]
    reg signed [15:0] v000_s11;
    reg signed [15:0] v010_s11;
    reg signed [15:0] v100_s11;
    reg signed [15:0] v110_s11;
    reg signed [16:0] d00_s11;
    reg signed [16:0] d10_s11;

    always @(posedge clk)
        if (stage_valid[11]) begin
            v000_s11 <= v000;
            v010_s11 <= v010;
            v100_s11 <= v100;
            v110_s11 <= v110;
            d00_s11 <= operand_0;
            d10_s11 <= operand_1;
        end

    // stages 11 and 12: d[dz][0] * fx, then d[dz][1] * fx
    wire [16:0] product_0;
    wire [16:0] product_1;

    gsdf_mul #(
        .WIDTH_A (17),
        .WIDTH_B (9),
        .LSB     (8),
        .MSB     (24)
    ) u_mul_0 (
        .clk     (clk),
        .a       (operand_0),
        .b       (fx),
        .product (product_0)
    );

    gsdf_mul #(
        .WIDTH_A (17),
        .WIDTH_B (9),
        .LSB     (8),
        .MSB     (24)
    ) u_mul_1 (
        .clk     (clk),
        .a       (operand_1),
        .b       (fx),
        .product (product_1)
    );

    // stage 12: a[dz][0]
    reg signed [15:0] a0_s12;
    reg signed [15:0] a1_s12;
    reg signed [16:0] d00_s12;
    reg signed [16:0] d10_s12;

    always @(posedge clk)
        if (stage_valid[12]) begin
            a0_s12 <= v000_s11 + $signed(product_0[15:0]);
            a1_s12 <= v100_s11 + $signed(product_1[15:0]);
            d00_s12 <= d00_s11;
            d10_s12 <= d10_s11;
        end

    // stages 12 and 13: y difference of d, then gyz[dz] = a[dz][1] - a[dz][0]
    // with a[dz][1] formed in the same sum, into the operand registers
    wire signed [17:0] dd0 = operand_0 - d00_s11;
    wire signed [17:0] dd1 = operand_1 - d10_s11;
    wire signed [16:0] gyz0 = v010_s11 + $signed(product_0) - a0_s12;
    wire signed [16:0] gyz1 = v110_s11 + $signed(product_1) - a1_s12;

    reg signed [17:0] operand_2;
    reg signed [17:0] operand_3;

    always @(posedge clk) begin
        operand_2 <= stage_valid[13] ? gyz0 : dd0;
        operand_3 <= stage_valid[13] ? gyz1 : dd1;
    end

    // stages 13 and 14: dd[dz] * fy, then gyz[dz] * fy
    wire [16:0] product_2;
    wire [16:0] product_3;

    gsdf_mul #(
        .WIDTH_A (18),
        .WIDTH_B (9),
        .LSB     (8),
        .MSB     (24)
    ) u_mul_2 (
        .clk     (clk),
        .a       (operand_2),
        .b       (fy),
        .product (product_2)
    );

    gsdf_mul #(
        .WIDTH_A (18),
        .WIDTH_B (9),
        .LSB     (8),
        .MSB     (24)
    ) u_mul_3 (
        .clk     (clk),
        .a       (operand_3),
        .b       (fy),
        .product (product_3)
    );

    // stage 14: gxz[dz], z difference of gyz
    reg signed [16:0] gxz0_s14;
    reg signed [16:0] gxz1_s14;
    reg signed [17:0] gyz_diff_s14;
    reg signed [16:0] gyz0_s14;
    reg signed [15:0] a0_s14;
    reg signed [15:0] a1_s14;

    always @(posedge clk)
        if (stage_valid[14]) begin
            gxz0_s14 <= d00_s12 + $signed(product_2);
            gxz1_s14 <= d10_s12 + $signed(product_3);
            gyz_diff_s14 <= operand_3 - operand_2;
            gyz0_s14 <= operand_2[16:0];
        end

    always @(posedge clk) begin
        a0_s14 <= a0_s12;
        a1_s14 <= a1_s12;
    end

    // stage 15: b[dz]
    reg signed [15:0] b0_s15;
    reg signed [15:0] b1_s15;
    reg signed [16:0] gyz0_s15;

    always @(posedge clk)
        if (stage_valid[15]) begin
            b0_s15 <= a0_s14 + $signed(product_2[15:0]);
            b1_s15 <= a1_s14 + $signed(product_3[15:0]);
            gyz0_s15 <= gyz0_s14;
        end

    // stages 15 and 16: z difference of gxz, then Gz = b[1] - b[0], into the
    // operand register
    wire signed [17:0] gxz_diff = gxz1_s14 - gxz0_s14;
    wire signed [16:0] gz = b1_s15 - b0_s15;

    reg signed [17:0] operand_4;

    always @(posedge clk)
        operand_4 <= stage_valid[16] ? gz : gxz_diff;

    // stage 16: Gz for the hinge
    reg signed [16:0] gxz0_s16;

    always @(posedge clk) begin
        gz_s16 <= gz;
        gxz0_s16 <= gxz0_s14;
    end

    // stages 16 and 17: gxz and gyz differences * fz, then Gz * fz
    wire [16:0] product_4;
    wire [16:0] product_5;

    gsdf_mul #(
        .WIDTH_A (18),
        .WIDTH_B (9),
        .LSB     (8),
        .MSB     (24)
    ) u_mul_4 (
        .clk     (clk),
        .a       (operand_4),
        .b       (fz),
        .product (product_4)
    );

    gsdf_mul #(
        .WIDTH_A (18),
        .WIDTH_B (9),
        .LSB     (8),
        .MSB     (24)
    ) u_mul_5 (
        .clk     (clk),
        .a       (gyz_diff_s14),
        .b       (fz),
        .product (product_5)
    );

    // stage 17: Gx, Gy
    reg signed [15:0] b0_s17;

    always @(posedge clk)
        if (stage_valid[17]) begin
            gx_s17 <= gxz0_s16 + $signed(product_4);
            gy_s17 <= gyz0_s15 + $signed(product_5);
        end

    always @(posedge clk)
        b0_s17 <= b0_s15;

    // stage 18: distance D
    always @(posedge clk)
        distance_s18 <= b0_s17 + $signed(product_4[15:0]);

endmodule
