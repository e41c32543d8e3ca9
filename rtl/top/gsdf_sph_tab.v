module gsdf_sph_tab (
    input  wire         core_clk,
    input  wire         read_enable,
    input  wire [5:0]   read_address,
    input  wire         commit,
    input  wire [5:0]   commit_address,
    input  wire [255:0] commit_data,
    output wire [255:0] read_data
);

    // a commit is granted only while no group is in flight, so it never
    // meets a read
    gsdf_sram_64x256 u_sram (
        .clk          (core_clk),
        .chip_enable  (read_enable | commit),
        .write_enable (commit),
        .address      (commit ? commit_address : read_address),
        .write_data   (commit_data),
        .read_data    (read_data)
    );

endmodule
