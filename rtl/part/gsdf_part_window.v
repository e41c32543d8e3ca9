module gsdf_part_window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_mode,
    input  wire         win_valid,
    input  wire         win_zodd,
    input  wire [7:0]   win_addr,
    input  wire [255:0] win_data,
    input  wire [12:0]  base_s5,
    input  wire         inside_s5,
    input  wire         valid_6,
    input  wire         valid_7,
    input  wire         valid_9,
    output reg  [127:0] corner_s9
);

    // window beat register
    wire write_clk;

    gsdf_icg u_write_icg (
        .clk         (clk),
        .enable      (win_valid),
        .test_enable (scan_mode),
        .clk_gated   (write_clk)
    );

    reg [255:0] write_data_s0;

    always @(posedge write_clk)
        write_data_s0 <= win_data;

    // eight banks, lane n from bank (x, y, z) parity with n = 4z + 2y + x
    wire lookup = valid_6 & inside_s5;
    wire [127:0] lane_s8;

    gsdf_part_bank #(
        .PX (0),
        .PY (0),
        .PZ (0)
    ) u_bank_x0y0z0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[63:0]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[15:0])
    );

    gsdf_part_bank #(
        .PX (1),
        .PY (0),
        .PZ (0)
    ) u_bank_x1y0z0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[127:64]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[31:16])
    );

    gsdf_part_bank #(
        .PX (0),
        .PY (1),
        .PZ (0)
    ) u_bank_x0y1z0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[191:128]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[47:32])
    );

    gsdf_part_bank #(
        .PX (1),
        .PY (1),
        .PZ (0)
    ) u_bank_x1y1z0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[255:192]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[63:48])
    );

    gsdf_part_bank #(
        .PX (0),
        .PY (0),
        .PZ (1)
    ) u_bank_x0y0z1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[63:0]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[79:64])
    );

    gsdf_part_bank #(
        .PX (1),
        .PY (0),
        .PZ (1)
    ) u_bank_x1y0z1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[127:64]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[95:80])
    );

    gsdf_part_bank #(
        .PX (0),
        .PY (1),
        .PZ (1)
    ) u_bank_x0y1z1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[191:128]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[111:96])
    );

    gsdf_part_bank #(
        .PX (1),
        .PY (1),
        .PZ (1)
    ) u_bank_x1y1z1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .win_valid  (win_valid),
        .win_zodd   (win_zodd),
        .win_addr   (win_addr),
        .write_data (write_data_s0[255:192]),
        .lookup     (lookup),
        .base_s5    (base_s5),
        .lane_s8    (lane_s8[127:112])
    );

    // parities of the base cell
    reg [2:0] parity_s7;

    always @(posedge clk)
        if (valid_7)
            parity_s7 <= {base_s5[9], base_s5[5], base_s5[0]};

    // corner select, corner n = 4dz + 2dy + dx
    wire [127:0] swap_x;
    wire [127:0] swap_y;
    wire [127:0] swap_z;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : corner_swap
            assign swap_x[16*n +: 16] = parity_s7[0] ? lane_s8[16*(n ^ 1) +: 16] : lane_s8[16*n +: 16];
            assign swap_y[16*n +: 16] = parity_s7[1] ? swap_x[16*(n ^ 2) +: 16] : swap_x[16*n +: 16];
            assign swap_z[16*n +: 16] = parity_s7[2] ? swap_y[16*(n ^ 4) +: 16] : swap_y[16*n +: 16];
        end
    endgenerate

    wire corner_clk;

    gsdf_icg u_corner_icg (
        .clk         (clk),
        .enable      (valid_9),
        .test_enable (scan_mode),
        .clk_gated   (corner_clk)
    );

    always @(posedge corner_clk)
        corner_s9 <= swap_z;

endmodule
