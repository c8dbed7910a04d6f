// Register-port handshake

module cfu_csr_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst_n,
    input  wire        csr_req,
    input  wire        csr_write,
    input  wire [3:0]  csr_addr,
    input  wire [31:0] csr_wdata,
    output reg         csr_ack,
    output reg  [31:0] csr_rdata,
    input  wire        clk,
    input  wire        port_rst_n,
    input  wire        core_rst_n,
    input  wire        scan_enable,
    output wire        access_valid,
    output wire        access_write,
    output wire [3:0]  access_addr,
    output wire [31:0] access_wdata,
    input  wire [31:0] read_value
);

    reg         request;
    reg         held_write;
    reg  [3:0]  held_addr;
    reg  [31:0] held_wdata;
    reg         acknowledge;
    reg  [31:0] read_data;

    wire request_start;
    wire request_seen;
    wire acknowledge_seen;
    wire rdata_load;
    wire held_clk;
    wire rdata_clk;
    wire read_data_clk;

    // Synchronize the core acknowledge into the register-port clock
    cfu_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk      (cfg_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    // Start a request
    assign request_start = cfg_rst_n & csr_req & ~request & ~csr_ack & ~acknowledge_seen;

    always @(posedge cfg_clk) begin
        request <= cfg_rst_n & csr_req & (request | request_start);
        csr_ack <= cfg_rst_n & acknowledge_seen;
    end

    // Capture the access
    cfu_clock_gate u_held_gate (
        .clk         (cfg_clk),
        .enable      (request_start),
        .test_enable (scan_enable),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_write <= csr_write;
        held_addr <= csr_addr;
        held_wdata <= csr_wdata;
    end

    // Load the read data
    assign rdata_load = cfg_rst_n & acknowledge_seen & ~csr_ack;

    cfu_clock_gate u_rdata_gate (
        .clk         (cfg_clk),
        .enable      (rdata_load),
        .test_enable (scan_enable),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        csr_rdata <= read_data;
    end

    // Synchronize the request into the core clock
    cfu_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_seen)
    );

    // Perform the access
    assign access_valid = request_seen & ~acknowledge & port_rst_n & core_rst_n;
    assign access_write = held_write;
    assign access_addr = held_addr;
    assign access_wdata = held_wdata;

    always @(posedge clk) begin
        acknowledge <= port_rst_n & request_seen & (acknowledge | core_rst_n);
    end

    // Hold the read data
    cfu_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (access_valid),
        .test_enable (scan_enable),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        read_data <= held_write ? 32'd0 : read_value;
    end

endmodule
