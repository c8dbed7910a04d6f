// Control and event registers

module cfu_csr_registers (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [3:0]  access_addr,
    input  wire [31:0] access_wdata,
    input  wire [7:0]  fold_events,
    input  wire [7:0]  clear_events,
    output reg  [31:0] read_value,
    output wire [3:0]  fold_enable_low,
    output wire [3:0]  fold_enable_high
);

    localparam ADDR_FOLD_ENABLE = 4'd0;
    localparam ADDR_FOLD_COUNT = 4'd1;
    localparam ADDR_CLEAR_COUNT = 4'd2;

    // FOLD_ENABLE, with one copy for tiles 0 to 3 and one for tiles 4 to 7, so that each can sit
    // beside its row pair's pins. Both take every write and reset alike, so they always hold the same
    // value; keep on both blocks stops synthesis from merging them.
    reg  [3:0]  fold_enable_q;
    reg  [3:0]  fold_enable_high_q;
    reg  [31:0] fold_count;
    reg  [31:0] clear_count;
    reg  [3:0]  fold_total;
    reg  [3:0]  clear_total;
    integer     slot;

    wire write_fold_enable = access_valid & access_write & (access_addr == ADDR_FOLD_ENABLE);
    wire write_fold_count = access_valid & access_write & (access_addr == ADDR_FOLD_COUNT);
    wire write_clear_count = access_valid & access_write & (access_addr == ADDR_CLEAR_COUNT);

    // Count the slots that folded and those whose flag was cleared
    always @* begin
        fold_total = 4'd0;
        clear_total = 4'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            fold_total = fold_total + {3'd0, fold_events[slot]};
            clear_total = clear_total + {3'd0, clear_events[slot]};
        end
    end

    // Update the counters
    always @(posedge clk) begin
        if (!rst_n) begin
            fold_count <= 32'd0;
            clear_count <= 32'd0;
        end else begin
            if (write_fold_count) begin
                fold_count <= access_wdata;
            end else begin
                fold_count <= fold_count + {28'd0, fold_total};
            end
            if (write_clear_count) begin
                clear_count <= access_wdata;
            end else begin
                clear_count <= clear_count + {28'd0, clear_total};
            end
        end
    end

    // FOLD_ENABLE for tiles 0 to 3 and the read value
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            fold_enable_q <= 4'hF;
        end else if (write_fold_enable) begin
            fold_enable_q <= access_wdata[3:0];
        end
    end

    // Copy of FOLD_ENABLE for tiles 4 to 7
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            fold_enable_high_q <= 4'hF;
        end else if (write_fold_enable) begin
            fold_enable_high_q <= access_wdata[3:0];
        end
    end

    assign fold_enable_low = fold_enable_q;
    assign fold_enable_high = fold_enable_high_q;

    // Select the read value
    always @* begin
        case (access_addr)
            ADDR_FOLD_ENABLE: read_value = {28'd0, fold_enable_q};
            ADDR_FOLD_COUNT:  read_value = fold_count;
            ADDR_CLEAR_COUNT: read_value = clear_count;
            default:          read_value = 32'd0;
        endcase
    end

endmodule
