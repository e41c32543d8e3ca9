module gsdf_part #(
    parameter W_ROT = 10
) (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         op_valid,
    input  wire         op_last,
    input  wire [191:0] op_pose,
    input  wire [63:0]  op_sphere,
    input  wire [15:0]  op_tag,
    input  wire         win_valid,
    input  wire         win_zodd,
    input  wire [7:0]   win_addr,
    input  wire [255:0] win_data,
    input  wire [7:0]   cfg_origin_x,
    input  wire [7:0]   cfg_origin_y,
    input  wire [7:0]   cfg_origin_z,
    input  wire [15:0]  cfg_margin,
    output wire         part_res_valid,
    output wire [127:0] part_res_data,
    output wire [15:0]  part_res_tag,
    output wire [6:0]   part_res_miss
);

    // scan chains are inserted by the flow
    assign scan_out = 2'b00;

    // valid pipeline; a register named *_sN is loaded at the end of stage N
    reg [21:1] stage_valid;

    always @(posedge core_clk)
        if (!rst_n)
            stage_valid <= 21'd0;
        else
            stage_valid <= {stage_valid[20:1], op_valid};

    // group boundary
    reg group_first;
    reg pose_load_s1;

    always @(posedge core_clk)
        if (!rst_n) begin
            group_first <= 1'b1;
            pose_load_s1 <= 1'b0;
        end else begin
            if (op_valid)
                group_first <= op_last;
            pose_load_s1 <= op_valid & group_first;
        end

    // operand capture
    wire sphere_clk;
    wire pose_clk;

    gsdf_icg u_sphere_icg (
        .clk         (core_clk),
        .enable      (op_valid),
        .test_enable (scan_mode),
        .clk_gated   (sphere_clk)
    );

    gsdf_icg u_pose_icg (
        .clk         (core_clk),
        .enable      (op_valid & group_first),
        .test_enable (scan_mode),
        .clk_gated   (pose_clk)
    );

    reg [63:0]  sphere_s0;
    reg         last_s0;
    reg [191:0] pose_s0;
    reg [15:0]  tag_s0;

    always @(posedge sphere_clk) begin
        sphere_s0 <= op_sphere;
        last_s0 <= op_last;
    end

    always @(posedge pose_clk) begin
        pose_s0 <= op_pose;
        tag_s0 <= op_tag;
    end

    // last, tag, radius and weight, held on even stages 2 to 18
    wire [33*10-1:0] carry;

    assign carry[32:0] = {last_s0, tag_s0, sphere_s0[63:48]};

    genvar k;
    generate
        for (k = 1; k < 10; k = k + 1) begin : carry_stage
            reg [32:0] fields;

            always @(posedge core_clk)
                if (stage_valid[2*k])
                    fields <= carry[33*(k-1) +: 33];

            assign carry[33*k +: 33] = fields;
        end
    endgenerate

    wire [7:0] weight_s4 = carry[33*2+8 +: 8];
    wire [7:0] radius_s18 = carry[33*9 +: 8];
    wire [7:0] weight_s18 = carry[33*9+8 +: 8];
    wire       last_s18 = carry[33*9+32];

    reg        last_s20;
    reg [15:0] tag_s20;

    always @(posedge core_clk)
        if (stage_valid[20]) begin
            last_s20 <= last_s18;
            tag_s20 <= carry[33*9+16 +: 16];
        end

    // stages 1 to 4: transform
    wire [56:0] scaled_s4;

    gsdf_part_xform #(
        .W_ROT (W_ROT)
    ) u_xform (
        .clk          (core_clk),
        .scan_mode    (scan_mode),
        .pose_s0      (pose_s0),
        .pose_load_s1 (pose_load_s1),
        .centre_s0    (sphere_s0[47:0]),
        .valid_2      (stage_valid[2]),
        .scaled_s4    (scaled_s4)
    );

    // stage 5: window offset and range check
    wire [12:0] base_s5;
    wire [23:0] fraction_s5;
    wire        inside_s5;
    wire        miss_s5;

    gsdf_part_locate u_locate (
        .clk         (core_clk),
        .valid_5     (stage_valid[5]),
        .scaled_s4   (scaled_s4),
        .origin_x    (cfg_origin_x),
        .origin_y    (cfg_origin_y),
        .origin_z    (cfg_origin_z),
        .weight      (weight_s4),
        .base_s5     (base_s5),
        .fraction_s5 (fraction_s5),
        .inside_s5   (inside_s5),
        .miss_s5     (miss_s5)
    );

    // inside and miss flags, held on odd stages 7 to 19
    wire [15:0] flag_carry;

    assign flag_carry[1:0] = {inside_s5, miss_s5};

    generate
        for (k = 1; k < 8; k = k + 1) begin : flag_stage
            reg [1:0] flags;

            always @(posedge core_clk)
                if (stage_valid[2*k+5])
                    flags <= flag_carry[2*(k-1) +: 2];

            assign flag_carry[2*k +: 2] = flags;
        end
    endgenerate

    wire inside_s19 = flag_carry[15];
    wire miss_s19 = flag_carry[14];

    // stages 6 to 9: banks, lane select and corner select
    wire [127:0] corner_s9;

    gsdf_part_window u_window (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .win_valid (win_valid),
        .win_zodd  (win_zodd),
        .win_addr  (win_addr),
        .win_data  (win_data),
        .base_s5   (base_s5),
        .inside_s5 (inside_s5),
        .valid_6   (stage_valid[6]),
        .valid_7   (stage_valid[7]),
        .valid_9   (stage_valid[9]),
        .corner_s9 (corner_s9)
    );

    // stages 10 to 18: interpolation
    wire [16:0] gx_s17;
    wire [16:0] gy_s17;
    wire [16:0] gz_s16;
    wire [15:0] distance_s18;

    gsdf_part_interp u_interp (
        .clk          (core_clk),
        .valid_7      (stage_valid[7]),
        .stage_valid  (stage_valid[17:9]),
        .corner_s9    (corner_s9),
        .fraction_s5  (fraction_s5),
        .gx_s17       (gx_s17),
        .gy_s17       (gy_s17),
        .gz_s16       (gz_s16),
        .distance_s18 (distance_s18)
    );

    // stages 19 and 20: hinge
    wire        positive_s19;
    wire [25:0] product_0;
    wire [25:0] product_1;

    gsdf_part_hinge u_hinge (
        .clk          (core_clk),
        .valid_19     (stage_valid[19]),
        .radius       (radius_s18),
        .weight       (weight_s18),
        .margin       (cfg_margin),
        .distance_s18 (distance_s18),
        .gx_s17       (gx_s17),
        .gy_s17       (gy_s17),
        .gz_s16       (gz_s16),
        .positive_s19 (positive_s19),
        .product_0    (product_0),
        .product_1    (product_1)
    );

    // stages 20 and 21: partial sums and result
    wire [31:0] cost;
    wire [31:0] gx;
    wire [31:0] gy;
    wire [31:0] gz;

    gsdf_part_accum u_accum (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .valid_20     (stage_valid[20]),
        .valid_21     (stage_valid[21]),
        .last_20      (last_s18),
        .last_21      (last_s20),
        .inside_s19   (inside_s19),
        .miss_s19     (miss_s19),
        .positive_s19 (positive_s19),
        .product_0    (product_0),
        .product_1    (product_1),
        .result_valid (part_res_valid),
        .cost         (cost),
        .gx           (gx),
        .gy           (gy),
        .gz           (gz),
        .miss_count   (part_res_miss)
    );

    assign part_res_data = {gz, gy, gx, cost};
    assign part_res_tag = tag_s20;

endmodule
