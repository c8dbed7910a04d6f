// Reset synchronizers and distribution

module cfu_reset_distribution (
    input  wire       clk,
    input  wire       cfg_clk,
    input  wire       rst_n,
    input  wire       cfg_rst_n,
    input  wire       test_mode,
    output wire [7:0] tile_rst_n,
    output wire       west_rst_n,
    output wire       east_rst_n,
    output wire       south_rst_n,
    output wire       register_rst_n,
    output wire       port_core_rst_n,
    output wire       port_cfg_rst_n
);

    wire core_sync_rst_n;

    // Synchronize the core reset
    cfu_reset_sync u_core_reset_sync (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_sync_rst_n)
    );

    reg [7:0] tile_rst_q;
    reg       west_rst_q;
    reg       east_rst_q;
    reg       south_rst_q;
    reg       register_rst_q;

    // Keep each destination register, so that synthesis does not merge them into one
    genvar tile;
    generate
        for (tile = 0; tile < 8; tile = tile + 1) begin : g_tile
            (* keep *)
            always @(posedge clk) begin
                tile_rst_q[tile] <= core_sync_rst_n;
            end
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        west_rst_q <= core_sync_rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        east_rst_q <= core_sync_rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        south_rst_q <= core_sync_rst_n;
    end

    (* keep *)
    always @(posedge clk) begin
        register_rst_q <= core_sync_rst_n;
    end

    assign tile_rst_n = tile_rst_q;
    assign west_rst_n = west_rst_q;
    assign east_rst_n = east_rst_q;
    assign south_rst_n = south_rst_q;
    assign register_rst_n = register_rst_q;

    // Synchronize the register-port reset into the core clock
    cfu_reset_sync u_port_core_reset_sync (
        .clk         (clk),
        .async_rst_n (cfg_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (port_core_rst_n)
    );

    // Synchronize the register-port reset into the register-port clock
    cfu_reset_sync u_port_cfg_reset_sync (
        .clk         (cfg_clk),
        .async_rst_n (cfg_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (port_cfg_rst_n)
    );

endmodule
