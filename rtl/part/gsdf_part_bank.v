module gsdf_part_bank #(
    parameter PX = 0,
    parameter PY = 0,
    parameter PZ = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        win_valid,
    input  wire        win_zodd,
    input  wire [7:0]  win_addr,
    input  wire [63:0] write_data,
    input  wire        lookup,
    input  wire [12:0] base_s5,
    output reg  [15:0] lane_s8
);

    wire [4:0] base_x = base_s5[4:0];
    wire [3:0] base_y = base_s5[8:5];
    wire [3:0] base_z = base_s5[12:9];

    // voxel indices of the corner in this bank
    wire [3:0] index_x = base_x[4:1] + (base_x[0] & (PX == 0));
    wire [2:0] index_y = base_y[3:1] + (base_y[0] & (PY == 0));
    wire [2:0] index_z = base_z[3:1] + (base_z[0] & (PZ == 0));

    wire write = win_valid & (win_zodd == PZ);

    // bank inputs, a window beat before a lookup
    reg [7:0] address_s6;
    reg       write_enable_s6;
    reg       chip_enable_s6;
    reg [1:0] lane_index_s7;

    always @(posedge clk)
        address_s6 <= win_valid ? win_addr : {index_z, index_y, index_x[3:2]};

    always @(posedge clk)
        if (!rst_n) begin
            write_enable_s6 <= 1'b0;
            chip_enable_s6 <= 1'b0;
        end else begin
            write_enable_s6 <= write;
            chip_enable_s6 <= write | lookup;
        end

    always @(posedge clk)
        lane_index_s7 <= index_x[1:0];

    wire [63:0] read_data;

    gsdf_sram_256x64 u_sram (
        .clk          (clk),
        .chip_enable  (chip_enable_s6),
        .write_enable (write_enable_s6),
        .address      (address_s6),
        .write_data   (write_data),
        .read_data    (read_data)
    );

    // lane select
    always @(posedge clk)
        lane_s8 <= read_data[16*lane_index_s7 +: 16];

endmodule
